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
    reset_both();
    repeat (20) clock_edge();
    configure(COLUMNS, 1);
    repeat (20) clock_edge();
    fetch_columns = COLUMNS;
    output_checking = 1;

    // Lines back to back, so that one bank is stored while the other is fetched
    for (int line = 0; line < LINES; line++) begin
      expect_line(COLUMNS, line == 0, line);
      send_pixels(COLUMNS, line == 0, line);
    end
    wait_output(20 * 8 * COLUMNS + 2000);
    repeat (50) clock_edge();

    compare_contents("after the last line");
    store_verdicts($sformatf("line buffer C = %0d", COLUMNS));
    if (failures != 0) $error("line buffer check: %0d failures", failures);
    $finish;
  end

endmodule
