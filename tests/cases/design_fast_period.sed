# The grade's design file left at the released period of clk
s/"period_ns": 0.6451/"period_ns": 0.6779/
