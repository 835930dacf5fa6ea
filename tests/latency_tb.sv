`timescale 1ns/1ps
// Cycles from the first line-buffer read of a line to its first pixel at pix_out
module latency_tb;

  parameter int ITERATIONS = 2;
  parameter int COLUMNS = 12;
  parameter int LINES = 3;

  localparam int  LIMIT = 11 + 6 * ITERATIONS;
  localparam int  LINE_PIXELS = 8 * COLUMNS;

  `include "xtc_drive.svh"

  // Line-buffer reads, by lane, bank and half
  logic [2:0][1:0][1:0] reads;

  for (genvar lane = 0; lane < 3; lane++) begin : lane_reads
    for (genvar bank = 0; bank < 2; bank++) begin : bank_reads
      for (genvar half = 0; half < 2; half++) begin : half_reads
        assign reads[lane][bank][half] =
          dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.enable === 1'b1 &&
          dut.lanes[lane].lane.u_line_buffer.bank_memories[bank].half_memories[half].u_sram.write === 1'b0;
      end
    end
  end

  // Cycle of each line's first read and first output pixel
  // Input line N is stored in bank N mod 2, so a read of the other bank than
  // the last one read starts the next line.
  int cycle = 0;
  int lines_read = 0;
  int last_bank = -1;
  int pixels_out = 0;
  int first_read [LINES];
  int first_out [LINES];

  always @(posedge clk) begin
    cycle++;
    for (int bank = 0; bank < 2; bank++) begin
      if (reads[0][bank] != '0 || reads[1][bank] != '0 || reads[2][bank] != '0) begin
        if (bank != last_bank && lines_read < LINES) begin
          first_read[lines_read] = cycle;
          lines_read++;
        end
        last_bank = bank;
      end
    end
    if (pix_out_valid === 1'b1 && pix_out_ready) begin
      if (pixels_out % LINE_PIXELS == 0 && pixels_out / LINE_PIXELS < LINES)
        first_out[pixels_out / LINE_PIXELS] = cycle;
      pixels_out++;
    end
  end

  // Each line is sent once the one before has left, so that it finds the FIFO empty
  int failures = 0;

  task automatic verdict(bit pass, string text);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    if (!pass) failures++;
  endtask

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
      if (line >= lines_read || pixels_out <= line * LINE_PIXELS) begin
        verdict(0, $sformatf("ITERATIONS %0d, %s: no read or no output seen", ITERATIONS, which));
      end else begin
        automatic int latency = first_out[line] - first_read[line];
        verdict(latency <= LIMIT, $sformatf("ITERATIONS %0d, %s: latency %0d limit %0d", ITERATIONS, which, latency,
                                            LIMIT));
      end
    end

    if (failures != 0) $error("latency check: %0d failures", failures);
    $finish;
  end

endmodule
