# LEF with the eye_valid pin on M2, a layer that no pin uses
# file: views/xtc.lef
# checks: lef
# expect: pin eye_valid differs from the DEF
/^  PIN eye_valid$/,/^  END eye_valid$/s/LAYER M[0-9] ;/LAYER M2 ;/
