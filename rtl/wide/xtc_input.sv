// Input side of the pixel stream, for the wide line buffer. Pixels are
// counted by column and view as they are accepted, registered at the pins
// with their place in the line, and become line-buffer write commands in the
// next cycle. A line takes the bank of its parity at its first pixel, and
// pix_in_ready stays low before that pixel while the read side still has
// words of that bank to fetch, so no pixel of a line is taken before its
// bank is free. The first pixel also latches the line's settings and eye
// word.
module xtc_input (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [29:0]      pix_in_data,
  input  logic             pix_in_valid,
  input  logic             pix_in_sof,
  input  logic             pix_in_eol,
  output logic             pix_in_ready,
  input  logic [15:0]      eye_word,
  input  logic             eye_valid,
  input  logic [8:0]       columns,
  input  logic [19:0]      phase_origin,
  input  logic [19:0]      phase_step,
  input  logic [19:0]      row_step,
  output logic [15:0]      eye_current,
  output logic             framing_error,
  output logic             write_valid,
  output logic             write_bank,
  output logic [2:0]       write_view,
  output logic [8:0]       write_column,
  output logic             write_view_end,
  output logic [29:0]      write_code,
  output logic             line_written,
  input  logic             bank_release,
  input  logic             release_bank,
  output logic [1:0][8:0]  line_last_column,
  output logic [1:0]       line_sof,
  output logic [1:0][5:0]  line_eye_bin,
  output logic [1:0][19:0] line_base,
  output logic [1:0][19:0] line_step
);

  logic        accept;
  logic        pin_valid;
  logic [31:0] pin_entry;
  logic        pin_first;
  logic        pin_view_end;
  logic        pin_line_end;
  logic        pin_bank;
  logic [8:0]  pin_column;
  logic [2:0]  pin_view;
  logic        pin_clk;
  logic        eye_clk;
  logic [29:0] pin_data;
  logic        pin_sof;
  logic        pin_eol;
  logic        take;
  logic        first;
  logic        view_end;
  logic        line_end;
  logic        in_line;
  logic        line_bank;
  logic [8:0]  column;
  logic [2:0]  view;
  logic [8:0]  last_column;
  logic        counter_clk;
  logic [1:0]  bank_free;
  logic [1:0]  bank_free_idle;
  logic [1:0]  bank_free_taken;
  logic        ready_idle;
  logic        ready_taken;
  logic        command_clk;
  logic        line_clk;
  logic [19:0] row;
  logic        row_first;
  logic [19:0] base_partial;
  logic        base_pending;
  logic        base_bank;
  logic [5:0]  line_done_delay;

  // Pin register
  assign accept = pix_in_valid && pix_in_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= accept;
    end
  end

  xtc_clock_gate pin_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_entry <= {pix_in_sof, pix_in_eol, pix_in_data};
    pin_first <= first;
    pin_view_end <= view_end;
    pin_line_end <= line_end;
    pin_bank <= line_bank;
    pin_column <= column;
    pin_view <= view;
  end

  assign pin_sof = pin_entry[31];
  assign pin_eol = pin_entry[30];
  assign pin_data = pin_entry[29:0];
  assign take = pin_valid;

  // Eye register
  xtc_clock_gate eye_gate (
    .clk       (clk),
    .enable    (eye_valid || reset),
    .scan_en   (scan_en),
    .gated_clk (eye_clk)
  );

  always_ff @(posedge eye_clk) begin
    if (reset) begin
      eye_current <= '0;
    end else begin
      eye_current <= eye_word;
    end
  end

  // Column and view counters, advanced by every accepted pixel
  assign first = !in_line;
  assign view_end = in_line && column == last_column;
  assign line_end = view_end && view == 3'd7;

  xtc_clock_gate counter_gate (
    .clk       (clk),
    .enable    (accept || reset),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (reset) begin
      in_line <= 1'b0;
      line_bank <= 1'b0;
      column <= '0;
      view <= '0;
      last_column <= '0;
    end else begin
      if (first) begin
        last_column <= columns - 9'd1;
      end
      in_line <= !line_end;
      line_bank <= line_bank ^ line_end;
      column <= view_end ? 9'd0 : column + 9'd1;
      view <= view + {2'd0, view_end};
    end
  end

  // Bank control
  // Ready is worked out for both outcomes of this cycle's handshake and
  // selected by accept, so that pix_in_valid reaches its flop through one mux.
  always_comb begin
    bank_free_idle = bank_free;
    bank_free_taken = bank_free;
    if (first) begin
      bank_free_taken[line_bank] = 1'b0;
    end
    if (bank_release) begin
      bank_free_idle[release_bank] = 1'b1;
      bank_free_taken[release_bank] = 1'b1;
    end
  end

  assign ready_idle = in_line || bank_free_idle[line_bank];
  assign ready_taken = !line_end || bank_free_taken[!line_bank];

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_free <= 2'b11;
      pix_in_ready <= 1'b0;
    end else begin
      bank_free <= accept ? bank_free_taken : bank_free_idle;
      pix_in_ready <= accept ? ready_taken : ready_idle;
    end
  end

  // Write commands
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      write_valid <= take;
      framing_error <= take && ((pin_sof && !pin_first) || pin_eol != pin_line_end);
    end
  end

  xtc_clock_gate command_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_bank <= pin_bank;
    write_view <= pin_view;
    write_column <= pin_column;
    write_view_end <= pin_view_end;
    write_code <= pin_data;
  end

  // Line done, delayed so that a bank's first fetch reaches its macro four
  // edges after the line's last store is written. A store takes a read and
  // a write, and two back to back take four cycles, hence four more stages
  // than the released input unit has.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_done_delay <= '0;
      line_written <= 1'b0;
    end else begin
      line_done_delay <= {line_done_delay[4:0], take && pin_line_end};
      line_written <= line_done_delay[5];
    end
  end

  // Row term and phase base
  xtc_clock_gate line_gate (
    .clk       (clk),
    .enable    ((take && pin_first) || reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      row <= '0;
      row_first <= 1'b1;
    end else begin
      row <= pin_sof || row_first ? 20'd0 : row + row_step;
      row_first <= 1'b0;
    end
    base_partial <= phase_origin + {eye_current[9:0], 10'd0};
    base_bank <= pin_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_pending <= 1'b0;
    end else begin
      base_pending <= take && pin_first;
    end
  end

  // Line descriptors, one per bank
  for (genvar bank = 0; bank < 2; bank++) begin : descriptors
    logic        latch;
    logic        base_write;
    logic        descriptor_clk;
    logic [8:0]  stored_last_column;
    logic        stored_sof;
    logic [5:0]  stored_eye_bin;
    logic [19:0] stored_step;
    logic [19:0] stored_base;

    assign latch = take && pin_first && pin_bank == 1'(bank);
    assign base_write = base_pending && base_bank == 1'(bank);

    xtc_clock_gate descriptor_gate (
      .clk       (clk),
      .enable    (latch || base_write),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (latch) begin
        stored_last_column <= last_column;
        stored_sof <= pin_sof;
        stored_eye_bin <= eye_current[15:10];
        stored_step <= phase_step;
      end
      if (base_write) begin
        stored_base <= base_partial + row;
      end
    end

    assign line_last_column[bank] = stored_last_column;
    assign line_sof[bank] = stored_sof;
    assign line_eye_bin[bank] = stored_eye_bin;
    assign line_step[bank] = stored_step;
    assign line_base[bank] = stored_base;
  end

endmodule
