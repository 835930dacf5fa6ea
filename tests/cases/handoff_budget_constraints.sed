# Constraints whose eye budget is not the specification's
# file: constraints/xtc_common.sdc
# checks: liberty,budgets
# expect: eye_budget 300.0 ps differs
s/set eye_budget 305/set eye_budget 300/
