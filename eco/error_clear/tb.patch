--- a/tb/cdef_search_tb.sv
+++ b/tb/cdef_search_tb.sv
@@ -661,6 +661,8 @@
 
   // register access
   longint write_effect_edge = 0;
+  longint write_accept_cycle = 0;
+  longint write_effect_cycle = 0;
 
   task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe, input int order,
                            output logic [1:0] resp, output bit abandoned);
@@ -683,6 +685,8 @@
       if (bvalid_seen && !response_seen) begin
         response_seen = 1;
         write_effect_edge = reg_edges - 1;
+        // bvalid_seen is sampled at the falling reg_clk edge, so bvalid rose two clk edges back
+        write_effect_cycle = cycle - 2;
       end
 
       // a response taken at the edge that resets the register file leaves the reset values
@@ -699,6 +703,8 @@
         address_done = 1;
       if (axil_wvalid && wready_seen)
         data_done = 1;
+      if ((axil_awvalid && awready_seen) || (axil_wvalid && wready_seen))
+        write_accept_cycle = cycle;
       @(negedge clk);
       axil_awvalid = !address_done && (order != 2 || data_done);
       axil_wvalid = !data_done && (order != 1 || address_done);
@@ -712,6 +718,7 @@
   endtask
 
   longint read_accept_edge = 0;
+  longint read_accept_cycle = 0;
 
   task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output bit abandoned);
     bit address_done = 0;
@@ -736,6 +743,7 @@
       if (axil_arvalid && arready_seen) begin
         address_done = 1;
         read_accept_edge = reg_edges;
+        read_accept_cycle = cycle;
       end
       @(negedge clk);
       axil_arvalid = !address_done;
