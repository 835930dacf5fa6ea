# Slow-corner Liberty in which eye_word[3] needs 900 ps of setup
# file: views/xtc_ss.lib
# checks: liberty,budgets
# expect: eye_\* inputs on clk miss their setup budget
/pin("eye_word\[3\]")/,/^    pin(/{
  /timing_type : setup_rising/,/^      }/{
    /^ *\(values(\)\{0,1\}"/s/-\{0,1\}[0-9][0-9.]*/900/g
  }
}
