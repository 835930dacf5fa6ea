// Input side of the pixel stream. Pixels are registered at the pins, pass a
// two-entry skid buffer and become line-buffer write commands under a column
// and view counter. A line takes the bank of its parity at its first pixel
// and waits there while the read side still has words of that bank to fetch.
// The first pixel also latches the line's settings and eye word.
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

  // Entry layout: eye word, sof, eol, data
  localparam int ENTRY_WIDTH = 48;

  logic                   accept;
  logic                   pin_valid;
  logic [31:0]            pin_entry;
  logic                   pin_clk;
  logic                   eye_clk;
  logic [ENTRY_WIDTH-1:0] skid [2];
  logic                   skid_write_pointer;
  logic                   skid_read_pointer;
  logic [1:0]             skid_count;
  logic [1:0]             skid_count_next;
  logic                   push;
  logic                   pop;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head;
  logic [29:0]            head_data;
  logic                   head_sof;
  logic                   head_eol;
  logic [15:0]            head_eye;
  logic                   take;
  logic                   first;
  logic                   view_end;
  logic                   line_end;
  logic                   in_line;
  logic                   line_bank;
  logic [8:0]             column;
  logic [2:0]             view;
  logic [8:0]             last_column;
  logic                   counter_clk;
  logic [1:0]             bank_free;
  logic                   command_clk;
  logic                   line_clk;
  logic [19:0]            row;
  logic                   row_first;
  logic [19:0]            base_partial;
  logic                   base_pending;
  logic                   base_bank;
  logic [1:0]             line_done_delay;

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
  end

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

  // Skid buffer
  // Each entry carries the eye register of the cycle its pixel spent in the
  // pin register, which includes a word accepted together with the pixel.
  // A later eye word must not reach a line whose first pixel waits here.
  assign head_valid = skid_count != 2'd0 || pin_valid;
  assign head = skid_count != 2'd0 ? skid[skid_read_pointer] : {eye_current, pin_entry};
  assign head_eye = head[47:32];
  assign head_sof = head[31];
  assign head_eol = head[30];
  assign head_data = head[29:0];

  assign take = head_valid && (in_line || bank_free[line_bank]);
  assign push = pin_valid && !(skid_count == 2'd0 && take);
  assign pop = take && skid_count != 2'd0;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  for (genvar entry = 0; entry < 2; entry++) begin : skid_entries
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    xtc_clock_gate entry_gate (
      .clk       (clk),
      .enable    (push && skid_write_pointer == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {eye_current, pin_entry};
    end

    assign skid[entry] = stored;
  end

  // Ready counts the pixel that may still land in the pin register, so the
  // pin's valid reaches this flop through two gates.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      skid_count <= 2'd0;
      pix_in_ready <= 1'b0;
    end else begin
      skid_write_pointer <= skid_write_pointer ^ push;
      skid_read_pointer <= skid_read_pointer ^ pop;
      skid_count <= skid_count_next;
      pix_in_ready <= skid_count_next == 2'd0 || (skid_count_next == 2'd1 && !accept);
    end
  end

  // Column and view counters
  assign first = !in_line;
  assign view_end = in_line && column == last_column;
  assign line_end = view_end && view == 3'd7;

  xtc_clock_gate counter_gate (
    .clk       (clk),
    .enable    (take || reset),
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
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_free <= 2'b11;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_release && release_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b1;
        end else if (take && first && line_bank == 1'(bank)) begin
          bank_free[bank] <= 1'b0;
        end
      end
    end
  end

  // Write commands
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      write_valid <= take;
      framing_error <= take && ((head_sof && !first) || head_eol != line_end);
    end
  end

  xtc_clock_gate command_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write_bank <= line_bank;
    write_view <= view;
    write_column <= column;
    write_view_end <= view_end;
    write_code <= head_data;
  end

  // Line done, delayed so that a bank's first fetch reaches its memory two
  // edges after the line's last write (at C = 13, written at the end of t + 6
  // and fetched at the end of t + 8)
  always_ff @(posedge clk) begin
    if (reset) begin
      line_done_delay <= '0;
      line_written <= 1'b0;
    end else begin
      line_done_delay <= {line_done_delay[0], take && line_end};
      line_written <= line_done_delay[1];
    end
  end

  // Row term and phase base
  xtc_clock_gate line_gate (
    .clk       (clk),
    .enable    ((take && first) || reset),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      row <= '0;
      row_first <= 1'b1;
    end else begin
      row <= head_sof || row_first ? 20'd0 : row + row_step;
      row_first <= 1'b0;
    end
    base_partial <= phase_origin + {head_eye[9:0], 10'd0};
    base_bank <= line_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      base_pending <= 1'b0;
    end else begin
      base_pending <= take && first;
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

    assign latch = take && first && line_bank == 1'(bank);
    assign base_write = base_pending && base_bank == 1'(bank);

    xtc_clock_gate descriptor_gate (
      .clk       (clk),
      .enable    (latch || base_write),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (latch) begin
        stored_last_column <= columns - 9'd1;
        stored_sof <= head_sof;
        stored_eye_bin <= head_eye[15:10];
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
