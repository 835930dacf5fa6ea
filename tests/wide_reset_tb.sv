`timescale 1ns/1ps
// Core resets against a back-to-back pair of stores, then a whole frame
module wide_reset_tb;
  import xtc_model_pkg::*;

  parameter int ITERATIONS = 2;

  // Columns 11 and 12 of a view are stored back to back at C = 13
  localparam int COLUMNS = 13;
  localparam int VIEW = 5;
  localparam int RESET_CYCLES = 70;

  `include "xtc_drive.svh"
  `include "line_buffer_macros.svh"
  `include "wide_checks.svh"

  // Where the pair stands when the reset reaches lane 0's line buffer in
  // cycle c+1 to c+6, with c the cycle in which the first store's last
  // command reaches it
  localparam string STAGE_NAMES [6] = '{"the first store in the packer", "the first store leaving the packer",
                                       "the first store's write, the second waiting", "the second store's read",
                                       "the second store's write", "the cycle after the pair"};

  int local_cycle = 0;
  int command_cycle = -1;
  int reset_cycle = -1;
  bit reset_seen = 0;

  always @(negedge clk) begin
    local_cycle++;
    if (write_valid[0] === 1'b1 && write_bank[0] === 1'b1 && write_view[0] === 3'(VIEW) && write_column[0] === 9'd11)
      command_cycle = local_cycle;
    if (buffer_reset[0] === 1'b1 && !reset_seen) begin
      reset_cycle = local_cycle;
      reset_seen = 1;
    end
    if (buffer_reset[0] === 1'b0)
      reset_seen = 0;
  end

  // The line-buffer reset follows rst_n by four cycles, and the command
  // reaches the lane three cycles after the input unit. So rst_n falls in
  // the cycle that the input unit shows the command, plus offset - 1.
  task automatic aim_reset(int offset);
    int lines_ended = 0;
    forever begin
      @(negedge clk);
      if (input_write_valid === 1'b1 && lines_ended == 1 && input_write_view === 3'(VIEW)
          && input_write_column === 9'd11)
        break;
      if (input_write_valid === 1'b1 && input_write_view === 3'd7 && input_write_view_end === 1'b1)
        lines_ended++;
    end
    repeat (offset - 1) @(negedge clk);
    rst_n = 0;
    abort_send = 1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;
  endtask

  int aim_errors = 0;

  initial begin
    reset_both();
    repeat (20) clock_edge();
    configure(COLUMNS, 1);
    repeat (20) clock_edge();
    fetch_columns = COLUMNS;
    watch_reset = 1;

    for (int offset = 1; offset <= 6; offset++) begin
      automatic int store_errors_before = store_errors;
      automatic int path_errors_before = path_errors;
      automatic int collisions_before = collision_errors;
      automatic int output_errors_before = output_errors;
      automatic int pixels_before = pixels_checked;
      automatic string trial = $sformatf("reset in cycle c+%0d (%s)", offset, STAGE_NAMES[offset - 1]);

      output_checking = 0;
      fork
        begin
          send_pixels(COLUMNS, 1, 10 * offset);
          send_pixels(COLUMNS, 0, 10 * offset + 1);
        end
        aim_reset(offset);
      join
      repeat (40) clock_edge();
      abort_send = 0;
      $display("%s: line buffer in reset from cycle c+%0d", trial, reset_cycle - command_cycle);
      if (reset_cycle - command_cycle != offset) begin
        $display("  the reset was aimed at c+%0d", offset);
        aim_errors++;
      end
      compare_contents($sformatf("reset in cycle c+%0d", offset));
      verdict(store_errors == store_errors_before && path_errors == path_errors_before
              && collision_errors == collisions_before,
              $sformatf("%s: stored words %s, store path %s", trial,
                        store_errors == store_errors_before ? "match the reference" : "wrong",
                        path_errors == path_errors_before && collision_errors == collisions_before
                          ? "idle from the fifth cycle of reset" : "busy in reset or against a fetch"));

      // The frame after the reset
      expected_pixels.delete();
      expected_sof.delete();
      expected_eol.delete();
      configure(COLUMNS, 0);
      repeat (20) clock_edge();
      output_checking = 1;
      for (int line = 0; line < 2; line++) begin
        expect_line(COLUMNS, line == 0, 10 * offset + 2 + line);
        send_pixels(COLUMNS, line == 0, 10 * offset + 2 + line);
      end
      wait_output(20 * 8 * COLUMNS + 2000);
      repeat (50) clock_edge();
      store_errors_before = store_errors;
      compare_contents($sformatf("frame after the reset in cycle c+%0d", offset));
      verdict(store_errors == store_errors_before && output_errors == output_errors_before
              && expected_pixels.size() == 0 && pixels_checked - pixels_before == 16 * COLUMNS,
              $sformatf("frame after the %s: %0d output pixels checked, %0d wrong, stored words %s", trial,
                        pixels_checked - pixels_before, output_errors - output_errors_before,
                        store_errors == store_errors_before ? "match the reference" : "wrong"));
    end

    verdict(aim_errors == 0, "core resets in cycles c+1 to c+6 of a back-to-back pair");
    verdict(path_errors == 0, $sformatf("store path idle from the fifth cycle of every core reset (%0d accesses)",
                                        path_errors));
    store_verdicts("line buffer across core resets, C = 13");
    if (failures != 0) $error("reset check: %0d failures", failures);
    $finish;
  end

endmodule
