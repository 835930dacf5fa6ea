// One projected-Jacobi iteration of the five-tap leakage solve, five cycles from input to output.
// The stages form the tap products, the error, the step product, the clip-gain product folded with the
// offset-0 estimate, and finally the residual loop, so the loop itself holds only an add and a select.
// Offsets outside UPDATE_MASK are dropped, because later iterations read only offsets that this one
// updates, and targets and kernel are carried only where TARGET_MASK and KEEP_KERNEL ask for them.
module xtc_jacobi_iteration #(
  parameter logic [7:0] UPDATE_MASK = 8'hFF,
  parameter logic [7:0] TARGET_MASK = 8'hFF,
  parameter bit         KEEP_KERNEL = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [95:0] in_target,
  input  logic [95:0] in_estimate,
  input  logic [55:0] in_kernel,
  input  logic        in_line_start,
  input  logic        in_sof,
  input  logic        in_eol,
  output logic        out_valid,
  output logic [95:0] out_target,
  output logic [95:0] out_estimate,
  output logic [55:0] out_kernel,
  output logic        out_line_start,
  output logic        out_sof,
  output logic        out_eol
);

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

  // Step and clip gain, up to the stages that use them
  logic [7:0] step1, step2;
  logic [7:0] gain1, gain2, gain3;

  always_ff @(posedge stage_clk[1]) begin
    step1 <= in_kernel[47:40];
    gain1 <= in_kernel[55:48];
  end

  always_ff @(posedge stage_clk[2]) begin
    step2 <= step1;
    gain2 <= gain1;
  end

  always_ff @(posedge stage_clk[3])
    gain3 <= gain2;

  // Kernel for later iterations
  if (KEEP_KERNEL) begin : kernel_carry
    logic [39:0] taps1, taps2, taps3, taps4, taps5;
    logic [7:0]  step3, step4, step5;
    logic [7:0]  gain4, gain5;

    always_ff @(posedge stage_clk[1])
      taps1 <= in_kernel[39:0];

    always_ff @(posedge stage_clk[2])
      taps2 <= taps1;

    always_ff @(posedge stage_clk[3]) begin
      taps3 <= taps2;
      step3 <= step2;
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

    assign out_kernel = {gain5, step5, taps5};
  end else begin : kernel_drop
    assign out_kernel = '0;
  end

  // Per offset
  for (genvar o = 0; o < 8; o++) begin : offset
    if (UPDATE_MASK[o] || TARGET_MASK[o]) begin : used
      logic [11:0] target1;

      always_ff @(posedge stage_clk[1])
        target1 <= in_target[12*o +: 12];

      // Targets for later iterations
      if (TARGET_MASK[o]) begin : target_carry
        logic [11:0] target2, target3, target4, target5;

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
        // Tap products, t[d] * L[o + d] for d = -2 .. 2
        logic [19:0] product1 [5];
        logic [11:0] estimate1;

        always_ff @(posedge stage_clk[1]) begin
          for (int tap = 0; tap < 5; tap++)
            product1[tap] <= in_kernel[8*tap +: 8] * in_estimate[12*((o + tap + 6) % 8) +: 12];
          estimate1 <= in_estimate[12*o +: 12];
        end

        // Error, with T - (P >> 7) written as (128 T + 127 - P) >> 7 so that one adder tree does it. Only the
        // low clip can occur. The sum is offset by 2^20 to put the clip test on its sign bit, and bit 13 of
        // the result is flipped to take the offset back out.
        logic signed [23:0] error_sum;
        logic [13:0] error2;
        logic [11:0] estimate2;

        assign error_sum = $signed({5'd0, target1, 7'h7F}) + 24'sd1048576
                         - $signed({4'd0, product1[0]})
                         - $signed({4'd0, product1[1]})
                         - $signed({4'd0, product1[2]})
                         - $signed({4'd0, product1[3]})
                         - $signed({4'd0, product1[4]});

        always_ff @(posedge stage_clk[2]) begin
          if (error_sum < 0)
            error2 <= 14'h2000;
          else
            error2 <= 14'(error_sum >>> 7) ^ 14'h2000;
          estimate2 <= estimate1;
        end

        if (o == 0) begin : center
          // Correction, offset by 2^20 for the clip test as above
          logic signed [23:0] step_product;
          logic [13:0] correction3;
          logic [11:0] estimate3;

          assign step_product = $signed({1'b0, step2}) * $signed(error2) + 24'sd1048576;

          always_ff @(posedge stage_clk[3]) begin
            if (step_product < 0)
              correction3 <= 14'h2000;
            else
              correction3 <= 14'(step_product >>> 7) ^ 14'h2000;
            estimate3 <= estimate2;
          end

          // Clip gain, folded with the estimate. A clipped g * u / 128 pins the sum at L - 8192, which
          // the folded sum alone cannot show, so the low clip is found from the bare product alongside.
          // The folded sum is offset by -2^20, so that its sign bit tells the high clip, which is applied
          // in front of the loop adder.
          logic signed [23:0] gain_check;
          logic signed [23:0] gain_sum;
          logic [13:0] start4;
          logic high4;

          assign gain_check = $signed({1'b0, gain3}) * $signed(correction3) + 24'sd1048576;
          assign gain_sum = $signed({1'b0, gain3}) * $signed(correction3) + $signed({5'd0, estimate3, 7'd0})
                          - 24'sd1048576;

          always_ff @(posedge stage_clk[4]) begin
            if (gain_check < 0)
              start4 <= {2'b10, estimate3};
            else
              start4 <= 14'(gain_sum >>> 7) ^ 14'h2000;
            high4 <= gain_sum >= 0;
          end

          // Residual loop. Both a + r and a + r + 1 - 4096 are formed, and the top bits of a + r pick the
          // new residual, so that only the adds and the select lie between the residual and itself. The
          // residual is cleared while the first pixel of a line is one stage ahead, which keeps the line
          // start off the front of the adders.
          logic clear;
          logic residual_clk;
          logic signed [13:0] start;
          logic signed [13:0] residual;
          logic signed [14:0] total;
          logic [13:0] total_next;
          logic [13:0] residual_next;
          logic [11:0] estimate5;

          assign clear = valid[3] && marks3[2];
          assign start = high4 ? 14'h1FFF : start4;
          assign total = start + residual;
          assign total_next = start + residual + 14'd1;

          always_comb begin
            if (clear)
              residual_next = '0;
            else
              case (total[14:12])
                3'b100, 3'b101: residual_next = 14'h2000;
                3'b110, 3'b111: residual_next = total[13:0];
                3'b010, 3'b011: residual_next = 14'h1000;
                3'b001:         residual_next = total_next - 14'h1000;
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

          always_ff @(posedge stage_clk[5]) begin
            if (total[14])
              estimate5 <= '0;
            else if (total[13] || total[12])
              estimate5 <= 12'hFFF;
            else
              estimate5 <= total[11:0];
          end

          assign out_estimate[11:0] = estimate5;
        end else begin : plain
          // Correction added to the estimate, with the error split at bit 7 so that the step product is
          // formed as two short ones, s * e_high + L and s * e_low / 128, and summed and clamped a stage later.
          // The clip of the correction needs no care, because a clipped one takes any estimate below 0.
          logic signed [15:0] high_sum;
          logic [14:0] low_product;
          logic signed [15:0] high3;
          logic [7:0] low3;
          logic signed [15:0] sum4;
          logic [11:0] estimate4, estimate5;

          assign high_sum = $signed({1'b0, step2}) * $signed(error2[13:7]) + $signed({4'd0, estimate2});
          assign low_product = step2 * error2[6:0];

          always_ff @(posedge stage_clk[3]) begin
            high3 <= high_sum;
            low3 <= 8'(low_product >> 7);
          end

          assign sum4 = high3 + $signed({8'd0, low3});

          always_ff @(posedge stage_clk[4]) begin
            if (sum4 < 16'sd0)
              estimate4 <= '0;
            else if (sum4 > 16'sd4095)
              estimate4 <= 12'hFFF;
            else
              estimate4 <= sum4[11:0];
          end

          always_ff @(posedge stage_clk[5])
            estimate5 <= estimate4;

          assign out_estimate[12*o +: 12] = estimate5;
        end
      end else begin : estimate_drop
        assign out_estimate[12*o +: 12] = '0;
      end
    end else begin : drop
      logic unused_target;

      assign unused_target = ^in_target[12*o +: 12];
      assign out_target[12*o +: 12] = '0;
      assign out_estimate[12*o +: 12] = '0;
    end
  end

endmodule
