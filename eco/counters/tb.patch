--- a/tb/cdef_search_tb.sv
+++ b/tb/cdef_search_tb.sv
@@ -513,10 +513,23 @@
   // res_ready to res_stall
   int res_credit = -1;
 
+  // res_release_delay at 0 or above offers one beat at clk edge w + 1 + res_release_delay, where w is the
+  // reg_clk edge at which the next write response rises
+  int res_release_delay = -1;
+  int res_release_countdown = -1;
+
   always @(negedge clk) begin
     res_ready = !random.chance(res_stall);
     if (res_credit >= 0)
       res_ready = res_credit > 0;
+    if (res_release_delay >= 0 && axil_bvalid === 1'b1 && !bvalid_seen) begin
+      res_release_countdown = res_release_delay;
+      res_release_delay = -1;
+    end
+    if (res_release_countdown >= 0) begin
+      res_ready = res_release_countdown == 0;
+      res_release_countdown--;
+    end
   end
 
   function automatic void check_result_beat();
@@ -659,6 +672,197 @@
     rdata_held <= {rresp_seen, rdata_seen};
   end
 
+  // performance counters
+  localparam logic [11:0] ADDR_CNT_CTRL = 12'h040;
+  localparam logic [11:0] ADDR_COUNTERS = 12'h044;
+  localparam int COUNT_INTERVAL = 0;
+  localparam int COUNT_INTERVAL_MAX = 1;
+  localparam int COUNT_STALL = 2;
+  localparam int COUNT_DBK_WAIT = 3;
+  localparam int COUNT_SRC_WAIT = 4;
+  localparam int COUNTERS = 5;
+
+  function automatic logic [11:0] counter_address(int index);
+    return ADDR_COUNTERS + 12'(4 * index);
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      COUNT_INTERVAL: return "RES_INTERVAL";
+      COUNT_INTERVAL_MAX: return "RES_INT_MAX";
+      COUNT_STALL: return "RES_STALL";
+      COUNT_DBK_WAIT: return "DBK_WAIT";
+      COUNT_SRC_WAIT: return "SRC_WAIT";
+      default: return "CNT_CTRL";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] stopped_add(logic [31:0] value);
+    return value == '1 ? value : value + 32'd1;
+  endfunction
+
+  // counts of port events change through nonblocking assignments, so that a process at a rising edge sees
+  // the counts after the edge before
+  logic [COUNTERS-1:0][31:0] counts = '0;
+  logic [31:0] since_transfer = '0;
+  bit interval_armed = 0;
+  logic rst_n_registered = 1'b0;
+  logic enable_held = 1'b0;
+  longint clear_edge = -1;
+  longint core_reset_edge = -1;
+  longint core_release_edge = -1;
+  longint waits_while_disabled = 0;
+
+  always @(posedge clk) begin : counter_model
+    logic [COUNTERS-1:0][31:0] next;
+    logic [31:0] since;
+    bit armed;
+    next = counts;
+    since = since_transfer;
+    armed = interval_armed;
+    if (!rst_n_registered || cycle == clear_edge) begin
+      next = '0;
+      since = '0;
+      armed = 0;
+    end else begin
+      if (res_valid_seen === 1'b1 && !res_ready)
+        next[COUNT_STALL] = stopped_add(next[COUNT_STALL]);
+      if (dbk_ready_seen === 1'b1 && !dbk_valid) begin
+        if (enable_held)
+          next[COUNT_DBK_WAIT] = stopped_add(next[COUNT_DBK_WAIT]);
+        else
+          waits_while_disabled++;
+      end
+      if (src_ready_seen === 1'b1 && !src_valid) begin
+        if (enable_held)
+          next[COUNT_SRC_WAIT] = stopped_add(next[COUNT_SRC_WAIT]);
+        else
+          waits_while_disabled++;
+      end
+      if (res_valid_seen === 1'b1 && res_ready && res_last_seen === 1'b1) begin
+        if (armed) begin
+          next[COUNT_INTERVAL] = stopped_add(since);
+          if (next[COUNT_INTERVAL] > next[COUNT_INTERVAL_MAX])
+            next[COUNT_INTERVAL_MAX] = next[COUNT_INTERVAL];
+        end
+        since = '0;
+        armed = 1;
+      end else begin
+        since = stopped_add(since);
+      end
+    end
+    if (!rst_n && rst_n_registered)
+      core_reset_edge = cycle;
+    if (rst_n && !rst_n_registered)
+      core_release_edge = cycle;
+    counts <= next;
+    since_transfer <= since;
+    interval_armed <= armed;
+    rst_n_registered <= rst_n;
+  end
+
+  // write handshakes
+  logic [11:0] write_address_taken = '0;
+  logic [31:0] write_data_taken = '0;
+  logic [3:0] write_strobe_taken = '0;
+  bit write_address_held = 0;
+  bit write_data_held = 0;
+  bit write_cut = 0;
+  logic reg_rst_n_registered = 1'b0;
+  bit register_file_reset = 1;
+  longint response_edge = -1;
+  int clears = 0;
+  int cut_clears = 0;
+
+  // A write whose address and data were both taken before the edge that first samples reg_rst_n low takes
+  // effect at that edge without a response, since the register file clears only at the next edge.
+  always @(posedge reg_clk) begin : write_monitor
+    register_file_reset = !reg_rst_n_registered;
+    reg_rst_n_registered <= reg_rst_n;
+    if (!reg_rst_n && reg_rst_n_registered) begin
+      note($sformatf("reg_rst_n first sampled low at edge %0d", cycle));
+      write_cut = write_address_held && write_data_held;
+    end
+    if (!reg_rst_n) begin
+      write_address_held = 0;
+      write_data_held = 0;
+    end
+    if (reg_rst_n && axil_awvalid && awready_seen) begin
+      write_address_taken = {axil_awaddr[11:2], 2'b00};
+      write_address_held = 1;
+      note($sformatf("write address 0x%03h taken at edge %0d", write_address_taken, cycle));
+    end
+    if (reg_rst_n && axil_wvalid && wready_seen) begin
+      write_data_taken = axil_wdata;
+      write_strobe_taken = axil_wstrb;
+      write_data_held = 1;
+      note($sformatf("write data 0x%08h taken at edge %0d", write_data_taken, cycle));
+    end
+  end
+
+  // a write takes effect at the reg_clk edge at which its response rises, or at which a register reset cuts it,
+  // which shows at the falling clk edge after it
+  always @(negedge clk) begin : write_effects
+    if ((axil_bvalid === 1'b1 && !bvalid_seen) || write_cut) begin
+      response_edge = cycle - 1;
+      write_address_held = 0;
+      write_data_held = 0;
+      if (write_address_taken == ADDR_CTRL && write_strobe_taken[0])
+        enable_held = write_data_taken[0];
+      if (write_address_taken == ADDR_CNT_CTRL && write_strobe_taken[0] && write_data_taken[0]) begin
+        clear_edge = cycle;
+        clears++;
+        if (write_cut)
+          cut_clears++;
+        note($sformatf("counter clear takes effect at edge %0d, counters clear at edge %0d", response_edge, cycle));
+      end
+      write_cut = 0;
+    end
+    if (register_file_reset)
+      enable_held = 1'b0;
+  end
+
+  // each counter read against the counts after the clk edge before the one that takes its address
+  bit counter_read_open = 0;
+  int counter_read_index = 0;
+  logic [31:0] counter_read_wanted = '0;
+  longint counter_read_edge = 0;
+  int counter_reads = 0;
+  longint last_read_edge = -1;
+  int reads_of [COUNTERS+1] = '{default: 0};
+  int changes_of [COUNTERS+1] = '{default: 0};
+  logic [31:0] previous_read [COUNTERS+1] = '{default: '0};
+
+  always @(posedge reg_clk) begin : counter_reads_check
+    if (counter_read_open && rvalid_seen && axil_rready) begin
+      counter_read_open = 0;
+      counter_reads++;
+      if (rdata_seen !== counter_read_wanted)
+        fail($sformatf("%s read at edge %0d gives 0x%08h, the port events up to edge %0d give 0x%08h",
+                       counter_name(counter_read_index), counter_read_edge, rdata_seen, counter_read_edge - 1,
+                       counter_read_wanted));
+      if (reads_of[counter_read_index] > 0 && rdata_seen != previous_read[counter_read_index])
+        changes_of[counter_read_index]++;
+      reads_of[counter_read_index]++;
+      previous_read[counter_read_index] = rdata_seen;
+      last_read_edge = counter_read_edge;
+      note($sformatf("%s read at edge %0d gives 0x%08h", counter_name(counter_read_index), counter_read_edge,
+                     rdata_seen));
+    end
+    if (!reg_rst_n)
+      counter_read_open = 0;
+    if (reg_rst_n && axil_arvalid && arready_seen) begin
+      logic [11:0] addr;
+      addr = {axil_araddr[11:2], 2'b00};
+      if (addr >= ADDR_CNT_CTRL && addr < counter_address(COUNTERS)) begin
+        counter_read_open = 1;
+        counter_read_edge = cycle;
+        counter_read_index = addr == ADDR_CNT_CTRL ? COUNTERS : (int'(addr) - int'(ADDR_COUNTERS)) / 4;
+        counter_read_wanted = addr == ADDR_CNT_CTRL ? '0 : counts[counter_read_index];
+      end
+    end
+  end
+
   // register access
   longint write_effect_edge = 0;
 
@@ -787,6 +991,82 @@
       fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", addr, data, wanted));
   endtask
 
+  // The counter checks read and write through one process each, so that the simulator's code holds a single
+  // copy of each handshake. A call starts its access in the same time step, so its timing is unchanged.
+  logic [11:0] service_read_address = '0;
+  logic [31:0] service_read_data = '0;
+  bit service_read_due = 0;
+  logic [11:0] service_write_address = '0;
+  logic [31:0] service_write_data = '0;
+  logic [3:0] service_write_strobe = '0;
+  bit service_write_due = 0;
+
+  initial begin : read_service
+    forever begin
+      wait (service_read_due);
+      reg_read(service_read_address, service_read_data);
+      service_read_due = 0;
+    end
+  end
+
+  initial begin : write_service
+    forever begin
+      wait (service_write_due);
+      reg_write(service_write_address, service_write_data, service_write_strobe);
+      service_write_due = 0;
+    end
+  end
+
+  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
+    wait (!service_read_due);
+    service_read_address = addr;
+    service_read_due = 1;
+    wait (!service_read_due);
+    data = service_read_data;
+  endtask
+
+  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
+    wait (!service_write_due);
+    service_write_address = addr;
+    service_write_data = data;
+    service_write_strobe = strobe;
+    service_write_due = 1;
+    wait (!service_write_due);
+  endtask
+
+  // counter access
+  task automatic read_counter(input int index, output logic [31:0] data);
+    read_register(counter_address(index), data);
+  endtask
+
+  task automatic check_counters();
+    logic [31:0] data;
+    for (int index = 0; index <= COUNTERS; index++)
+      read_register(index < COUNTERS ? counter_address(index) : ADDR_CNT_CTRL, data);
+  endtask
+
+  task automatic clear_counters();
+    int count = clears;
+    write_register(ADDR_CNT_CTRL, 32'h1);
+    if (clears != count + 1)
+      fail("a write of 1 to CNT_CTRL gave no response edge");
+  endtask
+
+  // a register read against the model, through the read process
+  task automatic check_register(input logic [11:0] addr, input logic [31:0] mask = 32'hffffffff);
+    logic [31:0] data;
+    read_register(addr, data);
+    if ((data & mask) !== (registers.read(addr) & mask))
+      fail($sformatf("read of 0x%03h gives 0x%08h, expected 0x%08h", addr, data, registers.read(addr)));
+  endtask
+
+  task automatic wait_uncommitted();
+    logic [31:0] data;
+    do
+      read_register(ADDR_CTRL, data);
+    while (data[1]);
+  endtask
+
   // configuration
   function automatic strength_t random_pair();
     strength_t pair;
@@ -1057,9 +1337,11 @@
   task automatic finish();
     wait_results();
     check_status();
+    check_counters();
     $display("%0d superblocks scored, %0d result beats, %0d parts dropped, %0d cycles", results_received,
              beats_received, dropped_parts, cycle);
     $display("%0d headers with bit 45 (Copied) at 1, %0d at 0", headers_copied, headers_not_copied);
+    $display("%0d counter reads checked, %0d counter clears", counter_reads, clears);
     $display("BENCH PASS");
     $finish;
   endtask
--- a/tb/cdef_search_tests.svh
+++ b/tb/cdef_search_tests.svh
@@ -48,6 +48,7 @@
         seq++;
       end
     end
+    counters_sustained();
     finish();
   endtask
 
@@ -304,6 +305,7 @@
       reg_check(ADDR_ERROR);
     end
     reg_write(ADDR_ERROR, 32'h7);
+    counters_clear_checks();
     finish();
   endtask
 
@@ -678,6 +680,8 @@
     expect_no_result(mark + 16'd1, "no frame start after a core reset while a commit waits");
     expect_copied(mark + 16'd2, 1, "first result after a core reset in mid-superblock while a commit waits");
     expect_copied(mark + 16'd3, 0, "superblock after the copy");
+    counters_interval_checks();
+    counters_core_reset_checks();
     finish();
   endtask
 
@@ -751,6 +755,8 @@
     expect_copied(seq - 16'd3, 1, "frame start with commit after power-up");
     expect_copied(seq - 16'd2, 0, "no frame start, started after a register reset while commit is 1");
     expect_copied(seq - 16'd1, 1, "frame start after a register reset and a new commit");
+    counters_register_reset_checks();
+    counters_reset_write_checks();
     finish();
   endtask
 
@@ -823,6 +829,7 @@
         join
         wait_cycles(8);
         check_status();
+        check_counters();
         if (which == 1) begin
           write_config(settings);
           reg_write(ADDR_CTRL, 32'h2);
@@ -840,6 +847,576 @@
     finish();
   endtask
 
+  // superblocks of the counter checks come from one process, as the register accesses do
+  logic [15:0] offered_seq = '0;
+  bit offer_due = 0;
+  bit offer_frame_start = 0;
+
+  initial begin : superblock_service
+    forever begin
+      wait (offer_due);
+      send(make_superblock(20, 200, offered_seq++, offer_frame_start));
+      offer_due = 0;
+    end
+  end
+
+  task automatic offer(bit frame_start);
+    wait (!offer_due);
+    offer_frame_start = frame_start;
+    offer_due = 1;
+    wait (!offer_due);
+  endtask
+
+  // background superblocks
+  bit traffic_on = 0;
+  bit traffic_frames = 0;
+
+  task automatic traffic();
+    while (traffic_on) begin
+      if (dbk_queue.size() < DBK_BEATS && src_queue.size() < SRC_BEATS && expected.size() + waiting.size() < 2)
+        offer(traffic_frames);
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic start_traffic(bit frames);
+    traffic_frames = frames;
+    traffic_on = 1;
+    fork
+      traffic();
+    join_none
+  endtask
+
+  // counter checks after a run's own, with the watchdog counting from their start
+  task automatic counters_phase(longint edges);
+    wait_results();
+    check_status();
+    check_counters();
+    watchdog_cycles = cycle + edges;
+    dbk_gap = 0;
+    src_gap = 0;
+    res_stall = 0;
+    res_credit = -1;
+    axi_stall = 0;
+    withdraw = 0;
+  endtask
+
+  // both resets, the counters at their reset values, then the reset configuration committed and enabled
+  task automatic counters_start(logic [15:0] seq);
+    @(negedge clk);
+    rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    wait_cycles(8);
+    @(negedge clk);
+    monitor_on = 1;
+    rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    wait_cycles(4);
+    for (int index = 0; index < COUNTERS; index++)
+      expect_counter(index, 32'h0, "reset value");
+    check_register(ADDR_CNT_CTRL);
+    offered_seq = seq;
+    write_register(ADDR_CTRL, 32'h3);
+  endtask
+
+  task automatic wait_transfers(int count);
+    longint target = results_received + count;
+    while (results_received < target)
+      @(posedge clk);
+  endtask
+
+  // wait for a count above 0
+  task automatic wait_counting(int index);
+    int edges = 0;
+    while (counts[index] == 0) begin
+      @(posedge clk);
+      if (++edges > 40000)
+        fail($sformatf("%s stayed at 0 for %0d edges", counter_name(index), edges));
+    end
+  endtask
+
+  // largest interval from entry first on
+  function automatic longint largest_interval(int first);
+    longint largest = 0;
+    for (int i = first + 1; i < last_beat_cycle.size(); i++)
+      if (last_beat_cycle[i] - last_beat_cycle[i - 1] > largest)
+        largest = last_beat_cycle[i] - last_beat_cycle[i - 1];
+    return largest;
+  endfunction
+
+  task automatic expect_counter(int index, logic [31:0] wanted, string what);
+    logic [31:0] data;
+    read_counter(index, data);
+    if (data !== wanted)
+      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, counter_name(index), data, wanted));
+  endtask
+
+  // counters read during sustained traffic, with gaps and back-pressure on every stream
+  task automatic counters_sustained();
+    logic [31:0] data;
+    bit reading = 1;
+    int first;
+    longint waits_before;
+    counters_phase(150000);
+    dbk_gap = random.range(10, 40);
+    src_gap = random.range(10, 40);
+    res_stall = random.range(20, 60);
+    axi_stall = random.range(0, 40);
+    withdraw = random.range(0, 10);
+    @(negedge clk);
+    power_up(random_config(3, 2, 1));
+    reads_of = '{default: 0};
+    changes_of = '{default: 0};
+    first = last_beat_cycle.size();
+    offered_seq = 16'd1000;
+    fork
+      begin
+        for (int i = 0; i < 6; i++) begin
+          offer(i == 0);
+          // enable off while the fourth superblock loads, so that the streams are ready and idle at enable 0
+          if (i == 3) begin
+            wait_cycles(300);
+            write_register(ADDR_CTRL, 32'h0);
+            waits_before = waits_while_disabled;
+            wait_cycles(2500);
+            if (waits_while_disabled == waits_before)
+              fail("no stream was ready without valid while enable was 0");
+            write_register(ADDR_CTRL, 32'h1);
+          end
+        end
+        wait_results();
+        reading = 0;
+      end
+      begin
+        for (int index = 0; reading; index = (index + 1) % COUNTERS) begin
+          read_counter(index, data);
+          wait_cycles(random.range(0, 30));
+        end
+      end
+    join
+
+    for (int index = 0; index < COUNTERS; index++) begin
+      if (reads_of[index] < 10)
+        fail($sformatf("%s was read %0d times during the traffic", counter_name(index), reads_of[index]));
+      if (changes_of[index] < (index == COUNT_INTERVAL_MAX ? 1 : (index == COUNT_INTERVAL ? 2 : 5)))
+        fail($sformatf("%s changed %0d times between reads", counter_name(index), changes_of[index]));
+    end
+    if (last_beat_cycle.size() != first + 6)
+      fail($sformatf("%0d results for 6 superblocks", last_beat_cycle.size() - first));
+    expect_counter(COUNT_INTERVAL, 32'(last_beat_cycle[first + 5] - last_beat_cycle[first + 4]),
+                   "interval of the last two results");
+    expect_counter(COUNT_INTERVAL_MAX, 32'(largest_interval(first)), "largest interval since both resets");
+  endtask
+
+  // clear and read, offset in reg_clk edges
+  task automatic clear_beside_read(int index, int offset, output logic [31:0] data);
+    logic [1:0] resp;
+    bit write_abandoned;
+    bit read_abandoned;
+    fork
+      begin
+        if (offset < 0)
+          repeat (-offset) @(posedge reg_clk);
+        axi_write(ADDR_CNT_CTRL, 32'h1, 4'hf, 0, resp, write_abandoned);
+      end
+      begin
+        if (offset > 0)
+          repeat (offset) @(posedge reg_clk);
+        axi_read(counter_address(index), data, read_abandoned);
+      end
+    join
+    if (write_abandoned || read_abandoned || resp !== RESP_OKAY)
+      fail($sformatf("clear beside a read of %s: write response %0d, abandoned %0b %0b", counter_name(index), resp,
+                     write_abandoned, read_abandoned));
+  endtask
+
+  // clears in mid-traffic, writes that clear nothing and the addresses around the counters
+  task automatic counters_clear_checks();
+    logic [31:0] data;
+    logic [1:0] resp;
+    bit abandoned;
+    int count;
+    counters_phase(250000);
+    dbk_gap = 20;
+    src_gap = 20;
+    res_stall = 40;
+    counters_start(16'd1100);
+    offer(1);
+    start_traffic(0);
+
+    // per counter, a read taken at the clear's own reg_clk edge w, which returns the count before the clear,
+    // and one at edge w + 2, which returns 0
+    for (int index = 0; index < COUNTERS; index++) begin
+      int at_clear = 0;
+      int after_clear = 0;
+      for (int attempt = 0; attempt < 40 && (at_clear == 0 || after_clear == 0); attempt++) begin
+        int offset = attempt % 8 - 3;
+        wait_counting(index);
+        wait_cycles(random.range(20, 200));
+        clear_beside_read(index, offset, data);
+        if (last_read_edge == clear_edge - 1 && data != 0)
+          at_clear++;
+        if (last_read_edge == clear_edge + 1) begin
+          if (data !== '0)
+            fail($sformatf("%s read at edge %0d, the next after the clear's edge %0d, gives 0x%08h, not 0",
+                           counter_name(index), last_read_edge, clear_edge - 1, data));
+          after_clear++;
+        end
+      end
+      if (at_clear == 0 || after_clear == 0)
+        fail($sformatf("%s: %0d reads at the clear's edge with a count, %0d at the next edge", counter_name(index),
+                       at_clear, after_clear));
+    end
+
+    // writes that clear nothing
+    for (int index = 0; index < COUNTERS; index++)
+      wait_counting(index);
+    count = clears;
+    write_register(ADDR_CNT_CTRL, 32'h0);
+    write_register(ADDR_CNT_CTRL, 32'hfffffffe);
+    write_register(ADDR_CNT_CTRL, 32'h1, 4'b1110);
+    for (int index = 0; index < COUNTERS; index++)
+      write_register(counter_address(index), 32'hffffffff);
+    if (clears != count)
+      fail("a write without CNT_CTRL[0] and its strobe counted as a clear");
+    for (int index = 0; index < COUNTERS; index++) begin
+      read_counter(index, data);
+      if (data == 0)
+        fail($sformatf("%s reads 0 after writes that clear nothing", counter_name(index)));
+    end
+
+    // clear at a byte address
+    write_register(ADDR_CNT_CTRL | 12'h3, 32'h1, 4'h1);
+    if (clears != count + 1)
+      fail("a write of 1 to CNT_CTRL at byte address 0x043 did not count as a clear");
+    check_counters();
+    check_register(12'h03c);
+    check_register(12'h058);
+    check_register(12'h05c);
+
+    // clear while commit is 1
+    write_register(ADDR_CTRL, 32'h3);
+    check_register(ADDR_CTRL);
+    wait_counting(COUNT_INTERVAL_MAX);
+    axi_write(ADDR_CNT_CTRL, 32'h1, 4'hf, random.range(0, 2), resp, abandoned);
+    if (abandoned || resp !== RESP_OKAY)
+      fail($sformatf("a clear while commit is 1 answered %0d", resp));
+    expect_counter(COUNT_INTERVAL_MAX, 32'h0, "clear while commit is 1");
+    write_register(ADDR_DAMPING, 32'h5);
+    check_counters();
+    traffic_on = 0;
+  endtask
+
+  // next result in full
+  task automatic release_result();
+    longint target = results_received + 1;
+    while (expected.size() == 0 && current == null)
+      @(posedge clk);
+    res_credit = current != null ? current.beats.size() - beat_index : expected[0].beats.size();
+    while (results_received < target)
+      @(posedge clk);
+  endtask
+
+  // next result held at its last beat
+  task automatic hold_last_beat();
+    while (expected.size() == 0 && current == null)
+      @(posedge clk);
+    res_credit = (current != null ? current.beats.size() - beat_index : expected[0].beats.size()) - 1;
+    while (res_credit > 0)
+      @(posedge clk);
+    while (!(res_valid_seen && res_last_seen))
+      @(posedge clk);
+  endtask
+
+  // result intervals, unevenly spaced, from both resets, after clears and after a core reset
+  task automatic counters_interval_checks();
+    int spacing [6] = '{2600, 300, 4100, 0, 1200, 2000};
+    int first;
+    counters_phase(200000);
+    counters_start(16'd1200);
+    res_credit = 0;
+    for (int i = 0; i < 6; i++)
+      offer(i == 0);
+
+    // intervals since both resets
+    first = last_beat_cycle.size();
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(spacing[i]);
+      release_result();
+      expect_counter(COUNT_INTERVAL,
+                     i == 0 ? 32'h0 : 32'(last_beat_cycle[first + i] - last_beat_cycle[first + i - 1]),
+                     $sformatf("after result %0d", i));
+      expect_counter(COUNT_INTERVAL_MAX, 32'(largest_interval(first)), $sformatf("after result %0d", i));
+    end
+
+    // intervals after a clear
+    clear_counters();
+    expect_counter(COUNT_INTERVAL, 32'h0, "after a clear");
+    expect_counter(COUNT_INTERVAL_MAX, 32'h0, "after a clear");
+    for (int i = 0; i < 3; i++)
+      offer(0);
+    first = last_beat_cycle.size();
+    release_result();
+    expect_counter(COUNT_INTERVAL, 32'h0, "first result after a clear");
+    expect_counter(COUNT_INTERVAL_MAX, 32'h0, "first result after a clear");
+    wait_cycles(900);
+    release_result();
+    expect_counter(COUNT_INTERVAL, 32'(last_beat_cycle[first + 1] - last_beat_cycle[first]),
+                   "second result after a clear");
+    expect_counter(COUNT_INTERVAL_MAX, 32'(largest_interval(first)), "second result after a clear");
+    release_result();
+    expect_counter(COUNT_INTERVAL_MAX, 32'(largest_interval(first)), "third result after a clear");
+
+    // a last beat taken at the first clk edge after the clear's edge starts no interval, and one at the next
+    // edge does
+    for (int delay = 0; delay < 2; delay++) begin
+      for (int i = 0; i < 2; i++)
+        offer(0);
+      hold_last_beat();
+      res_release_delay = delay;
+      clear_counters();
+      while (res_release_countdown >= 0 || res_release_delay >= 0)
+        @(posedge clk);
+      wait_cycles(2);
+      if (last_beat_cycle[$] != clear_edge + delay)
+        fail($sformatf("last beat taken at edge %0d, wanted at %0d", last_beat_cycle[$], clear_edge + delay));
+      expect_counter(COUNT_INTERVAL, 32'h0, $sformatf("last beat at %0d edges after the clear", delay));
+      wait_cycles(500);
+      release_result();
+      expect_counter(COUNT_INTERVAL, delay == 0 ? 32'h0 : 32'(last_beat_cycle[$] - last_beat_cycle[$ - 1]),
+                     $sformatf("next result after a last beat %0d edges after the clear", delay));
+      expect_counter(COUNT_INTERVAL_MAX, delay == 0 ? 32'h0 : 32'(last_beat_cycle[$] - last_beat_cycle[$ - 1]),
+                     $sformatf("next result after a last beat %0d edges after the clear", delay));
+    end
+
+    // intervals after a core reset whose first edge takes a last beat
+    offer(0);
+    hold_last_beat();
+    expect_counter(COUNT_INTERVAL, 32'(last_beat_cycle[$] - last_beat_cycle[$ - 1]), "before a core reset");
+    @(posedge clk);
+    res_credit = 1;
+    core_reset(4);
+    if (last_beat_cycle[$] != core_reset_edge)
+      fail($sformatf("last beat taken at edge %0d, the core reset starts at %0d", last_beat_cycle[$],
+                     core_reset_edge));
+    wait_cycles(2);
+    write_register(ADDR_CTRL, 32'h3);
+    expect_counter(COUNT_INTERVAL, 32'h0, "after a core reset");
+    expect_counter(COUNT_INTERVAL_MAX, 32'h0, "after a core reset");
+    res_credit = 0;
+    offer(1);
+    offer(0);
+    first = last_beat_cycle.size();
+    release_result();
+    expect_counter(COUNT_INTERVAL, 32'h0, "first result after a core reset");
+    expect_counter(COUNT_INTERVAL_MAX, 32'h0, "first result after a core reset");
+    wait_cycles(700);
+    release_result();
+    expect_counter(COUNT_INTERVAL, 32'(last_beat_cycle[first + 1] - last_beat_cycle[first]),
+                   "second result after a core reset");
+    expect_counter(COUNT_INTERVAL_MAX, 32'(last_beat_cycle[first + 1] - last_beat_cycle[first]),
+                   "second result after a core reset");
+    res_credit = -1;
+  endtask
+
+  // core resets in mid-count, and clears before, in and after them
+  task automatic counters_core_reset_checks();
+    logic [31:0] data;
+    bit abandoned;
+    int cleared_reads = 0;
+    int first_reads = 0;
+    int clears_at_release = 0;
+    counters_phase(200000);
+    dbk_gap = 30;
+    src_gap = 30;
+    res_stall = 50;
+    counters_start(16'd1300);
+    start_traffic(1);
+    wait_transfers(2);
+
+    // each core reset has one read, started offset falling edges after rst_n falls. The counts read 0 after
+    // edges e + 1 to e + 4, where e is the first edge that samples rst_n low. Only in the second half of the
+    // offsets is e a reg_clk edge, so that a read can return the first counting edge alone, and the streams
+    // then offer nothing so that both waits count there.
+    for (int offset = 0; offset < 16; offset++) begin
+      int index = offset % COUNTERS;
+      wait_uncommitted();
+      wait_counting(COUNT_DBK_WAIT);
+      wait_cycles(random.range(100, 400));
+      @(posedge reg_clk);
+      if (offset >= 8) begin
+        @(posedge clk);
+        dbk_gap = 100;
+        src_gap = 100;
+      end
+      fork
+        core_reset(4);
+        begin
+          repeat (offset % 8) @(negedge clk);
+          axi_read(counter_address(index), data, abandoned);
+        end
+      join
+      dbk_gap = 30;
+      src_gap = 30;
+      if (last_read_edge - 1 >= core_reset_edge + 1 && last_read_edge - 1 <= core_release_edge) begin
+        if (data !== '0)
+          fail($sformatf("%s read at edge %0d, in a core reset from edge %0d to %0d, gives 0x%08h",
+                         counter_name(index), last_read_edge, core_reset_edge, core_release_edge, data));
+        cleared_reads++;
+      end
+      if (last_read_edge - 1 == core_release_edge + 1 && data != 0)
+        first_reads++;
+      note($sformatf("core reset sampled from edge %0d, %s read at edge %0d gives 0x%08h", core_reset_edge,
+                     counter_name(index), last_read_edge, data));
+      wait_cycles(2);
+      write_register(ADDR_CTRL, 32'h3);
+    end
+    if (core_release_edge != core_reset_edge + 4)
+      fail($sformatf("core reset sampled low from edge %0d to %0d", core_reset_edge, core_release_edge - 1));
+    if (cleared_reads < 2 || first_reads < 1)
+      fail($sformatf("%0d reads inside a core reset, %0d at its first counting edge", cleared_reads, first_reads));
+
+    // clear right after a core reset
+    wait_uncommitted();
+    wait_counting(COUNT_SRC_WAIT);
+    core_reset(4);
+    write_register(ADDR_CNT_CTRL, 32'h1);
+    write_register(ADDR_CTRL, 32'h3);
+    check_counters();
+
+    // clears whose first clk edge falls before, in and at the end of a core reset, with idle streams that
+    // wait at every edge; a clear at the reset's last edge must not clear again at the edge after it
+    wait_uncommitted();
+    dbk_gap = 100;
+    src_gap = 100;
+    for (int delay = -6; delay < 2; delay++) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        logic [1:0] write_resp;
+        bit write_abandoned;
+        wait_cycles(100);
+        @(posedge reg_clk);
+        if (parity == 1)
+          @(posedge clk);
+        fork
+          begin
+            repeat (delay < 0 ? -delay : 0) @(negedge clk);
+            core_reset(4);
+          end
+          begin
+            repeat (delay > 0 ? delay : 0) @(negedge clk);
+            axi_write(ADDR_CNT_CTRL, 32'h1, 4'hf, 0, write_resp, write_abandoned);
+          end
+        join
+        note($sformatf("core reset sampled from edge %0d, clear at edge %0d", core_reset_edge, clear_edge));
+        if (clear_edge == core_release_edge)
+          clears_at_release++;
+        wait_cycles(4);
+        check_counters();
+      end
+    end
+    if (clears_at_release == 0)
+      fail("no clear had its first clk edge at the last edge of a core reset");
+    write_register(ADDR_CTRL, 32'h3);
+    dbk_gap = 30;
+    src_gap = 30;
+    traffic_on = 0;
+  endtask
+
+  // register resets in mid-count
+  task automatic counters_register_reset_checks();
+    logic [31:0] data;
+    logic [31:0] held [COUNTERS];
+    counters_phase(150000);
+    dbk_gap = 30;
+    src_gap = 30;
+    res_stall = 50;
+    counters_start(16'd1400);
+    start_traffic(1);
+    wait_transfers(2);
+
+    // counts kept by a register reset
+    wait_uncommitted();
+    wait_counting(COUNT_STALL);
+    wait_counting(COUNT_INTERVAL);
+    for (int index = 0; index < COUNTERS; index++)
+      read_counter(index, held[index]);
+    register_reset(3);
+    read_counter(COUNT_STALL, data);
+    if (data < held[COUNT_STALL])
+      fail($sformatf("RES_STALL reads 0x%08h after a register reset, 0x%08h before", data, held[COUNT_STALL]));
+    for (int index = 0; index < COUNTERS; index++) begin
+      read_counter(index, data);
+      if (data == 0 || data < held[index])
+        fail($sformatf("%s reads 0x%08h after a register reset, 0x%08h before", counter_name(index), data,
+                       held[index]));
+    end
+
+    // waits stop with enable
+    read_counter(COUNT_DBK_WAIT, held[COUNT_DBK_WAIT]);
+    read_counter(COUNT_SRC_WAIT, held[COUNT_SRC_WAIT]);
+    wait_cycles(1500);
+    expect_counter(COUNT_DBK_WAIT, held[COUNT_DBK_WAIT], "enable at 0 after a register reset");
+    expect_counter(COUNT_SRC_WAIT, held[COUNT_SRC_WAIT], "enable at 0 after a register reset");
+    write_register(ADDR_CTRL, 32'h3);
+
+    // clear right after a register reset
+    wait_uncommitted();
+    wait_counting(COUNT_DBK_WAIT);
+    register_reset(3);
+    clear_counters();
+    check_counters();
+    write_register(ADDR_CTRL, 32'h3);
+  endtask
+
+  // A register reset in each cycle of a clear, in each order of address and data. A clear whose address and
+  // data were both taken before the reset's first edge clears without a response, and one still waiting for
+  // either clears nothing.
+  task automatic counters_reset_write_checks();
+    int answered = 0;
+    int cut = 0;
+    int dropped = 0;
+    for (int order = 0; order < 3; order++) begin
+      for (int offset = -2; offset < 8; offset++) begin
+        logic [1:0] resp;
+        bit abandoned;
+        int responses = clears - cut_clears;
+        int cut_before = cut_clears;
+        wait_uncommitted();
+        wait_counting(COUNT_DBK_WAIT);
+        wait_counting(COUNT_SRC_WAIT);
+        fork
+          begin
+            repeat (offset < 0 ? -offset : 0) @(posedge clk);
+            axi_write(ADDR_CNT_CTRL, 32'h1, 4'hf, order, resp, abandoned);
+          end
+          begin
+            repeat (offset > 0 ? offset : 0) @(posedge clk);
+            register_reset(3);
+          end
+        join
+        note($sformatf("register reset %0d clk edges from a clear in order %0d: %0d responses, %0d cut clears",
+                       offset, order, clears - cut_clears - responses, cut_clears - cut_before));
+        if (cut_clears != cut_before) begin
+          if (!abandoned)
+            fail("a clear cut by a register reset was answered");
+          cut++;
+        end else if (clears - cut_clears != responses) begin
+          answered++;
+        end else begin
+          if (!abandoned)
+            fail("a clear that cleared nothing was answered");
+          dropped++;
+        end
+        check_counters();
+        write_register(ADDR_CTRL, 32'h3);
+      end
+    end
+    if (answered == 0 || cut == 0 || dropped == 0)
+      fail($sformatf("register resets around a clear: %0d after its response, %0d cutting it, %0d before it was taken",
+                     answered, cut, dropped));
+    traffic_on = 0;
+  endtask
+
   task automatic run_test();
     case (test)
       "workload": test_workload();
