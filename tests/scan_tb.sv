`timescale 1ns/1ps
// Shift through every scan chain of the placed netlist
module scan_tb;

  // CHAINS, CHAIN_LENGTH and CHAIN_INVERTS, traced from the netlist
  `include "chains.svh"

  parameter int PATTERN_BITS = 256;
  // Delay of scan_en's rise after its launching edge (ps), 0 but in the self-test
  parameter int SCAN_ENABLE_DELAY = 0;

  localparam real PERIOD = 10.0;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) length = CHAIN_LENGTH[chain] > length ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  localparam int SHIFTS = longest() + PATTERN_BITS;

  logic        clk = 0;
  logic        apb_clk = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  wire  [29:0] pix_out_data;
  wire  [31:0] apb_prdata;
  wire         pix_in_ready;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire         apb_pready;
  wire         apb_pslverr;

  // Both clocks at the tester's 10 ns
  xtc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .apb_clk       (apb_clk),
    .apb_rst_n     (1'b1),
    .pix_in_data   (30'd0),
    .pix_in_valid  (1'b0),
    .pix_in_sof    (1'b0),
    .pix_in_eol    (1'b0),
    .pix_in_ready  (pix_in_ready),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_ready (1'b1),
    .eye_word      (16'd0),
    .eye_valid     (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) apb_clk = ~apb_clk;

  // Tester protocol of scan_en and test_mode
  // The flow's constraints give paths from these ports eight core periods,
  // which holds only if each change comes while both clocks run at the tester
  // period and one period or more ahead of the next rising edge, the edge
  // that captures it. A change in the time step of a rising edge is launched
  // by that edge. The levels at time 0 are set up before the clocks start.
  realtime rises [2][2] = '{'{-1.0, -1.0}, '{-1.0, -1.0}};
  realtime change_time = 0.0;
  string   change_port;
  bit      capture_due [2];
  int      protocol_changes = 0;
  int      protocol_errors = 0;
  string   clock_names [2] = '{"clk", "apb_clk"};

  function automatic bit at_tester_period(int clock);
    return rises[clock][1] >= 0.0 && $realtime - rises[clock][0] <= PERIOD + 0.001 &&
           rises[clock][0] - rises[clock][1] > PERIOD - 0.001 && rises[clock][0] - rises[clock][1] < PERIOD + 0.001;
  endfunction

  task automatic protocol_change(string port);
    if ($realtime == 0.0) return;
    protocol_changes++;
    for (int clock = 0; clock < 2; clock++) begin
      if (!at_tester_period(clock)) begin
        $display("FAIL scan protocol: %s changed at %.3f ns while %s was not running at %.1f ns", port, $realtime,
                 clock_names[clock], PERIOD);
        protocol_errors++;
      end
      capture_due[clock] = 1;
    end
    change_time = $realtime;
    change_port = port;
  endtask

  task automatic rising_edge(int clock);
    if (capture_due[clock] && $realtime > change_time) begin
      capture_due[clock] = 0;
      if ($realtime - change_time < PERIOD - 0.001) begin
        $display("FAIL scan protocol: %s changed at %.3f ns, %.3f ns before the capture edge of %s", change_port,
                 change_time, $realtime - change_time, clock_names[clock]);
        protocol_errors++;
      end
    end
    rises[clock] = '{$realtime, rises[clock][0]};
  endtask

  always @(test_mode) protocol_change("test_mode");
  always @(scan_en) protocol_change("scan_en");
  always @(posedge clk) rising_edge(0);
  always @(posedge apb_clk) rising_edge(1);

  // Pattern of each chain, one bit a shift, from its own xorshift generator
  bit          pattern [CHAINS][SHIFTS + 1];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Bit n enters at shift n and leaves after shift n + length - 1,
  // inverted once for every inverting cell on the chain.
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int checked [CHAINS];
  logic seen [CHAINS];
  bit expected [CHAINS];

  int failures = 0;

  initial begin
    foreach (state[chain]) state[chain] = 32'h9E37_79B9 * (chain + 1);

    // Test mode, then shift, each launched by a rising edge
    repeat (2) @(posedge clk);
    test_mode <= 1;
    @(posedge clk);
    if (SCAN_ENABLE_DELAY > 0) #(SCAN_ENABLE_DELAY / 1000.0);
    scan_en <= 1;

    // Each falling edge reads the outputs after the shifts so far and sets up the next bits
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int entered = shift - CHAIN_LENGTH[chain] + 1;
        if (shift >= 1 && entered >= 1 && entered <= PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ CHAIN_INVERTS[chain])) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = shift;
              seen[chain] = scan_out[chain];
              expected[chain] = pattern[chain][entered] ^ CHAIN_INVERTS[chain];
            end
            wrong[chain]++;
          end
        end
        if (shift < SHIFTS) begin
          pattern[chain][shift + 1] = next_bit(chain);
          scan_in[chain] = pattern[chain][shift + 1];
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string polarity = CHAIN_INVERTS[chain] ? "inverting" : "non-inverting";
      if (CHAIN_LENGTH[chain] == 0) begin
        $display("FAIL chain %0d: not traced", chain);
        failures++;
      end else if (wrong[chain] == 0 && checked[chain] == PATTERN_BITS) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits out after %0d shifts", chain, CHAIN_LENGTH[chain], polarity,
                 checked[chain], CHAIN_LENGTH[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits wrong, first at shift %0d (%b, expected %b)", chain,
                 CHAIN_LENGTH[chain], polarity, wrong[chain], checked[chain], first_wrong[chain], seen[chain],
                 expected[chain]);
        failures++;
      end
    end

    // Back to capture for one edge
    @(posedge clk);
    scan_en <= 0;
    @(posedge clk);
    @(negedge clk);

    for (int clock = 0; clock < 2; clock++) begin
      if (capture_due[clock]) begin
        $display("FAIL scan protocol: no capture edge of %s after the change of %s at %.3f ns", clock_names[clock],
                 change_port, change_time);
        protocol_errors++;
      end
    end
    if (protocol_changes == 0) begin
      $display("FAIL scan protocol: scan_en and test_mode never changed");
      protocol_errors++;
    end else if (protocol_errors == 0) begin
      $display("PASS scan protocol: %0d changes of scan_en and test_mode, each with both clocks at %.1f ns and %.1f ns or more before the next capture edge",
               protocol_changes, PERIOD, PERIOD);
    end

    if (failures != 0) $error("scan check: %0d chains failed", failures);
    if (protocol_errors != 0) $error("scan check: %0d breaks of the tester protocol", protocol_errors);
    $finish;
  end

endmodule
