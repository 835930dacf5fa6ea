# Slow-corner shift Liberty without the setup of scan_en against clk
# file: views/xtc_shift_ss.lib
# checks: shift-liberty
# expect: ss: scan_en has no setup against clk
/^    pin("scan_en") {$/,/^    }$/{
  /^      timing() {$/{
    :group
    N
    /\n      }$/!b group
    /related_pin : "clk";\n *timing_type : setup_rising;/d
  }
}
