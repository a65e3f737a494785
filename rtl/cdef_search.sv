module cdef_search
  import cdef_pkg::*;
#(
  parameter int LANES = 6
) (
  input clk,
  input reg_clk,
  input rst_n,
  input reg_rst_n,

  input dbk_valid,
  output logic dbk_ready,
  input [127:0] dbk_data,
  input dbk_last,

  input src_valid,
  output logic src_ready,
  input [127:0] src_data,
  input src_last,

  output logic res_valid,
  input res_ready,
  output logic [63:0] res_data,
  output logic res_first,
  output logic res_last,

  input axil_awvalid,
  output logic axil_awready,
  input [11:0] axil_awaddr,
  input [2:0] axil_awprot,
  input axil_wvalid,
  output logic axil_wready,
  input [31:0] axil_wdata,
  input [3:0] axil_wstrb,
  output logic axil_bvalid,
  input axil_bready,
  output logic [1:0] axil_bresp,
  input axil_arvalid,
  output logic axil_arready,
  input [11:0] axil_araddr,
  input [2:0] axil_arprot,
  output logic axil_rvalid,
  input axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  input scan_en,
  input [7:0] scan_in,
  output logic [7:0] scan_out
);

  // registered resets
  logic rst_n_q;
  logic reg_rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_n_q <= reg_rst_n;
  end

  // clock gates
  logic gate_dir;
  logic gate_window;
  logic gate_lanes;
  logic gate_accum;
  logic clk_dir;
  logic clk_window;
  logic clk_lanes;
  logic clk_accum;

  clock_gate u_gate_dir (.clk(clk), .enable(gate_dir), .test_enable(scan_en), .gated_clk(clk_dir));
  clock_gate u_gate_window (.clk(clk), .enable(gate_window), .test_enable(scan_en), .gated_clk(clk_window));
  clock_gate u_gate_lanes (.clk(clk), .enable(gate_lanes), .test_enable(scan_en), .gated_clk(clk_lanes));
  clock_gate u_gate_accum (.clk(clk), .enable(gate_accum), .test_enable(scan_en), .gated_clk(clk_accum));

  // pixel writer
  logic wr_set;
  logic [2:0] dbk_wr_en;
  logic [7:0] dbk_wr_addr;
  logic [127:0] dbk_wr_data;
  logic [1:0] src_wr_en;
  logic [7:0] src_wr_addr;
  logic [127:0] src_wr_data;
  logic [1:0] set_full;
  desc_t set_desc [2];
  logic [1:0] set_release;
  logic dbk_count_err;
  logic src_count_err;
  logic realign_drop;

  pixel_writer u_writer (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_q(rst_n_q),
    .dbk_valid(dbk_valid),
    .dbk_ready(dbk_ready),
    .dbk_data(dbk_data),
    .dbk_last(dbk_last),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_last(src_last),
    .wr_set(wr_set),
    .dbk_wr_en(dbk_wr_en),
    .dbk_wr_addr(dbk_wr_addr),
    .dbk_wr_data(dbk_wr_data),
    .src_wr_en(src_wr_en),
    .src_wr_addr(src_wr_addr),
    .src_wr_data(src_wr_data),
    .set_full(set_full),
    .set_desc(set_desc),
    .set_release(set_release),
    .dbk_count_err(dbk_count_err),
    .src_count_err(src_count_err),
    .realign_drop(realign_drop)
  );

  // window reader
  logic cmd_start;
  logic cmd_sweep;
  logic [1:0] cmd_kind;
  logic [2:0] cmd_cand;
  logic [1:0] cmd_plane;
  strength_t cmd_pair;
  logic [2:0] cmd_damping;
  logic cmd_set;
  desc_t sb_desc;
  logic cmd_idle;
  logic [2:0] dbk_rd_ce;
  logic [7:0] dbk_rd_addr [3];
  logic [127:0] dbk_rd_data [3];
  logic [1:0] src_rd_ce;
  logic [7:0] src_rd_addr [2];
  logic [127:0] src_rd_data [2];
  logic rd_set;
  logic ds_valid;
  logic [79:0] ds_pixels;
  logic [5:0] ds_block;
  logic [2:0] ds_row;
  logic [191:0] blk_dir;
  logic [255:0] blk_var;
  logic win_valid;
  logic [5*(LANES+4)*10-1:0] win_pix;
  logic [4:0] win_row_avail;
  logic [LANES+3:0] win_col_avail;
  logic [LANES*10-1:0] win_src;
  logic [LANES*3-1:0] win_dir;
  logic [LANES*4-1:0] win_var;
  strength_t win_pair;
  logic [2:0] win_damping;
  logic win_chroma;
  logic [LANES-1:0] win_lane_mask;
  tag_t win_tag;

  window_reader #(.LANES(LANES)) u_reader (
    .clk(clk_window),
    .rst_n_q(rst_n_q),
    .cmd_start(cmd_start),
    .cmd_sweep(cmd_sweep),
    .cmd_kind(cmd_kind),
    .cmd_cand(cmd_cand),
    .cmd_plane(cmd_plane),
    .cmd_pair(cmd_pair),
    .cmd_damping(cmd_damping),
    .cmd_set(cmd_set),
    .sb_desc(sb_desc),
    .cmd_idle(cmd_idle),
    .dbk_rd_ce(dbk_rd_ce),
    .dbk_rd_addr(dbk_rd_addr),
    .dbk_rd_data(dbk_rd_data),
    .src_rd_ce(src_rd_ce),
    .src_rd_addr(src_rd_addr),
    .src_rd_data(src_rd_data),
    .rd_set(rd_set),
    .ds_valid(ds_valid),
    .ds_pixels(ds_pixels),
    .ds_block(ds_block),
    .ds_row(ds_row),
    .blk_dir(blk_dir),
    .blk_var(blk_var),
    .win_valid(win_valid),
    .win_pix(win_pix),
    .win_row_avail(win_row_avail),
    .win_col_avail(win_col_avail),
    .win_src(win_src),
    .win_dir(win_dir),
    .win_var(win_var),
    .win_pair(win_pair),
    .win_damping(win_damping),
    .win_chroma(win_chroma),
    .win_lane_mask(win_lane_mask),
    .win_tag(win_tag)
  );

  // pixel memories
  logic rd_set_q;
  logic [2:0] dbk_ce [2];
  logic [2:0] dbk_we [2];
  logic [7:0] dbk_addr [2][3];
  logic [127:0] dbk_rdata [2][3];
  logic [1:0] src_ce [2];
  logic [1:0] src_we [2];
  logic [7:0] src_addr [2][2];
  logic [127:0] src_rdata [2][2];

  always_ff @(posedge clk) begin
    rd_set_q <= rd_set;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int b = 0; b < 3; b++) begin
        dbk_we[s][b] = wr_set == s[0] && dbk_wr_en[b];
        dbk_ce[s][b] = dbk_we[s][b] || (rd_set == s[0] && dbk_rd_ce[b]);
        dbk_addr[s][b] = dbk_we[s][b] ? dbk_wr_addr : dbk_rd_addr[b];
      end
      for (int b = 0; b < 2; b++) begin
        src_we[s][b] = wr_set == s[0] && src_wr_en[b];
        src_ce[s][b] = src_we[s][b] || (rd_set == s[0] && src_rd_ce[b]);
        src_addr[s][b] = src_we[s][b] ? src_wr_addr : src_rd_addr[b];
      end
    end
    for (int b = 0; b < 3; b++) begin
      dbk_rd_data[b] = dbk_rdata[rd_set_q][b];
    end
    for (int b = 0; b < 2; b++) begin
      src_rd_data[b] = src_rdata[rd_set_q][b];
    end
  end

  sram_256x128 u_dbk_a0 (.clk(clk), .ce(dbk_ce[0][0]), .we(dbk_we[0][0]), .addr(dbk_addr[0][0]), .wdata(dbk_wr_data), .rdata(dbk_rdata[0][0]));
  sram_256x128 u_dbk_a1 (.clk(clk), .ce(dbk_ce[0][1]), .we(dbk_we[0][1]), .addr(dbk_addr[0][1]), .wdata(dbk_wr_data), .rdata(dbk_rdata[0][1]));
  sram_256x128 u_dbk_a2 (.clk(clk), .ce(dbk_ce[0][2]), .we(dbk_we[0][2]), .addr(dbk_addr[0][2]), .wdata(dbk_wr_data), .rdata(dbk_rdata[0][2]));
  sram_256x128 u_dbk_b0 (.clk(clk), .ce(dbk_ce[1][0]), .we(dbk_we[1][0]), .addr(dbk_addr[1][0]), .wdata(dbk_wr_data), .rdata(dbk_rdata[1][0]));
  sram_256x128 u_dbk_b1 (.clk(clk), .ce(dbk_ce[1][1]), .we(dbk_we[1][1]), .addr(dbk_addr[1][1]), .wdata(dbk_wr_data), .rdata(dbk_rdata[1][1]));
  sram_256x128 u_dbk_b2 (.clk(clk), .ce(dbk_ce[1][2]), .we(dbk_we[1][2]), .addr(dbk_addr[1][2]), .wdata(dbk_wr_data), .rdata(dbk_rdata[1][2]));
  sram_256x128 u_src_a0 (.clk(clk), .ce(src_ce[0][0]), .we(src_we[0][0]), .addr(src_addr[0][0]), .wdata(src_wr_data), .rdata(src_rdata[0][0]));
  sram_256x128 u_src_a1 (.clk(clk), .ce(src_ce[0][1]), .we(src_we[0][1]), .addr(src_addr[0][1]), .wdata(src_wr_data), .rdata(src_rdata[0][1]));
  sram_256x128 u_src_b0 (.clk(clk), .ce(src_ce[1][0]), .we(src_we[1][0]), .addr(src_addr[1][0]), .wdata(src_wr_data), .rdata(src_rdata[1][0]));
  sram_256x128 u_src_b1 (.clk(clk), .ce(src_ce[1][1]), .we(src_we[1][1]), .addr(src_addr[1][1]), .wdata(src_wr_data), .rdata(src_rdata[1][1]));

  // direction search
  logic ds_start;
  logic [63:0] score_mask;
  logic [9:0] var_stat;
  logic ds_done;

  direction_search u_dir (
    .clk(clk_dir),
    .rst_n_q(rst_n_q),
    .ds_valid(ds_valid),
    .ds_pixels(ds_pixels),
    .ds_block(ds_block),
    .ds_row(ds_row),
    .ds_start(ds_start),
    .score_mask(score_mask),
    .blk_dir(blk_dir),
    .blk_var(blk_var),
    .var_stat(var_stat),
    .ds_done(ds_done)
  );

  // filter lanes
  logic [LANES*20-1:0] lane_err;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [249:0] lane_pix;

    for (genvar r = 0; r < 5; r++) begin : g_row
      assign lane_pix[50*r +: 50] = win_pix[(r*(LANES+4) + i)*10 +: 50];
    end

    filter_lane u_lane (
      .clk(clk_lanes),
      .rst_n_q(rst_n_q),
      .in_valid(win_valid),
      .in_pix(lane_pix),
      .in_row_avail(win_row_avail),
      .in_col_avail(win_col_avail[i +: 5]),
      .in_src(win_src[10*i +: 10]),
      .in_dir(win_dir[3*i +: 3]),
      .in_var(win_var[4*i +: 4]),
      .in_pair(win_pair),
      .in_damping(win_damping),
      .in_chroma(win_chroma),
      .out_valid(),
      .out_err(lane_err[20*i +: 20])
    );
  end

  // error accumulation
  logic err_sel;
  logic [1:0] err_wr_en;
  logic [7:0] err_wr_addr;
  logic [63:0] err_wr_data;
  logic pass_done;
  logic [1:0] pass_kind;
  logic [2:0] pass_cand;
  logic [1:0] pass_plane;
  logic [31:0] pass_total;

  error_accum #(.LANES(LANES)) u_accum (
    .clk(clk_accum),
    .rst_n_q(rst_n_q),
    .in_tag(win_tag),
    .in_valid(win_valid),
    .in_lane_mask(win_lane_mask),
    .lane_err(lane_err),
    .err_sel(err_sel),
    .err_wr_en(err_wr_en),
    .err_wr_addr(err_wr_addr),
    .err_wr_data(err_wr_data),
    .pass_done(pass_done),
    .pass_kind(pass_kind),
    .pass_cand(pass_cand),
    .pass_plane(pass_plane),
    .pass_total(pass_total)
  );

  // error memories
  logic err_rd_ce;
  logic [7:0] err_rd_addr;
  logic [63:0] err_rd_data;
  logic [1:0] err_ce;
  logic [7:0] err_addr [2];
  logic [63:0] err_rdata [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      err_ce[m] = err_wr_en[m] || (err_rd_ce && err_sel != m[0]);
      err_addr[m] = err_wr_en[m] ? err_wr_addr : err_rd_addr;
    end
    err_rd_data = err_rdata[~err_sel];
  end

  sram_256x64 u_err_0 (.clk(clk), .ce(err_ce[0]), .we(err_wr_en[0]), .addr(err_addr[0]), .wdata(err_wr_data), .rdata(err_rdata[0]));
  sram_256x64 u_err_1 (.clk(clk), .ce(err_ce[1]), .we(err_wr_en[1]), .addr(err_addr[1]), .wdata(err_wr_data), .rdata(err_rdata[1]));

  // scheduler
  config_t cfg_pending;
  logic cfg_commit;
  logic cfg_enable;
  logic commit_done;
  logic sum_valid;
  logic sum_ready;
  logic [63:0] sum_header;
  logic [63:0] sum_final;
  logic [8*32-1:0] sum_luma_total;
  logic [8*6-1:0] sum_luma_pair;
  logic [4*32-1:0] sum_chroma_total;
  logic [4*6-1:0] sum_chroma_pair;
  logic [4*32-1:0] sum_refine_total;
  logic [4*6-1:0] sum_refine_pair;
  logic [2:0] err_clear;
  logic st_busy;
  logic st_wait_commit;
  logic [2:0] st_error;
  logic [15:0] st_scored;
  logic [15:0] st_dropped;

  candidate_sched u_sched (
    .clk(clk),
    .rst_n_q(rst_n_q),
    .cfg_pending(cfg_pending),
    .cfg_commit(cfg_commit),
    .cfg_enable(cfg_enable),
    .commit_done(commit_done),
    .set_full(set_full),
    .set_desc(set_desc),
    .set_release(set_release),
    .sb_desc(sb_desc),
    .cmd_start(cmd_start),
    .cmd_sweep(cmd_sweep),
    .cmd_kind(cmd_kind),
    .cmd_cand(cmd_cand),
    .cmd_plane(cmd_plane),
    .cmd_pair(cmd_pair),
    .cmd_damping(cmd_damping),
    .cmd_set(cmd_set),
    .cmd_idle(cmd_idle),
    .ds_start(ds_start),
    .score_mask(score_mask),
    .var_stat(var_stat),
    .ds_done(ds_done),
    .err_sel(err_sel),
    .pass_done(pass_done),
    .pass_kind(pass_kind),
    .pass_cand(pass_cand),
    .pass_plane(pass_plane),
    .pass_total(pass_total),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_header(sum_header),
    .sum_final(sum_final),
    .sum_luma_total(sum_luma_total),
    .sum_luma_pair(sum_luma_pair),
    .sum_chroma_total(sum_chroma_total),
    .sum_chroma_pair(sum_chroma_pair),
    .sum_refine_total(sum_refine_total),
    .sum_refine_pair(sum_refine_pair),
    .gate_dir(gate_dir),
    .gate_window(gate_window),
    .gate_lanes(gate_lanes),
    .gate_accum(gate_accum),
    .dbk_count_err(dbk_count_err),
    .src_count_err(src_count_err),
    .realign_drop(realign_drop),
    .err_clear(err_clear),
    .st_busy(st_busy),
    .st_wait_commit(st_wait_commit),
    .st_error(st_error),
    .st_scored(st_scored),
    .st_dropped(st_dropped)
  );

  // register file
  axil_regfile u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_rst_n_q(reg_rst_n_q),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .cfg_pending(cfg_pending),
    .cfg_commit(cfg_commit),
    .cfg_enable(cfg_enable),
    .commit_done(commit_done),
    .st_busy(st_busy),
    .st_wait_commit(st_wait_commit),
    .st_error(st_error),
    .st_scored(st_scored),
    .st_dropped(st_dropped),
    .err_clear(err_clear)
  );

  // result stream
  result_stream u_result (
    .clk(clk),
    .rst_n(rst_n),
    .rst_n_q(rst_n_q),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_header(sum_header),
    .sum_final(sum_final),
    .sum_luma_total(sum_luma_total),
    .sum_luma_pair(sum_luma_pair),
    .sum_chroma_total(sum_chroma_total),
    .sum_chroma_pair(sum_chroma_pair),
    .sum_refine_total(sum_refine_total),
    .sum_refine_pair(sum_refine_pair),
    .err_rd_ce(err_rd_ce),
    .err_rd_addr(err_rd_addr),
    .err_rd_data(err_rd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
