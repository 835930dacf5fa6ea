# Fast-corner Liberty with eye_valid under another name
# file: views/xtc_ff.lib
# checks: liberty
# expect: eye_valid
s/pin("eye_valid")/pin("eye_valid_n")/
