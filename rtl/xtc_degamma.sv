// Code to linear value by 16 linear segments, two cycles. The result is registered once for every
// copy in COPY_MASK, so that each reader in the first iteration has a register of its own.
module xtc_degamma #(
  parameter logic [4:0] COPY_MASK = 5'b00100
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [9:0]   in_code,
  input  logic [319:0] segment_table,
  output logic         out_valid,
  output logic [4:0][11:0] out_value
);

  // Entry j holds the slope in bits 20j+19 .. 20j+12 and the base in 20j+11 .. 20j
  logic [19:0] entry;
  logic        valid1;
  logic        clk1;
  logic        clk2;
  logic [11:0] base1;
  logic [7:0]  slope1;
  logic [5:0]  position1;
  logic [12:0] sum;

  assign entry = segment_table[20*in_code[9:6] +: 20];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid1 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      out_valid <= valid1;
    end
  end

  xtc_clock_gate u_gate1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk1)
  );

  xtc_clock_gate u_gate2 (
    .clk       (clk),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (clk2)
  );

  // Segment lookup
  always_ff @(posedge clk1) begin
    base1 <= entry[11:0];
    slope1 <= entry[19:12];
    position1 <= in_code[5:0];
  end

  // base + (slope * position >> 4), as one sum of 16 base + slope * position, limited to 4095
  assign sum = 13'((20'({base1, 4'd0}) + slope1 * position1) >> 4);

  for (genvar copy = 0; copy < 5; copy++) begin : result
    if (COPY_MASK[copy]) begin : kept
      logic [11:0] value;

      always_ff @(posedge clk2)
        value <= sum[12] ? 12'hFFF : sum[11:0];

      assign out_value[copy] = value;
    end else begin : dropped
      assign out_value[copy] = '0;
    end
  end

endmodule
