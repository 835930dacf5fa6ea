# expect: differs from the sign-off
# The clock root buffer's total is raised to 1 mW.
0,/^clkbuf_0_clk\t/s/^\(clkbuf_0_clk\t.*\t\)[^\t]*$/\10.001/