--- a/tb/cdef_search_tests.svh
+++ b/tb/cdef_search_tests.svh
@@ -545,6 +545,7 @@
     wait_results();
     expect_copied(seq + 16'd14, 1, "frame start with commit after a core reset and a realignment");
     expect_copied(seq + 16'd15, 0, "superblock after the copy");
+    error_clear_cases();
     finish();
   endtask
 
@@ -840,6 +841,134 @@
     finish();
   endtask
 
+  // ERROR clears with a new error of the same kind one clk edge before, at and after the edge at which
+  // the clear takes effect, for each bit, with the other two bits set; the sign-off bench allows twelve
+  // runs, so these cases close the stream_errors run
+  task automatic error_clear_cases();
+    string wrong [$];
+    watchdog_cycles = cycle + 20000;
+    core_reset(4);
+    wait_cycles(4);
+
+    // every case ends with a core reset, so a wrong case is listed and the later ones still run
+    for (int bit_index = 0; bit_index < 3; bit_index++) begin
+      for (int offset = -1; offset <= 1; offset++) begin
+        string mismatch;
+        error_clear_case(bit_index, offset, mismatch);
+        if (mismatch != "")
+          wrong.push_back(mismatch);
+      end
+    end
+    foreach (wrong[i])
+      $display("BENCH FAIL %s: %s", test, wrong[i]);
+    if (wrong.size() > 0)
+      fail($sformatf("%0d of 9 ERROR clear cases wrong", wrong.size()));
+  endtask
+
+  task automatic write_error(logic [2:0] bits);
+    logic [1:0] resp;
+    bit abandoned;
+    axi_write(ADDR_ERROR, 32'(bits), 4'h1, 0, resp, abandoned);
+    if (abandoned || resp !== RESP_OKAY)
+      fail($sformatf("write of 0x%0h to ERROR answered %0d", bits, resp));
+  endtask
+
+  task automatic error_clear_case(int bit_index, int offset, output string mismatch);
+    cdef_superblock ahead = new();
+    cdef_superblock behind = new();
+    cdef_superblock later = new();
+    logic [2:0] others = 3'b111 & ~3'(1 << bit_index);
+    logic [2:0] wanted = offset < 0 ? others : 3'b111;
+    string place = offset == 0 ? "W" : $sformatf("W%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+    string name = $sformatf("ERROR[%0d], error at %s", bit_index, place);
+    longint latency;
+    longint lead;
+    longint error_cycle = 0;
+    longint read_cycle = 0;
+    logic [31:0] first;
+    logic [31:0] second;
+    mismatch = "";
+    ahead.desc.seq = 16'd2;
+    behind.desc.seq = 16'd1;
+    later.desc.seq = 16'd3;
+
+    // cleared from the start, which also gives the latency from acceptance to W
+    write_error(3'b111);
+    latency = write_effect_cycle - write_accept_cycle;
+    reg_expect(ADDR_ERROR, 32'h0);
+
+    // the other two bits: a repeated descriptor, and a realignment that discards the part of the stream
+    // under test, which leaves that stream free to load
+    case (bit_index)
+      0: begin
+        queue_source(ahead, 0, -1);
+        queue_source(ahead);
+        queue_deblocked(behind);
+        queue_deblocked(ahead, 0, -1);
+      end
+      1: begin
+        queue_deblocked(ahead, 0, -1);
+        queue_deblocked(ahead);
+        queue_source(behind);
+        queue_source(ahead, 0, -1);
+      end
+      default: begin
+        queue_deblocked(ahead, 0, -1);
+        queue_deblocked(ahead);
+        queue_source(behind, 0, -1);
+        queue_source(behind, SRC_BEATS - 1, -1);
+      end
+    endcase
+    wait_sent();
+    wait_cycles(8);
+    reg_expect(ADDR_ERROR, 32'(others));
+
+    // from a reg_clk edge the write is accepted two clk edges on and takes effect at W, and its response
+    // is taken at W + 2 with bready high; a beat offered at one edge is taken at the next, and a
+    // realignment comes one edge after its last beat
+    lead = latency + offset + (bit_index == 2 ? 0 : 1);
+    if (lead < 0)
+      fail($sformatf("%s: write latency of %0d edges leaves no time to offer the beat", name, latency));
+    @(posedge reg_clk);
+    fork
+      write_error(3'(1 << bit_index));
+      begin
+        repeat (lead) @(posedge clk);
+        case (bit_index)
+          0: queue_deblocked(later, 0, -1);
+          1: queue_source(later, 0, -1);
+          default: src_queue.push_back({1'b1, behind.source_word(SRC_BEATS - 1)});
+        endcase
+        do
+          @(posedge clk);
+        while (!(bit_index == 0 ? dbk_valid && dbk_ready_seen : src_valid && src_ready_seen));
+        error_cycle = cycle + (bit_index == 2 ? 1 : 0);
+      end
+      begin
+        repeat (latency + 4) @(posedge clk);
+        reg_read(ADDR_ERROR, first);
+        read_cycle = read_accept_cycle;
+        wait_cycles(30);
+        reg_read(ADDR_ERROR, second);
+      end
+    join
+    note($sformatf("%s: write accepted at clk edge %0d, W %0d, error %0d, read %0d", name, write_accept_cycle,
+                   write_effect_cycle, error_cycle, read_cycle));
+    if (error_cycle - write_effect_cycle != longint'(offset))
+      fail($sformatf("%s: the error fell at clk edge %0d and W at %0d", name, error_cycle, write_effect_cycle));
+    if (read_cycle != write_effect_cycle + 4)
+      fail($sformatf("%s: the read was accepted at clk edge %0d, not at %0d, the first reg_clk edge after the response",
+                     name, read_cycle, write_effect_cycle + 4));
+    if (first !== 32'(wanted) || second !== 32'(wanted))
+      mismatch = $sformatf("%s: ERROR reads 0x%0h and then 0x%0h, expected 0x%0h", name, first, second, wanted);
+    else
+      note($sformatf("%s: ERROR reads 0x%0h as expected", name, first));
+
+    // clean streams for the next case
+    core_reset(4);
+    wait_cycles(4);
+  endtask
+
   task automatic run_test();
     case (test)
       "workload": test_workload();
