module candidate_sched
  import cdef_pkg::*;
(
  input clk,
  input rst_n_q,

  input config_t cfg_pending,
  input cfg_commit,
  input cfg_enable,
  output logic commit_done,

  input [1:0] set_full,
  input desc_t set_desc [2],
  output logic [1:0] set_release,
  output desc_t sb_desc,

  output logic cmd_start,
  output logic cmd_sweep,
  output logic [1:0] cmd_kind,
  output logic [2:0] cmd_cand,
  output logic [1:0] cmd_plane,
  output strength_t cmd_pair,
  output logic [2:0] cmd_damping,
  output logic cmd_set,
  input cmd_idle,

  output logic ds_start,
  output logic [63:0] score_mask,
  input [9:0] var_stat,
  input ds_done,

  output logic err_sel,
  input pass_done,
  input [1:0] pass_kind,
  input [2:0] pass_cand,
  input [1:0] pass_plane,
  input [31:0] pass_total,

  output logic sum_valid,
  input sum_ready,
  output logic [63:0] sum_header,
  output logic [63:0] sum_final,
  output logic [8*32-1:0] sum_luma_total,
  output logic [8*6-1:0] sum_luma_pair,
  output logic [4*32-1:0] sum_chroma_total,
  output logic [4*6-1:0] sum_chroma_pair,
  output logic [4*32-1:0] sum_refine_total,
  output logic [4*6-1:0] sum_refine_pair,

  output logic gate_dir,
  output logic gate_window,
  output logic gate_lanes,
  output logic gate_accum,

  input dbk_count_err,
  input src_count_err,
  input realign_drop,
  input [2:0] err_clear,
  output logic st_busy,
  output logic st_wait_commit,
  output logic [2:0] st_error,
  output logic [15:0] st_scored,
  output logic [15:0] st_dropped
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_DROP,
    S_PREPARE,
    S_SWEEP,
    S_SWEEP_WAIT,
    S_PRUNE,
    S_GRID,
    S_CHROMA,
    S_REFINE_WAIT,
    S_REFINE_PICK,
    S_REFINE_RUN,
    S_FINISH,
    S_HANDOFF
  } state_t;

  state_t state;
  config_t shadow;
  logic cur_set;
  logic commit_hold;

  logic [1:0] band;
  logic short_list;
  logic [9:0] var_stat_q;
  logic [3:0] luma_count;
  logic [2:0] chroma_count;
  logic [3:0] luma_count_q;
  logic [3:0] issue_index;
  logic [2:0] refine_count;

  logic sweep_active;
  logic [2:0] in_flight;
  logic [3:0] luma_results;

  logic [63:0] scored_pairs;
  strength_t [7:0] luma_pairs;
  strength_t [3:0] chroma_pairs;
  strength_t [3:0] refine_pairs;
  logic [7:0][31:0] luma_totals;
  logic [3:0][31:0] chroma_totals;
  logic [3:0][31:0] refine_totals;

  logic [31:0] best_luma_total;
  strength_t best_luma_pair;
  logic best_luma_refined;
  logic [2:0] best_luma_index;
  logic [31:0] best_chroma_total;
  logic [2:0] best_chroma_index;
  logic [31:0] chroma_partial;
  logic [31:0] chroma_sum;
  logic chroma_sum_valid;
  logic [2:0] chroma_sum_index;

  logic start_ok;
  logic copy_config;
  logic issue_ok;
  logic grid_issue;
  logic chroma_issue;
  logic refine_issue;
  logic pass_issue;
  logic luma_done;
  logic refine_done;
  logic chroma_done;
  logic luma_better;
  logic chroma_better;
  strength_t neighbour;
  logic neighbour_found;
  desc_t next_desc;

  // band row of the shadow set
  assign luma_pairs = shadow.band[band].luma;
  assign chroma_pairs = shadow.band[band].chroma;
  assign luma_count = shadow.band[band].luma_count;
  assign chroma_count = shadow.band[band].chroma_count;

  assign next_desc = set_desc[cur_set];
  assign start_ok = set_full[cur_set] & cfg_enable;
  assign copy_config = next_desc.frame_start & cfg_commit;
  assign issue_ok = cmd_idle & ~cmd_start;
  assign grid_issue = state == S_GRID && issue_ok;
  assign chroma_issue = state == S_CHROMA && issue_ok;
  assign refine_issue = state == S_REFINE_PICK && issue_ok && refine_count != shadow.refine_passes && neighbour_found;
  assign pass_issue = grid_issue | chroma_issue | refine_issue;

  assign luma_done = pass_done && pass_kind == PASS_LUMA;
  assign refine_done = pass_done && pass_kind == PASS_REFINE;
  assign chroma_done = pass_done && pass_kind == PASS_CHROMA;

  // best luma compare
  assign luma_better = (luma_done && pass_cand == 3'd0) || pass_total < best_luma_total;
  assign chroma_better = chroma_sum_index == 3'd0 || chroma_sum < best_chroma_total;

  // refinement neighbour
  always_comb begin
    neighbour = best_luma_pair;
    neighbour_found = 1'b0;
    if (best_luma_pair.sec != 2'd3 && !scored_pairs[{best_luma_pair.sec + 2'd1, best_luma_pair.pri}]) begin
      neighbour.pri = best_luma_pair.pri;
      neighbour.sec = best_luma_pair.sec + 2'd1;
      neighbour_found = 1'b1;
    end
    if (best_luma_pair.sec != 2'd0 && !scored_pairs[{best_luma_pair.sec - 2'd1, best_luma_pair.pri}]) begin
      neighbour.pri = best_luma_pair.pri;
      neighbour.sec = best_luma_pair.sec - 2'd1;
      neighbour_found = 1'b1;
    end
    if (best_luma_pair.pri != 4'd15 && !scored_pairs[{best_luma_pair.sec, best_luma_pair.pri + 4'd1}]) begin
      neighbour.pri = best_luma_pair.pri + 4'd1;
      neighbour.sec = best_luma_pair.sec;
      neighbour_found = 1'b1;
    end
    if (best_luma_pair.pri != 4'd0 && !scored_pairs[{best_luma_pair.sec, best_luma_pair.pri - 4'd1}]) begin
      neighbour.pri = best_luma_pair.pri - 4'd1;
      neighbour.sec = best_luma_pair.sec;
      neighbour_found = 1'b1;
    end
  end

  // phase control
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state <= S_IDLE;
      cur_set <= 1'b0;
      set_release <= '0;
      cmd_start <= 1'b0;
      ds_start <= 1'b0;
      sweep_active <= 1'b0;
      sum_valid <= 1'b0;
      err_sel <= 1'b0;
      st_busy <= 1'b0;
      issue_index <= '0;
      refine_count <= '0;
    end else begin
      set_release <= '0;
      cmd_start <= 1'b0;
      ds_start <= 1'b0;
      case (state)
        S_IDLE: begin
          if (start_ok) begin
            sb_desc <= next_desc;
            if (copy_config || !st_wait_commit) begin
              st_busy <= 1'b1;
              state <= S_PREPARE;
            end else begin
              set_release[cur_set] <= 1'b1;
              cur_set <= ~cur_set;
              state <= S_DROP;
            end
          end
        end
        S_DROP: begin
          state <= S_IDLE;
        end
        S_PREPARE: begin
                  issue_index <= '0;
          refine_count <= '0;
          state <= S_SWEEP;
        end
        S_SWEEP: begin
          if (issue_ok) begin
            cmd_start <= 1'b1;
            cmd_sweep <= 1'b1;
            cmd_kind <= PASS_LUMA;
            cmd_plane <= PLANE_Y;
            ds_start <= 1'b1;
            sweep_active <= 1'b1;
            state <= S_SWEEP_WAIT;
          end
        end
        S_SWEEP_WAIT: begin
          if (ds_done && !ds_start) begin
            sweep_active <= 1'b0;
            state <= S_PRUNE;
          end
        end
        S_PRUNE: begin
          state <= S_GRID;
        end
        S_GRID: begin
          if (grid_issue) begin
            cmd_start <= 1'b1;
            cmd_sweep <= 1'b0;
            cmd_kind <= PASS_LUMA;
            cmd_cand <= issue_index[2:0];
            cmd_plane <= PLANE_Y;
            cmd_pair <= luma_pairs[issue_index[2:0]];
            if (issue_index + 4'd1 == luma_count_q) begin
              issue_index <= '0;
              state <= S_CHROMA;
            end else begin
              issue_index <= issue_index + 4'd1;
            end
          end
        end
        S_CHROMA: begin
          if (chroma_issue) begin
            cmd_start <= 1'b1;
            cmd_kind <= PASS_CHROMA;
            cmd_cand <= issue_index[3:1];
            cmd_plane <= issue_index[0] ? PLANE_CR : PLANE_CB;
            cmd_pair <= chroma_pairs[issue_index[2:1]];
            if (issue_index[3:1] + 3'd1 == chroma_count && issue_index[0]) begin
              state <= S_REFINE_WAIT;
            end
            issue_index <= issue_index + 4'd1;
          end
        end
        S_REFINE_WAIT: begin
          if (shadow.refine_passes == 3'd0) begin
            state <= S_FINISH;
          end else if (luma_results == luma_count_q) begin
            state <= S_REFINE_PICK;
          end
        end
        S_REFINE_PICK: begin
          if (refine_count == shadow.refine_passes || !neighbour_found) begin
            state <= S_FINISH;
          end else if (refine_issue) begin
            cmd_start <= 1'b1;
            cmd_kind <= PASS_REFINE;
            cmd_cand <= refine_count;
            cmd_plane <= PLANE_Y;
            cmd_pair <= neighbour;
            refine_count <= refine_count + 3'd1;
            state <= S_REFINE_RUN;
          end
        end
        S_REFINE_RUN: begin
          if (refine_done) begin
            state <= S_REFINE_PICK;
          end
        end
        S_FINISH: begin
          if (in_flight == 3'd0 && !chroma_sum_valid) begin
            set_release[cur_set] <= 1'b1;
            sum_valid <= 1'b1;
            state <= S_HANDOFF;
          end
        end
        S_HANDOFF: begin
          if (sum_ready) begin
            sum_valid <= 1'b0;
            err_sel <= ~err_sel;
            cur_set <= ~cur_set;
            st_busy <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // shadow set and commit
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      shadow <= '0;
      shadow.damping <= 3'd3;
      shadow.short_count <= 4'd1;
      for (int b = 0; b < 4; b++) begin
        shadow.band[b].luma_count <= 4'd1;
        shadow.band[b].chroma_count <= 3'd1;
      end
      st_wait_commit <= 1'b1;
      commit_done <= 1'b0;
      commit_hold <= 1'b0;
    end else begin
      if (state == S_IDLE && start_ok && copy_config) begin
        shadow <= cfg_pending;
        st_wait_commit <= 1'b0;
        commit_done <= 1'b1;
        commit_hold <= 1'b1;
      end else if (commit_hold) begin
        commit_hold <= 1'b0;
      end else begin
        commit_done <= 1'b0;
      end
    end
  end

  // band and pruning
  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      if (sb_desc.qindex < shadow.qthr0) begin
        band <= 2'd0;
      end else if (sb_desc.qindex < shadow.qthr1) begin
        band <= 2'd1;
      end else if (sb_desc.qindex < shadow.qthr2) begin
        band <= 2'd2;
      end else begin
        band <= 2'd3;
      end
      for (int by = 0; by < 8; by++) begin
        for (int bx = 0; bx < 8; bx++) begin
          score_mask[8*by + bx] <= bx < sb_desc.valid_width[6:3] && by < sb_desc.valid_height[6:3] && !sb_desc.skip[8*by + bx];
        end
      end
    end
    if (state == S_PRUNE) begin
      var_stat_q <= var_stat;
      short_list <= var_stat < shadow.var_threshold;
      if (var_stat < shadow.var_threshold && shadow.short_count < luma_count) begin
        luma_count_q <= shadow.short_count;
      end else begin
        luma_count_q <= luma_count;
      end
    end
  end

  // pairs already scored
  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      scored_pairs <= '0;
    end else if (cmd_start && !cmd_sweep && cmd_kind != PASS_CHROMA) begin
      scored_pairs[{cmd_pair.sec, cmd_pair.pri}] <= 1'b1;
    end
    if (refine_issue) begin
      refine_pairs[refine_count[1:0]] <= neighbour;
    end
  end

  // passes in flight
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_flight <= '0;
      luma_results <= '0;
    end else begin
      if (state == S_PREPARE) begin
        luma_results <= '0;
      end else if (luma_done) begin
        luma_results <= luma_results + 4'd1;
      end
      if (pass_issue && !pass_done) begin
        in_flight <= in_flight + 3'd1;
      end else if (pass_done && !pass_issue) begin
        in_flight <= in_flight - 3'd1;
      end
    end
  end

  // totals and best pairs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      chroma_sum_valid <= 1'b0;
    end else begin
      chroma_sum_valid <= chroma_done && pass_plane == PLANE_CR;
    end
    if (luma_done) begin
      luma_totals[pass_cand] <= pass_total;
    end
    if (refine_done) begin
      refine_totals[pass_cand[1:0]] <= pass_total;
    end
    if ((luma_done || refine_done) && luma_better) begin
      best_luma_total <= pass_total;
      best_luma_refined <= refine_done;
      best_luma_index <= pass_cand;
      if (refine_done) begin
        best_luma_pair <= refine_pairs[pass_cand[1:0]];
      end else begin
        best_luma_pair <= luma_pairs[pass_cand];
      end
    end
    if (chroma_done && pass_plane == PLANE_CB) begin
      chroma_partial <= pass_total;
    end
    if (chroma_done && pass_plane == PLANE_CR) begin
      chroma_sum <= chroma_partial + pass_total;
      chroma_sum_index <= pass_cand;
    end
    if (chroma_sum_valid) begin
      chroma_totals[chroma_sum_index[1:0]] <= chroma_sum;
    end
    if (chroma_sum_valid && chroma_better) begin
      best_chroma_total <= chroma_sum;
      best_chroma_index <= chroma_sum_index;
    end
  end

  // result summary
  assign sum_header = {4'd0, 2'd0, var_stat_q, 3'd0, short_list, band, refine_count, chroma_count, luma_count_q,
                       1'b0, sb_desc.sb_row, sb_desc.sb_col, sb_desc.seq};
  assign sum_final = {4'd4, 37'd0, best_chroma_index, best_luma_index, best_luma_refined, 2'd0,
                      chroma_pairs[best_chroma_index[1:0]].sec, chroma_pairs[best_chroma_index[1:0]].pri, 2'd0,
                      best_luma_pair.sec, best_luma_pair.pri};
  assign sum_luma_total = luma_totals;
  assign sum_luma_pair = luma_pairs;
  assign sum_chroma_total = chroma_totals;
  assign sum_chroma_pair = chroma_pairs;
  assign sum_refine_total = refine_totals;
  assign sum_refine_pair = refine_pairs;

  assign cmd_damping = shadow.damping;
  assign cmd_set = cur_set;

  // clock gate enables
  assign gate_dir = ~rst_n_q | sweep_active;
  assign gate_window = ~rst_n_q | sweep_active | (in_flight != 3'd0);
  assign gate_lanes = ~rst_n_q | (in_flight != 3'd0);
  assign gate_accum = ~rst_n_q | (in_flight != 3'd0);

  // status
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      st_error <= '0;
      st_scored <= '0;
      st_dropped <= '0;
    end else begin
      st_error <= (st_error & ~err_clear) | {realign_drop, src_count_err, dbk_count_err};
      if (state == S_HANDOFF && sum_ready) begin
        st_scored <= st_scored + 16'd1;
      end
      if (state == S_IDLE && start_ok && !copy_config && st_wait_commit) begin
        st_dropped <= st_dropped + 16'd1;
      end
    end
  end

  // best select takes one cycle
  assert property (@(posedge clk) disable iff (!rst_n_q)
    (luma_done || refine_done) |=> best_luma_total == (($past(luma_done && pass_cand == 3'd0)
      || $past(pass_total) < $past(best_luma_total)) ? $past(pass_total) : $past(best_luma_total)))
    else $error("best luma total not selected in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n_q)
    chroma_sum_valid |=> best_chroma_total == (($past(chroma_sum_index) == 3'd0
      || $past(chroma_sum) < $past(best_chroma_total)) ? $past(chroma_sum) : $past(best_chroma_total)))
    else $error("best chroma total not selected in one cycle");

  // refinement turnaround
  assert property (@(posedge clk) disable iff (!rst_n_q)
    $past(refine_done && rst_n_q, 6) && $past(rst_n_q, 5) && $past(rst_n_q, 4) && $past(rst_n_q, 3)
      && $past(rst_n_q, 2) && $past(rst_n_q, 1) |-> cmd_start || $past(cmd_start, 1) || $past(cmd_start, 2)
      || $past(cmd_start, 3) || $past(cmd_start, 4) || $past(cmd_start, 5)
      || (state != S_REFINE_PICK && state != S_REFINE_RUN))
    else $error("next refinement pass not started within six cycles");

endmodule
