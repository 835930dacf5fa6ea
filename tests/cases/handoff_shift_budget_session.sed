# Shift session whose scan_in[3] setup slack is far below the model's margin
# file: records/timing_shift_ss.txt
# checks: shift-liberty,shift-budgets
# expect: the model's setup margin at scan_in\[3\] exceeds the port slack
s/^port scan_in\[3\] [-0-9.]*/port scan_in[3] 50.000/
