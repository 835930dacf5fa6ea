`timescale 1ns/1ps
// Cycles from the first fetch of a line at the line buffer to its first pixel at pix_out
module wide_latency_tb;

  parameter int ITERATIONS = 2;
  parameter int COLUMNS = 12;
  parameter int LINES = 3;

  localparam int LIMIT = 11 + 6 * ITERATIONS;
  localparam int LINE_PIXELS = 8 * COLUMNS;

  `include "xtc_drive.svh"

  // Fetch requests at lane 0's line buffer. Input line N is stored in bank
  // N mod 2, so a fetch of the other bank than the last one starts the next
  // line. A store's read of the macro is no fetch and is not counted.
  logic fetch_valid;
  logic fetch_bank;

  assign fetch_valid = dut.lanes[0].lane.u_line_buffer.fetch_valid;
  assign fetch_bank = dut.lanes[0].lane.u_line_buffer.fetch_bank;

  int cycle = 0;
  int lines_fetched = 0;
  int last_bank = -1;
  int pixels_out = 0;
  int first_fetch [LINES];
  int first_out [LINES];

  always @(posedge clk) begin
    cycle++;
    if (fetch_valid === 1'b1) begin
      if (int'(fetch_bank) != last_bank && lines_fetched < LINES) begin
        first_fetch[lines_fetched] = cycle;
        lines_fetched++;
      end
      last_bank = int'(fetch_bank);
    end
    if (pix_out_valid === 1'b1 && pix_out_ready) begin
      if (pixels_out % LINE_PIXELS == 0 && pixels_out / LINE_PIXELS < LINES)
        first_out[pixels_out / LINE_PIXELS] = cycle;
      pixels_out++;
    end
  end

  int failures = 0;

  task automatic verdict(bit pass, string text);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    if (!pass) failures++;
  endtask

  // Each line is sent once the one before has left, so that it finds the FIFO empty
  initial begin
    reset_both();
    repeat (20) clock_edge();
    apb_write(ADDRESS_COLUMNS, COLUMNS);
    repeat (20) clock_edge();

    for (int line = 0; line < LINES; line++) begin
      automatic int waited = 0;
      send_line(COLUMNS, line == 0);
      while (pixels_out < (line + 1) * LINE_PIXELS && waited < 100 * LINE_PIXELS) begin
        clock_edge();
        waited++;
      end
      repeat (50) clock_edge();
    end

    verdict(apb_timeouts == 0 && apb_errors == 0, $sformatf("COLUMNS = %0d written", COLUMNS));
    verdict(pixels_out == LINES * LINE_PIXELS, $sformatf("%0d pixels out of %0d", pixels_out, LINES * LINE_PIXELS));
    for (int line = 0; line < LINES; line++) begin
      automatic string which = line == 0 ? "first line after reset" : $sformatf("line %0d", line);
      if (line >= lines_fetched || pixels_out <= line * LINE_PIXELS) begin
        verdict(0, $sformatf("ITERATIONS %0d, %s: no fetch or no output seen", ITERATIONS, which));
      end else begin
        automatic int latency = first_out[line] - first_fetch[line];
        verdict(latency <= LIMIT, $sformatf("ITERATIONS %0d, %s: latency %0d from the fetch, limit %0d", ITERATIONS,
                                            which, latency, LIMIT));
      end
    end

    if (failures != 0) $error("latency check: %0d failures", failures);
    $finish;
  end

endmodule
