# Model session whose pix_in_data[0] slack is far below the model's margin
# file: records/timing_ss.txt
# checks: liberty,budgets
# expect: exceeds the port slack of its session
s/^port pix_in_data\[0\] [-0-9.]*/port pix_in_data[0] 50.000/
