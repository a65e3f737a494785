module cdef_extra_tb;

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
  logic [2:0] axil_awprot = '0;
  logic axil_wvalid = 1'b0;
  logic axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = 4'hf;
  logic axil_bvalid;
  logic axil_bready = 1'b0;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [11:0] axil_araddr = '0;
  logic [2:0] axil_arprot = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cdef_search dut (.*);

  // inputs change at falling edges of clk only, and a rising edge is judged from the outputs sampled at
  // the falling edge before it, so that no check depends on the order of processes at a rising edge
  logic dbk_ready_seen = 1'b0;
  logic src_ready_seen = 1'b0;
  logic res_valid_seen = 1'b0;
  logic res_first_seen = 1'b0;
  logic res_last_seen = 1'b0;
  logic [63:0] res_data_seen = '0;
  logic awready_seen = 1'b0;
  logic wready_seen = 1'b0;
  logic bvalid_seen = 1'b0;
  logic [1:0] bresp_seen = '0;
  logic arready_seen = 1'b0;
  logic rvalid_seen = 1'b0;
  logic [31:0] rdata_seen = '0;
  logic [1:0] rresp_seen = '0;

  always @(negedge clk) begin
    dbk_ready_seen = dbk_ready;
    src_ready_seen = src_ready;
    res_valid_seen = res_valid;
    res_first_seen = res_first;
    res_last_seen = res_last;
    res_data_seen = res_data;
    awready_seen = axil_awready;
    wready_seen = axil_wready;
    bvalid_seen = axil_bvalid;
    bresp_seen = axil_bresp;
    arready_seen = axil_arready;
    rvalid_seen = axil_rvalid;
    rdata_seen = axil_rdata;
    rresp_seen = axil_rresp;
  end

  // reg_clk rises with every other rising edge of clk
  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low * 1ns);
      clk = 1'b1;
      reg_clk = !reg_clk;
      #(high * 1ns);
      clk = 1'b0;
    end
  end

  // checks
  string section = "power-up";
  int checks = 0;
  int failures = 0;
  longint watchdog_cycles = 600000;

  task automatic summary_and_stop();
    $display("extra bench: %0d checks, %0d failed", checks, failures);
    if (failures > 0)
      $fatal(1, "extra bench failed");
    $finish;
  endtask

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("EXTRA FAIL %s: %s (cycle %0d)", section, what, cycle);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      check(0, $sformatf("watchdog after %0d cycles", watchdog_cycles));
      summary_and_stop();
    end
    if (failures >= 20)
      summary_and_stop();
  end

  // random numbers
  class random_source;
    logic [63:0] state = 64'h2545f4914f6cdd1d;

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction
  endclass

  random_source random = new();

  // pixel streams, bit 128 as last
  logic [128:0] dbk_queue [$];
  logic [128:0] src_queue [$];
  longint dbk_accept_edge = -1;
  longint src_accept_edge = -1;

  always @(posedge clk) begin
    if (dbk_valid && dbk_ready_seen && rst_n) begin
      void'(dbk_queue.pop_front());
      dbk_accept_edge = cycle;
    end
    if (src_valid && src_ready_seen && rst_n) begin
      void'(src_queue.pop_front());
      src_accept_edge = cycle;
    end
  end

  always @(negedge clk) begin
    dbk_valid = dbk_queue.size() > 0;
    {dbk_last, dbk_data} = dbk_valid ? dbk_queue[0] : '0;
    src_valid = src_queue.size() > 0;
    {src_last, src_data} = src_valid ? src_queue[0] : '0;
  end

  // result stream
  class result_beats;
    logic [63:0] beats [$];
  endclass

  result_beats received [$];
  logic [63:0] partial [$];
  bit collecting = 0;
  int results_cut = 0;

  always @(posedge clk) begin
    if (res_valid_seen && res_ready) begin
      if (res_first_seen) begin
        if (collecting)
          check(0, "res_first in the middle of a result without a core reset");
        partial.delete();
        collecting = 1;
      end
      if (!collecting) begin
        check(0, $sformatf("result beat 0x%016h without res_first", res_data_seen));
      end else begin
        partial.push_back(res_data_seen);
        if (res_last_seen) begin
          result_beats done;
          done = new();
          done.beats = partial;
          received.push_back(done);
          partial.delete();
          collecting = 0;
        end
      end
    end

    // a beat taken at the edge that first samples the reset low still counts
    if (!rst_n && collecting) begin
      results_cut++;
      partial.delete();
      collecting = 0;
    end
  end

  // register access from a falling edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit address_done = 0;
    bit data_done = 0;
    axil_awaddr = addr;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (bvalid_seen && address_done && data_done) begin
        resp = bresp_seen;
        break;
      end
      if (axil_awvalid && awready_seen)
        address_done = 1;
      if (axil_wvalid && wready_seen)
        data_done = 1;
      @(negedge clk);
      axil_awvalid = !address_done;
      axil_wvalid = !data_done;
    end
    @(negedge clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit address_done = 0;
    axil_araddr = addr;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    forever begin
      @(posedge reg_clk);
      if (rvalid_seen && address_done) begin
        data = rdata_seen;
        check(rresp_seen === RESP_OKAY, $sformatf("read of 0x%03h answered %0d", addr, rresp_seen));
        break;
      end
      if (axil_arvalid && arready_seen)
        address_done = 1;
      @(negedge clk);
      axil_arvalid = !address_done;
    end
    @(negedge clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    check(data === wanted, $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data, wanted));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    axi_read(addr, data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] wanted,
                           input string what);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    check(resp === wanted, $sformatf("%s: write of 0x%08h to 0x%03h answered %0d, expected %0d", what, data, addr,
                                     resp, wanted));
  endtask

  // configuration
  function automatic config_t random_config();
    config_t settings = reset_config();
    int thresholds [$];
    for (int i = 0; i < 3; i++)
      thresholds.push_back(random.range(0, 255));
    thresholds.sort();
    settings.damping = 3'(random.range(3, 6));
    settings.refine_passes = 3'(random.range(0, 1));
    settings.qthr0 = 8'(thresholds[0]);
    settings.qthr1 = 8'(thresholds[1]);
    settings.qthr2 = 8'(thresholds[2]);
    settings.short_count = 4'(random.range(1, 8));
    for (int b = 0; b < 4; b++) begin
      settings.band[b].luma_count = 4'(random.range(1, 2));
      settings.band[b].chroma_count = 3'd1;
      for (int k = 0; k < 8; k++)
        settings.band[b].luma[k] = strength_t'(6'(random.range(0, 63)));
      for (int k = 0; k < 4; k++)
        settings.band[b].chroma[k] = strength_t'(6'(random.range(0, 63)));
    end
    return settings;
  endfunction

  function automatic logic [31:0] pairs_word(strength_t first, strength_t second, strength_t third, strength_t fourth);
    return {2'b00, fourth, 2'b00, third, 2'b00, second, 2'b00, first};
  endfunction

  task automatic write_config(config_t settings);
    reg_write(ADDR_DAMPING, 32'(settings.damping), RESP_OKAY, "pending set");
    reg_write(ADDR_REFINE, 32'(settings.refine_passes), RESP_OKAY, "pending set");
    reg_write(ADDR_QBAND, {8'd0, settings.qthr2, settings.qthr1, settings.qthr0}, RESP_OKAY, "pending set");
    reg_write(ADDR_PRUNE, {12'd0, settings.short_count, 6'd0, settings.var_threshold}, RESP_OKAY, "pending set");
    for (int b = 0; b < 4; b++) begin
      band_t band = settings.band[b];
      logic [11:0] base = ADDR_BAND + 12'(16 * b);
      reg_write(base, pairs_word(band.luma[0], band.luma[1], band.luma[2], band.luma[3]), RESP_OKAY, "pending set");
      reg_write(base + 12'h4, pairs_word(band.luma[4], band.luma[5], band.luma[6], band.luma[7]), RESP_OKAY,
                "pending set");
      reg_write(base + 12'h8, pairs_word(band.chroma[0], band.chroma[1], band.chroma[2], band.chroma[3]), RESP_OKAY,
                "pending set");
      reg_write(base + 12'hc, {21'd0, band.chroma_count, 4'd0, band.luma_count}, RESP_OKAY, "pending set");
    end
  endtask

  // pending set at its reset values
  task automatic expect_pending_reset(string what);
    reg_expect(ADDR_DAMPING, 32'h3, what);
    reg_expect(ADDR_REFINE, 32'h0, what);
    reg_expect(ADDR_QBAND, 32'h0, what);
    reg_expect(ADDR_PRUNE, 32'h0001_0000, what);
    for (int b = 0; b < 4; b++) begin
      logic [11:0] base = ADDR_BAND + 12'(16 * b);
      reg_expect(base, 32'h0, what);
      reg_expect(base + 12'h4, 32'h0, what);
      reg_expect(base + 12'h8, 32'h0, what);
      reg_expect(base + 12'hc, 32'h0000_0101, what);
    end
  endtask

  // superblock images
  function automatic int clip(int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  function automatic cdef_superblock make_superblock(logic [15:0] seq, bit frame_start);
    cdef_superblock sb = new();
    int base [8][8];
    int slope_x [8][8];
    int slope_y [8][8];
    for (int by = 0; by < 8; by++) begin
      for (int bx = 0; bx < 8; bx++) begin
        base[by][bx] = random.range(150, 800);
        slope_x[by][bx] = random.range(-10, 10);
        slope_y[by][bx] = random.range(-10, 10);
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      int size = sb.size(plane);
      int scale = plane == 0 ? 8 : 4;
      for (int y = -2; y < size + 2; y++) begin
        for (int x = -2; x < size + 2; x++) begin
          int bx = x < 0 ? 0 : (x >= size ? 7 : x / scale);
          int by = y < 0 ? 0 : (y >= size ? 7 : y / scale);
          int clean = clip(base[by][bx] + slope_x[by][bx] * (x & 7) + slope_y[by][bx] * (y & 7));
          sb.set_pixel(plane, x, y, clip(clean + random.range(-24, 24)));
          if (x >= 0 && y >= 0 && x < size && y < size)
            sb.set_source(plane, x, y, clean);
        end
      end
    end
    for (int r = 0; r < LUMA_ROWS; r++)
      sb.padding[r] = 40'(random.next());
    sb.desc.seq = seq;
    sb.desc.frame_start = frame_start;
    sb.desc.sb_col = 8'(random.range(1, 58));
    sb.desc.sb_row = 7'(random.range(1, 32));
    sb.desc.qindex = 8'(random.range(0, 255));
    sb.desc.skip = random.next() & random.next() & random.next();
    return sb;
  endfunction

  // queue pushes follow a rising edge, so that the driver presents them at the next falling edge
  task automatic queue_superblock(cdef_superblock sb, bit hold_last = 0);
    dbk_queue.push_back({1'b0, 128'(sb.desc)});
    for (int w = 0; w < DBK_BEATS - (hold_last ? 1 : 0); w++)
      dbk_queue.push_back({w == DBK_BEATS - 1, sb.deblocked_word(w)});
    src_queue.push_back({1'b0, sb.source_desc()});
    for (int w = 0; w < SRC_BEATS; w++)
      src_queue.push_back({w == SRC_BEATS - 1, sb.source_word(w)});
  endtask

  task automatic send(cdef_superblock sb);
    @(posedge clk);
    queue_superblock(sb);
  endtask

  task automatic wait_sent();
    while (dbk_queue.size() > 0 || src_queue.size() > 0)
      @(posedge clk);
    @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // expected results
  function automatic void model_beats(cdef_superblock sb, config_t settings, bit copied, ref logic [63:0] beats [$]);
    cdef_search_result result = cdef_model_pkg::search(sb, settings);
    result.copied = copied;
    beats.delete();
    result.beats(beats);
  endfunction

  function automatic bit same_result(cdef_superblock sb, config_t first, config_t second);
    logic [63:0] one [$];
    logic [63:0] other [$];
    model_beats(sb, first, 0, one);
    model_beats(sb, second, 0, other);
    return one == other;
  endfunction

  task automatic wait_result(int limit);
    for (int i = 0; i < limit && received.size() == 0; i++)
      @(negedge clk);
  endtask

  task automatic expect_result(cdef_superblock sb, config_t settings, bit copied, string what, int limit = 20000);
    logic [63:0] wanted [$];
    result_beats got;
    int first_difference = -1;
    string difference;
    model_beats(sb, settings, copied, wanted);
    wait_result(limit);
    check(received.size() > 0, $sformatf("%s: no result of superblock %0d", what, sb.desc.seq));
    if (received.size() == 0)
      return;
    got = received.pop_front();
    check(got.beats[0][15:0] === sb.desc.seq, $sformatf("%s: result of superblock %0d where %0d was due", what,
                                                          got.beats[0][15:0], sb.desc.seq));
    check(got.beats[0][45] === copied, $sformatf("%s: superblock %0d header bit 45 is %0b, expected %0b", what,
                                                   sb.desc.seq, got.beats[0][45], copied));
    foreach (wanted[i])
      if (first_difference < 0 && (i >= got.beats.size() || got.beats[i] !== wanted[i]))
        first_difference = i;
    if (first_difference < 0 && got.beats.size() != wanted.size())
      first_difference = wanted.size();
    if (first_difference >= 0)
      difference = $sformatf("beat %0d of %0d is 0x%016h, expected 0x%016h", first_difference, wanted.size(),
                             first_difference < got.beats.size() ? got.beats[first_difference] : 64'hx,
                             first_difference < wanted.size() ? wanted[first_difference] : 64'hx);
    check(first_difference < 0, $sformatf("%s: superblock %0d differs from the model, %s", what, sb.desc.seq,
                                          difference));
  endtask

  task automatic expect_no_result(string what);
    check(received.size() == 0, $sformatf("%s: unexpected result of superblock %0d", what,
                                          received.size() > 0 ? received[0].beats[0][15:0] : 16'hx));
    while (received.size() > 0)
      void'(received.pop_front());
  endtask

  // resets at their minimum lengths, 4 clk edges and 3 reg_clk edges, each from a falling edge of clk to
  // the falling edge after its last low edge
  longint core_reset_edge = -1;
  longint accept_edge_at_reset = -1;
  longint register_clear_edge = -1;

  task automatic core_reset(cdef_superblock next = null);
    core_reset_edge = cycle;
    rst_n = 1'b0;
    for (int edges = 0; edges < 4; edges++) begin
      @(posedge clk);
      if (edges == 0) begin
        accept_edge_at_reset = dbk_accept_edge;
        dbk_queue.delete();
        src_queue.delete();
      end
      if (edges == 3 && next != null)
        queue_superblock(next);
      @(negedge clk);
      check(!dbk_ready && !src_ready && !res_valid,
            "dbk_ready, src_ready or res_valid high after an edge that sampled rst_n low");
    end
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    int edges = 0;
    reg_rst_n = 1'b0;
    while (edges < 3) begin
      @(posedge reg_clk);
      edges++;
      if (edges == 2)
        register_clear_edge = cycle;
      @(negedge clk);
      check(!axil_awready && !axil_wready && !axil_arready && !axil_bvalid && !axil_rvalid,
            "an AXI4-Lite ready or valid high after an edge that sampled reg_rst_n low");
    end
    reg_rst_n = 1'b1;
  endtask

  // bench state
  config_t shadow;
  logic [15:0] seq = 16'd1000;
  int scored = 0;
  int dropped = 0;

  task automatic status_expect(logic [31:0] wanted, string what);
    reg_expect(ADDR_STATUS, wanted, what);
    reg_expect(ADDR_COUNT, {16'(dropped), 16'(scored)}, what);
    reg_expect(ADDR_ERROR, 32'h0, what);
  endtask

  task automatic power_up(config_t settings);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(4);
    reg_expect(ADDR_ID, ID_VALUE, "power-up");
    reg_expect(ADDR_CTRL, 32'h0, "power-up");
    status_expect(32'h2, "power-up");
    expect_pending_reset("power-up");
    write_config(settings);
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "power-up commit");
    begin
      cdef_superblock first = make_superblock(seq++, 1);
      cdef_superblock second = make_superblock(seq++, 0);
      send(first);
      send(second);
      expect_result(first, settings, 1, "power-up, frame start with commit");
      expect_result(second, settings, 0, "power-up, superblock after the copy");
    end
    shadow = settings;
    scored += 2;
    wait_cycles(200);
    reg_expect(ADDR_CTRL, 32'h1, "power-up, after the copy");
    status_expect(32'h0, "power-up, after the copy");
  endtask

  // register reset while commit is 1
  task automatic test_register_reset();
    config_t lost_set = random_config();
    config_t next_set;
    cdef_superblock sb;
    cdef_superblock running;
    cdef_superblock frame;
    int copies = 0;
    int holds = 0;

    // core idle, frame start arriving later
    section = "register reset, core idle";
    write_config(lost_set);
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit");
    reg_expect(ADDR_CTRL, 32'h3, "commit written, not taken");
    status_expect(32'h4, "commit written, not taken");
    reg_write(ADDR_DAMPING, 32'h5, RESP_SLVERR, "pending write while commit is 1");
    register_reset();
    reg_expect(ADDR_CTRL, 32'h0, "read in the first cycle after the register reset");
    status_expect(32'h0, "after the register reset");
    expect_pending_reset("pending set after the register reset");

    sb = make_superblock(seq++, 1);
    send(sb);
    wait_sent();
    wait_cycles(3000);
    expect_no_result("frame start after the register reset while enable is 0");
    status_expect(32'h0, "frame start held while enable is 0");
    reg_write(ADDR_CTRL, 32'h1, RESP_OKAY, "enable");
    expect_result(sb, shadow, 0, "frame start after the register reset, enabled without a commit");
    scored++;

    // commit of the reset set, then of the set written again
    sb = make_superblock(seq++, 1);
    check(!same_result(sb, reset_config(), lost_set), "bench: the reset set and the lost set score alike");
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit of the reset pending set");
    send(sb);
    expect_result(sb, reset_config(), 1, "frame start with a commit of the reset pending set");
    shadow = reset_config();
    scored++;

    write_config(lost_set);
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit again");
    sb = make_superblock(seq++, 0);
    send(sb);
    expect_result(sb, shadow, 0, "no frame start while the new commit waits");
    sb = make_superblock(seq++, 1);
    send(sb);
    expect_result(sb, lost_set, 1, "frame start with the set written again and committed");
    shadow = lost_set;
    sb = make_superblock(seq++, 0);
    send(sb);
    expect_result(sb, shadow, 0, "superblock after the copy");
    scored += 3;
    wait_cycles(200);
    status_expect(32'h0, "after the copy");

    // frame start waiting behind a running superblock
    section = "register reset, frame start waiting";
    next_set = random_config();
    write_config(next_set);
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit");
    running = make_superblock(seq++, 0);
    frame = make_superblock(seq++, 1);
    check(!same_result(frame, shadow, next_set), "bench: the old and the committed set score alike");
    send(running);
    send(frame);
    wait_sent();
    wait_cycles(100);
    expect_no_result("before the register reset");
    reg_expect(ADDR_STATUS, 32'h5, "running superblock with a commit waiting");
    register_reset();
    reg_write(ADDR_DAMPING, 32'h5, RESP_OKAY, "write in the first cycle after the register reset");
    reg_expect(ADDR_DAMPING, 32'h5, "write in the first cycle after the register reset");
    reg_expect(ADDR_CTRL, 32'h0, "after the register reset");
    expect_result(running, shadow, 0, "superblock running at the register reset finishes");
    scored++;
    wait_cycles(3000);
    expect_no_result("frame start waiting at the register reset");
    status_expect(32'h0, "frame start held after the register reset");
    reg_write(ADDR_CTRL, 32'h1, RESP_OKAY, "enable");
    expect_result(frame, shadow, 0, "waiting frame start, enabled without a commit");
    scored++;
    write_config(next_set);
    reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit again");
    sb = make_superblock(seq++, 1);
    send(sb);
    expect_result(sb, next_set, 1, "next frame start after the commit");
    shadow = next_set;
    scored++;
    wait_cycles(200);
    status_expect(32'h0, "after the copy");

    // the start edge is not visible at the ports, so the beat that fills the set is stepped past a fixed
    // register reset one clk cycle at a time, and offset is the edge at which the register file clears
    // (the second reg_clk edge that samples reg_rst_n low) less the edge that takes that beat
    section = "register reset at the start edge";
    for (int delay = 0; delay <= 33; delay++) begin
      longint reference;
      longint offset;
      logic [31:0] status;
      logic [31:0] count;
      bit started;
      next_set = random_config();
      sb = make_superblock(seq++, 1);
      while (same_result(sb, shadow, next_set))
        next_set = random_config();
      write_config(next_set);
      reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit");
      @(posedge clk);
      queue_superblock(sb, 1);
      wait_sent();
      @(posedge reg_clk);
      reference = cycle;
      fork
        begin
          repeat (delay) @(posedge clk);
          dbk_queue.push_back({1'b1, sb.deblocked_word(DBK_BEATS - 1)});
        end
        begin
          repeat (24) @(posedge clk);
          @(negedge clk);
          register_reset();
          reg_expect(ADDR_CTRL, 32'h0, "read in the first cycle after the register reset");
        end
      join
      wait_sent();
      offset = register_clear_edge - dbk_accept_edge;
      wait_cycles(200);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_COUNT, count);
      started = status[0] || count[15:0] != 16'(scored);
      check(status[2:1] == 2'b00, $sformatf("offset %0d: STATUS 0x%08h, wait_commit and commit not 0", offset, status));
      if (started) begin
        check(offset > 0, $sformatf("offset %0d: superblock started after the register file cleared", offset));
        expect_result(sb, next_set, 1, $sformatf("offset %0d, copied before the register file cleared", offset));
        shadow = next_set;
        copies++;
      end else begin
        expect_no_result($sformatf("offset %0d, not started", offset));
        reg_write(ADDR_CTRL, 32'h1, RESP_OKAY, "enable");
        expect_result(sb, shadow, 0, $sformatf("offset %0d, not copied, enabled without a commit", offset));
        holds++;
      end
      scored++;
      wait_cycles(200);
      status_expect(32'h0, $sformatf("offset %0d, after the superblock", offset));
      $display("extra bench: register reset, offset %0d: %s", offset, started ? "copied" : "not started, no copy");
    end
    check(copies > 0 && holds > 0,
          $sformatf("the sweep did not reach both sides of the start edge (%0d copied, %0d held)", copies, holds));
  endtask

  // core reset at the copy and around it
  task automatic test_core_reset();
    int kept_before_full = 0;
    int kept_after_full = 0;
    int cleared = 0;

    // the beat that fills the set is offered for edge reference + 7, and offset is the first edge that
    // samples rst_n low less that edge, so at offset 0 or below the beat is not taken; phase 1 moves
    // the whole step by one clk cycle against reg_clk
    section = "core reset at the copy";
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 5; delay <= 16; delay++) begin
        config_t committed = random_config();
        cdef_superblock sb = make_superblock(seq++, 1);
        cdef_superblock next = make_superblock(seq++, 1);
        cdef_superblock after = make_superblock(seq++, 0);
        string where;
        longint reference;
        longint offset;
        longint previous_accept;
        logic [31:0] control;
        bit full;
        write_config(committed);
        reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit");
        @(posedge clk);
        queue_superblock(sb, 1);
        wait_sent();
        @(posedge reg_clk);
        repeat (phase) @(posedge clk);
        reference = cycle;
        previous_accept = dbk_accept_edge;
        fork
          begin
            repeat (6) @(posedge clk);
            if (rst_n)
              dbk_queue.push_back({1'b1, sb.deblocked_word(DBK_BEATS - 1)});
          end
          begin
            repeat (delay) @(posedge clk);
            @(negedge clk);
            core_reset(next);
          end
        join

        // the next superblock's descriptors and a read, both in the first cycle after release
        reg_read(ADDR_CTRL, control);
        full = accept_edge_at_reset != previous_accept;
        offset = core_reset_edge - (reference + 7);
        where = $sformatf("phase %0d offset %0d", phase, offset);
        scored = 0;
        dropped = 0;
        check(control[0] === 1'b1, $sformatf("%s: enable not kept through the core reset", where));
        if (!full)
          check(control[1] === 1'b1, $sformatf("%s: commit cleared with no set to copy", where));
        status_expect({29'd0, control[1], 2'b10}, $sformatf("%s, after the core reset", where));
        reg_expect(ADDR_CTRL, control, $sformatf("%s, commit steady after the core reset", where));
        reg_write(ADDR_DAMPING, 32'(committed.damping), control[1] ? RESP_SLVERR : RESP_OKAY,
                  $sformatf("%s, pending write after the core reset", where));

        if (control[1]) begin
          expect_result(next, committed, 1, $sformatf("%s, commit kept, first frame start after release", where));
          if (full)
            kept_after_full++;
          else
            kept_before_full++;
        end else begin
          wait_sent();
          wait_cycles(300);
          expect_no_result($sformatf("%s, commit cleared, frame start without a new commit", where));
          dropped++;
          status_expect(32'h2, $sformatf("%s, frame start dropped while waiting for a commit", where));
          reg_write(ADDR_CTRL, 32'h3, RESP_OKAY, "commit again");
          next = make_superblock(seq++, 1);
          send(next);
          expect_result(next, committed, 1, $sformatf("%s, commit cleared, frame start after a new commit", where));
          cleared++;
        end
        scored++;
        send(after);
        expect_result(after, committed, 0, $sformatf("%s, superblock after the copy", where));
        scored++;
        shadow = committed;
        wait_cycles(200);
        reg_expect(ADDR_CTRL, 32'h1, $sformatf("%s, after the copy", where));
        status_expect(32'h0, $sformatf("%s, after the copy", where));
        $display("extra bench: core reset, %s: set %s, commit reads %0b", where, full ? "full" : "not full",
                 control[1]);
      end
    end
    check(kept_before_full > 0 && cleared > 0,
          $sformatf("the sweep missed a side of the copy (commit kept %0d times before the set was full, %0d %s",
                    kept_before_full, kept_after_full, $sformatf("after, cleared %0d)", cleared)));
  endtask

  initial begin
    string only;
    only = "all";
    void'($value$plusargs("only=%s", only));
    power_up(random_config());
    if (only == "all" || only == "register")
      test_register_reset();
    if (only == "all" || only == "core")
      test_core_reset();
    section = "end";
    wait_cycles(500);
    expect_no_result("end of the run");
    check(!collecting, "a result unfinished at the end of the run");
    check(dbk_queue.size() == 0 && src_queue.size() == 0, "beats left unsent at the end of the run");
    summary_and_stop();
  end

endmodule
