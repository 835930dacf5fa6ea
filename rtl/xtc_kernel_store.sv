// Kernel entries of one color, one 256x64 memory per quarter of the eye bins.
// A read gives its entry two cycles later, and a commit writes the staged entry in the same cycle.
module xtc_kernel_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [9:0]  read_index,
  input  logic        write_valid,
  input  logic [9:0]  write_index,
  input  logic [55:0] write_entry,
  output logic [55:0] read_entry
);

  // Memories by quarter
  logic [63:0] read_data [4];

  for (genvar quarter = 0; quarter < 4; quarter++) begin : quarter_memories
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_index[9:8] == 2'(quarter);
    assign read_here = read_valid && read_index[9:8] == 2'(quarter);

    xtc_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_index[7:0] : read_index[7:0]),
      .write_data ({8'd0, write_entry}),
      .read_data  (read_data[quarter])
    );

    no_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_here && read_here));
  end

  // Entry of the quarter that was read
  logic       read_done;
  logic       entry_clk;
  logic [1:0] read_quarter;
  logic       unused_read;

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= read_valid;
  end

  always_ff @(posedge clk)
    read_quarter <= read_index[9:8];

  xtc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk)
    read_entry <= read_data[read_quarter][55:0];

  assign unused_read = ^{read_data[0][63:56], read_data[1][63:56], read_data[2][63:56], read_data[3][63:56]};

endmodule
