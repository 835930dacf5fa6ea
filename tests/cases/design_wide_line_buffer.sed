# The released line buffer in place of the derivative's
s|"rtl/wide/xtc_line_buffer.sv"|"rtl/xtc_line_buffer.sv"|
