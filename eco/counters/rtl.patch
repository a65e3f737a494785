--- a/rtl/axil_regfile.sv
+++ b/rtl/axil_regfile.sv
@@ -33,7 +33,8 @@
   input [2:0] st_error,
   input [15:0] st_scored,
   input [15:0] st_dropped,
-  output logic [2:0] err_clear
+  output logic [2:0] err_clear,
+  output logic perf_clear
 );
 
   localparam logic [31:0] ID_VALUE = 32'h43444546;
@@ -249,8 +250,10 @@
       cfg_enable <= 1'b0;
       cfg_commit <= 1'b0;
       err_clear <= '0;
+      perf_clear <= 1'b0;
     end else begin
       err_clear <= '0;
+      perf_clear <= 1'b0;
       if (write_apply && write_addr[11:2] == 10'h001) begin
         cfg_enable <= write_value[0];
       end
@@ -262,6 +265,9 @@
       if (write_apply && write_addr[11:2] == 10'h003 && write_strb[0]) begin
         err_clear <= write_data[2:0];
       end
+      if (write_apply && write_addr[11:2] == 10'h010 && write_strb[0] && write_data[0]) begin
+        perf_clear <= 1'b1;
+      end
     end
   end
 
--- a/rtl/cdef_search.sv
+++ b/rtl/cdef_search.sv
@@ -355,6 +355,7 @@
   logic [4*32-1:0] sum_refine_total;
   logic [4*6-1:0] sum_refine_pair;
   logic [2:0] err_clear;
+  logic perf_clear;
   logic st_busy;
   logic st_wait_commit;
   logic [2:0] st_error;
@@ -417,6 +418,9 @@
   );
 
   // register file
+  logic [31:0] regs_rdata;
+  logic [31:0] counter_rdata;
+
   axil_regfile u_regs (
     .reg_clk(reg_clk),
     .reg_rst_n(reg_rst_n),
@@ -436,7 +440,7 @@
     .axil_araddr(axil_araddr),
     .axil_rvalid(axil_rvalid),
     .axil_rready(axil_rready),
-    .axil_rdata(axil_rdata),
+    .axil_rdata(regs_rdata),
     .axil_rresp(axil_rresp),
     .cfg_pending(cfg_pending),
     .cfg_commit(cfg_commit),
@@ -447,7 +451,8 @@
     .st_error(st_error),
     .st_scored(st_scored),
     .st_dropped(st_dropped),
-    .err_clear(err_clear)
+    .err_clear(err_clear),
+    .perf_clear(perf_clear)
   );
 
   // result stream
@@ -475,6 +480,30 @@
     .res_last(res_last)
   );
 
+  // performance counters
+  perf_counters u_counters (
+    .clk(clk),
+    .reg_clk(reg_clk),
+    .rst_n_q(rst_n_q),
+    .reg_rst_n_q(reg_rst_n_q),
+    .scan_en(scan_en),
+    .dbk_valid(dbk_valid),
+    .dbk_ready(dbk_ready),
+    .src_valid(src_valid),
+    .src_ready(src_ready),
+    .res_valid(res_valid),
+    .res_ready(res_ready),
+    .res_last(res_last),
+    .cfg_enable(cfg_enable),
+    .perf_clear(perf_clear),
+    .ar_fire(axil_arvalid & axil_arready),
+    .araddr(axil_araddr),
+    .read_data(counter_rdata)
+  );
+
+  // the register file reads 0 at the counter addresses and the counters 0 elsewhere
+  assign axil_rdata = regs_rdata | counter_rdata;
+
   // scan chains are stitched after placement
   assign scan_out = '0;
 
--- a/rtl/perf_counters.sv
+++ b/rtl/perf_counters.sv
@@ -0,0 +1,129 @@
+module perf_counters (
+  input clk,
+  input reg_clk,
+  input rst_n_q,
+  input reg_rst_n_q,
+  input scan_en,
+
+  input dbk_valid,
+  input dbk_ready,
+  input src_valid,
+  input src_ready,
+  input res_valid,
+  input res_ready,
+  input res_last,
+  input cfg_enable,
+  input perf_clear,
+
+  input ar_fire,
+  input [11:0] araddr,
+  output logic [31:0] read_data
+);
+
+  localparam logic [31:0] ALL_ONES = '1;
+
+  logic clear_seen;
+  logic clear;
+  logic res_end;
+  logic dbk_wait_event;
+  logic src_wait_event;
+  logic stall_event;
+
+  logic [31:0] since_last;
+  logic interval_armed;
+  logic above_max;
+  logic [31:0] interval;
+  logic [31:0] interval_max;
+  logic [31:0] stall_count;
+  logic [31:0] dbk_wait;
+  logic [31:0] src_wait;
+
+  // events at this edge
+  assign clear = perf_clear & ~clear_seen;
+  assign res_end = res_valid & res_ready & res_last;
+  assign stall_event = res_valid & ~res_ready;
+  assign dbk_wait_event = dbk_ready & ~dbk_valid & cfg_enable;
+  assign src_wait_event = src_ready & ~src_valid & cfg_enable;
+
+  // not reset, so that a clear pulse that ends a core reset still clears once and only once
+  always_ff @(posedge clk) begin
+    clear_seen <= perf_clear;
+  end
+
+  // event counts
+  always_ff @(posedge clk) begin
+    if (!rst_n_q || clear) begin
+      stall_count <= '0;
+      dbk_wait <= '0;
+      src_wait <= '0;
+    end else begin
+      if (stall_event && stall_count != ALL_ONES) begin
+        stall_count <= stall_count + 32'd1;
+      end
+      if (dbk_wait_event && dbk_wait != ALL_ONES) begin
+        dbk_wait <= dbk_wait + 32'd1;
+      end
+      if (src_wait_event && src_wait != ALL_ONES) begin
+        src_wait <= src_wait + 32'd1;
+      end
+    end
+  end
+
+  // since_last is 1 after a res_last transfer, so that it holds the interval at the next one
+  // and no adder stands in front of the interval registers. above_max is since_last >
+  // interval_max, kept up edge by edge with an equality, since a magnitude compare of the two
+  // does not fit in front of the maximum's register.
+  always_ff @(posedge clk) begin
+    if (!rst_n_q || clear) begin
+      since_last <= '0;
+      interval_armed <= 1'b0;
+      above_max <= 1'b0;
+    end else if (res_end) begin
+      since_last <= 32'd1;
+      interval_armed <= 1'b1;
+      above_max <= ~interval_armed;
+    end else if (since_last != ALL_ONES) begin
+      since_last <= since_last + 32'd1;
+      if (since_last == interval_max) begin
+        above_max <= 1'b1;
+      end
+    end
+  end
+
+  // interval registers change once a superblock, so they get a gate of their own
+  logic gate_interval;
+  logic clk_interval;
+
+  assign gate_interval = ~rst_n_q | clear | res_end;
+
+  clock_gate u_gate_interval (.clk(clk), .enable(gate_interval), .test_enable(scan_en), .gated_clk(clk_interval));
+
+  always_ff @(posedge clk_interval) begin
+    if (!rst_n_q || clear) begin
+      interval <= '0;
+      interval_max <= '0;
+    end else if (res_end && interval_armed) begin
+      interval <= since_last;
+      if (above_max) begin
+        interval_max <= since_last;
+      end
+    end
+  end
+
+  // read data, zero outside the counters
+  always_ff @(posedge reg_clk) begin
+    if (!reg_rst_n_q) begin
+      read_data <= '0;
+    end else if (ar_fire) begin
+      case (araddr[11:2])
+        10'h011: read_data <= interval;
+        10'h012: read_data <= interval_max;
+        10'h013: read_data <= stall_count;
+        10'h014: read_data <= dbk_wait;
+        10'h015: read_data <= src_wait;
+        default: read_data <= '0;
+      endcase
+    end
+  end
+
+endmodule
