// Kernel entries of one color, one 256x64 memory per quarter of the eye bins.
// A read gives its entry two cycles later, and a commit writes the staged entry in the same cycle.
// The taps are recoded to radix-4 digits on their way in and registered once for every offset in
// TAP_MASK, so that each offset's products start from a register of their own.
module xtc_kernel_store #(
  parameter logic [7:0] TAP_MASK = 8'hFF
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_valid,
  input  logic [9:0]  read_index,
  input  logic        write_valid,
  input  logic [9:0]  write_index,
  input  logic [55:0] write_entry,
  output logic [55:0] read_kernel,
  output logic [7:0][4:0][16:0] read_taps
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

  // Entry of the quarter that was read, by a one-hot select in four copies to spread its load
  logic             read_done;
  logic             entry_clk;
  logic [3:0][3:0]  read_select;
  logic [55:0]      entry;
  logic             unused_read;

  always_ff @(posedge clk) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= read_valid;
  end

  always_ff @(posedge clk)
    for (int copy = 0; copy < 4; copy++)
      read_select[copy] <= 4'b0001 << read_index[9:8];

  always_comb begin
    entry = '0;
    for (int position = 0; position < 56; position++)
      for (int quarter = 0; quarter < 4; quarter++)
        entry[position] = entry[position] |
                          read_select[position / 14][quarter] & read_data[quarter][position];
  end

  xtc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk)
    read_kernel <= entry;

  // Radix-4 digits of each tap, one-hot as {-2, -1, +2, +1} or zero, and the top digit of 0 or 1
  function automatic logic [4:0][16:0] recode_taps(input logic [39:0] taps);
    logic [8:0] bits;
    logic [2:0] group;
    for (int tap = 0; tap < 5; tap++) begin
      bits = {taps[8*tap +: 8], 1'b0};
      for (int digit = 0; digit < 4; digit++) begin
        group = bits[2*digit +: 3];
        recode_taps[tap][4*digit +: 4] = {group == 3'b100, group == 3'b101 || group == 3'b110,
                                          group == 3'b011, group == 3'b001 || group == 3'b010};
      end
      recode_taps[tap][16] = bits[8];
    end
  endfunction

  for (genvar o = 0; o < 8; o++) begin : taps_copy
    if (TAP_MASK[o]) begin : kept
      logic [4:0][16:0] taps;

      always_ff @(posedge entry_clk)
        taps <= recode_taps(entry[39:0]);

      assign read_taps[o] = taps;
    end else begin : dropped
      assign read_taps[o] = '0;
    end
  end

  assign unused_read = ^{read_data[0][63:56], read_data[1][63:56], read_data[2][63:56], read_data[3][63:56]};

endmodule
