# Mean arrival of clk at SS beyond the model's clock tree
# file: records/timing_ss.txt
# checks: liberty,budgets
# expect: mean arrival .* of clk lies outside
s/^mean clk .*/mean clk 400.000/
