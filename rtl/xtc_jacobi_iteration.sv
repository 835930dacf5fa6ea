// One projected-Jacobi iteration of the five-tap leakage solve, five cycles from input to output.
// The stages form the tap products in carry-save form, the error, the step product, the clip-gain product
// folded with the offset-0 estimate, and finally the residual loop, so the loop itself holds only an add and
// a select. All multipliers take radix-4 digits that were recoded a stage or more ahead, and every offset
// reads its taps and its five estimates from registers of its own, which keeps the fan-out off the products.
// Offsets outside UPDATE_MASK are dropped, because later iterations read only offsets that this one updates,
// and targets and kernel copies are carried only where TARGET_MASK and NEXT_MASK ask for them.
module xtc_jacobi_iteration #(
  parameter logic [7:0] UPDATE_MASK = 8'hFF,
  parameter logic [7:0] TARGET_MASK = 8'hFF,
  parameter logic [7:0] NEXT_MASK   = 8'hFF
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [95:0]            in_target,
  input  logic [7:0][4:0][11:0]  in_windows,
  input  logic [55:0]            in_kernel,
  input  logic [7:0][4:0][16:0]  in_taps,
  input  logic                   in_line_start,
  input  logic                   in_sof,
  input  logic                   in_eol,
  output logic                   out_valid,
  output logic [95:0]            out_target,
  output logic [7:0][4:0][11:0]  out_windows,
  output logic [11:0]            out_estimate,
  output logic [55:0]            out_kernel,
  output logic [7:0][4:0][16:0]  out_taps,
  output logic                   out_line_start,
  output logic                   out_sof,
  output logic                   out_eol
);

  typedef logic [47:0][23:0] rows_t;

  // Carry-save reduction of the first count rows to target rows or fewer, by layers of 3:2 compressors,
  // modulo 2^24
  function automatic rows_t compress(input rows_t rows, input int count, input int target);
    rows_t layer;
    rows_t reduced;
    int next;
    layer = rows;
    for (int depth = 0; depth < 10; depth++) begin
      if (count > target) begin
        reduced = '0;
        next = 0;
        for (int group = 0; group < 16; group++) begin
          if (3 * group + 2 < count) begin
            reduced[next] = layer[3*group] ^ layer[3*group+1] ^ layer[3*group+2];
            reduced[next+1] = (layer[3*group] & layer[3*group+1] | layer[3*group] & layer[3*group+2] |
                               layer[3*group+1] & layer[3*group+2]) << 1;
            next = next + 2;
          end
        end
        for (int row = 0; row < 48; row++) begin
          if (row >= 3 * (count / 3) && row < count) begin
            reduced[next] = layer[row];
            next = next + 1;
          end
        end
        layer = reduced;
        count = next;
      end
    end
    return layer;
  endfunction

  // Kogge-Stone adder, modulo 2^24
  function automatic logic [23:0] prefix_add(input logic [23:0] left, input logic [23:0] right,
                                             input logic carry_in);
    logic [23:0] generate_bits, propagate_bits;
    logic [23:0] generate_next, propagate_next;
    generate_bits = left & right;
    propagate_bits = left ^ right;
    generate_bits[0] = generate_bits[0] | propagate_bits[0] & carry_in;
    for (int span = 1; span < 24; span = 2 * span) begin
      generate_next = generate_bits;
      propagate_next = propagate_bits;
      for (int position = span; position < 24; position++) begin
        generate_next[position] = generate_bits[position] |
                                  propagate_bits[position] & generate_bits[position - span];
        propagate_next[position] = propagate_bits[position] & propagate_bits[position - span];
      end
      generate_bits = generate_next;
      propagate_bits = propagate_next;
    end
    return left ^ right ^ {generate_bits[22:0], carry_in};
  endfunction

  // Radix-4 digits of an unsigned byte, each one-hot as {-2, -1, +2, +1} or zero. Bit 7 of the byte is a
  // fifth digit of weight 256 and 0 or 1.
  function automatic logic [3:0][3:0] recode(input logic [7:0] value);
    logic [8:0] bits;
    logic [2:0] group;
    bits = {value, 1'b0};
    for (int digit = 0; digit < 4; digit++) begin
      group = bits[2*digit +: 3];
      recode[digit] = {group == 3'b100, group == 3'b101 || group == 3'b110,
                       group == 3'b011, group == 3'b001 || group == 3'b010};
    end
  endfunction

  // Five rows that sum to a byte times a signed 14-bit word plus bias * 2^14, modulo 2^24. The byte comes as
  // its digits and top bit. Rows 1 to 4 have their sign bits inverted in place of a sign extension, the
  // constant that this leaves is folded with the bias into the top of row 0, whose bits there are each a
  // constant or its sign, and the ones of the negations sit below the next row.
  function automatic logic [4:0][23:0] booth_rows(input logic [3:0][3:0] digits, input logic top,
                                                  input logic [13:0] word, input logic [9:0] bias);
    logic [9:0] fold;
    logic [14:0] single;
    logic [14:0] double;
    logic [14:0] multiple;
    logic [3:0] negative;
    logic [13:0] last;
    fold = bias - 10'h054 - 10'h080;
    single = {word[13], word};
    double = {word, 1'b0};
    booth_rows = '0;
    for (int digit = 0; digit < 4; digit++) begin
      multiple = single & {15{digits[digit][0]}} | double & {15{digits[digit][1]}} |
                 ~single & {15{digits[digit][2]}} | ~double & {15{digits[digit][3]}};
      negative[digit] = digits[digit][2] | digits[digit][3];
      if (digit == 0)
        booth_rows[0] = {multiple[14] ? fold - 10'd1 : fold, multiple[13:0]};
      else
        booth_rows[digit] = 24'({~multiple[14], multiple[13:0]}) << (2 * digit) |
                            24'(negative[digit-1]) << (2 * digit - 2);
    end
    last = word & {14{top}};
    booth_rows[4] = 24'({~last[13], last[12:0]}) << 8 | 24'(negative[3]) << 6;
  endfunction

  // Bits 0 to 11 of every row from the first set and bits 12 to 23 from the second, which come from two
  // copies of the same registers
  function automatic logic [4:0][23:0] halves(input logic [4:0][23:0] low, input logic [4:0][23:0] high);
    for (int row = 0; row < 5; row++)
      halves[row] = {high[row][23:12], low[row][11:0]};
  endfunction

  // Stage valids and clocks
  logic [5:1] valid;
  logic [5:1] stage_enable;
  logic [5:1] stage_clk;

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[4:1], in_valid};
  end

  assign stage_enable = {valid[4:1], in_valid};
  assign out_valid = valid[5];

  for (genvar stage = 1; stage <= 5; stage++) begin : gate
    xtc_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // Line marks
  logic [2:0] marks1, marks2, marks3, marks4, marks5;

  always_ff @(posedge stage_clk[1])
    marks1 <= {in_line_start, in_sof, in_eol};

  always_ff @(posedge stage_clk[2])
    marks2 <= marks1;

  always_ff @(posedge stage_clk[3])
    marks3 <= marks2;

  always_ff @(posedge stage_clk[4])
    marks4 <= marks3;

  always_ff @(posedge stage_clk[5])
    marks5 <= marks4;

  assign {out_line_start, out_sof, out_eol} = marks5;

  // Step and clip gain, up to the stages that recode them
  logic [7:0] step1;
  logic [7:0] gain1, gain2;

  always_ff @(posedge stage_clk[1]) begin
    step1 <= in_kernel[47:40];
    gain1 <= in_kernel[55:48];
  end

  always_ff @(posedge stage_clk[2])
    gain2 <= gain1;

  // Kernel for later iterations, with the taps recoded once for every offset that the next one updates
  if (NEXT_MASK != 8'h00) begin : kernel_carry
    logic [39:0] taps1, taps2, taps3, taps4, taps5;
    logic [7:0]  step2, step3, step4, step5;
    logic [7:0]  gain3, gain4, gain5;

    always_ff @(posedge stage_clk[1])
      taps1 <= in_kernel[39:0];

    always_ff @(posedge stage_clk[2]) begin
      taps2 <= taps1;
      step2 <= step1;
    end

    always_ff @(posedge stage_clk[3]) begin
      taps3 <= taps2;
      step3 <= step2;
      gain3 <= gain2;
    end

    always_ff @(posedge stage_clk[4]) begin
      taps4 <= taps3;
      step4 <= step3;
      gain4 <= gain3;
    end

    always_ff @(posedge stage_clk[5]) begin
      taps5 <= taps4;
      step5 <= step4;
      gain5 <= gain4;
    end

    for (genvar o = 0; o < 8; o++) begin : taps_copy
      if (NEXT_MASK[o]) begin : kept
        logic [4:0][16:0] taps_digits5;

        always_ff @(posedge stage_clk[5])
          for (int tap = 0; tap < 5; tap++)
            taps_digits5[tap] <= {taps4[8*tap+7], recode(taps4[8*tap +: 8])};

        assign out_taps[o] = taps_digits5;
      end else begin : dropped
        assign out_taps[o] = '0;
      end
    end

    assign out_kernel = {gain5, step5, taps5};
  end else begin : kernel_drop
    logic unused_taps;

    assign unused_taps = ^in_kernel[39:0];
    assign out_kernel = '0;
    assign out_taps = '0;
  end

  // Per offset, each giving its new estimate a stage ahead of the output
  logic [7:0][11:0] next_estimate;

  for (genvar o = 0; o < 8; o++) begin : offset
    if (UPDATE_MASK[o] || TARGET_MASK[o]) begin : used
      // Targets for later iterations
      if (TARGET_MASK[o]) begin : target_carry
        logic [11:0] target1, target2, target3, target4, target5;

        always_ff @(posedge stage_clk[1])
          target1 <= in_target[12*o +: 12];

        always_ff @(posedge stage_clk[2])
          target2 <= target1;

        always_ff @(posedge stage_clk[3])
          target3 <= target2;

        always_ff @(posedge stage_clk[4])
          target4 <= target3;

        always_ff @(posedge stage_clk[5])
          target5 <= target4;

        assign out_target[12*o +: 12] = target5;
      end else begin : target_drop
        assign out_target[12*o +: 12] = '0;
      end

      if (UPDATE_MASK[o]) begin : update
        // Error. With P the sum of t[d] * L[o + d] for d = -2 .. 2, and the clip offset of 2^20,
        // e = T - (P >> 7) + 2^13 = ~(Z >> 7) with Z = P - 128 (T + 1) - 2^20, which is one sum of rows: five
        // for each tap, as in booth_rows, and ~T. The constant of Z and of the tap rows rides on the top of
        // the very first row. Z lies within 24 bits, and e is clipped low exactly when Z is not negative.
        // Stage 1 leaves the sum as six rows.
        localparam logic [23:0] ERROR_FOLD = 24'hE80000 - 24'd3481600 + 24'h002000;

        rows_t error_rows;
        rows_t error_layers1;
        logic [5:0][23:0] error_rows1;
        logic [11:0] estimate1;
        logic unused_error_layers1;

        always_comb begin
          logic [12:0] single;
          logic [12:0] double;
          logic [12:0] multiple;
          logic [3:0] negative;
          logic [3:0] digit;
          error_rows = '0;
          for (int tap = 0; tap < 5; tap++) begin
            single = {1'b0, in_windows[o][tap]};
            double = {in_windows[o][tap], 1'b0};
            for (int position = 0; position < 4; position++) begin
              digit = in_taps[o][tap][4*position +: 4];
              multiple = single & {13{digit[0]}} | double & {13{digit[1]}} | ~single & {13{digit[2]}} |
                         ~double & {13{digit[3]}};
              negative[position] = digit[2] | digit[3];
              if (tap == 0 && position == 0)
                error_rows[0] = {ERROR_FOLD[23:13] - 11'(negative[0]), multiple};
              else if (position == 0)
                error_rows[5*tap] = 24'({~negative[0], multiple});
              else
                error_rows[5*tap + position] = 24'({~negative[position], multiple}) << (2 * position) |
                                               24'(negative[position-1]) << (2 * position - 2);
            end
            error_rows[5*tap + 4] = 24'(in_windows[o][tap] & {12{in_taps[o][tap][16]}}) << 8 |
                                    24'(negative[3]) << 6;
          end
          error_rows[25] = 24'({~in_target[12*o +: 12], 7'd0});
          error_layers1 = compress(error_rows, 26, 6);
        end

        assign unused_error_layers1 = ^error_layers1[47:6];

        always_ff @(posedge stage_clk[1]) begin
          error_rows1 <= error_layers1[5:0];
          estimate1 <= in_windows[o][2];
        end

        // The low clip of e is applied a stage later, to the correction, because the sign of Z comes last.
        // A clipped e of -8192 gives the correction sat14(-64 s), which is ready from the step alone. e and
        // the step digits go to the product in two copies, one for the low and one for the high half of the
        // rows.
        rows_t error_layers2;
        logic [23:0] error_sum;
        logic [1:0][13:0] error2;
        logic clip2;
        logic [13:0] clip_correction2;
        logic [1:0][3:0][3:0] step_digits2;
        logic [1:0] step_top2;
        logic [11:0] estimate2;
        logic unused_error_sum;

        always_comb begin
          error_layers2 = compress(rows_t'(error_rows1), 6, 2);
          error_sum = prefix_add(error_layers2[0], error_layers2[1], 1'b0);
        end

        assign unused_error_sum = ^{error_layers2[47:2], error_sum[22:21], error_sum[6:0]};

        always_ff @(posedge stage_clk[2]) begin
          error2 <= {2{~error_sum[20:7] ^ 14'h2000}};
          clip2 <= !error_sum[23];
          clip_correction2 <= step1[7] ? 14'h2000 : -{1'b0, step1[6:0], 6'd0};
          step_digits2 <= {2{recode(step1)}};
          step_top2 <= {2{step1[7]}};
          estimate2 <= estimate1;
        end

        // Correction, offset by 2^20 for its own clip test as above
        logic [4:0][23:0] step_rows;
        rows_t step_layers;
        logic [23:0] step_product;
        logic [13:0] correction;
        logic [11:0] estimate3;
        logic unused_step_product;

        always_comb begin
          step_rows = halves(booth_rows(step_digits2[0], step_top2[0], error2[0], 10'h040),
                             booth_rows(step_digits2[1], step_top2[1], error2[1], 10'h040));
          step_layers = compress(rows_t'(step_rows), 5, 2);
          step_product = prefix_add(step_layers[0], step_layers[1], 1'b0);
          if (clip2)
            correction = clip_correction2;
          else if (step_product[23])
            correction = 14'h2000;
          else
            correction = step_product[20:7] ^ 14'h2000;
        end

        assign unused_step_product = ^{step_layers[47:2], step_product[22:21], step_product[6:0]};

        always_ff @(posedge stage_clk[3])
          estimate3 <= estimate2;

        if (o == 0) begin : center
          // Clip gain, folded with the estimate. A clipped g * u / 128 pins the sum at L - 8192, which the
          // folded sum alone cannot show, so the low clip is found from the bare product alongside. The
          // folded sum is offset by -2^20, so that its sign bit tells the high clip. Both clips are applied
          // in front of the loop adder. Each sum has its own copy of the correction and the gain digits.
          logic [1:0][13:0] correction3;
          logic [1:0][3:0][3:0] gain_digits3;
          logic [1:0] gain_top3;
          logic [4:0][23:0] check_rows;
          logic [4:0][23:0] gain_rows;
          rows_t check_layers;
          rows_t gain_layers;
          logic [23:0] gain_check;
          logic [23:0] gain_sum;
          logic [13:0] sum4;
          logic [11:0] estimate4;
          logic low4;
          logic high4;
          logic unused_gain;

          always_ff @(posedge stage_clk[3]) begin
            correction3 <= {2{correction}};
            gain_digits3 <= {2{recode(gain2)}};
            gain_top3 <= {2{gain2[7]}};
          end

          always_comb begin
            check_rows = booth_rows(gain_digits3[0], gain_top3[0], correction3[0], 10'h040);
            gain_rows = booth_rows(gain_digits3[1], gain_top3[1], correction3[1], 10'h3C0);
            check_layers = compress(rows_t'(check_rows), 5, 2);
            gain_layers = compress(rows_t'({24'({estimate3, 7'd0}), gain_rows}), 6, 2);
            gain_check = prefix_add(check_layers[0], check_layers[1], 1'b0);
            gain_sum = prefix_add(gain_layers[0], gain_layers[1], 1'b0);
          end

          assign unused_gain = ^{check_layers[47:2], gain_layers[47:2], gain_check[22:0], gain_sum[22:21],
                                 gain_sum[6:0]};

          always_ff @(posedge stage_clk[4]) begin
            sum4 <= gain_sum[20:7] ^ 14'h2000;
            estimate4 <= estimate3;
            low4 <= gain_check[23];
            high4 <= !gain_sum[23];
          end

          // Residual loop. Both a + r and a + r + 1 - 4096 are formed, and the top bits of a + r pick the
          // new residual, so that only the adds and the select lie between the residual and itself. The
          // residual is cleared while the first pixel of a line is one stage ahead, which keeps the line
          // start off the front of the adders.
          logic clear;
          logic residual_clk;
          logic [13:0] start;
          logic [13:0] residual;
          logic [23:0] total;
          logic [23:0] total_next;
          logic [13:0] residual_next;
          logic [11:0] clamped;
          logic unused_total;

          assign clear = valid[3] && marks3[2];

          always_comb begin
            if (high4)
              start = 14'h1FFF;
            else if (low4)
              start = {2'b10, estimate4};
            else
              start = sum4;
            total = prefix_add(24'($signed(start)), 24'($signed(residual)), 1'b0);
            total_next = prefix_add(24'($signed(start)), 24'($signed(residual)), 1'b1);
          end

          assign unused_total = ^{total[23:15], total_next[23:14]};

          always_comb begin
            if (clear)
              residual_next = '0;
            else
              case (total[14:12])
                3'b100, 3'b101: residual_next = 14'h2000;
                3'b110, 3'b111: residual_next = total[13:0];
                3'b010, 3'b011: residual_next = 14'h1000;
                3'b001:         residual_next = total_next[13:0] - 14'h1000;
                default:        residual_next = '0;
              endcase
          end

          xtc_clock_gate u_residual_gate (
            .clk       (clk),
            .enable    (valid[4] || clear),
            .scan_en   (scan_en),
            .gated_clk (residual_clk)
          );

          always_ff @(posedge residual_clk)
            residual <= residual_next;

          always_comb begin
            if (total[14])
              clamped = '0;
            else if (total[13] || total[12])
              clamped = 12'hFFF;
            else
              clamped = total[11:0];
          end

          assign next_estimate[0] = clamped;
        end else begin : plain
          // Correction added to the estimate and clamped
          logic [13:0] correction3;
          logic signed [14:0] sum4;
          logic [11:0] estimate4;

          always_ff @(posedge stage_clk[3])
            correction3 <= correction;

          assign sum4 = $signed({3'd0, estimate3}) + $signed(correction3);

          always_ff @(posedge stage_clk[4]) begin
            if (sum4 < 15'sd0)
              estimate4 <= '0;
            else if (sum4 > 15'sd4095)
              estimate4 <= 12'hFFF;
            else
              estimate4 <= sum4[11:0];
          end

          assign next_estimate[o] = estimate4;
        end
      end else begin : estimate_drop
        logic unused_inputs;

        assign unused_inputs = ^{in_taps[o], in_windows[o]};
        assign next_estimate[o] = '0;
      end
    end else begin : drop
      logic unused_inputs;

      assign unused_inputs = ^{in_target[12*o +: 12], in_taps[o], in_windows[o]};
      assign out_target[12*o +: 12] = '0;
      assign next_estimate[o] = '0;
    end
  end

  // New estimates. The next iteration gets a window of five for each offset that it updates, each value in a
  // register of its own, and the last iteration gives offset 0 alone.
  logic unused_estimates;

  assign unused_estimates = ^next_estimate;

  if (NEXT_MASK != 8'h00) begin : window_carry
    for (genvar o = 0; o < 8; o++) begin : window
      if (NEXT_MASK[o]) begin : kept
        for (genvar position = 0; position < 5; position++) begin : copy
          logic [11:0] estimate5;

          always_ff @(posedge stage_clk[5])
            estimate5 <= next_estimate[(o + position + 6) % 8];

          assign out_windows[o][position] = estimate5;
        end
      end else begin : dropped
        assign out_windows[o] = '0;
      end
    end

    assign out_estimate = '0;
  end else begin : result
    logic [11:0] estimate5;

    always_ff @(posedge stage_clk[5])
      estimate5 <= next_estimate[0];

    assign out_estimate = estimate5;
    assign out_windows = '0;
  end

endmodule
