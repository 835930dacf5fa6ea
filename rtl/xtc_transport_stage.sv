// Register stages of a transport bus, data gated by its valid
module xtc_transport_stage #(
  parameter int WIDTH = 8,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  logic [STAGES:0]  valid;
  logic [WIDTH-1:0] data [STAGES+1];

  assign valid[0] = valid_in;
  assign data[0] = data_in;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : stages
    logic data_clk;

    logic held_valid;

    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= valid[stage-1];
      end
    end

    assign valid[stage] = held_valid;

    xtc_clock_gate data_gate (
      .clk       (clk),
      .enable    (valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge data_clk) begin
      held <= data[stage-1];
    end

    assign data[stage] = held;
  end

  assign valid_out = valid[STAGES];
  assign data_out = data[STAGES];

endmodule
