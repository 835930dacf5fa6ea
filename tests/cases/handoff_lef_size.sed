# LEF whose SIZE is not the die's height
# file: views/xtc.lef
# checks: lef
# expect: SIZE .* is not the die's
s/^\(  SIZE [0-9.]*\) BY [0-9.]* ;/\1 BY 200 ;/
