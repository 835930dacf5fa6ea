`timescale 1ns/1ps
// Control outputs of xtc stay known after both resets, from a start with every register at x
module four_state_tb;

  parameter int ITERATIONS = 2;
  parameter int COLUMNS = 12;
  parameter int IDLE_CYCLES = 400;

  `include "xtc_drive.svh"

  // Reset windows
  // The core reset acts from the fifth clk edge after rst_n falls and the APB
  // reset from the fourth apb_clk edge after apb_rst_n falls. Outputs are
  // judged from those edges on.
  int core_edges = 0;
  int apb_edges = 0;
  bit core_acting = 0;
  bit apb_acting = 0;

  always @(posedge clk) begin
    if (!rst_n && !core_acting) begin
      core_edges++;
      if (core_edges == 5) core_acting = 1;
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && !apb_acting) begin
      apb_edges++;
      if (apb_edges == 4) apb_acting = 1;
    end
  end

  // Unknown outputs, sampled mid-cycle
  typedef enum int {PIX_IN_READY, PIX_OUT_VALID, PIX_OUT_SOF, PIX_OUT_EOL, SCAN_OUT, PIX_OUT_DATA} core_output_t;
  localparam string CORE_NAMES [6] = '{"pix_in_ready", "pix_out_valid", "pix_out_sof", "pix_out_eol", "scan_out",
                                      "pix_out_data"};
  localparam string APB_NAMES [2] = '{"apb_pready", "apb_pslverr"};

  int  core_cycles = 0;
  int  valid_cycles = 0;
  int  apb_cycles = 0;
  int  core_unknown [6];
  real core_first [6];
  int  apb_unknown [2];
  real apb_first [2];
  int  pixels_out = 0;

  function automatic void note_core(core_output_t which, bit unknown);
    if (!unknown) return;
    if (core_unknown[which] == 0) core_first[which] = $realtime;
    core_unknown[which]++;
  endfunction

  always @(negedge clk) begin
    if (core_acting) begin
      core_cycles++;
      note_core(PIX_IN_READY, $isunknown(pix_in_ready));
      note_core(PIX_OUT_VALID, $isunknown(pix_out_valid));
      note_core(PIX_OUT_SOF, $isunknown(pix_out_sof));
      note_core(PIX_OUT_EOL, $isunknown(pix_out_eol));
      note_core(SCAN_OUT, $isunknown(scan_out));
      // Data is judged only while it is offered
      if (pix_out_valid === 1'b1) begin
        valid_cycles++;
        note_core(PIX_OUT_DATA, $isunknown(pix_out_data));
        if (pix_out_ready) pixels_out++;
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_acting) begin
      apb_cycles++;
      foreach (APB_NAMES[i]) begin
        if ($isunknown(i == 0 ? apb_pready : apb_pslverr)) begin
          if (apb_unknown[i] == 0) apb_first[i] = $realtime;
          apb_unknown[i]++;
        end
      end
    end
  end

  // Stimulus
  logic [7:0] taps [5] = '{8'd8, 8'd16, 8'd112, 8'd16, 8'd8};
  int         failures = 0;

  task automatic verdict(bit pass, string text);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    if (!pass) failures++;
  endtask

  // Both resets from power-up, at their minimum lengths
  initial begin
    reset_both();

    // Idle
    repeat (IDLE_CYCLES) clock_edge();

    // Short lines, with the kernel entry that every subpixel of them reads
    apb_write(ADDRESS_COLUMNS, COLUMNS);
    for (int color = 0; color < 3; color++) write_kernel(color, 10'd0, taps, 8'd146, 8'd128);
    repeat (20) clock_edge();
    send_line(COLUMNS, 1);
    send_line(COLUMNS, 0);
    repeat (IDLE_CYCLES) clock_edge();

    foreach (CORE_NAMES[i]) begin
      automatic bit data = i == PIX_OUT_DATA;
      automatic int cycles = data ? valid_cycles : core_cycles;
      automatic string scope = data ? "cycles with pix_out_valid high" : "clk cycles after the core reset acted";
      if (core_unknown[i] == 0)
        verdict(1, $sformatf("%s known in all %0d %s", CORE_NAMES[i], cycles, scope));
      else
        verdict(0, $sformatf("%s unknown in %0d of %0d %s, first at %0.3f ns", CORE_NAMES[i], core_unknown[i],
                             cycles, scope, core_first[i]));
    end
    foreach (APB_NAMES[i]) begin
      if (apb_unknown[i] == 0)
        verdict(1, $sformatf("%s known in all %0d apb_clk cycles after the APB reset acted", APB_NAMES[i], apb_cycles));
      else
        verdict(0, $sformatf("%s unknown in %0d of %0d apb_clk cycles after the APB reset acted, first at %0.3f ns",
                             APB_NAMES[i], apb_unknown[i], apb_cycles, apb_first[i]));
    end
    verdict(apb_timeouts == 0 && apb_errors == 0,
            $sformatf("register writes: %0d without answer, %0d with pslverr", apb_timeouts, apb_errors));
    verdict(pixels_out == 16 * COLUMNS, $sformatf("traffic: %0d pixels out of %0d", pixels_out, 16 * COLUMNS));

    if (failures != 0) $error("four-state check: %0d failures", failures);
    $finish;
  end

endmodule
