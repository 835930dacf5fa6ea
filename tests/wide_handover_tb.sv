`timescale 1ns/1ps
// Last store of a line against the first fetch of its bank
module wide_handover_tb;
  import xtc_model_pkg::*;

  parameter int ITERATIONS = 2;
  parameter int COLUMNS = 13;
  parameter int LINES = 4;

  `include "xtc_drive.svh"
  `include "line_buffer_macros.svh"
  `include "wide_checks.svh"

  localparam string DESIGN = READ_MODIFY_WRITE ? "derivative" : "released design";

  // Per lane and bank, the edge of the last write and of the first fetch of
  // the line in it, and the cycle t in which the input unit took the line's
  // last pixel. An access seen in cycle k reaches the macro at the edge that
  // ends cycle k.
  int local_cycle = 0;
  int lines_taken = 0;
  int last_pixel [LINES];
  int last_write [3][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}};
  int first_fetch [3][2] = '{'{-1, -1}, '{-1, -1}, '{-1, -1}};
  int previous_bank [3] = '{-1, -1, -1};
  int lines_fetched [3] = '{0, 0, 0};
  int margin [3][LINES];
  int line_write [3][LINES];
  int line_fetch [3][LINES];

  always @(negedge clk) begin
    local_cycle++;
    if (input_write_valid === 1'b1 && input_write_view === 3'd7 && input_write_view_end === 1'b1) begin
      if (lines_taken < LINES) last_pixel[lines_taken] = local_cycle - 1;
      lines_taken++;
    end
    for (int lane = 0; lane < 3; lane++) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (macro_enable[lane][bank] === 1'b1 && macro_write[lane][bank] === 1'b1) begin
          last_write[lane][bank] = local_cycle;

          // A write soon after the first fetch belongs to the line being fetched
          if (first_fetch[lane][bank] >= 0 && local_cycle - first_fetch[lane][bank] < 16 && lines_fetched[lane] > 0
              && lines_fetched[lane] <= LINES) begin
            margin[lane][lines_fetched[lane] - 1] = first_fetch[lane][bank] - local_cycle;
            line_write[lane][lines_fetched[lane] - 1] = local_cycle;
          end
        end
      end
      if (fetch_valid[lane] === 1'b1 && int'(fetch_bank[lane]) != previous_bank[lane]) begin
        automatic int bank = int'(fetch_bank[lane]);
        previous_bank[lane] = bank;
        first_fetch[lane][bank] = local_cycle;
        if (lines_fetched[lane] < LINES) begin
          margin[lane][lines_fetched[lane]] = local_cycle - last_write[lane][bank];
          line_write[lane][lines_fetched[lane]] = last_write[lane][bank];
          line_fetch[lane][lines_fetched[lane]] = local_cycle;
        end
        lines_fetched[lane]++;
      end
    end
  end

  int least = 1000;
  bit complete = 1;

  initial begin
    run_lines(COLUMNS, LINES);

    for (int line = 0; line < LINES; line++) begin
      if (line >= lines_taken || lines_fetched[0] <= line || lines_fetched[1] <= line || lines_fetched[2] <= line) begin
        complete = 0;
        continue;
      end
      $display("%s, line %0d in bank %0d: last pixel taken in cycle t = %0d, last write at the end of t+%0d, %s",
               DESIGN, line, line % 2, last_pixel[line], line_write[0][line] - last_pixel[line],
               $sformatf("first fetch at the end of t+%0d, %0d edges later", line_fetch[0][line] - last_pixel[line],
                         margin[0][line]));
      for (int lane = 0; lane < 3; lane++) begin
        if (margin[lane][line] != margin[0][line])
          $display("  lane %0d: %0d edges", lane, margin[lane][line]);
        if (margin[lane][line] < least) least = margin[lane][line];
      end
    end

    verdict(complete, $sformatf("hand-over, %s: %0d lines taken and fetched of %0d", DESIGN, lines_fetched[0], LINES));
    verdict(complete && least >= 2,
            $sformatf("hand-over, %s, C = %0d: first fetch of a bank at least %0d edges after its last write, limit 2",
                      DESIGN, COLUMNS, least));
    store_verdicts($sformatf("hand-over, %s, C = %0d", DESIGN, COLUMNS));
    if (failures != 0) $error("hand-over check: %0d failures", failures);
    $finish;
  end

endmodule
