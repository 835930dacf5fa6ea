`timescale 1ns/1ps
// Whole lines stored and read back at one line width
module wide_line_buffer_tb;
  import xtc_model_pkg::*;

  parameter int ITERATIONS = 2;
  parameter int COLUMNS = 13;
  parameter int LINES = 3;

  `include "xtc_drive.svh"
  `include "line_buffer_macros.svh"
  `include "wide_checks.svh"

  initial begin
    run_lines(COLUMNS, LINES);
    store_verdicts($sformatf("line buffer C = %0d", COLUMNS));
    if (failures != 0) $error("line buffer check: %0d failures", failures);
    $finish;
  end

endmodule
