// One color lane: line store, window, degamma, the Jacobi iterations, regamma, tables and kernels.
// A pixel picks the codes of all eight views at its column from the window and rotates them so that
// offset o holds view v + o. Its kernel is read a cycle later and meets the degamma results at the first
// iteration, and the regamma result leaves 5 + 5 ITERATIONS cycles after the pixel came in.
module xtc_lane #(
  parameter int ITERATIONS = 4,
  parameter int COLOR = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic        write_bank,
  input  logic [2:0]  write_view,
  input  logic [8:0]  write_column,
  input  logic        write_view_end,
  input  logic [9:0]  write_code,
  input  logic        fetch_valid,
  input  logic        fetch_bank,
  input  logic [1:0]  fetch_pair,
  input  logic [5:0]  fetch_word,
  input  logic        fetch_slot,
  input  logic        pixel_valid,
  input  logic        pixel_slot,
  input  logic [3:0]  pixel_column,
  input  logic [2:0]  pixel_view,
  input  logic [3:0]  pixel_phase,
  input  logic [5:0]  pixel_eye_bin,
  input  logic        pixel_line_start,
  input  logic        pixel_sof,
  input  logic        pixel_eol,
  input  logic        commit_valid,
  input  logic [9:0]  commit_index,
  input  logic        table_write_valid,
  input  logic [1:0]  table_write_color,
  input  logic [5:0]  table_write_word,
  input  logic [31:0] table_write_data,
  output logic        result_valid,
  output logic [9:0]  result_code,
  output logic        result_sof,
  output logic        result_eol
);

  // Line store
  logic [119:0] fetch_low;
  logic [119:0] fetch_high;

  xtc_line_buffer u_line_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_view     (write_view),
    .write_column   (write_column),
    .write_view_end (write_view_end),
    .write_code     (write_code),
    .fetch_valid    (fetch_valid),
    .fetch_bank     (fetch_bank),
    .fetch_pair     (fetch_pair),
    .fetch_word     (fetch_word),
    .fetch_low      (fetch_low),
    .fetch_high     (fetch_high)
  );

  // Window, loaded the cycle after the fetch
  logic         load_valid;
  logic [1:0]   load_pair;
  logic         load_slot;
  logic [119:0] window [8][2];

  always_ff @(posedge clk) begin
    if (reset)
      load_valid <= 1'b0;
    else
      load_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    load_pair <= fetch_pair;
    load_slot <= fetch_slot;
  end

  for (genvar view = 0; view < 8; view++) begin : window_view
    for (genvar slot = 0; slot < 2; slot++) begin : window_slot
      logic         load;
      logic         word_clk;
      logic [119:0] word;

      assign load = load_valid && load_pair == 2'(view % 4) && load_slot == 1'(slot);

      xtc_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk)
        word <= (view < 4) ? fetch_low : fetch_high;

      assign window[view][slot] = word;
    end
  end

  // Codes at the pixel's column, rotated to its view
  logic [9:0]  column_code [8];
  logic [79:0] rotated;

  // Columns 12 to 15 never come, and read 0 so that the select is defined for every index
  for (genvar view = 0; view < 8; view++) begin : column_select
    logic [15:0][9:0] word;

    assign word = {40'd0, pixel_slot ? window[view][1] : window[view][0]};
    assign column_code[view] = word[pixel_column];
  end

  for (genvar o = 0; o < 8; o++) begin : rotate
    assign rotated[10*o +: 10] = column_code[pixel_view + 3'(o)];
  end

  logic        select_valid;
  logic        select_clk;
  logic [79:0] select_codes;
  logic [2:0]  select_marks;
  logic [9:0]  select_index;

  always_ff @(posedge clk) begin
    if (reset)
      select_valid <= 1'b0;
    else
      select_valid <= pixel_valid;
  end

  xtc_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (pixel_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_codes <= rotated;
    select_marks <= {pixel_line_start, pixel_sof, pixel_eol};
    select_index <= {pixel_eye_bin, pixel_phase};
  end

  // Tables and kernel staging, from the register write bus
  logic         table_write_here;
  logic [319:0] degamma_table;
  logic [287:0] regamma_table;

  assign table_write_here = table_write_valid && table_write_color == 2'(COLOR);

  for (genvar entry = 0; entry < 16; entry++) begin : tables
    logic        degamma_clk;
    logic        regamma_clk;
    logic [19:0] degamma_entry;
    logic [17:0] regamma_entry;

    xtc_clock_gate u_degamma_gate (
      .clk       (clk),
      .enable    (reset || (table_write_here && table_write_word == 6'(entry))),
      .scan_en   (scan_en),
      .gated_clk (degamma_clk)
    );

    xtc_clock_gate u_regamma_gate (
      .clk       (clk),
      .enable    (reset || (table_write_here && table_write_word == 6'(16 + entry))),
      .scan_en   (scan_en),
      .gated_clk (regamma_clk)
    );

    // Identity pair after reset
    always_ff @(posedge degamma_clk) begin
      if (reset)
        degamma_entry <= {8'd64, 12'(256 * entry)};
      else
        degamma_entry <= {table_write_data[23:16], table_write_data[11:0]};
    end

    always_ff @(posedge regamma_clk) begin
      if (reset)
        regamma_entry <= {8'd16, 10'(64 * entry)};
      else
        regamma_entry <= {table_write_data[23:16], table_write_data[9:0]};
    end

    assign degamma_table[20*entry +: 20] = degamma_entry;
    assign regamma_table[18*entry +: 18] = regamma_entry;
  end

  logic        taps_clk;
  logic        gains_clk;
  logic [31:0] staged_taps;
  logic [23:0] staged_gains;

  xtc_clock_gate u_taps_gate (
    .clk       (clk),
    .enable    (table_write_here && table_write_word == 6'd32),
    .scan_en   (scan_en),
    .gated_clk (taps_clk)
  );

  xtc_clock_gate u_gains_gate (
    .clk       (clk),
    .enable    (table_write_here && table_write_word == 6'd33),
    .scan_en   (scan_en),
    .gated_clk (gains_clk)
  );

  always_ff @(posedge taps_clk)
    staged_taps <= table_write_data;

  always_ff @(posedge gains_clk)
    staged_gains <= table_write_data[23:0];

  // Kernel read and commit, a cycle after the pixel
  logic       commit_write;
  logic       commit_clk;
  logic [9:0] commit_address;

  always_ff @(posedge clk) begin
    if (reset)
      commit_write <= 1'b0;
    else
      commit_write <= commit_valid;
  end

  xtc_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (commit_valid),
    .scan_en   (scan_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk)
    commit_address <= commit_index;

  // Iteration chain, stage 0 being the degamma results
  logic [ITERATIONS:0]       chain_valid;
  logic [ITERATIONS:0][95:0] chain_target;
  logic [ITERATIONS:0][7:0][4:0][11:0] chain_windows;
  logic [ITERATIONS:0][11:0] chain_estimate;
  logic [ITERATIONS:0][55:0] chain_kernel;
  logic [ITERATIONS:0][7:0][4:0][16:0] chain_taps;
  logic [ITERATIONS:0]       chain_line_start;
  logic [ITERATIONS:0]       chain_sof;
  logic [ITERATIONS:0]       chain_eol;

  // Offsets that the first iteration updates, each reading its five values from copies of its own
  localparam logic [7:0] FIRST_UPDATE = (ITERATIONS == 1) ? 8'h01 : (ITERATIONS == 2) ? 8'hC7 : 8'hFF;

  xtc_kernel_store #(
    .TAP_MASK (FIRST_UPDATE)
  ) u_kernel_store (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .read_valid  (select_valid),
    .read_index  (select_index),
    .write_valid (commit_write),
    .write_index (commit_address),
    .write_entry ({staged_gains, staged_taps}),
    .read_kernel (chain_kernel[0]),
    .read_taps   (chain_taps[0])
  );

  // Degamma of the eight codes
  logic [7:0] degamma_valid;
  logic [2:0] degamma_marks1;
  logic [2:0] degamma_marks2;

  logic [7:0][4:0][11:0] degamma_value;

  for (genvar o = 0; o < 8; o++) begin : degamma
    localparam logic [4:0] READERS = {FIRST_UPDATE[(o + 6) % 8], FIRST_UPDATE[(o + 7) % 8],
                                      FIRST_UPDATE[o], FIRST_UPDATE[(o + 1) % 8], FIRST_UPDATE[(o + 2) % 8]};

    xtc_degamma #(
      .COPY_MASK (READERS)
    ) u_degamma (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (select_valid),
      .in_code       (select_codes[10*o +: 10]),
      .segment_table (degamma_table),
      .out_valid     (degamma_valid[o]),
      .out_value     (degamma_value[o])
    );

    assign chain_target[0][12*o +: 12] = degamma_value[o][2];

    for (genvar position = 0; position < 5; position++) begin : window
      assign chain_windows[0][o][position] = degamma_value[(o + position + 6) % 8][position];
    end
  end

  always_ff @(posedge clk) begin
    degamma_marks1 <= select_marks;
    degamma_marks2 <= degamma_marks1;
  end

  assign chain_valid[0] = degamma_valid[0];
  assign chain_estimate[0] = '0;
  assign {chain_line_start[0], chain_sof[0], chain_eol[0]} = degamma_marks2;

  // Iterations. The last updates offset 0 alone, the one before it -2 to 2, and all others the whole ring.
  for (genvar k = 1; k <= ITERATIONS; k++) begin : iteration
    localparam logic [7:0] UPDATE = (k == ITERATIONS) ? 8'h01 : (k == ITERATIONS - 1) ? 8'hC7 : 8'hFF;
    localparam logic [7:0] TARGET = (k == ITERATIONS) ? 8'h00 : (k == ITERATIONS - 1) ? 8'h01 :
                                    (k == ITERATIONS - 2) ? 8'hC7 : 8'hFF;

    xtc_jacobi_iteration #(
      .UPDATE_MASK (UPDATE),
      .TARGET_MASK (TARGET),
      .NEXT_MASK   (TARGET)
    ) u_iteration (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .in_valid       (chain_valid[k-1]),
      .in_target      (chain_target[k-1]),
      .in_windows     (chain_windows[k-1]),
      .in_kernel      (chain_kernel[k-1]),
      .in_taps        (chain_taps[k-1]),
      .in_line_start  (chain_line_start[k-1]),
      .in_sof         (chain_sof[k-1]),
      .in_eol         (chain_eol[k-1]),
      .out_valid      (chain_valid[k]),
      .out_target     (chain_target[k]),
      .out_windows    (chain_windows[k]),
      .out_estimate   (chain_estimate[k]),
      .out_kernel     (chain_kernel[k]),
      .out_taps       (chain_taps[k]),
      .out_line_start (chain_line_start[k]),
      .out_sof        (chain_sof[k]),
      .out_eol        (chain_eol[k])
    );
  end

  // Regamma of offset 0
  logic [1:0] regamma_marks1;
  logic [1:0] regamma_marks2;
  logic       unused_chain;

  xtc_regamma u_regamma (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (chain_valid[ITERATIONS]),
    .in_value      (chain_estimate[ITERATIONS]),
    .segment_table (regamma_table),
    .out_valid     (result_valid),
    .out_code      (result_code)
  );

  always_ff @(posedge clk) begin
    regamma_marks1 <= {chain_sof[ITERATIONS], chain_eol[ITERATIONS]};
    regamma_marks2 <= regamma_marks1;
  end

  assign {result_sof, result_eol} = regamma_marks2;
  assign unused_chain = ^{degamma_valid[7:1], chain_target[ITERATIONS], chain_windows[ITERATIONS],
                          chain_estimate[ITERATIONS-1:0], chain_kernel[ITERATIONS], chain_taps[ITERATIONS],
                          chain_line_start[ITERATIONS]};

endmodule
