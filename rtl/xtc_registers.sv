// Core side of the APB handshake and the register map. A request toggle from
// the APB domain is taken once the toggle is seen, its address and data are
// captured, and the access is decoded in the following cycle. Table and
// kernel staging writes go out on the register write bus, and a KERNEL_WRITE
// is answered only in the cycle in which its lane writes the kernel SRAM.
module xtc_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        request_toggle,
  input  logic        request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] request_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] request_data,
  input  logic        apb_in_reset,
  output logic        acknowledge_toggle,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_data,
  output logic        core_in_reset,
  output logic [8:0]  columns,
  output logic [19:0] phase_origin,
  output logic [19:0] phase_step,
  output logic [19:0] row_step,
  input  logic        framing_error,
  input  logic        pix_in_valid,
  input  logic        pix_in_ready,
  input  logic [15:0] eye_current,
  output logic        table_write_valid,
  output logic [1:0]  table_write_color,
  output logic [5:0]  table_write_word,
  output logic [31:0] table_write_data,
  output logic        commit_request,
  output logic [1:0]  commit_color,
  output logic [9:0]  commit_index,
  input  logic        commit_accept
);

  localparam logic [31:0] BLOCK_ID = 32'h5854_4302;
  localparam logic [8:0]  COLUMNS_RESET = 9'd480;
  localparam logic [8:0]  COLUMNS_MIN = 9'd12;
  localparam logic [8:0]  COLUMNS_MAX = 9'd480;

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_COLUMNS = 6'd2;
  localparam logic [5:0] WORD_PHASE_ORIGIN = 6'd3;
  localparam logic [5:0] WORD_PHASE_STEP = 6'd4;
  localparam logic [5:0] WORD_ROW_STEP = 6'd5;
  localparam logic [5:0] WORD_STATUS = 6'd6;
  localparam logic [5:0] WORD_EYE = 6'd7;
  localparam logic [5:0] WORD_KERNEL_GAINS = 6'd33;
  localparam logic [5:0] WORD_KERNEL_WRITE = 6'd34;

  logic        request_seen;
  logic        apb_reset_seen;
  logic        request_reference;
  logic        reset_settled;
  logic        accept;
  logic        decoding;
  logic        dropped;
  logic        capture_clk;
  logic        held_write;
  logic [11:2] held_address;
  logic [31:0] held_data;
  logic [5:0]  word;
  logic [1:0]  held_color;
  logic        in_config;
  logic        in_color;
  logic        mapped;
  logic        columns_in_range;
  logic        error;
  logic [31:0] read_value;
  logic        start_commit;
  logic [3:0]  commit_travel;
  logic        answer;
  logic        send_answer;
  logic        answer_clk;
  logic        write_columns;
  logic        write_phase_origin;
  logic        write_phase_step;
  logic        write_row_step;
  logic        columns_clk;
  logic        phase_origin_clk;
  logic        phase_step_clk;
  logic        row_step_clk;
  logic        framing_error_flag;
  logic        write_status;
  logic        reset_delayed;
  logic        input_stall_flag;

  // APB side
  xtc_synchronizer #(
    .WIDTH (2)
  ) apb_sync (
    .clk      (clk),
    .data_in  ({request_toggle, apb_in_reset}),
    .data_out ({request_seen, apb_reset_seen})
  );

  // The acknowledge toggle is cleared two cycles after core_in_reset rises,
  // so that the APB side sees the reset no later than the toggle and follows it.
  always_ff @(posedge clk) begin
    core_in_reset <= reset;
    reset_settled <= reset && core_in_reset;
  end

  // Request
  assign accept = !reset && !apb_reset_seen && !decoding && !commit_request && commit_travel == 4'd0 &&
                  request_seen != request_reference;

  // While either side is in reset, a request is followed instead of served.
  always_ff @(posedge clk) begin
    if (reset || apb_reset_seen || accept) begin
      request_reference <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decoding <= 1'b0;
    end else begin
      decoding <= accept;
    end
  end

  // Address and data are held by the APB side until we answer, so one
  // capture after the synchronized toggle is safe.
  xtc_clock_gate capture_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_write <= request_write;
    held_address <= request_address[11:2];
    held_data <= request_data;
  end

  // Decode
  assign word = held_address[7:2];
  assign held_color = held_address[9:8] - 2'd1;
  assign in_config = held_address[11:8] == 4'd0;
  assign in_color = held_address[11:10] == 2'd0 && held_address[9:8] != 2'd0;
  assign columns_in_range = held_data[8:0] >= COLUMNS_MIN && held_data[8:0] <= COLUMNS_MAX;

  always_comb begin
    mapped = 1'b0;
    read_value = 32'd0;
    if (in_config) begin
      case (word)
        WORD_ID: begin
          mapped = 1'b1;
          read_value = BLOCK_ID;
        end
        WORD_COLUMNS: begin
          mapped = 1'b1;
          read_value = {23'd0, columns};
        end
        WORD_PHASE_ORIGIN: begin
          mapped = 1'b1;
          read_value = {12'd0, phase_origin};
        end
        WORD_PHASE_STEP: begin
          mapped = 1'b1;
          read_value = {12'd0, phase_step};
        end
        WORD_ROW_STEP: begin
          mapped = 1'b1;
          read_value = {12'd0, row_step};
        end
        WORD_STATUS: begin
          mapped = 1'b1;
          read_value = {30'd0, input_stall_flag, framing_error_flag};
        end
        WORD_EYE: begin
          mapped = 1'b1;
          read_value = {16'd0, eye_current};
        end
        default: begin
          mapped = 1'b0;
        end
      endcase
    end else if (in_color) begin
      mapped = word <= WORD_KERNEL_WRITE;
    end
  end

  assign error = !mapped || (held_write && in_config && word == WORD_COLUMNS && !columns_in_range);

  // Configuration writes
  assign write_columns = decoding && held_write && in_config && word == WORD_COLUMNS && columns_in_range;
  assign write_phase_origin = decoding && held_write && in_config && word == WORD_PHASE_ORIGIN;
  assign write_phase_step = decoding && held_write && in_config && word == WORD_PHASE_STEP;
  assign write_row_step = decoding && held_write && in_config && word == WORD_ROW_STEP;

  xtc_clock_gate columns_gate (
    .clk       (clk),
    .enable    (reset || write_columns),
    .scan_en   (scan_en),
    .gated_clk (columns_clk)
  );

  always_ff @(posedge columns_clk) begin
    if (reset) begin
      columns <= COLUMNS_RESET;
    end else begin
      columns <= held_data[8:0];
    end
  end

  xtc_clock_gate phase_origin_gate (
    .clk       (clk),
    .enable    (reset || write_phase_origin),
    .scan_en   (scan_en),
    .gated_clk (phase_origin_clk)
  );

  always_ff @(posedge phase_origin_clk) begin
    if (reset) begin
      phase_origin <= 20'd0;
    end else begin
      phase_origin <= held_data[19:0];
    end
  end

  xtc_clock_gate phase_step_gate (
    .clk       (clk),
    .enable    (reset || write_phase_step),
    .scan_en   (scan_en),
    .gated_clk (phase_step_clk)
  );

  always_ff @(posedge phase_step_clk) begin
    if (reset) begin
      phase_step <= 20'd0;
    end else begin
      phase_step <= held_data[19:0];
    end
  end

  xtc_clock_gate row_step_gate (
    .clk       (clk),
    .enable    (reset || write_row_step),
    .scan_en   (scan_en),
    .gated_clk (row_step_clk)
  );

  always_ff @(posedge row_step_clk) begin
    if (reset) begin
      row_step <= 20'd0;
    end else begin
      row_step <= held_data[19:0];
    end
  end

  // Status
  assign write_status = decoding && held_write && in_config && word == WORD_STATUS;

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_error_flag <= 1'b0;
    end else if (framing_error) begin
      framing_error_flag <= 1'b1;
    end else if (write_status && held_data[0]) begin
      framing_error_flag <= 1'b0;
    end
  end

  // Input stall
  // pix_in_ready still holds its reset value in the cycle after a core reset,
  // so a stall is not counted until reset_delayed has fallen as well.
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_stall_flag <= 1'b0;
    end else if (pix_in_valid && !pix_in_ready && !reset_delayed) begin
      input_stall_flag <= 1'b1;
    end else if (write_status && held_data[1]) begin
      input_stall_flag <= 1'b0;
    end
  end

  // Register write bus
  always_ff @(posedge clk) begin
    if (reset) begin
      table_write_valid <= 1'b0;
    end else begin
      table_write_valid <= decoding && held_write && in_color && word <= WORD_KERNEL_GAINS;
    end
  end

  assign table_write_color = held_color;
  assign table_write_word = word;
  assign table_write_data = held_data;

  // Kernel commit
  assign start_commit = decoding && held_write && in_color && word == WORD_KERNEL_WRITE;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_request <= 1'b0;
    end else if (start_commit) begin
      commit_request <= 1'b1;
    end else if (commit_accept) begin
      commit_request <= 1'b0;
    end
  end

  assign commit_color = held_color;
  assign commit_index = held_data[9:0];

  // A commit takes four edges from its slot to the lane's SRAM write (west
  // commit stage, two lane transport stages, lane commit register). We follow
  // it here, cleared by the core reset at the same edges as those stages,
  // because the kernel SRAM keeps its contents over a core reset: an answer
  // sent before the write could report an entry that the reset then drops.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_travel <= 4'd0;
    end else begin
      commit_travel <= {commit_travel[2:0], commit_request && commit_accept};
    end
  end

  // Answer
  // An access that has seen the APB side in reset is never answered, because
  // an acknowledge after that reset would end the next access instead.
  always_ff @(posedge clk) begin
    if (reset || accept) begin
      dropped <= 1'b0;
    end else if (apb_reset_seen) begin
      dropped <= 1'b1;
    end
  end

  assign answer = (decoding && !start_commit) || commit_travel[3];
  assign send_answer = answer && !reset && !dropped && !apb_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      if (reset_settled) begin
        acknowledge_toggle <= 1'b0;
      end
    end else if (send_answer) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  xtc_clock_gate answer_gate (
    .clk       (clk),
    .enable    (send_answer),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (commit_travel[3]) begin
      acknowledge_error <= 1'b0;
      acknowledge_data <= 32'd0;
    end else begin
      acknowledge_error <= error;
      acknowledge_data <= error ? 32'd0 : read_value;
    end
  end

endmodule
