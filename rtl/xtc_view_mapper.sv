// Read side of the line buffer. We fetch one word of all eight views into
// the lanes' windows in four cycles, alternating between the two window
// slots, and start one pixel per cycle from the slot that holds its source
// column, with the lens phase of each color from its own accumulator. A word
// is fetched as soon as its slot is left, so the next line's first word is
// in place before the current line ends and turnarounds cost no cycle.
module xtc_view_mapper (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             line_written,
  output logic             bank_release,
  output logic             release_bank,
  input  logic [1:0][8:0]  line_last_column,
  input  logic [1:0]       line_sof,
  input  logic [1:0][5:0]  line_eye_bin,
  input  logic [1:0][19:0] line_base,
  input  logic [1:0][19:0] line_step,
  input  logic             credit_return,
  input  logic             commit_request,
  input  logic [1:0]       commit_color,
  input  logic [9:0]       commit_index,
  output logic             commit_accept,
  output logic             fetch_valid,
  output logic             fetch_bank,
  output logic [1:0]       fetch_pair,
  output logic [5:0]       fetch_word,
  output logic             fetch_slot,
  output logic             pixel_valid,
  output logic             pixel_slot,
  output logic [3:0]       pixel_column,
  output logic [2:0][2:0]  pixel_view,
  output logic [2:0][3:0]  pixel_phase,
  output logic [5:0]       pixel_eye_bin,
  output logic             pixel_line_start,
  output logic             pixel_sof,
  output logic             pixel_eol,
  output logic [2:0]       slot_commit_valid,
  output logic [9:0]       slot_commit_index
);

  localparam logic [5:0] CREDITS = 6'd48;

  // Fetch engine
  logic [1:0]             written_count;
  logic                   fetch_in_line;
  logic                   fetch_busy;
  logic [1:0]             pair;
  logic [5:0]             word;
  logic [8:0]             word_column;
  logic                   fetch_line_bank;
  logic                   fill_slot;
  logic                   word_start;
  logic                   line_start;
  logic                   fetch_issue;
  logic                   last_pair;
  logic                   last_word;
  logic                   fetch_clk;
  logic                   fetch_output_clk;
  logic                   fill_done;
  logic                   fill_done_slot;
  logic [1:0]             slot_held;
  logic [1:0]             slot_ready;

  // Line descriptors of the read side, one per bank
  logic [1:0][8:0]        last_column;
  logic [1:0]             sof;
  logic [1:0][5:0]        eye_bin;
  logic [1:0][2:0][19:0]  base;
  logic [1:0][19:0]       pixel_step;

  // Pixel engine
  logic                   pixel_first;
  logic                   pixel_line_bank;
  logic                   current_slot;
  logic [2:0]             subpixel;
  logic [8:0]             source_column;
  logic [3:0]             word_offset;
  logic [2:0][19:0]       accumulator;
  logic [5:0]             credits;
  logic                   start;
  logic                   column_end;
  logic                   word_end;
  logic                   eol;
  logic                   release_slot;
  logic                   pixel_clk;
  logic                   accumulator_clk;
  logic                   pixel_output_clk;

  // Kernel commits
  logic                   commit_pending;
  logic [1:0]             commit_pending_color;
  logic [9:0]             commit_pending_index;
  logic                   commit_taken;
  logic                   commit_seen;
  logic [4:0]             commit_wait;
  logic                   withhold;
  logic                   same_quarter;
  logic                   commit_issue;
  logic                   commit_clk;

  // Fetch schedule
  assign word_start = !fetch_busy && !slot_held[fill_slot] && (fetch_in_line || written_count != 2'd0);
  assign line_start = word_start && !fetch_in_line;
  assign fetch_issue = word_start || fetch_busy;
  assign last_pair = fetch_busy && pair == 2'd3;
  assign last_word = word_column + 9'd11 >= line_last_column[fetch_line_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      written_count <= '0;
    end else begin
      written_count <= written_count + {1'b0, line_written} - {1'b0, line_start};
    end
  end

  xtc_clock_gate fetch_gate (
    .clk       (clk),
    .enable    (fetch_issue || reset),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (reset) begin
      fetch_in_line <= 1'b0;
      fetch_busy <= 1'b0;
      pair <= '0;
      word <= '0;
      word_column <= '0;
      fetch_line_bank <= 1'b0;
      fill_slot <= 1'b0;
    end else begin
      pair <= pair + 2'd1;
      fetch_busy <= pair != 2'd3;
      if (line_start) begin
        fetch_in_line <= 1'b1;
      end
      if (last_pair) begin
        fill_slot <= !fill_slot;
        if (last_word) begin
          fetch_in_line <= 1'b0;
          fetch_line_bank <= !fetch_line_bank;
          word <= '0;
          word_column <= '0;
        end else begin
          word <= word + 6'd1;
          word_column <= word_column + 9'd12;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      bank_release <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fetch_valid <= fetch_issue;
      bank_release <= last_pair && last_word;
      fill_done <= last_pair;
    end
  end

  xtc_clock_gate fetch_output_gate (
    .clk       (clk),
    .enable    (fetch_issue),
    .scan_en   (scan_en),
    .gated_clk (fetch_output_clk)
  );

  always_ff @(posedge fetch_output_clk) begin
    fetch_bank <= fetch_line_bank;
    fetch_pair <= pair;
    fetch_word <= word;
    fetch_slot <= fill_slot;
    release_bank <= fetch_line_bank;
    fill_done_slot <= fill_slot;
  end

  // Window slots
  // A slot turns ready two cycles after its last pair, when the window in
  // the lanes holds all eight words.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_held <= '0;
      slot_ready <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (word_start && fill_slot == 1'(slot)) begin
          slot_held[slot] <= 1'b1;
        end else if (release_slot && current_slot == 1'(slot)) begin
          slot_held[slot] <= 1'b0;
        end
        if (fill_done && fill_done_slot == 1'(slot)) begin
          slot_ready[slot] <= 1'b1;
        end else if (release_slot && current_slot == 1'(slot)) begin
          slot_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // Descriptor copy
  // The input side reuses its descriptor once the bank is released, which
  // can be long before the line's last pixel, so we keep our own copy.
  for (genvar bank = 0; bank < 2; bank++) begin : descriptors
    logic             copy;
    logic             descriptor_clk;
    logic [8:0]       stored_last_column;
    logic             stored_sof;
    logic [5:0]       stored_eye_bin;
    logic [2:0][19:0] stored_base;
    logic [19:0]      stored_pixel_step;

    assign copy = line_start && fetch_line_bank == 1'(bank);

    xtc_clock_gate descriptor_gate (
      .clk       (clk),
      .enable    (copy),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored_last_column <= line_last_column[bank];
      stored_sof <= line_sof[bank];
      stored_eye_bin <= line_eye_bin[bank];
      stored_base[0] <= line_base[bank];
      stored_base[1] <= line_base[bank] + line_step[bank];
      stored_base[2] <= line_base[bank] + {line_step[bank][18:0], 1'b0};
      stored_pixel_step <= line_step[bank] + {line_step[bank][18:0], 1'b0};
    end

    assign last_column[bank] = stored_last_column;
    assign sof[bank] = stored_sof;
    assign eye_bin[bank] = stored_eye_bin;
    assign base[bank] = stored_base;
    assign pixel_step[bank] = stored_pixel_step;
  end

  // Pixel start
  assign start = slot_ready[current_slot] && credits != 6'd0 && !withhold;
  assign column_end = subpixel == 3'd7;
  assign word_end = column_end && word_offset == 4'd11;
  assign eol = column_end && source_column == last_column[pixel_line_bank];
  assign release_slot = start && (word_end || eol);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {5'd0, credit_return} - {5'd0, start};
    end
  end

  // Pixel counters
  xtc_clock_gate pixel_gate (
    .clk       (clk),
    .enable    (start || reset),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    if (reset) begin
      pixel_first <= 1'b1;
      pixel_line_bank <= 1'b0;
      current_slot <= 1'b0;
      subpixel <= '0;
      source_column <= '0;
      word_offset <= '0;
    end else begin
      pixel_first <= eol;
      pixel_line_bank <= pixel_line_bank ^ eol;
      current_slot <= current_slot ^ (word_end || eol);
      subpixel <= subpixel + 3'd1;
      if (eol) begin
        source_column <= '0;
        word_offset <= '0;
      end else if (column_end) begin
        source_column <= source_column + 9'd1;
        word_offset <= word_end ? 4'd0 : word_offset + 4'd1;
      end
    end
  end

  // Phase accumulators
  // Between lines they keep reloading the next line's base, because its
  // descriptor may arrive after the previous line has ended.
  xtc_clock_gate accumulator_gate (
    .clk       (clk),
    .enable    (start || pixel_first),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int color = 0; color < 3; color++) begin
      if (start && eol) begin
        accumulator[color] <= base[!pixel_line_bank][color];
      end else if (start) begin
        accumulator[color] <= accumulator[color] + pixel_step[pixel_line_bank];
      end else begin
        accumulator[color] <= base[pixel_line_bank][color];
      end
    end
  end

  // Pixel slots
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= start;
    end
  end

  xtc_clock_gate pixel_output_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (pixel_output_clk)
  );

  always_ff @(posedge pixel_output_clk) begin
    pixel_slot <= current_slot;
    pixel_column <= word_offset;
    for (int color = 0; color < 3; color++) begin
      pixel_view[color] <= accumulator[color][19:17];
      pixel_phase[color] <= accumulator[color][16:13];
    end
    pixel_eye_bin <= eye_bin[pixel_line_bank];
    pixel_line_start <= pixel_first;
    pixel_sof <= pixel_first && sof[pixel_line_bank];
    pixel_eol <= eol;
  end

  // Kernel commit slots
  // The request stays high for a few cycles after our accept, so we ignore
  // it from the accept until it has dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_pending <= 1'b0;
    end else begin
      commit_pending <= commit_request;
    end
    commit_pending_color <= commit_color;
    commit_pending_index <= commit_index;
  end

  assign commit_seen = commit_pending && !commit_taken;
  assign withhold = commit_seen && commit_wait[4];
  assign same_quarter = commit_pending_index[9:8] == eye_bin[pixel_line_bank][5:4];
  assign commit_issue = commit_seen && (withhold || !start || !same_quarter);

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_taken <= 1'b0;
      commit_wait <= '0;
      commit_accept <= 1'b0;
      slot_commit_valid <= '0;
    end else begin
      if (commit_issue) begin
        commit_taken <= 1'b1;
      end else if (!commit_pending) begin
        commit_taken <= 1'b0;
      end
      commit_wait <= commit_seen && !commit_issue ? commit_wait + 5'd1 : 5'd0;
      commit_accept <= commit_issue;
      for (int color = 0; color < 3; color++) begin
        slot_commit_valid[color] <= commit_issue && commit_pending_color == 2'(color);
      end
    end
  end

  xtc_clock_gate commit_gate (
    .clk       (clk),
    .enable    (commit_issue),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    slot_commit_index <= commit_pending_index;
  end

endmodule
