// Linear value to code by 16 linear segments, two cycles
module xtc_regamma (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [11:0]  in_value,
  input  logic [287:0] segment_table,
  output logic         out_valid,
  output logic [9:0]   out_code
);

  // Entry j holds the slope in bits 18j+17 .. 18j+10 and the base in 18j+9 .. 18j
  logic [17:0] entry;
  logic        valid1;
  logic        clk1;
  logic        clk2;
  logic [9:0]  base1;
  logic [7:0]  slope1;
  logic [7:0]  position1;
  logic [10:0] sum;

  assign entry = segment_table[18*in_value[11:8] +: 18];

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
    base1 <= entry[9:0];
    slope1 <= entry[17:10];
    position1 <= in_value[7:0];
  end

  // base + (slope * position >> 6), as one sum of 64 base + slope * position, limited to 1023
  assign sum = 11'((17'({base1, 6'd0}) + slope1 * position1) >> 6);

  always_ff @(posedge clk2)
    out_code <= sum[10] ? 10'h3FF : sum[9:0];

endmodule
