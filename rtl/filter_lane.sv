module filter_lane
  import cdef_pkg::*;
(
  input clk,
  input rst_n_q,
  input in_valid,
  input [249:0] in_pix,
  input [4:0] in_row_avail,
  input [4:0] in_col_avail,
  input [9:0] in_src,
  input [2:0] in_dir,
  input [3:0] in_var,
  input strength_t in_pair,
  input [2:0] in_damping,
  input in_chroma,
  output logic out_valid,
  output logic [19:0] out_err
);

  // taps 0 to 3 are primary, and even taps lie on the positive side
  localparam int TAPS = 12;

  // inner ring pairs, and the outer ring pair of each direction, as offsets of the positive side
  localparam int INNER_DY [4] = '{-1, 0, 1, 1};
  localparam int INNER_DX [4] = '{1, 1, 1, 0};
  localparam int OUTER_DY [8] = '{-2, -1, 0, 1, 2, 2, 2, 2};
  localparam int OUTER_DX [8] = '{2, 2, 2, 2, 2, 1, 0, -1};

  // valid pipe
  logic [LANE_STAGES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_STAGES-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[LANE_STAGES-1];

  // strengths and damping
  logic [2:0] direction;
  logic [5:0] luma_strength;
  logic [5:0] pri_strength;
  logic [4:0] sec_strength;
  logic [3:0] damping;
  logic [2:0] pri_log;
  logic [2:0] sec_log;
  logic [3:0] pri_shift;
  logic [3:0] sec_shift;

  always_comb begin
    direction = (in_pair.pri == 4'd0) ? 3'd0 : in_dir;
    luma_strength = (in_var == 4'd0) ? 6'd0 : 6'((9'(in_pair.pri) * (9'd3 + 9'(in_var)) + 9'd2) >> 2);
    pri_strength = in_chroma ? {in_pair.pri, 2'b00} : luma_strength;
    sec_strength = (in_pair.sec == 2'd0) ? 5'd0 : 5'd2 << in_pair.sec;
    damping = 4'(in_damping) + (in_chroma ? 4'd1 : 4'd2);
    pri_log = 3'd0;
    for (int b = 1; b < 6; b++) begin
      if (pri_strength[b]) begin
        pri_log = 3'(b);
      end
    end
    sec_log = 3'(in_pair.sec) + 3'd1;
    pri_shift = (damping > 4'(pri_log)) ? damping - 4'(pri_log) : 4'd0;
    sec_shift = (damping > 4'(sec_log)) ? damping - 4'(sec_log) : 4'd0;
  end

  // candidate taps
  logic [9:0] centre;
  logic [9:0] inner_pixel [4][2];
  logic inner_avail [4][2];
  logic [9:0] outer_pixel [8][2];
  logic outer_avail [8][2];

  assign centre = in_pix[120 +: 10];

  for (genvar i = 0; i < 4; i++) begin : g_inner
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int ROW = side == 0 ? 2 + INNER_DY[i] : 2 - INNER_DY[i];
      localparam int COLUMN = side == 0 ? 2 + INNER_DX[i] : 2 - INNER_DX[i];
      assign inner_pixel[i][side] = in_pix[(5 * ROW + COLUMN) * 10 +: 10];
      assign inner_avail[i][side] = in_row_avail[ROW] & in_col_avail[COLUMN];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_outer
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int ROW = side == 0 ? 2 + OUTER_DY[i] : 2 - OUTER_DY[i];
      localparam int COLUMN = side == 0 ? 2 + OUTER_DX[i] : 2 - OUTER_DX[i];
      assign outer_pixel[i][side] = in_pix[(5 * ROW + COLUMN) * 10 +: 10];
      assign outer_avail[i][side] = in_row_avail[ROW] & in_col_avail[COLUMN];
    end
  end

  // tap select
  // the two secondary pairs of a ring carry equal weights, so their order is free and fewer candidates remain
  logic [1:0] pri_inner;
  logic diagonal;
  logic [1:0] sec_outer;
  logic [9:0] tap_pixel [TAPS];
  logic tap_avail [TAPS];

  always_comb begin
    case (direction)
      3'd0: pri_inner = 2'd0;
      3'd4: pri_inner = 2'd2;
      3'd1, 3'd2, 3'd3: pri_inner = 2'd1;
      default: pri_inner = 2'd3;
    endcase
    diagonal = direction[1:0] == 2'd2;
    sec_outer = direction[1:0] + 2'd2;
    for (int side = 0; side < 2; side++) begin
      tap_pixel[side] = inner_pixel[pri_inner][side];
      tap_avail[side] = inner_avail[pri_inner][side];
      tap_pixel[2 + side] = outer_pixel[direction][side];
      tap_avail[2 + side] = outer_avail[direction][side];
      tap_pixel[4 + side] = inner_pixel[diagonal ? 0 : 1][side];
      tap_avail[4 + side] = inner_avail[diagonal ? 0 : 1][side];
      tap_pixel[6 + side] = inner_pixel[diagonal ? 2 : 3][side];
      tap_avail[6 + side] = inner_avail[diagonal ? 2 : 3][side];
      tap_pixel[8 + side] = outer_pixel[{1'b0, sec_outer}][side];
      tap_avail[8 + side] = outer_avail[{1'b0, sec_outer}][side];
      tap_pixel[10 + side] = outer_pixel[{1'b1, sec_outer}][side];
      tap_avail[10 + side] = outer_avail[{1'b1, sec_outer}][side];
    end
  end

  // difference and magnitude
  logic [9:0] tap_magnitude [TAPS];
  logic tap_negative [TAPS];

  always_comb begin
    for (int t = 0; t < TAPS; t++) begin
      tap_negative[t] = tap_pixel[t] < centre;
      tap_magnitude[t] = tap_negative[t] ? centre - tap_pixel[t] : tap_pixel[t] - centre;
      // an unavailable tap counts as equal to the centre, which adds nothing to the sum or the clamp range
      if (!tap_avail[t]) begin
        tap_magnitude[t] = '0;
      end
    end
  end

  // stage 1 registers
  logic [9:0] s1_magnitude [TAPS];
  logic s1_negative [TAPS];
  logic [10:0] s1_source_diff;
  logic [5:0] s1_pri_strength;
  logic [4:0] s1_sec_strength;
  logic [3:0] s1_pri_shift;
  logic [3:0] s1_sec_shift;
  logic s1_pri_odd;

  always_ff @(posedge clk) begin
    s1_magnitude <= tap_magnitude;
    s1_negative <= tap_negative;
    s1_source_diff <= {1'b0, centre} - {1'b0, in_src};
    s1_pri_strength <= pri_strength;
    s1_sec_strength <= sec_strength;
    s1_pri_shift <= pri_shift;
    s1_sec_shift <= sec_shift;
    s1_pri_odd <= pri_strength[2];
  end

  // shift and constrain
  logic [5:0] constrained [TAPS];
  logic [5:0] clamp_positive [TAPS];
  logic [5:0] clamp_negative [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_constrain
    logic [9:0] shifted;
    logic [5:0] shifted_saturated;
    logic [5:0] magnitude_saturated;
    logic [5:0] strength;
    logic [5:0] room;

    always_comb begin
      strength = (t < 4) ? s1_pri_strength : 6'(s1_sec_strength);
      shifted = s1_magnitude[t] >> ((t < 4) ? s1_pri_shift : s1_sec_shift);
      shifted_saturated = (shifted > 10'd63) ? 6'd63 : shifted[5:0];
      magnitude_saturated = (s1_magnitude[t] > 10'd63) ? 6'd63 : s1_magnitude[t][5:0];
      room = (strength > shifted_saturated) ? strength - shifted_saturated : 6'd0;
      constrained[t] = (magnitude_saturated < room) ? magnitude_saturated : room;
      clamp_positive[t] = s1_negative[t] ? 6'd0 : magnitude_saturated;
      clamp_negative[t] = s1_negative[t] ? magnitude_saturated : 6'd0;
    end
  end

  // clamp range, first half
  logic [5:0] positive_group [3];
  logic [5:0] negative_group [3];

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      positive_group[g] = '0;
      negative_group[g] = '0;
      for (int t = 4 * g; t < 4 * g + 4; t++) begin
        if (clamp_positive[t] > positive_group[g]) begin
          positive_group[g] = clamp_positive[t];
        end
        if (clamp_negative[t] > negative_group[g]) begin
          negative_group[g] = clamp_negative[t];
        end
      end
    end
  end

  // stage 2 registers
  logic [5:0] s2_pri_constrained [4];
  logic [4:0] s2_sec_constrained [4:TAPS-1];
  logic s2_negative [TAPS];
  logic [5:0] s2_positive_group [3];
  logic [5:0] s2_negative_group [3];
  logic [10:0] s2_source_diff;
  logic s2_pri_odd;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      s2_pri_constrained[t] <= constrained[t];
    end
    // a secondary strength is at most 16
    for (int t = 4; t < TAPS; t++) begin
      s2_sec_constrained[t] <= constrained[t][4:0];
    end
    s2_negative <= s1_negative;
    s2_positive_group <= positive_group;
    s2_negative_group <= negative_group;
    s2_source_diff <= s1_source_diff;
    s2_pri_odd <= s1_pri_odd;
  end

  // weighting and adder tree
  logic [7:0] weighted [TAPS];
  logic [10:0] tap_sum;

  always_comb begin
    weighted[0] = s2_pri_odd ? 8'(s2_pri_constrained[0]) * 8'd3 : 8'(s2_pri_constrained[0]) << 2;
    weighted[1] = s2_pri_odd ? 8'(s2_pri_constrained[1]) * 8'd3 : 8'(s2_pri_constrained[1]) << 2;
    weighted[2] = s2_pri_odd ? 8'(s2_pri_constrained[2]) * 8'd3 : 8'(s2_pri_constrained[2]) << 1;
    weighted[3] = s2_pri_odd ? 8'(s2_pri_constrained[3]) * 8'd3 : 8'(s2_pri_constrained[3]) << 1;
    for (int t = 4; t < 8; t++) begin
      weighted[t] = 8'(s2_sec_constrained[t]) << 1;
    end
    for (int t = 8; t < TAPS; t++) begin
      weighted[t] = 8'(s2_sec_constrained[t]);
    end
    // negative terms enter as ones complement plus one
    tap_sum = '0;
    for (int t = 0; t < TAPS; t++) begin
      tap_sum = tap_sum + ({11{s2_negative[t]}} ^ 11'(weighted[t])) + 11'(s2_negative[t]);
    end
  end

  // clamp range, second half
  logic [5:0] positive_limit;
  logic [5:0] negative_limit;

  always_comb begin
    positive_limit = '0;
    negative_limit = '0;
    for (int g = 0; g < 3; g++) begin
      if (s2_positive_group[g] > positive_limit) begin
        positive_limit = s2_positive_group[g];
      end
      if (s2_negative_group[g] > negative_limit) begin
        negative_limit = s2_negative_group[g];
      end
    end
  end

  // stage 3 registers
  logic [10:0] s3_sum;
  logic [5:0] s3_positive_limit;
  logic [5:0] s3_negative_limit;
  logic [10:0] s3_source_diff;

  always_ff @(posedge clk) begin
    s3_sum <= tap_sum;
    s3_positive_limit <= positive_limit;
    s3_negative_limit <= negative_limit;
    s3_source_diff <= s2_source_diff;
  end

  // rounding and clamp
  logic sum_negative;
  logic [9:0] sum_magnitude;
  logic [5:0] offset_magnitude;
  logic [5:0] limit;
  logic [5:0] clamped;

  always_comb begin
    sum_negative = s3_sum[10];
    sum_magnitude = sum_negative ? 10'(-s3_sum) : s3_sum[9:0];
    offset_magnitude = 6'((sum_magnitude + 10'd8) >> 4);
    limit = sum_negative ? s3_negative_limit : s3_positive_limit;
    clamped = (offset_magnitude < limit) ? offset_magnitude : limit;
  end

  // stage 4 registers
  logic [5:0] s4_clamped;
  logic s4_negative;
  logic [10:0] s4_source_diff;

  always_ff @(posedge clk) begin
    s4_clamped <= clamped;
    s4_negative <= sum_negative;
    s4_source_diff <= s3_source_diff;
  end

  // source difference
  logic [10:0] residual;
  logic [9:0] error_magnitude;

  always_comb begin
    residual = s4_negative ? s4_source_diff - 11'(s4_clamped) : s4_source_diff + 11'(s4_clamped);
    error_magnitude = residual[10] ? 10'(-residual) : residual[9:0];
  end

  // stages 5 to 7 registers
  // the result is ready early, so the magnitude waits here to keep the fixed lane latency
  logic [9:0] s5_magnitude;
  logic [9:0] s6_magnitude;
  logic [9:0] s7_magnitude;

  always_ff @(posedge clk) begin
    s5_magnitude <= error_magnitude;
    s6_magnitude <= s5_magnitude;
    s7_magnitude <= s6_magnitude;
  end

  // square
  always_ff @(posedge clk) begin
    out_err <= 20'(s7_magnitude) * 20'(s7_magnitude);
  end

endmodule
