module direction_search (
  input clk,
  input rst_n_q,
  input ds_valid,
  input [79:0] ds_pixels,
  input [5:0] ds_block,
  input [2:0] ds_row,
  input ds_start,
  input [63:0] score_mask,
  output logic [191:0] blk_dir,
  output logic [255:0] blk_var,
  output logic [9:0] var_stat,
  output logic ds_done
);

  // each direction is scored in one step of the eight cycles after its block, in this order, so that the two
  // directions of a pair come out back to back and their difference gives the variance directly
  localparam int ORDER [8] = '{0, 4, 1, 5, 3, 7, 2, 6};
  localparam int SLOTS = 15;

  // line m of direction d feeds slot k; -1 leaves the slot empty
  function automatic int slot_line(input int slot, input int direction);
    int odd_lines [SLOTS];
    int flat_lines [SLOTS];
    odd_lines = '{4, 0, 5, 1, 6, 2, 7, 3, -1, 8, -1, 9, -1, 10, -1};
    flat_lines = '{1, -1, 2, -1, 3, -1, 4, 0, 5, -1, 6, -1, 7, -1, -1};
    if (direction == 0 || direction == 4) begin
      return slot;
    end
    if (direction == 2 || direction == 6) begin
      return flat_lines[slot];
    end
    return odd_lines[slot];
  endfunction

  // pixels on a line, and the bits its sum needs
  function automatic int line_pixels(input int direction, input int line);
    if (direction == 0 || direction == 4) begin
      return (line < 7) ? line + 1 : 15 - line;
    end
    if (direction == 2 || direction == 6) begin
      return 8;
    end
    return (line < 3) ? 2 * line + 2 : ((line > 7) ? 22 - 2 * line : 8);
  endfunction

  function automatic int sum_bits(input int pixels);
    return (pixels < 2) ? 8 : ((pixels < 3) ? 9 : ((pixels < 5) ? 10 : 11));
  endfunction

  function automatic int slot_bits(input int slot);
    int bits;
    bits = 8;
    for (int d = 0; d < 8; d++) begin
      if (slot_line(slot, d) >= 0 && sum_bits(line_pixels(d, slot_line(slot, d))) > bits) begin
        bits = sum_bits(line_pixels(d, slot_line(slot, d)));
      end
    end
    return bits;
  endfunction

  // pixel offsets
  logic signed [7:0] pixel [8];
  logic signed [7:0] mirror [8];
  logic signed [8:0] pair [4];
  logic signed [8:0] mirror_pair [4];
  logic first_row;
  logic last_row;
  logic odd_row;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pixel[j] = {~ds_pixels[10*j+9], ds_pixels[10*j+2 +: 7]};
    end
    for (int j = 0; j < 8; j++) begin
      mirror[j] = pixel[7-j];
    end
    for (int q = 0; q < 4; q++) begin
      pair[q] = 9'(pixel[2*q]) + 9'(pixel[2*q+1]);
    end
    for (int q = 0; q < 4; q++) begin
      mirror_pair[q] = pair[3-q];
    end
    first_row = ds_valid && ds_row == 3'd0;
    last_row = ds_valid && ds_row == 3'd7;
    odd_row = ds_valid && ds_row[0];
  end

  // diagonal line sums, 0 from the pixels and 4 from the mirrored row
  // line i leaves at row i, and lines 8 to 14 stay in the accumulators after row 7
  logic signed [10:0] diagonal_acc [2][7];
  logic signed [10:0] diagonal_sum [2][8];
  logic signed [10:0] diagonal_copy [7];

  for (genvar g = 0; g < 2; g++) begin : g_diagonal
    always_comb begin
      for (int j = 0; j < 7; j++) begin
        diagonal_sum[g][j] = (first_row ? 11'sd0 : diagonal_acc[g][j]) + 11'(g == 0 ? pixel[j] : mirror[j]);
      end
      diagonal_sum[g][7] = 11'(g == 0 ? pixel[7] : mirror[7]);
    end

    for (genvar j = 0; j < 7; j++) begin : g_line
      localparam int BITS = sum_bits(7 - j);
      logic signed [BITS-1:0] stored;

      always_ff @(posedge clk) begin
        if (ds_valid) begin
          stored <= BITS'(diagonal_sum[g][j+1]);
        end
      end

      assign diagonal_acc[g][j] = 11'(stored);
    end
  end

  // direction 4 reads its late lines one cycle after the block, so a plain copy is enough
  for (genvar j = 0; j < 7; j++) begin : g_copy
    localparam int BITS = sum_bits(7 - j);
    logic signed [BITS-1:0] stored;

    always_ff @(posedge clk) begin
      stored <= BITS'(diagonal_acc[1][j]);
    end

    assign diagonal_copy[j] = 11'(stored);
  end

  // half slope line sums, 1 from the pixel pairs and 3 from the mirrored pairs
  logic signed [10:0] half_acc [2][3];
  logic signed [10:0] half_sum [2][4];
  logic signed [10:0] half_hold [2][3];

  for (genvar g = 0; g < 2; g++) begin : g_half
    always_comb begin
      for (int q = 0; q < 3; q++) begin
        half_sum[g][q] = half_acc[g][q] + 11'(g == 0 ? pair[q] : mirror_pair[q]);
      end
      half_sum[g][3] = 11'(g == 0 ? pair[3] : mirror_pair[3]);
    end

    for (genvar q = 0; q < 3; q++) begin : g_line
      localparam int BITS = sum_bits(6 - 2 * q);
      logic signed [BITS-1:0] stored;
      logic signed [BITS-1:0] held;

      always_ff @(posedge clk) begin
        if (last_row || ds_start) begin
          stored <= '0;
        end else if (ds_valid) begin
          stored <= BITS'(half_sum[g][q+1]);
        end
        if (last_row) begin
          held <= BITS'(half_sum[g][q+1]);
        end
      end

      assign half_acc[g][q] = 11'(stored);
      assign half_hold[g][q] = 11'(held);
    end
  end

  // row sums
  logic signed [10:0] row_sum;

  assign row_sum = 11'(pair[0]) + 11'(pair[1]) + 11'(pair[2]) + 11'(pair[3]);

  // column sums
  logic signed [10:0] column_acc [8];
  logic signed [10:0] column_sum [8];
  logic signed [10:0] column_hold [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column_sum[j] = column_acc[j] + 11'(pixel[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (last_row || ds_start) begin
      column_acc <= '{default: '0};
    end else if (ds_valid) begin
      column_acc <= column_sum;
    end
    if (last_row) begin
      column_hold <= column_sum;
    end
  end

  // steep line sums, 5 from the pixels and 7 from the mirrored row with the line order reversed
  // a line leaves after rows 1, 3 and 5, and lines 0 to 7 are complete at row 7
  logic signed [10:0] steep_acc [2][8];
  logic signed [10:0] steep_sum [2][8];
  logic signed [10:0] steep_hold [2][8];
  logic signed [10:0] steep_early [2][3];
  logic signed [10:0] steep_early_held [2][2];

  for (genvar g = 0; g < 2; g++) begin : g_steep
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        steep_sum[g][j] = steep_acc[g][j] + 11'(g == 0 ? pixel[j] : mirror[j]);
      end
    end

    for (genvar j = 0; j < 8; j++) begin : g_line
      localparam int BITS = sum_bits(j < 3 ? 2 * j + 2 : 8);
      logic signed [BITS-1:0] stored;
      logic signed [BITS-1:0] held;

      // the accumulators start empty after row 7 and at the start of a sweep
      always_ff @(posedge clk) begin
        if (last_row || ds_start) begin
          stored <= '0;
        end else if (ds_valid) begin
          if (odd_row) begin
            stored <= (j == 0) ? '0 : BITS'(steep_sum[g][(j+7)%8]);
          end else begin
            stored <= BITS'(steep_sum[g][j]);
          end
        end
        if (last_row) begin
          held <= BITS'(steep_sum[g][j]);
        end
      end

      assign steep_acc[g][j] = 11'(stored);
      assign steep_hold[g][j] = 11'(held);
    end

    // lines that leave early; the first two of direction 7 and the first of direction 5 are read after the
    // next block has replaced them, so they are held once more at row 7
    for (genvar t = 0; t < 3; t++) begin : g_early
      localparam int BITS = sum_bits(2 * t + 2);
      logic signed [BITS-1:0] stored;

      always_ff @(posedge clk) begin
        if (ds_valid && ds_row == 3'(2 * t + 1)) begin
          stored <= BITS'(steep_sum[g][7]);
        end
      end

      assign steep_early[g][t] = 11'(stored);

      if (t < g + 1) begin : g_held
        logic signed [BITS-1:0] held;

        always_ff @(posedge clk) begin
          if (last_row) begin
            held <= stored;
          end
        end

        assign steep_early_held[g][t] = 11'(held);
      end
    end
  end

  assign steep_early_held[0][1] = '0;

  // delay lines for lines that leave early, as long as the step of the direction needs
  logic signed [10:0] early0 [8];
  logic signed [10:0] early4 [9];
  logic signed [10:0] early1 [10];
  logic signed [10:0] early3 [12];
  logic signed [10:0] early2 [14];

  always_ff @(posedge clk) begin
    early0 <= {diagonal_sum[0][0], early0[0:6]};
    early4 <= {diagonal_sum[1][0], early4[0:7]};
    early1 <= {half_sum[0][0], early1[0:8]};
    early3 <= {half_sum[1][0], early3[0:10]};
    early2 <= {row_sum, early2[0:12]};
  end

  // every line of the direction that its step reads
  logic signed [10:0] line [8][SLOTS];

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      for (int m = 0; m < SLOTS; m++) begin
        line[d][m] = '0;
      end
    end
    for (int m = 0; m < 8; m++) begin
      line[0][m] = early0[7-m];
      line[4][m] = early4[8-m];
      line[1][m] = early1[9-m];
      line[3][m] = early3[11-m];
      line[2][m] = early2[13-m];
      line[6][m] = column_hold[m];
      line[5][m] = steep_hold[0][m];
      line[7][10-m] = steep_hold[1][m];
    end
    for (int m = 8; m < 15; m++) begin
      line[0][m] = diagonal_acc[0][m-8];
      line[4][m] = diagonal_copy[m-8];
    end
    for (int m = 8; m < 11; m++) begin
      line[1][m] = half_hold[0][m-8];
      line[3][m] = half_hold[1][m-8];
    end
    line[5][10] = steep_early_held[0][0];
    line[5][9] = steep_early[0][1];
    line[5][8] = steep_early[0][2];
    line[7][0] = steep_early_held[1][0];
    line[7][1] = steep_early_held[1][1];
    line[7][2] = steep_early[1][2];
  end

  // step control
  logic step_active;
  logic [2:0] step;
  logic [5:0] step_block;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step_active <= 1'b0;
      step <= '0;
    end else if (last_row) begin
      step_active <= 1'b1;
      step <= '0;
    end else if (step_active) begin
      step_active <= step != 3'd7;
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (last_row) begin
      step_block <= ds_block;
    end
  end

  // slot select
  logic signed [10:0] slot_value [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_value[k] = '0;
      for (int s = 0; s < 8; s++) begin
        if (step == 3'(s) && slot_line(k, ORDER[s]) >= 0) begin
          slot_value[k] = line[ORDER[s]][slot_line(k, ORDER[s])];
        end
      end
    end
  end

  // stage 1 registers
  logic [20:0] square [SLOTS];
  logic s1_valid;
  logic [2:0] s1_step;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= step_active;
    end
  end

  always_ff @(posedge clk) begin
    s1_step <= step;
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    localparam int BITS = slot_bits(k);
    logic signed [BITS-1:0] stored;

    always_ff @(posedge clk) begin
      stored <= BITS'(slot_value[k]);
    end

    assign square[k] = 21'(stored * stored);
  end

  // squares, summed by weight
  // a line of n pixels weighs 840 / n, so lengths 1, 2, 4 and 8 go to the unit sum (105), 3 and 6 to the third
  // sum (35), and 5 and 7 to sums of their own
  logic s1_diagonal;
  logic [23:0] unit_sum;
  logic [22:0] third_sum;
  logic [21:0] fifth_sum;
  logic [21:0] seventh_sum;

  assign s1_diagonal = s1_step < 3'd2;

  // the even slots other than 0 and 14 feed the unit sum outside the diagonal directions
  logic [20:0] flat_square [SLOTS];
  logic [20:0] diagonal_square [SLOTS];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      flat_square[k] = s1_diagonal ? 21'd0 : square[k];
      diagonal_square[k] = s1_diagonal ? square[k] : 21'd0;
    end
    unit_sum = (24'(square[1]) << 2) + (24'(square[13]) << 2) + (24'(square[3]) << 1) + (24'(square[11]) << 1);
    unit_sum = unit_sum + 24'(square[7]) + (24'(diagonal_square[0]) << 3) + (24'(diagonal_square[14]) << 3);
    unit_sum = unit_sum + 24'(flat_square[0]) + 24'(flat_square[2]) + 24'(flat_square[4]) + 24'(flat_square[6]);
    unit_sum = unit_sum + 24'(flat_square[8]) + 24'(flat_square[10]) + 24'(flat_square[12]);
    third_sum = (23'(square[5]) << 2) + (23'(square[9]) << 2);
    third_sum = third_sum + (23'(diagonal_square[2]) << 3) + (23'(diagonal_square[12]) << 3);
    fifth_sum = 22'(diagonal_square[4]) + 22'(diagonal_square[10]);
    seventh_sum = 22'(diagonal_square[6]) + 22'(diagonal_square[8]);
  end

  // stage 2 registers
  logic [23:0] s2_unit_sum;
  logic [22:0] s2_third_sum;
  logic [21:0] s2_fifth_sum;
  logic [21:0] s2_seventh_sum;
  logic s2_valid;
  logic [2:0] s2_step;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_unit_sum <= unit_sum;
    s2_third_sum <= third_sum;
    s2_fifth_sum <= fifth_sum;
    s2_seventh_sum <= seventh_sum;
    s2_step <= s1_step;
  end

  // direction cost
  logic [29:0] cost;

  always_comb begin
    cost = 30'(s2_unit_sum) * 30'd105 + 30'(s2_third_sum) * 30'd35 + 30'(s2_fifth_sum) * 30'd168;
    cost = cost + 30'(s2_seventh_sum) * 30'd120;
  end

  // stage 3 registers
  logic [29:0] s3_cost;
  logic s3_valid;
  logic [2:0] s3_step;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_cost <= cost;
    s3_step <= s2_step;
  end

  // pair compare
  // the first of a pair always has the lower direction, so it wins a tie
  logic [29:0] first_cost;
  logic [29:0] pair_cost;
  logic [29:0] pair_difference;
  logic pair_second;

  always_comb begin
    pair_second = s3_cost > first_cost;
    pair_cost = pair_second ? s3_cost : first_cost;
    pair_difference = pair_second ? s3_cost - first_cost : first_cost - s3_cost;
  end

  always_ff @(posedge clk) begin
    if (!s3_step[0]) begin
      first_cost <= s3_cost;
    end
  end

  // variance class
  logic [19:0] pair_variance;
  logic [3:0] pair_class;

  always_comb begin
    pair_variance = pair_difference[29:10];
    pair_class = 4'd0;
    if (pair_variance != 20'd0) begin
      pair_class = 4'd1;
      for (int b = 7; b < 20; b++) begin
        if (pair_variance[b]) begin
          pair_class = (b > 18) ? 4'd13 : 4'(b - 5);
        end
      end
    end
  end

  // stage 4 registers
  logic [29:0] s4_cost;
  logic [3:0] s4_class;
  logic [2:0] s4_direction;
  logic s4_valid;
  logic s4_first;
  logic s4_last;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_step[0];
    end
  end

  always_ff @(posedge clk) begin
    s4_cost <= pair_cost;
    s4_class <= pair_class;
    s4_direction <= pair_second ? 3'(ORDER[s3_step]) : 3'(ORDER[{s3_step[2:1], 1'b0}]);
    s4_first <= s3_step == 3'd1;
    s4_last <= s3_step == 3'd7;
  end

  // best direction
  logic take_pair;
  logic [29:0] best_cost;
  logic [2:0] best_direction;
  logic [3:0] best_class;

  assign take_pair = s4_first || s4_cost > best_cost || (s4_cost == best_cost && s4_direction < best_direction);

  always_ff @(posedge clk) begin
    if (s4_valid && take_pair) begin
      best_cost <= s4_cost;
      best_direction <= s4_direction;
      best_class <= s4_class;
    end
  end

  // block results
  logic result_valid;
  logic [5:0] result_block;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s4_valid && s4_last;
    end
  end

  // the block number is taken at the last step, before the next block replaces it
  always_ff @(posedge clk) begin
    if (step_active && step == 3'd7) begin
      result_block <= step_block;
    end
  end

  // One register field for each block, written when its number comes up. A write through a
  // part-select at a variable offset would do the same, but its netlist form (a shift by a
  // signed amount) is simulated differently by Verilator.
  for (genvar b = 0; b < 64; b++) begin : g_result
    always_ff @(posedge clk) begin
      if (result_valid && result_block == 6'(b)) begin
        blk_dir[3*b +: 3] <= best_direction;
        blk_var[4*b +: 4] <= best_class;
      end
    end
  end

  // variance statistic and done
  always_ff @(posedge clk) begin
    if (ds_start) begin
      var_stat <= '0;
    end else if (result_valid && score_mask[result_block]) begin
      var_stat <= var_stat + 10'(best_class);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ds_done <= 1'b0;
    end else if (ds_start) begin
      ds_done <= 1'b0;
    end else if (result_valid && result_block == 6'd63) begin
      ds_done <= 1'b1;
    end
  end

endmodule
