// Line store of one color. Codes are packed twelve to a word and written a word at a time into
// bank (line parity) and memory (view bit 2), and a fetch reads one word of two views at once.
module xtc_line_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [2:0]   write_view,
  input  logic [8:0]   write_column,
  input  logic         write_view_end,
  input  logic [9:0]   write_code,
  input  logic         fetch_valid,
  input  logic         fetch_bank,
  input  logic [1:0]   fetch_pair,
  input  logic [5:0]   fetch_word,
  output logic [119:0] fetch_low,
  output logic [119:0] fetch_high
);

  // Write command
  logic       pending_valid;
  logic       pending_clk;
  logic       pending_bank;
  logic [2:0] pending_view;
  logic [8:0] pending_column;
  logic       pending_view_end;
  logic [9:0] pending_code;

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else
      pending_valid <= write_valid;
  end

  xtc_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_bank <= write_bank;
    pending_view <= write_view;
    pending_column <= write_column;
    pending_view_end <= write_view_end;
    pending_code <= write_code;
  end

  // Packing. The first code of a word clears the other places, so a short last word is written with zeros.
  logic [3:0]   place;
  logic [5:0]   word;
  logic [119:0] pack;

  assign place = 4'(pending_column % 9'd12);
  assign word = 6'(pending_column / 9'd12);

  for (genvar slot = 0; slot < 12; slot++) begin : pack_place
    logic       load;
    logic       place_clk;
    logic [9:0] code;

    assign load = pending_valid && (place == 4'(slot) || place == 4'd0);

    xtc_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk)
      code <= (place == 4'(slot)) ? pending_code : 10'd0;

    assign pack[10*slot +: 10] = code;
  end

  // Store request, once a word is full or its view ends
  logic       store;
  logic       store_valid;
  logic       store_clk;
  logic       store_bank;
  logic       store_half;
  logic [7:0] store_address;

  assign store = pending_valid && (place == 4'd11 || pending_view_end);

  always_ff @(posedge clk) begin
    if (reset)
      store_valid <= 1'b0;
    else
      store_valid <= store;
  end

  xtc_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (store),
    .scan_en   (scan_en),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_bank <= pending_bank;
    store_half <= pending_view[2];
    store_address <= {pending_view[1:0], word};
  end

  // Memories, bank b and half h. Writes and fetches never meet in one memory.
  logic [127:0] read_data [2][2];

  for (genvar bank = 0; bank < 2; bank++) begin : bank_memories
    for (genvar half = 0; half < 2; half++) begin : half_memories
      logic write_here;
      logic read_here;

      assign write_here = store_valid && store_bank == 1'(bank) && store_half == 1'(half);
      assign read_here = fetch_valid && fetch_bank == 1'(bank);

      xtc_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (write_here || read_here),
        .write      (write_here),
        .address    (write_here ? store_address : {fetch_pair, fetch_word}),
        .write_data ({8'd0, pack}),
        .read_data  (read_data[bank][half])
      );

      no_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(write_here && read_here));
    end
  end

  // Bank select for the fetched words
  logic read_bank;
  logic unused_read;

  always_ff @(posedge clk)
    read_bank <= fetch_bank;

  assign fetch_low = read_data[read_bank][0][119:0];
  assign fetch_high = read_data[read_bank][1][119:0];
  assign unused_read = ^{read_data[0][0][127:120], read_data[0][1][127:120],
                         read_data[1][0][127:120], read_data[1][1][127:120]};

endmodule
