module counters_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cdef_pkg::*;
  import cdef_model_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  real period_ns = 0.909;
  longint cycle = 0;

  // streams
  logic dbk_valid = 1'b0;
  logic dbk_ready;
  logic [127:0] dbk_data = '0;
  logic dbk_last = 1'b0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [127:0] src_data = '0;
  logic src_last = 1'b0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic res_first;
  logic res_last;

  // register interface
  logic axil_awvalid = 1'b0;
  logic axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [7:0] scan_out;

  cdef_search dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .dbk_valid(dbk_valid),
    .dbk_ready(dbk_ready),
    .dbk_data(dbk_data),
    .dbk_last(dbk_last),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .src_last(src_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_first(res_first),
    .res_last(res_last),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(3'b000),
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
    .axil_arprot(3'b000),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Inputs change at falling clk edges only, and a rising edge is judged from the outputs sampled at the
  // falling edge before it, so that no check depends on the order of processes at a rising edge.
  logic dbk_ready_seen = 1'b0;
  logic src_ready_seen = 1'b0;
  logic res_valid_seen = 1'b0;
  logic res_last_seen = 1'b0;

  always @(negedge clk) begin
    dbk_ready_seen = dbk_ready;
    src_ready_seen = src_ready;
    res_valid_seen = res_valid;
    res_last_seen = res_last;
  end

  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;

  always @(negedge reg_clk) begin
    awready_seen = axil_awready;
    wready_seen = axil_wready;
    bvalid_seen = axil_bvalid;
    arready_seen = axil_arready;
    rvalid_seen = axil_rvalid;
    rdata_seen = axil_rdata;
  end

  // reg_clk rises with every other clk rising edge
  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #((period_ns - high) * 1ns);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(high * 1ns);
      clk = 1'b0;
    end
  end

  // checks
  int checks = 0;
  int failures = 0;
  longint watchdog_cycles = 60000;

  function automatic void check(bit good, string what);
    checks++;
    if (!good) begin
      failures++;
      $display("COUNTERS TOP FAIL %s (cycle %0d)", what, cycle);
    end
  endfunction

  function automatic void summary();
    $display("counters top: %0d checks, %0d failed, %0d cycles", checks, failures, cycle);
    if (failures == 0)
      $display("COUNTERS TOP PASS");
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      check(0, $sformatf("watchdog after %0d cycles", watchdog_cycles));
      summary();
      $fatal(1, "counters top bench stopped by its watchdog");
    end
  end

  // counters
  localparam logic [11:0] ADDR_CNT_CTRL = 12'h040;
  localparam int COUNT_INTERVAL = 0;
  localparam int COUNT_INTERVAL_MAX = 1;
  localparam int COUNT_STALL = 2;
  localparam int COUNT_DBK_WAIT = 3;
  localparam int COUNT_SRC_WAIT = 4;
  localparam int COUNTERS = 5;
  localparam logic [31:0] ALL_ONES = 32'hffff_ffff;

  function automatic logic [11:0] counter_address(int index);
    return 12'h044 + 12'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_INTERVAL: return "RES_INTERVAL";
      COUNT_INTERVAL_MAX: return "RES_INT_MAX";
      COUNT_STALL: return "RES_STALL";
      COUNT_DBK_WAIT: return "DBK_WAIT";
      default: return "SRC_WAIT";
    endcase
  endfunction

  function automatic logic [31:0] stopped_add(logic [31:0] value);
    return value == ALL_ONES ? value : value + 32'd1;
  endfunction

  // The counts of port events, as the interface defines them. They change through nonblocking assignments,
  // so that a process at a rising edge sees the counts after the edge before. since_transfer holds the edges
  // from the last transfer, 1 after it, as the unit's since_last does, so that a preload sets both alike.
  logic [COUNTERS-1:0][31:0] counts = '0;
  logic [31:0] since_transfer = '0;
  bit interval_armed = 0;
  logic rst_n_registered = 1'b0;
  logic enable_held = 1'b0;
  longint clear_edge = -1;
  longint last_transfer_edge = -1;

  always @(posedge clk) begin : counter_model
    logic [COUNTERS-1:0][31:0] next;
    logic [31:0] since;
    bit armed;
    next = counts;
    since = since_transfer;
    armed = interval_armed;
    if (!rst_n_registered || cycle == clear_edge) begin
      next = '0;
      since = '0;
      armed = 0;
    end else begin
      if (res_valid_seen && !res_ready)
        next[COUNT_STALL] = stopped_add(next[COUNT_STALL]);
      if (dbk_ready_seen && !dbk_valid && enable_held)
        next[COUNT_DBK_WAIT] = stopped_add(next[COUNT_DBK_WAIT]);
      if (src_ready_seen && !src_valid && enable_held)
        next[COUNT_SRC_WAIT] = stopped_add(next[COUNT_SRC_WAIT]);
      if (res_valid_seen && res_ready && res_last_seen) begin
        if (armed) begin
          next[COUNT_INTERVAL] = since;
          if (since > next[COUNT_INTERVAL_MAX])
            next[COUNT_INTERVAL_MAX] = since;
        end
        since = 32'd1;
        armed = 1;
        last_transfer_edge = cycle;
      end else begin
        since = stopped_add(since);
      end
    end
    counts <= next;
    since_transfer <= since;
    interval_armed <= armed;
    rst_n_registered <= rst_n;
  end

  // a write takes effect at the reg_clk edge at which its response rises, seen at the falling clk edge after it
  logic [11:0] write_address = '0;
  logic [31:0] write_data = '0;

  always @(negedge clk) begin
    if (axil_bvalid === 1'b1 && !bvalid_seen) begin
      if (write_address == 12'h004)
        enable_held = write_data[0];
      if (write_address == ADDR_CNT_CTRL && write_data[0])
        clear_edge = cycle;
    end
  end

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit address_done = 0;
    bit data_done = 0;
    @(negedge clk);
    write_address = addr;
    write_data = data;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (bvalid_seen && axil_bready)
        break;
      if (axil_awvalid && awready_seen)
        address_done = 1;
      if (axil_wvalid && wready_seen)
        data_done = 1;
      @(negedge clk);
      axil_awvalid = !address_done;
      axil_wvalid = !data_done;
      axil_bready = address_done && data_done;
    end
    @(negedge clk);
    axil_bready = 1'b0;
  endtask

  // a counter read returns the count after the clk edge before the reg_clk edge that takes its address
  task automatic read_counter(int index, string what, output logic [31:0] data);
    logic [31:0] modelled = '0;
    @(negedge clk);
    axil_araddr = counter_address(index);
    axil_arvalid = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (rvalid_seen && axil_rready)
        break;
      if (axil_arvalid && arready_seen)
        modelled = counts[index];
      @(negedge clk);
      axil_rready = !axil_arvalid;
      axil_arvalid = axil_arvalid && !arready_seen;
    end
    data = rdata_seen;
    @(negedge clk);
    axil_rready = 1'b0;
    check(data === modelled, $sformatf("%s: %s reads 0x%08h, the port events give 0x%08h", what,
                                       counter_name(index), data, modelled));
  endtask

  task automatic expect_counter(int index, logic [31:0] wanted, string what);
    logic [31:0] data;
    read_counter(index, what, data);
    check(data === wanted, $sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, counter_name(index), data,
                                     wanted));
  endtask

  task automatic check_counters(string what);
    logic [31:0] data;
    for (int index = 0; index < COUNTERS; index++)
      read_counter(index, what, data);
  endtask

  // streams, bit 128 of a queue entry is last
  logic [128:0] dbk_queue [$];
  logic [128:0] src_queue [$];

  always @(posedge clk) begin : deblocked_driver
    if (dbk_valid && dbk_ready_seen)
      void'(dbk_queue.pop_front());
    @(negedge clk);
    dbk_valid = dbk_queue.size() > 0;
    {dbk_last, dbk_data} = dbk_valid ? dbk_queue[0] : '0;
  end

  always @(posedge clk) begin : source_driver
    if (src_valid && src_ready_seen)
      void'(src_queue.pop_front());
    @(negedge clk);
    src_valid = src_queue.size() > 0;
    {src_last, src_data} = src_valid ? src_queue[0] : '0;
  end

  task automatic send(logic [15:0] seq, bit frame_start);
    cdef_superblock sb = new();
    sb.desc.seq = seq;
    sb.desc.frame_start = frame_start;
    dbk_queue.push_back({1'b0, 128'(sb.desc)});
    for (int w = 0; w < DBK_BEATS; w++)
      dbk_queue.push_back({w == DBK_BEATS - 1, sb.deblocked_word(w)});
    src_queue.push_back({1'b0, sb.source_desc()});
    for (int w = 0; w < SRC_BEATS; w++)
      src_queue.push_back({w == SRC_BEATS - 1, sb.source_word(w)});
  endtask

  // result stream: all beats taken, none, or all but a result's last
  typedef enum {TAKE_ALL, TAKE_NONE, HOLD_LAST} result_mode_t;
  result_mode_t result_mode = TAKE_ALL;

  always @(negedge clk)
    res_ready = result_mode == TAKE_ALL || (result_mode == HOLD_LAST && !(res_valid && res_last));

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_last_held();
    result_mode = HOLD_LAST;
    while (!(res_valid_seen && res_last_seen))
      @(posedge clk);
  endtask

  task automatic release_result();
    longint previous = last_transfer_edge;
    result_mode = TAKE_ALL;
    while (last_transfer_edge == previous)
      @(posedge clk);
    @(posedge clk);
  endtask

  // No run lasts 2^32 edges, so the design's counts are preloaded near the top through the hierarchy, and the
  // model's with them, between two clk edges.
  task automatic preload(int index, logic [31:0] value);
    @(negedge clk);
    case (index)
      COUNT_STALL: dut.u_counters.stall_count = value;
      COUNT_DBK_WAIT: dut.u_counters.dbk_wait = value;
      default: dut.u_counters.src_wait = value;
    endcase
    counts[index] = value;
  endtask

  // the first edge that adds to the preloaded count of edges since the last transfer
  longint preload_edge = 0;

  task automatic preload_since_transfer(logic [31:0] value);
    @(negedge clk);
    dut.u_counters.since_last = value;
    since_transfer = value;
    preload_edge = cycle;
  endtask

  initial begin
    logic [31:0] interval;
    logic [31:0] data;
    longint transfers_before;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    for (int index = 0; index < COUNTERS; index++)
      expect_counter(index, '0, "reset value");
    reg_write(12'h004, 32'h3);

    // idle streams at enable 1 wait at every edge
    wait_cycles(20);
    preload(COUNT_DBK_WAIT, 32'hffff_fff0);
    preload(COUNT_SRC_WAIT, 32'hffff_ffe0);
    read_counter(COUNT_DBK_WAIT, "deblocked wait just after its preload", data);
    wait_cycles(40);
    expect_counter(COUNT_DBK_WAIT, ALL_ONES, "idle deblocked stream past the top");
    expect_counter(COUNT_SRC_WAIT, ALL_ONES, "idle source stream past the top");

    // a held result stalls at every edge
    result_mode = TAKE_NONE;
    send(16'd1, 1);
    while (!res_valid_seen)
      @(posedge clk);
    preload(COUNT_STALL, 32'hffff_fff8);
    read_counter(COUNT_STALL, "stall count just after its preload", data);
    wait_cycles(30);
    expect_counter(COUNT_STALL, ALL_ONES, "held result past the top");
    expect_counter(COUNT_DBK_WAIT, ALL_ONES, "deblocked wait held at the top");
    release_result();

    // edges since the last transfer stop at the top, and so does the interval taken from them
    send(16'd2, 0);
    wait_last_held();
    preload_since_transfer(32'hffff_fff0);
    wait_cycles(40);
    release_result();
    expect_counter(COUNT_INTERVAL, ALL_ONES, "interval from a count of edges past the top");
    expect_counter(COUNT_INTERVAL_MAX, ALL_ONES, "interval from a count of edges past the top");

    // an interval just under the top is b - a, and the largest stays at the top
    send(16'd3, 0);
    wait_last_held();
    preload_since_transfer(32'hffff_ff00);
    wait_cycles(20);
    release_result();
    interval = 32'hffff_ff00 + 32'(last_transfer_edge - preload_edge);
    check(interval < ALL_ONES, "an interval under the top");
    expect_counter(COUNT_INTERVAL, interval, "interval from a count of edges under the top");
    expect_counter(COUNT_INTERVAL_MAX, ALL_ONES, "largest interval after a shorter one");

    // a clear starts every count again from 0
    expect_counter(COUNT_STALL, ALL_ONES, "stall count held at the top");
    reg_write(ADDR_CNT_CTRL, 32'h1);
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, "after a clear from the top", data);
      check(data <= 32'd2000 && (index < COUNT_DBK_WAIT || data != 0),
            $sformatf("%s reads 0x%08h soon after a clear from the top", counter_name(index), data));
    end

    // a last superblock runs through
    transfers_before = last_transfer_edge;
    send(16'd4, 0);
    while (last_transfer_edge == transfers_before)
      @(posedge clk);
    wait_cycles(100);
    check_counters("after a last superblock");
    summary();
    if (failures > 0)
      $fatal(1, "counters top bench failed");
    $finish;
  end

endmodule
