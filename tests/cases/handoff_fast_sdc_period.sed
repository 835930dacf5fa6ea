# Functional SDC at the other core period: the released 677.9 ps in the
# grade's views, or the grade's 645.1 ps in a released revision's
# file: views/xtc_func.sdc
# checks: sdc
# expect: xtc_func.sdc sets core_period (677\.9|645\.1) where constraints/xtc_[a-z_]*func\.sdc sets
s/^set core_period 645\.1$/set core_period 677.9/
t
s/^set core_period 677\.9$/set core_period 645.1/
