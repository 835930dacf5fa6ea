// Output FIFO with the output register at the pins and a skid entry in front
// of it. The FIFO side moves a pixel on whenever the skid is empty, and
// pix_out_ready only decides whether it lands in the output register or in
// the skid. A result that finds everything empty goes straight to the output
// register.
module xtc_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [29:0] result_data,
  input  logic        result_sof,
  input  logic        result_eol,
  output logic        credit_return,
  output logic [29:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        pix_out_ready
);

  // 48 credits cover the output register, the skid and 46 entries
  localparam int DEPTH = 46;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [31:0]              result_entry;
  logic [31:0]              memory [DEPTH];
  logic [DEPTH-1:0]         write_select;
  logic [DEPTH-1:0]         read_select;
  logic [31:0]              head_entry;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     memory_empty;
  logic                     feed_valid;
  logic [31:0]              feed_entry;
  logic                     pop;
  logic                     memory_write;
  logic                     memory_read;
  logic                     skid_valid;
  logic [31:0]              skid_entry;
  logic                     skid_clk;
  logic [31:0]              next_entry;
  logic                     next_valid;
  logic                     output_load;
  logic                     output_clk;

  assign result_entry = {result_eol, result_sof, result_data};

  // Feed: head of the memory, or the incoming result when it is empty
  assign feed_valid = memory_empty ? result_valid : 1'b1;
  assign feed_entry = memory_empty ? result_entry : head_entry;
  assign pop = feed_valid && !skid_valid;
  assign memory_read = pop && !memory_empty;
  assign memory_write = result_valid && !(memory_empty && !skid_valid);

  // Memory
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [31:0] stored;

    xtc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (memory_write && write_select[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= result_entry;
    end

    assign memory[entry] = stored;
  end

  // Both pointers are one-hot. The head goes on to the output register in the
  // same cycle, and an AND-OR select is shorter than a decoded 46-way mux.
  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_entry = head_entry | (memory[entry] & {32{read_select[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      memory_empty <= 1'b1;
    end else begin
      if (memory_write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (memory_read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_WIDTH'(memory_write) - COUNT_WIDTH'(memory_read);
      memory_empty <= memory_empty ? !memory_write : count == 1 && memory_read && !memory_write;
    end
  end

  // Skid
  // The skid entry is loaded on every pop and only its valid bit depends on
  // the pin, which keeps pix_out_ready off the 32 data enables.
  assign output_load = !pix_out_valid || pix_out_ready;

  xtc_clock_gate skid_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= feed_entry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (pop) begin
      skid_valid <= 1'b1;
    end
  end

  // Output register
  // pix_out_ready reaches the 32 data flops only through their clock gate,
  // so the late pin sees one gate enable instead of a wide hold mux.
  assign next_valid = skid_valid || feed_valid;
  assign next_entry = skid_valid ? skid_entry : feed_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      pix_out_valid <= 1'b0;
    end else if (output_load) begin
      pix_out_valid <= next_valid;
    end
  end

  xtc_clock_gate output_gate (
    .clk       (clk),
    .enable    (output_load || reset),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    pix_out_data <= next_entry[29:0];
  end

  // Markers
  // The markers are control outputs, so they are reset and cleared in idle
  // cycles instead of following the unreset FIFO data.
  always_ff @(posedge output_clk) begin
    if (reset) begin
      {pix_out_eol, pix_out_sof} <= 2'b00;
    end else begin
      {pix_out_eol, pix_out_sof} <= next_valid ? next_entry[31:30] : 2'b00;
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pix_out_valid && pix_out_ready;
    end
  end

endmodule
