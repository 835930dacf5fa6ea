# Slow-corner Liberty whose pix_out_ready hold is on the falling edge
# file: views/xtc_ss.lib
# checks: liberty
# expect: pix_out_ready has no hold
/pin("pix_out_ready")/,/^    pin(/s/timing_type : hold_rising/timing_type : hold_falling/
