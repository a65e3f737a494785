module error_accum
  import cdef_pkg::*;
#(
  parameter int LANES = 6
) (
  input clk,
  input rst_n_q,
  input tag_t in_tag,
  input in_valid,
  input [LANES-1:0] in_lane_mask,
  input [LANES*20-1:0] lane_err,
  input err_sel,
  output logic [1:0] err_wr_en,
  output logic [7:0] err_wr_addr,
  output logic [63:0] err_wr_data,
  output logic pass_done,
  output logic [1:0] pass_kind,
  output logic [2:0] pass_cand,
  output logic [1:0] pass_plane,
  output logic [31:0] pass_total
);

  localparam int GROUPS = (LANES + 3) / 4;

  // tag delay to the lane outputs
  tag_t tag_pipe [LANE_STAGES];
  logic [LANES-1:0] mask_pipe [LANE_STAGES];
  logic [LANE_STAGES-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LANE_STAGES-2:0], in_valid};
    end
    tag_pipe[0] <= in_tag;
    mask_pipe[0] <= in_lane_mask;
    for (int s = 1; s < LANE_STAGES; s++) begin
      tag_pipe[s] <= tag_pipe[s-1];
      mask_pipe[s] <= mask_pipe[s-1];
    end
  end

  tag_t lane_tag;
  logic lane_valid;
  logic [LANES-1:0] lane_mask;

  assign lane_tag = tag_pipe[LANE_STAGES-1];
  assign lane_valid = valid_pipe[LANE_STAGES-1];
  assign lane_mask = mask_pipe[LANE_STAGES-1];

  // split by block column
  logic [19:0] lo_err [4*GROUPS];
  logic [19:0] hi_err [4*GROUPS];
  logic [21:0] lo_group [GROUPS];
  logic [21:0] hi_group [GROUPS];

  always_comb begin
    for (int i = 0; i < 4 * GROUPS; i++) begin
      lo_err[i] = '0;
      hi_err[i] = '0;
      if (i < LANES) begin
        if (lane_valid && lane_mask[i] && int'(lane_tag.x0[2:0]) + i < 8) begin
          lo_err[i] = lane_err[20*i +: 20];
        end
        if (lane_valid && lane_mask[i] && int'(lane_tag.x0[2:0]) + i >= 8) begin
          hi_err[i] = lane_err[20*i +: 20];
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      lo_group[g] = ({2'd0, lo_err[4*g]} + {2'd0, lo_err[4*g+1]}) + ({2'd0, lo_err[4*g+2]} + {2'd0, lo_err[4*g+3]});
      hi_group[g] = ({2'd0, hi_err[4*g]} + {2'd0, hi_err[4*g+1]}) + ({2'd0, hi_err[4*g+2]} + {2'd0, hi_err[4*g+3]});
    end
  end

  // adder tree, first stage
  logic group_valid;
  tag_t group_tag;
  logic [21:0] group_lo [GROUPS];
  logic [21:0] group_hi [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= lane_valid;
    end
    group_tag <= lane_tag;
    group_lo <= lo_group;
    group_hi <= hi_group;
  end

  // adder tree, second stage
  logic row_valid;
  tag_t row_tag;
  logic [22:0] row_lo;
  logic [22:0] row_hi;
  logic [23:0] row_sum;
  logic [22:0] next_lo;
  logic [22:0] next_hi;
  logic [23:0] next_sum;

  always_comb begin
    next_lo = '0;
    next_hi = '0;
    next_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_lo = next_lo + {1'b0, group_lo[g]};
      next_hi = next_hi + {1'b0, group_hi[g]};
    end
    if (GROUPS == 1) begin
      next_sum = {2'd0, group_lo[0]} + {2'd0, group_hi[0]};
    end else begin
      next_sum = ({2'd0, group_lo[0]} + {2'd0, group_lo[GROUPS-1]}) + ({2'd0, group_hi[0]} + {2'd0, group_hi[GROUPS-1]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= group_valid;
    end
    row_tag <= group_tag;
    row_lo <= next_lo;
    row_hi <= next_hi;
    row_sum <= next_sum;
  end

  // pass total
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fresh <= 1'b1;
      pass_done <= 1'b0;
    end else begin
      pass_done <= row_valid & row_tag.last;
      if (row_valid) begin
        fresh <= row_tag.last;
      end
    end
    if (row_valid) begin
      pass_total <= (fresh ? 32'd0 : pass_total) + {8'd0, row_sum};
      pass_kind <= row_tag.kind;
      pass_cand <= row_tag.cand;
      pass_plane <= row_tag.plane;
    end
  end

  // block sums of two block columns
  logic [25:0] column [2][8];
  logic lo_bank;
  logic [2:0] block_row;
  logic luma_row;
  logic word_final;
  logic [25:0] lo_new;
  logic [25:0] hi_new;

  assign lo_bank = row_tag.x0[3];
  assign block_row = row_tag.y[5:3];
  assign luma_row = row_valid && row_tag.kind == PASS_LUMA;
  assign word_final = luma_row && int'(row_tag.x0[2:0]) + LANES >= 8 && row_tag.y[3:0] == 4'd15;
  assign lo_new = column[lo_bank][block_row] + {3'd0, row_lo};
  assign hi_new = column[~lo_bank][block_row] + {3'd0, row_hi};

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      for (int b = 0; b < 2; b++) begin
        for (int r = 0; r < 8; r++) begin
          column[b][r] <= '0;
        end
      end
    end else if (luma_row) begin
      column[~lo_bank][block_row] <= hi_new;
      if (word_final) begin
        column[lo_bank][block_row] <= '0;
        column[lo_bank][{block_row[2:1], 1'b0}] <= '0;
      end else begin
        column[lo_bank][block_row] <= lo_new;
      end
    end
  end

  // error memory write
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      err_wr_en <= '0;
    end else begin
      err_wr_en <= {word_final & err_sel, word_final & ~err_sel};
    end
    if (word_final) begin
      err_wr_addr <= {row_tag.cand, row_tag.x0[5:3], row_tag.y[5:4]};
      err_wr_data <= {6'd0, lo_new, 6'd0, column[lo_bank][{block_row[2:1], 1'b0}]};
    end
  end

endmodule
