// Line store of one color, one 256x256 macro per bank. Codes are packed twelve to a word as
// in the released line buffer, and a word of the macro holds view v in its low half and view
// v + 4 in its high half. The macro has no write mask, so a store reads the word and writes it
// back in the next cycle with only its own half replaced. A fetch reads both halves at once.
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

  // Store path
  // A store is read in the cycle it arrives unless a write is due or one
  // waits, and written in the next cycle. A core reset stops new stores at
  // once, as it stops the packer, but the path finishes those it holds, which
  // takes at most four cycles, and is cleared from the fifth cycle of reset.
  // That keeps the memory contents equal to the released design's, and the
  // reset history, which needs no reset of its own, takes the path out of an
  // unknown start state.
  logic [3:0]   reset_history;
  logic         store_clear;
  logic         waiting_valid;
  logic         waiting_clk;
  logic         waiting_bank;
  logic         waiting_half;
  logic [7:0]   waiting_address;
  logic [119:0] waiting_word;
  logic         writing_valid;
  logic         writing_clk;
  logic         writing_bank;
  logic         writing_half;
  logic [7:0]   writing_address;
  logic [119:0] writing_word;
  logic         store_read;
  logic         read_waiting;
  logic         waiting_load;
  logic         store_read_bank;
  logic         store_read_half;
  logic [7:0]   store_read_address;
  logic [119:0] store_read_word;

  assign store_read = !writing_valid && (waiting_valid || store_valid);
  assign read_waiting = waiting_valid;
  assign waiting_load = store_valid && !(store_read && !read_waiting);

  assign store_read_bank = read_waiting ? waiting_bank : store_bank;
  assign store_read_half = read_waiting ? waiting_half : store_half;
  assign store_read_address = read_waiting ? waiting_address : store_address;
  assign store_read_word = read_waiting ? waiting_word : pack;

  always_ff @(posedge clk)
    reset_history <= {reset_history[2:0], reset};

  assign store_clear = reset && &reset_history;

  always_ff @(posedge clk) begin
    if (store_clear) begin
      waiting_valid <= 1'b0;
      writing_valid <= 1'b0;
    end else begin
      waiting_valid <= waiting_load || (waiting_valid && !store_read);
      writing_valid <= store_read;
    end
  end

  xtc_clock_gate u_waiting_gate (
    .clk       (clk),
    .enable    (waiting_load),
    .scan_en   (scan_en),
    .gated_clk (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_bank <= store_bank;
    waiting_half <= store_half;
    waiting_address <= store_address;
    waiting_word <= pack;
  end

  xtc_clock_gate u_writing_gate (
    .clk       (clk),
    .enable    (store_read),
    .scan_en   (scan_en),
    .gated_clk (writing_clk)
  );

  always_ff @(posedge writing_clk) begin
    writing_bank <= store_read_bank;
    writing_half <= store_read_half;
    writing_address <= store_read_address;
    writing_word <= store_read_word;
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(store_valid && waiting_valid && writing_valid));

  // Memories, one per bank. Store accesses and fetches never meet in one memory.
  logic [255:0] read_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : bank_memories
    logic         write_here;
    logic         store_read_here;
    logic         fetch_here;
    logic [255:0] merged;

    assign write_here = writing_valid && writing_bank == 1'(bank);
    assign store_read_here = store_read && store_read_bank == 1'(bank);
    assign fetch_here = fetch_valid && fetch_bank == 1'(bank);

    // The other half comes back from the read of the cycle before
    assign merged = writing_half ? {8'd0, writing_word, 8'd0, read_data[bank][119:0]}
                                 : {8'd0, read_data[bank][247:128], 8'd0, writing_word};

    xtc_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (write_here || store_read_here || fetch_here),
      .write      (write_here),
      .address    (write_here ? writing_address : store_read_here ? store_read_address : {fetch_pair, fetch_word}),
      .write_data (merged),
      .read_data  (read_data[bank])
    );

    no_collision: assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !((write_here || store_read_here) && fetch_here));
  end

  // Bank select for the fetched words
  logic read_bank;
  logic unused_read;

  always_ff @(posedge clk)
    read_bank <= fetch_bank;

  assign fetch_low = read_data[read_bank][119:0];
  assign fetch_high = read_data[read_bank][247:128];
  assign unused_read = ^{read_data[0][127:120], read_data[0][255:248],
                         read_data[1][127:120], read_data[1][255:248]};

endmodule
