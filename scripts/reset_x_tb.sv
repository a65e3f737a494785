`timescale 1ns/100fs

module reset_x_tb;

  localparam realtime HALF_PERIOD = 0.4545;
  localparam int CORE_EDGES = 4;
  localparam int REGISTER_EDGES = 3;
  localparam int CHECK_CYCLES = 64;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic dbk_ready;
  logic src_ready;
  logic res_valid;
  logic [63:0] res_data;
  logic res_first;
  logic res_last;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [7:0] scan_out;

  // inputs idle, sinks ready
  cdef_search dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .dbk_valid(1'b0),
    .dbk_ready(dbk_ready),
    .dbk_data(128'b0),
    .dbk_last(1'b0),
    .src_valid(1'b0),
    .src_ready(src_ready),
    .src_data(128'b0),
    .src_last(1'b0),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(12'b0),
    .axil_awprot(3'b0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(12'b0),
    .axil_arprot(3'b0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b1),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(8'b0),
    .scan_out(scan_out)
  );

  // reg_clk rises with every other rising edge of clk
  always #(HALF_PERIOD) clk = ~clk;

  initial begin
    #(HALF_PERIOD);
    forever begin
      reg_clk = ~reg_clk;
      #(2 * HALF_PERIOD);
    end
  end

  // Resets change at a falling edge of clk just ahead of a rising edge of reg_clk, so each
  // is sampled low by exactly its count of edges.
  task automatic core_reset(int edges);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int edges);
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic reg_clk_ahead;
    @(negedge clk);
    while (reg_clk) begin
      @(negedge clk);
    end
  endtask

  logic [13:0] controls;
  assign controls = {dbk_ready, src_ready, res_valid, res_first, res_last, axil_awready, axil_wready,
                     axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rresp};

  localparam string NAMES [14] = '{"dbk_ready", "src_ready", "res_valid", "res_first", "res_last", "axil_awready",
                                   "axil_wready", "axil_bvalid", "axil_bresp[1]", "axil_bresp[0]", "axil_arready",
                                   "axil_rvalid", "axil_rresp[1]", "axil_rresp[0]"};

  // edges that sample each reset low
  int core_sampled = 0;
  int register_sampled = 0;

  always @(posedge clk) begin
    core_sampled += (rst_n == 1'b0);
  end

  always @(posedge reg_clk) begin
    register_sampled += (reg_rst_n == 1'b0);
  end

  initial begin
    string order;
    int core_edges;
    int register_edges;
    int unknown;
    longint unsigned trace;
    int unknown_cycles [14];
    int first_unknown [14];

    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    if (!$value$plusargs("core_edges=%d", core_edges)) begin
      core_edges = CORE_EDGES;
    end
    if (!$value$plusargs("register_edges=%d", register_edges)) begin
      register_edges = REGISTER_EDGES;
    end

    // a few cycles from the unknown start before either reset
    repeat (3) @(posedge clk);
    reg_clk_ahead();
    case (order)
      "together": fork
        core_reset(core_edges);
        register_reset(register_edges);
      join
      "core_first": begin
        core_reset(core_edges);
        reg_clk_ahead();
        register_reset(register_edges);
      end
      "register_first": begin
        register_reset(register_edges);
        reg_clk_ahead();
        core_reset(core_edges);
      end
      default: $fatal(1, "unknown reset order %s", order);
    endcase
    $display("reset-x %s: rst_n low for %0d clk edges, reg_rst_n low for %0d reg_clk edges, both released at %0.3f ns",
      order, core_sampled, register_sampled, $realtime);

    // The trace of the outputs must not depend on the start state, which a two-state run from
    // random values shows where four-state RTL takes an unknown condition as false.
    unknown = 0;
    trace = 0;
    unknown_cycles = '{default: 0};
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < 14; i++) begin
        if ($isunknown(controls[13 - i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown_cycles[i]++;
          unknown++;
        end
      end
      trace = trace * 31 + controls;
    end

    for (int i = 0; i < 14; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("reset-x %s: %s unknown in %0d cycles, first %0d cycles after release", order, NAMES[i],
          unknown_cycles[i], first_unknown[i]);
      end
    end
    if (unknown != 0) begin
      $fatal(1, "reset-x %s: %0d unknown control outputs in %0d cycles after release", order, unknown, CHECK_CYCLES);
    end
    $display("reset-x %s: trace %016h", order, trace);
    $display("reset-x %s: 14 control outputs known for %0d cycles after release PASS", order, CHECK_CYCLES);
    $finish;
  end

endmodule
