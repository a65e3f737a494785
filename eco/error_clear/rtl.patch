--- a/rtl/candidate_sched.sv
+++ b/rtl/candidate_sched.sv
@@ -23,6 +23,7 @@
   output logic [2:0] cmd_damping,
   output logic cmd_set,
   input cmd_idle,
+  input window_read,
 
   output logic ds_start,
   output logic [63:0] score_mask,
@@ -468,6 +469,18 @@
   assign gate_lanes = ~rst_n_q | (in_flight != 3'd0);
   assign gate_accum = ~rst_n_q | (in_flight != 3'd0);
 
+  // A clear pulse from the register clock is high at two clk edges. It acts at the first only,
+  // so that an error registered at the edge of the write is kept. No reset: a clear that spans
+  // the end of a core reset must not act again after it.
+  logic [2:0] err_clear_seen;
+  logic [2:0] err_clear_first;
+
+  always_ff @(posedge clk) begin
+    err_clear_seen <= err_clear;
+  end
+
+  assign err_clear_first = err_clear & ~err_clear_seen;
+
   // status
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
@@ -475,7 +488,7 @@
       st_scored <= '0;
       st_dropped <= '0;
     end else begin
-      st_error <= (st_error & ~err_clear) | {realign_drop, src_count_err, dbk_count_err};
+      st_error <= (st_error & ~err_clear_first) | {realign_drop, src_count_err, dbk_count_err};
       if (state == S_HANDOFF && sum_ready) begin
         st_scored <= st_scored + 16'd1;
       end
@@ -497,11 +510,13 @@
     else $error("best chroma total not selected in one cycle");
 
   // refinement turnaround
+  // refine_done is sampled one edge after the final total is registered (E0). The next pass's
+  // first window read enable must be registered by E6, so that it is sampled here at E7.
   assert property (@(posedge clk) disable iff (!rst_n_q)
-    $past(refine_done && rst_n_q, 6) && $past(rst_n_q, 5) && $past(rst_n_q, 4) && $past(rst_n_q, 3)
-      && $past(rst_n_q, 2) && $past(rst_n_q, 1) |-> cmd_start || $past(cmd_start, 1) || $past(cmd_start, 2)
-      || $past(cmd_start, 3) || $past(cmd_start, 4) || $past(cmd_start, 5)
-      || (state != S_REFINE_PICK && state != S_REFINE_RUN))
-    else $error("next refinement pass not started within six cycles");
+    $past(refine_done && rst_n_q, 6) && $past(rst_n_q, 5) && $past(rst_n_q, 4) && $past(rst_n_q, 3)
+      && $past(rst_n_q, 2) && $past(rst_n_q, 1) |-> window_read || $past(window_read, 1)
+      || $past(window_read, 2) || $past(window_read, 3) || $past(window_read, 4) || $past(window_read, 5)
+      || (state != S_REFINE_PICK && state != S_REFINE_RUN))
+    else $error("first window read of the next refinement pass not within six cycles");
 
 endmodule
--- a/rtl/cdef_search.sv
+++ b/rtl/cdef_search.sv
@@ -381,6 +381,7 @@
     .cmd_damping(cmd_damping),
     .cmd_set(cmd_set),
     .cmd_idle(cmd_idle),
+    .window_read(|dbk_rd_ce),
     .ds_start(ds_start),
     .score_mask(score_mask),
     .var_stat(var_stat),
