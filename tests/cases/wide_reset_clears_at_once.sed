# Store path cleared in the first cycle of a core reset, dropping the stores it holds
s/    if (store_clear) begin/    if (reset) begin/
