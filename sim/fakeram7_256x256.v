// Simulation model of the fakeram7_256x256 macro (whole-word writes)
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 256;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] words [0:WORD_DEPTH-1];

  // The kit's model ORs a write into the old word. The macro writes the whole
  // word, and the read-modify-write of the line buffer relies on that.
  // Output as in the 256x128 model: defined only after a read.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
      rd_out <= {BITS{1'bx}};
    end else if (ce_in) begin
      rd_out <= words[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
