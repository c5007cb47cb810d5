--- a/rtl/dpp_scorer.sv
+++ b/rtl/dpp_scorer.sv
@@ -48,7 +48,7 @@
   // ELIGIBILITY
   logic eligible;
 
-  assign eligible = word_valid & build_mode & word[DEPTH_WRITE_BIT] & ({1'b0, bin} < bin_count);
+  assign eligible = word_valid & build_mode & word[DEPTH_WRITE_BIT] & !word[DISCARD_BIT] & ({1'b0, bin} < bin_count);
 
   // STAGE 1: DIFFERENCES AND FARTHEST DEPTH
   logic               stage1_clk;
