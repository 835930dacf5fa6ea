// APB3 slave in the APB clock domain. Every access is passed to the core as a
// toggle on request_toggle, with address, direction and data held until the
// core answers by toggling acknowledge_toggle. We end an access with PSLVERR
// instead when we see the core in reset, and launch nothing while we do.
module xtc_apb (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request_toggle,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  output logic        apb_in_reset,
  input  logic        acknowledge_toggle,
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_data,
  input  logic        core_in_reset
);

  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        acknowledge_reference;
  logic        waiting;
  logic        launch;
  logic        send_request;
  logic        answered;
  logic        respond;
  logic        complete;
  logic        request_clk;
  logic        response_clk;

  // Core side
  xtc_synchronizer #(
    .WIDTH (2)
  ) core_sync (
    .clk      (apb_clk),
    .data_in  ({acknowledge_toggle, core_in_reset}),
    .data_out ({acknowledge_seen, core_reset_seen})
  );

  always_ff @(posedge apb_clk) begin
    apb_in_reset <= apb_reset;
  end

  // Handshake
  // No request leaves in the first cycle after our reset, while apb_in_reset
  // is still high, so that the core stops following our toggle before it moves.
  assign launch = apb_psel && !waiting && !apb_pready && !apb_reset && !apb_in_reset;
  assign send_request = launch && !core_reset_seen;
  assign answered = waiting && acknowledge_seen != acknowledge_reference;
  assign respond = (launch && core_reset_seen) || (waiting && (core_reset_seen || answered));
  assign complete = apb_psel && apb_penable && apb_pready;

  // The toggle is cleared only from the second reset cycle on. By then the
  // core sees apb_in_reset and follows the toggle instead of serving it.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      if (apb_in_reset) begin
        request_toggle <= 1'b0;
      end
    end else if (send_request) begin
      request_toggle <= !request_toggle;
    end
  end

  // An acknowledge that comes in while no answer is awaited belongs to an
  // access already ended, so the reference follows it.
  always_ff @(posedge apb_clk) begin
    if (apb_reset || core_reset_seen || !waiting || answered) begin
      acknowledge_reference <= acknowledge_seen;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
    end else if (send_request) begin
      waiting <= 1'b1;
    end else if (respond) begin
      waiting <= 1'b0;
    end
  end

  // Bus response
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_pready <= 1'b1;
      apb_pslverr <= core_reset_seen || acknowledge_error;
    end else if (complete) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  xtc_clock_gate response_gate (
    .clk       (apb_clk),
    .enable    (respond),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    apb_prdata <= core_reset_seen ? 32'd0 : acknowledge_data;
  end

  // Held request
  xtc_clock_gate request_gate (
    .clk       (apb_clk),
    .enable    (send_request),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr;
    request_data <= apb_pwdata;
  end

endmodule
