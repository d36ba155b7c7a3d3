--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -258,8 +258,10 @@
     logic [31:0] status_word;
     logic [31:0] config_word;
     logic [31:0] result_word;
+    logic flagged;
 
-    assign status_word = {7'd0, results_valid[n], lane_word[n], lane_pass[n], 5'd0, lane_state[n]};
+    assign flagged = results_valid[n] && lane_flags[n] != '0;
+    assign status_word = {6'd0, flagged, results_valid[n], lane_word[n], lane_pass[n], 5'd0, lane_state[n]};
     assign config_word = {cfg_stats_first[n], cfg_last_pass[n], 3'd0, cfg_update[n], 1'b0, cfg_cursor[n], 3'd0, cfg_shift[n]};
 
     always_comb begin
