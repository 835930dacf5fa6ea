# Slow-corner functional Liberty in which clk needs 700 ps
# file: views/xtc_ss.lib
# checks: period
# expect: xtc_ss.lib gives clk a minimum period of 700.0 ps, above the func period
/^    pin("clk") {$/,/^    }$/{
  /timing_type : minimum_period;/,/^      }$/s/values("[0-9.]*")/values("700.0")/
}
