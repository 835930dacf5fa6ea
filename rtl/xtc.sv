// Savusavu-XTC top. The west units feed the three color lanes through three
// register stages, so that no stage spans more than about 200 um, the lanes'
// results reach the output FIFO through one, and credits return west through
// two. Both resets are synchronized in their own domain, and the core reset
// is spread through two levels of registers.
module xtc #(
  parameter int ITERATIONS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [29:0] pix_in_data,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_in_ready,
  output logic [29:0] pix_out_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  input  logic        pix_out_ready,
  input  logic [15:0] eye_word,
  input  logic        eye_valid,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int WRITE_WIDTH = 44;
  localparam int FETCH_WIDTH = 10;
  localparam int PIXEL_WIDTH = 35;
  localparam int COMMIT_WIDTH = 13;
  localparam int TABLE_WIDTH = 40;

  // Resets
  logic       core_reset_synchronized_n;
  logic       core_reset_root;
  logic       apb_reset_synchronized_n;
  logic       apb_reset_root;
  logic       apb_reset;
  logic       reset_trunk_west;
  logic       reset_trunk_middle;
  logic       reset_trunk_east;
  logic       reset_input;
  logic       reset_mapper;
  logic       reset_west;
  logic [2:0] reset_lane;
  logic       reset_east;
  logic       reset_output;
  logic       reset_registers;

  // Input side
  logic                   framing_error;
  logic [15:0]            eye_current;
  logic                   write_valid;
  logic                   write_bank;
  logic [2:0]             write_view;
  logic [8:0]             write_column;
  logic                   write_view_end;
  logic [29:0]            write_code;
  logic                   line_written;
  logic [1:0][8:0]        line_last_column;
  logic [1:0]             line_sof;
  logic [1:0][5:0]        line_eye_bin;
  logic [1:0][19:0]       line_base;
  logic [1:0][19:0]       line_step;

  // Read side
  logic                   bank_release;
  logic                   release_bank;
  logic                   commit_accept;
  logic                   fetch_valid;
  logic                   fetch_bank;
  logic [1:0]             fetch_pair;
  logic [5:0]             fetch_word;
  logic                   fetch_slot;
  logic                   pixel_valid;
  logic                   pixel_slot;
  logic [3:0]             pixel_column;
  logic [2:0][2:0]        pixel_view;
  logic [2:0][3:0]        pixel_phase;
  logic [5:0]             pixel_eye_bin;
  logic                   pixel_line_start;
  logic                   pixel_sof;
  logic                   pixel_eol;
  logic [2:0]             slot_commit_valid;
  logic [9:0]             slot_commit_index;

  // Registers
  logic                   request_toggle;
  logic                   request_write;
  logic [11:0]            request_address;
  logic [31:0]            request_data;
  logic                   apb_in_reset;
  logic                   acknowledge_toggle;
  logic                   acknowledge_error;
  logic [31:0]            acknowledge_data;
  logic                   core_in_reset;
  logic [8:0]             columns;
  logic [19:0]            phase_origin;
  logic [19:0]            phase_step;
  logic [19:0]            row_step;
  logic                   table_write_valid;
  logic [1:0]             table_write_color;
  logic [5:0]             table_write_word;
  logic [31:0]            table_write_data;
  logic                   commit_request;
  logic [1:0]             commit_color;
  logic [9:0]             commit_index;

  // First transport stage, shared by the lanes
  logic                   write_valid_west;
  logic [WRITE_WIDTH-1:0] write_west;
  logic                   fetch_valid_west;
  logic [FETCH_WIDTH-1:0] fetch_west;
  logic                   pixel_valid_west;
  logic [PIXEL_WIDTH-1:0] pixel_west;
  logic                   commit_valid_west;
  logic [COMMIT_WIDTH-1:0] commit_west;
  logic                   table_valid_west;
  logic [TABLE_WIDTH-1:0] table_west;

  // Results and credits
  logic [2:0]             lane_valid;
  logic [2:0][9:0]        lane_code;
  logic [2:0]             lane_sof;
  logic [2:0]             lane_eol;
  logic                   result_valid;
  logic [31:0]            result;
  logic                   credit_return;
  logic [1:0]             credit_delay;

  assign scan_out = '0;

  // Core reset
  xtc_synchronizer #(
    .WIDTH (1)
  ) core_reset_synchronizer (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_synchronized_n)
  );

  xtc_reset_bypass core_reset_bypass (
    .test_mode      (test_mode),
    .reset_pin_n    (rst_n),
    .synchronized_n (core_reset_synchronized_n),
    .reset          (core_reset_root)
  );

  // Reset tree
  // Two register levels, because one level cannot cross the die in a cycle.
  always_ff @(posedge clk) begin
    reset_trunk_west <= core_reset_root;
    reset_trunk_middle <= core_reset_root;
    reset_trunk_east <= core_reset_root;
  end

  always_ff @(posedge clk) begin
    reset_input <= reset_trunk_west;
    reset_mapper <= reset_trunk_west;
    reset_west <= reset_trunk_west;
    reset_registers <= reset_trunk_west;
    reset_lane <= {reset_trunk_east, reset_trunk_middle, reset_trunk_west};
    reset_east <= reset_trunk_east;
    reset_output <= reset_trunk_east;
  end

  // APB reset
  xtc_synchronizer #(
    .WIDTH (1)
  ) apb_reset_synchronizer (
    .clk      (apb_clk),
    .data_in  (apb_rst_n),
    .data_out (apb_reset_synchronized_n)
  );

  xtc_reset_bypass apb_reset_bypass (
    .test_mode      (test_mode),
    .reset_pin_n    (apb_rst_n),
    .synchronized_n (apb_reset_synchronized_n),
    .reset          (apb_reset_root)
  );

  always_ff @(posedge apb_clk) begin
    apb_reset <= apb_reset_root;
  end

  // West units
  xtc_input input_side (
    .clk              (clk),
    .reset            (reset_input),
    .scan_en          (scan_en),
    .pix_in_data      (pix_in_data),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_ready     (pix_in_ready),
    .eye_word         (eye_word),
    .eye_valid        (eye_valid),
    .columns          (columns),
    .phase_origin     (phase_origin),
    .phase_step       (phase_step),
    .row_step         (row_step),
    .eye_current      (eye_current),
    .framing_error    (framing_error),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_view       (write_view),
    .write_column     (write_column),
    .write_view_end   (write_view_end),
    .write_code       (write_code),
    .line_written     (line_written),
    .bank_release     (bank_release),
    .release_bank     (release_bank),
    .line_last_column (line_last_column),
    .line_sof         (line_sof),
    .line_eye_bin     (line_eye_bin),
    .line_base        (line_base),
    .line_step        (line_step)
  );

  xtc_view_mapper view_mapper (
    .clk               (clk),
    .reset             (reset_mapper),
    .scan_en           (scan_en),
    .line_written      (line_written),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .line_last_column  (line_last_column),
    .line_sof          (line_sof),
    .line_eye_bin      (line_eye_bin),
    .line_base         (line_base),
    .line_step         (line_step),
    .credit_return     (credit_delay[1]),
    .commit_request    (commit_request),
    .commit_color      (commit_color),
    .commit_index      (commit_index),
    .commit_accept     (commit_accept),
    .fetch_valid       (fetch_valid),
    .fetch_bank        (fetch_bank),
    .fetch_pair        (fetch_pair),
    .fetch_word        (fetch_word),
    .fetch_slot        (fetch_slot),
    .pixel_valid       (pixel_valid),
    .pixel_slot        (pixel_slot),
    .pixel_column      (pixel_column),
    .pixel_view        (pixel_view),
    .pixel_phase       (pixel_phase),
    .pixel_eye_bin     (pixel_eye_bin),
    .pixel_line_start  (pixel_line_start),
    .pixel_sof         (pixel_sof),
    .pixel_eol         (pixel_eol),
    .slot_commit_valid (slot_commit_valid),
    .slot_commit_index (slot_commit_index)
  );

  // Configuration and APB
  xtc_registers registers (
    .clk                (clk),
    .reset              (reset_registers),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .apb_in_reset       (apb_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .core_in_reset      (core_in_reset),
    .columns            (columns),
    .phase_origin       (phase_origin),
    .phase_step         (phase_step),
    .row_step           (row_step),
    .framing_error      (framing_error),
    .pix_in_valid       (pix_in_valid),
    .pix_in_ready       (pix_in_ready),
    .eye_current        (eye_current),
    .table_write_valid  (table_write_valid),
    .table_write_color  (table_write_color),
    .table_write_word   (table_write_word),
    .table_write_data   (table_write_data),
    .commit_request     (commit_request),
    .commit_color       (commit_color),
    .commit_index       (commit_index),
    .commit_accept      (commit_accept)
  );

  xtc_apb apb (
    .apb_clk            (apb_clk),
    .apb_reset          (apb_reset),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .apb_in_reset       (apb_in_reset),
    .acknowledge_toggle (acknowledge_toggle),
    .acknowledge_error  (acknowledge_error),
    .acknowledge_data   (acknowledge_data),
    .core_in_reset      (core_in_reset)
  );

  // Transport to the lanes, first stage
  xtc_transport_stage #(
    .WIDTH (WRITE_WIDTH)
  ) write_stage (
    .clk       (clk),
    .reset     (reset_west),
    .scan_en   (scan_en),
    .valid_in  (write_valid),
    .data_in   ({write_bank, write_view, write_column, write_view_end, write_code}),
    .valid_out (write_valid_west),
    .data_out  (write_west)
  );

  xtc_transport_stage #(
    .WIDTH (FETCH_WIDTH)
  ) fetch_stage (
    .clk       (clk),
    .reset     (reset_west),
    .scan_en   (scan_en),
    .valid_in  (fetch_valid),
    .data_in   ({fetch_bank, fetch_pair, fetch_word, fetch_slot}),
    .valid_out (fetch_valid_west),
    .data_out  (fetch_west)
  );

  xtc_transport_stage #(
    .WIDTH (PIXEL_WIDTH)
  ) pixel_stage (
    .clk       (clk),
    .reset     (reset_west),
    .scan_en   (scan_en),
    .valid_in  (pixel_valid),
    .data_in   ({pixel_slot, pixel_column, pixel_view, pixel_phase, pixel_eye_bin,
                 pixel_line_start, pixel_sof, pixel_eol}),
    .valid_out (pixel_valid_west),
    .data_out  (pixel_west)
  );

  xtc_transport_stage #(
    .WIDTH (COMMIT_WIDTH)
  ) commit_stage (
    .clk       (clk),
    .reset     (reset_west),
    .scan_en   (scan_en),
    .valid_in  (slot_commit_valid != 3'd0),
    .data_in   ({slot_commit_valid, slot_commit_index}),
    .valid_out (commit_valid_west),
    .data_out  (commit_west)
  );

  xtc_transport_stage #(
    .WIDTH (TABLE_WIDTH)
  ) table_stage (
    .clk       (clk),
    .reset     (reset_west),
    .scan_en   (scan_en),
    .valid_in  (table_write_valid),
    .data_in   ({table_write_color, table_write_word, table_write_data}),
    .valid_out (table_valid_west),
    .data_out  (table_west)
  );

  // Lanes, each behind two stages of its own
  for (genvar color = 0; color < 3; color++) begin : lanes
    localparam int CODE_LOW = 20 - 10 * color;

    logic       write_valid_lane;
    logic [23:0] write_lane;
    logic       fetch_valid_lane;
    logic [FETCH_WIDTH-1:0] fetch_lane;
    logic       pixel_valid_lane;
    logic [20:0] pixel_lane;
    logic       commit_valid_lane;
    logic [9:0] commit_index_lane;
    logic       table_valid_lane;
    logic [TABLE_WIDTH-1:0] table_lane;

    xtc_transport_stage #(
      .WIDTH  (24),
      .STAGES (2)
    ) write_stage (
      .clk       (clk),
      .reset     (reset_lane[color]),
      .scan_en   (scan_en),
      .valid_in  (write_valid_west),
      .data_in   ({write_west[43:30], write_west[CODE_LOW +: 10]}),
      .valid_out (write_valid_lane),
      .data_out  (write_lane)
    );

    xtc_transport_stage #(
      .WIDTH  (FETCH_WIDTH),
      .STAGES (2)
    ) fetch_stage (
      .clk       (clk),
      .reset     (reset_lane[color]),
      .scan_en   (scan_en),
      .valid_in  (fetch_valid_west),
      .data_in   (fetch_west),
      .valid_out (fetch_valid_lane),
      .data_out  (fetch_lane)
    );

    // Pixel bus with this lane's view and phase
    xtc_transport_stage #(
      .WIDTH  (21),
      .STAGES (2)
    ) pixel_stage (
      .clk       (clk),
      .reset     (reset_lane[color]),
      .scan_en   (scan_en),
      .valid_in  (pixel_valid_west),
      .data_in   ({pixel_west[34:30], pixel_west[21 + 3 * color +: 3], pixel_west[9 + 4 * color +: 4],
                   pixel_west[8:0]}),
      .valid_out (pixel_valid_lane),
      .data_out  (pixel_lane)
    );

    xtc_transport_stage #(
      .WIDTH  (10),
      .STAGES (2)
    ) commit_stage (
      .clk       (clk),
      .reset     (reset_lane[color]),
      .scan_en   (scan_en),
      .valid_in  (commit_valid_west && commit_west[10 + color]),
      .data_in   (commit_west[9:0]),
      .valid_out (commit_valid_lane),
      .data_out  (commit_index_lane)
    );

    xtc_transport_stage #(
      .WIDTH  (TABLE_WIDTH),
      .STAGES (2)
    ) table_stage (
      .clk       (clk),
      .reset     (reset_lane[color]),
      .scan_en   (scan_en),
      .valid_in  (table_valid_west),
      .data_in   (table_west),
      .valid_out (table_valid_lane),
      .data_out  (table_lane)
    );

    xtc_lane #(
      .ITERATIONS (ITERATIONS),
      .COLOR      (color)
    ) lane (
      .clk               (clk),
      .reset             (reset_lane[color]),
      .scan_en           (scan_en),
      .write_valid       (write_valid_lane),
      .write_bank        (write_lane[23]),
      .write_view        (write_lane[22:20]),
      .write_column      (write_lane[19:11]),
      .write_view_end    (write_lane[10]),
      .write_code        (write_lane[9:0]),
      .fetch_valid       (fetch_valid_lane),
      .fetch_bank        (fetch_lane[9]),
      .fetch_pair        (fetch_lane[8:7]),
      .fetch_word        (fetch_lane[6:1]),
      .fetch_slot        (fetch_lane[0]),
      .pixel_valid       (pixel_valid_lane),
      .pixel_slot        (pixel_lane[20]),
      .pixel_column      (pixel_lane[19:16]),
      .pixel_view        (pixel_lane[15:13]),
      .pixel_phase       (pixel_lane[12:9]),
      .pixel_eye_bin     (pixel_lane[8:3]),
      .pixel_line_start  (pixel_lane[2]),
      .pixel_sof         (pixel_lane[1]),
      .pixel_eol         (pixel_lane[0]),
      .commit_valid      (commit_valid_lane),
      .commit_index      (commit_index_lane),
      .table_write_valid (table_valid_lane),
      .table_write_color (table_lane[39:38]),
      .table_write_word  (table_lane[37:32]),
      .table_write_data  (table_lane[31:0]),
      .result_valid      (lane_valid[color]),
      .result_code       (lane_code[color]),
      .result_sof        (lane_sof[color]),
      .result_eol        (lane_eol[color])
    );
  end

  // The three lanes run in step, so the markers are taken from the red one
  lanes_in_step : assert property (@(posedge clk) disable iff (reset_east)
    |lane_valid |-> &lane_valid && lane_sof == {3{lane_sof[0]}} && lane_eol == {3{lane_eol[0]}});

  // Results
  xtc_transport_stage #(
    .WIDTH (32)
  ) result_stage (
    .clk       (clk),
    .reset     (reset_east),
    .scan_en   (scan_en),
    .valid_in  (lane_valid[0]),
    .data_in   ({lane_sof[0], lane_eol[0], lane_code[0], lane_code[1], lane_code[2]}),
    .valid_out (result_valid),
    .data_out  (result)
  );

  xtc_output output_side (
    .clk           (clk),
    .reset         (reset_output),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_data   (result[29:0]),
    .result_sof    (result[31]),
    .result_eol    (result[30]),
    .credit_return (credit_return),
    .pix_out_data  (pix_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_ready (pix_out_ready)
  );

  // Credits back to the read side
  always_ff @(posedge clk) begin
    if (reset_east) begin
      credit_delay <= '0;
    end else begin
      credit_delay <= {credit_delay[0], credit_return};
    end
  end

endmodule
