--- a/rtl/candidate_sched.sv
+++ b/rtl/candidate_sched.sv
@@ -131,6 +131,7 @@
   strength_t neighbour;
   logic neighbour_found;
   desc_t next_desc;
+  logic sb_copied;
 
   // band row of the shadow set
   assign luma_pairs = shadow.band[band].luma;
@@ -203,6 +204,7 @@
         S_IDLE: begin
           if (start_ok) begin
             sb_desc <= next_desc;
+            sb_copied <= copy_config;
             if (copy_config || !st_wait_commit) begin
               st_busy <= 1'b1;
               state <= S_PREPARE;
@@ -445,8 +447,8 @@
   end
 
   // result summary
-  assign sum_header = {4'd0, 2'd0, var_stat_q, 3'd0, short_list, band, refine_count, chroma_count, luma_count_q,
-                       1'b0, sb_desc.sb_row, sb_desc.sb_col, sb_desc.seq};
+  assign sum_header = {4'd0, 2'd0, var_stat_q, 2'd0, sb_copied, short_list, band, refine_count, chroma_count,
+                       luma_count_q, 1'b0, sb_desc.sb_row, sb_desc.sb_col, sb_desc.seq};
   assign sum_final = {4'd4, 37'd0, best_chroma_index, best_luma_index, best_luma_refined, 2'd0,
                       chroma_pairs[best_chroma_index[1:0]].sec, chroma_pairs[best_chroma_index[1:0]].pri, 2'd0,
                       best_luma_pair.sec, best_luma_pair.pri};
