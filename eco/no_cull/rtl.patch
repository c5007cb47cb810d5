diff --git a/rtl/dpp_control.sv b/rtl/dpp_control.sv
index 8167b34..41b247d 100644
--- a/rtl/dpp_control.sv
+++ b/rtl/dpp_control.sv
@@ -18,6 +18,7 @@ module dpp_control
   output logic         phase,
   output logic [15:0]  reciprocal,
   output logic         map_valid,
+  output logic         no_cull,
 
   output logic         clear_active,
   output logic [6:0]   clear_address,
@@ -73,6 +74,11 @@ module dpp_control
   assign test_begin  = take & (opcode == OP_TEST_BEGIN);
   assign test_end    = take & (opcode == OP_TEST_END) & (state == STATE_TEST);
 
+  // NO_CULL of TEST_BEGIN shares bit 4 with the low bit of the bin count field.
+  logic packet_no_cull;
+
+  assign packet_no_cull = packet_count[NO_CULL_BIT - COUNT_LSB];
+
   // PASS STATE
   // No packet can be pending in CLEAR or RASTER because both hold the input,
   // so the packet decode needs no term for those states.
@@ -81,6 +87,7 @@ module dpp_control
       state         <= STATE_IDLE;
       pending       <= 1'b0;
       map_valid     <= 1'b0;
+      no_cull       <= 1'b0;
       clear_active  <= 1'b0;
       clear_address <= 7'd0;
       raster_start  <= 1'b0;
@@ -96,12 +103,14 @@ module dpp_control
       if (build_begin) begin
         state         <= STATE_CLEAR;
         map_valid     <= 1'b0;
+        no_cull       <= 1'b0;
         clear_active  <= 1'b1;
         clear_address <= 7'd0;
       end else if (build_end) begin
         state <= STATE_RASTER;
       end else if (test_begin) begin
-        state <= STATE_TEST;
+        state   <= STATE_TEST;
+        no_cull <= packet_no_cull;
       end else if (test_end) begin
         state <= STATE_IDLE;
       end else if (clear_active) begin
diff --git a/rtl/dpp_pkg.sv b/rtl/dpp_pkg.sv
index e6d168d..6575c0e 100644
--- a/rtl/dpp_pkg.sv
+++ b/rtl/dpp_pkg.sv
@@ -27,6 +27,7 @@ package dpp_pkg;
   localparam int COUNT_LSB     = 4;   // 10 bits
   localparam int ROW_WIDTH_LSB = 14;  // 6 bits
   localparam int PHASE_BIT     = 20;
+  localparam int NO_CULL_BIT   = 4;   // TEST_BEGIN
 
   // OCCLUDER RECORD
   localparam int RECORD_BITS   = 112; // x0 y0 x1 y1 x2 y2 zfar
diff --git a/rtl/dpp_tester.sv b/rtl/dpp_tester.sv
index f6bda29..a5a0eb3 100644
--- a/rtl/dpp_tester.sv
+++ b/rtl/dpp_tester.sv
@@ -15,6 +15,7 @@ module dpp_tester
   input  logic         phase,
   input  logic [15:0]  reciprocal,
   input  logic         map_valid,
+  input  logic         no_cull,
 
   output logic         read_valid,
   output logic [8:0]   read_bin,
@@ -124,7 +125,7 @@ module dpp_tester
     stage1_y_low    <= y_low;
     stage1_y_high   <= y_high;
     stage1_row      <= row;
-    stage1_eligible <= word[DEPTH_TEST_BIT] & ({1'b0, bin} < bin_count) & map_valid;
+    stage1_eligible <= word[DEPTH_TEST_BIT] & ({1'b0, bin} < bin_count) & map_valid & !no_cull;
     stage1_id       <= word[ID_LSB +: 16];
     stage1_bin      <= bin;
   end
diff --git a/rtl/hayange_dpp.sv b/rtl/hayange_dpp.sv
index ab3f493..14a7155 100644
--- a/rtl/hayange_dpp.sv
+++ b/rtl/hayange_dpp.sv
@@ -59,6 +59,7 @@ module hayange_dpp #(
   logic        phase;
   logic [15:0] reciprocal;
   logic        map_valid;
+  logic        no_cull;
   logic        clear_active;
   logic [6:0]  clear_address;
   logic        raster_start;
@@ -82,6 +83,7 @@ module hayange_dpp #(
     .phase         (phase),
     .reciprocal    (reciprocal),
     .map_valid     (map_valid),
+    .no_cull       (no_cull),
     .clear_active  (clear_active),
     .clear_address (clear_address),
     .raster_start  (raster_start),
@@ -220,6 +222,7 @@ module hayange_dpp #(
     .phase        (phase),
     .reciprocal   (reciprocal),
     .map_valid    (map_valid),
+    .no_cull      (no_cull),
     .read_valid   (depth_read),
     .read_bin     (depth_read_bin),
     .depths       (depths),
