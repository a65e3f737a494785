module perf_counters_formal (
  input rst_n,
  input reg_rst_n,

  input dbk_valid,
  input src_valid,
  input res_ready,
  input dbk_ready_next,
  input src_ready_next,
  input res_valid_next,
  input res_last_next,

  input enable_next,
  input clear_write,
  input ar_fire,
  input [11:0] araddr
);

  // clocks from the formal clock, reg_clk rising with every other clk edge
  reg [1:0] phase = 2'd0;

  always @($global_clock) begin
    phase <= phase + 2'd1;
  end

  wire clk = !phase[0];
  wire reg_clk = phase[1];

  // engine registers on clk
  reg rst_n_q;
  reg dbk_ready;
  reg src_ready;
  reg res_valid;
  reg res_last;

  always @(posedge clk) begin
    rst_n_q <= rst_n;
    dbk_ready <= dbk_ready_next;
    src_ready <= src_ready_next;
    res_valid <= res_valid_next;
    res_last <= res_last_next;
  end

  // register file on reg_clk
  // The register file cannot apply two writes on successive reg_clk edges, so the clear pulse
  // is never high for two reg_clk cycles running. The register file proof shows it.
  reg reg_rst_n_q;
  reg cfg_enable;
  reg perf_clear;

  always @(posedge reg_clk) begin
    reg_rst_n_q <= reg_rst_n;
    cfg_enable <= enable_next;
    perf_clear <= clear_write && !perf_clear;
  end

  wire [31:0] read_data;

  perf_counters dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n_q(rst_n_q),
    .reg_rst_n_q(reg_rst_n_q),
    .scan_en(1'b0),
    .dbk_valid(dbk_valid),
    .dbk_ready(dbk_ready),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_last(res_last),
    .cfg_enable(cfg_enable),
    .perf_clear(perf_clear),
    .ar_fire(ar_fire),
    .araddr(araddr),
    .read_data(read_data)
  );

endmodule
