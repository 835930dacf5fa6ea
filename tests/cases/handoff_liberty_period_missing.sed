# Fast-corner shift Liberty that gives clk no minimum period
# file: views/xtc_shift_ff.lib
# checks: period
# expect: xtc_shift_ff.lib gives clk no minimum period, though it has register-to-register paths
/^    pin("clk") {$/,/^    }$/{
  /^      timing() {$/{
    :group
    N
    /\n      }$/!b group
    /timing_type : minimum_period;/d
  }
}
