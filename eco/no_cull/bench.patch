--- a/design.json
+++ b/design.json
@@ -36,6 +36,7 @@
     "files": [
       "tb/dpp_model_pkg.sv",
       "tests/cases/discard_occluder.sv",
+      "tests/cases/no_cull.sv",
       "tb/hayange_dpp_tb.sv"
     ],
     "inc": [],
--- a/tb/dpp_model_pkg.sv
+++ b/tb/dpp_model_pkg.sv
@@ -8,6 +8,7 @@
   localparam int DEPTH_WRITE_BIT = 170;
   localparam int DEPTH_TEST_BIT  = 171;
   localparam int DISCARD_BIT     = 172;
+  localparam int NO_CULL_BIT     = 4;     // TEST_BEGIN
 
   localparam logic [3:0] OP_BUILD_BEGIN = 4'd1;
   localparam logic [3:0] OP_BUILD_END   = 4'd2;
@@ -84,6 +85,12 @@
     return w;
   endfunction
 
+  function automatic word_t test_begin(bit no_cull);
+    word_t w = packet(OP_TEST_BEGIN);
+    w[NO_CULL_BIT] = no_cull;
+    return w;
+  endfunction
+
   function automatic bit build_begin_valid(word_t w);
     /* verilator no_inline_task */
     int count = int'(w[13:4]);
@@ -263,12 +270,13 @@
     return mask;
   endfunction
 
-  function automatic bit cull(word_t w, bit map_valid, int count, int width, bit phase, depths_t depths);
+  function automatic bit cull(word_t w, bit map_valid, bit no_cull, int count, int width, bit phase,
+                              depths_t depths);
     /* verilator no_inline_task */
     int bin = bin_of(w);
     logic [15:0] mask;
     logic [15:0] znear = znear_of(w);
-    if (!w[DEPTH_TEST_BIT] || !map_valid || bin >= count) return 1'b0;
+    if (!w[DEPTH_TEST_BIT] || !map_valid || no_cull || bin >= count) return 1'b0;
     mask = touch_mask(w, global_column(bin, width, phase), local_row(bin, width));
     if (mask == 0) return 1'b0;
     for (int b = 0; b < 16; b++)
--- a/tb/hayange_dpp_tb.sv
+++ b/tb/hayange_dpp_tb.sv
@@ -10,6 +10,7 @@
   localparam int WATCHDOG_CYCLES = 400000;
   localparam int RASTER_LATENCY  = 22;   // six-edge drain plus the raster's 16
   localparam int SETTLE_CYCLES   = 12;
+  localparam int NO_CULL_PERCENT = 40;   // random TEST_BEGIN packets with NO_CULL set
 
   // Only the raster-8 build defines BENCH_RASTER_WIDTH. The signed-off bench
   // must not override a parameter, so it runs the design's own width.
@@ -82,6 +83,7 @@
     int       width;
     bit       phase;
     bit       map_valid;
+    bit       no_cull;
     scores_t  scores  [MAX_BINS];
     records_t records [MAX_BINS];
     depths_t  depths  [MAX_BINS];
@@ -92,6 +94,7 @@
       width = 1;
       phase = 1'b0;
       map_valid = 1'b0;
+      no_cull = 1'b0;
     endfunction
 
     function int column(int bin);
@@ -115,6 +118,7 @@
           width = int'(word[19:14]);
           phase = word[20];
           map_valid = 1'b0;
+          no_cull = 1'b0;
           for (int bin = 0; bin < MAX_BINS; bin++) scores[bin] = '0;
           state = BUILD;
           return 1;
@@ -127,7 +131,10 @@
           state = IDLE;
           return 2;
         end
-        OP_TEST_BEGIN: state = TEST;
+        OP_TEST_BEGIN: begin
+          state = TEST;
+          no_cull = word[NO_CULL_BIT];
+        end
         OP_TEST_END: if (state == TEST) state = IDLE;
         default: ;
       endcase
@@ -145,7 +152,12 @@
     endfunction
 
     function bit culled(word_t word);
-      return cull(word, map_valid, count, width, phase, depths[bin_of(word)]);
+      return cull(word, map_valid, no_cull, count, width, phase, depths[bin_of(word)]);
+    endfunction
+
+    // What the map alone decides, whatever the no-cull flag
+    function bit map_culls(word_t word);
+      return cull(word, map_valid, 1'b0, count, width, phase, depths[bin_of(word)]);
     endfunction
   endclass
 
@@ -370,6 +382,7 @@
       word_t noise = random_word();
       if (word[CONFIG_BIT]) begin
         if (word[3:0] == OP_BUILD_BEGIN) word[168:21] = noise[168:21];
+        else if (word[3:0] == OP_TEST_BEGIN) word[168:5] = noise[168:5];
         else word[168:4] = noise[168:4];
       end else begin
         word[DISCARD_BIT] = chance(50);
@@ -378,14 +391,21 @@
       return word;
     endfunction
 
+    function word_t random_test_begin(int no_cull_percent);
+      return test_begin(chance(no_cull_percent));
+    endfunction
+
     function word_t random_packet();
-      int pick = random_range(0, 9);
+      int    pick = random_range(0, 9);
+      word_t word;
       if (pick == 0) return with_noise(build_begin(0, random_range(0, 63), 1'b0));
       if (pick == 1) return with_noise(build_begin(random_range(513, 1023), random_range(1, 32), 1'b1));
       if (pick == 2) return with_noise(build_begin(random_range(1, 512), 0, 1'b0));
       if (pick == 3) return with_noise(build_begin(random_range(1, 512), random_range(33, 63), 1'b1));
       if (pick < 6) return with_noise(packet(random_range(0, 1) == 1 ? 4'd0 : 4'(random_range(5, 15))));
-      return with_noise(packet(4'(random_range(2, 4))));
+      word = packet(4'(random_range(2, 4)));
+      if (word[3:0] == OP_TEST_BEGIN) word[NO_CULL_BIT] = chance(NO_CULL_PERCENT);
+      return with_noise(word);
     endfunction
 
     // Reorders the stream in runs of one to three words, so pairs to one bin stay back to back.
@@ -480,6 +500,7 @@
   // STATISTICS
   int     verdicts;
   int     culled;
+  int     spared;            // verdicts a no-cull pass left visible that the map culls
   int     idle_pairs;
   int     resets;
   int     max_latency;
@@ -570,6 +591,7 @@
           fail($sformatf("pair accepted with %0d verdicts outstanding", expected.size() - 1));
         verdicts++;
         if (culled_now) culled++;
+        if (model.no_cull && model.map_culls(word)) spared++;
       end
       default: idle_pairs++;
     endcase
@@ -792,6 +814,14 @@
       send(packet(OP_TEST_END));
     endtask
 
+    // The same pairs in two passes on one map, the first with NO_CULL set
+    task no_cull_then_cull(int gap_percent);
+      send(test_begin(1'b1));
+      send_stream(gap_percent);
+      send(test_begin(1'b0));
+      send_stream(gap_percent);
+    endtask
+
     task random_frame();
       int width = stim.random_range(1, MAX_WIDTH);
       int count = stim.chance(10) ? MAX_BINS : stim.random_range(1, 96);
@@ -802,10 +832,15 @@
       send_stream(10);
       if (stim.chance(90)) send(packet(OP_BUILD_END));
       if (stim.chance(80)) begin
-        send(packet(OP_TEST_BEGIN));
         stim.test_bins(0, count - 1, 0, 3, stim.chance(30) ? 1 : 0);
         repeat (stim.random_range(0, 10)) stim.stream.push_back(stim.test_pair(stim.random_range(0, MAX_BINS - 1), 50));
-        send_stream(10);
+
+        if (stim.chance(35)) begin
+          no_cull_then_cull(10);
+        end else begin
+          send(stim.random_test_begin(NO_CULL_PERCENT));
+          send_stream(10);
+        end
         if (stim.chance(85)) send(packet(OP_TEST_END));
       end
     endtask
@@ -818,7 +853,7 @@
           0, 1, 2, 3: random_frame();
           4: send(stim.random_packet());
           5, 6: begin
-            send(packet(OP_TEST_BEGIN));
+            send(stim.random_test_begin(NO_CULL_PERCENT));
             stim.stream.delete();
             repeat (stim.random_range(5, 80)) stim.stream.push_back(stim.test_pair(stim.random_range(0, 127), 50));
             send_stream(10);
@@ -841,6 +876,12 @@
     task test_workload();
       int visible;
       int raster_per_bin;
+      int no_cull_rate;
+      int spared_before;
+      int verdicts_before;
+      int culled_before;
+      int pass_verdicts;
+      int pass_culled;
       stim.gen_width = 16;
       stim.gen_phase = 1'b0;
       stim.build_bins(0, MAX_BINS - 1, 1, 8, 1'b1);
@@ -850,15 +891,30 @@
       build_rate = 100 * pass_pairs / int'(pass_last_edge - pass_first_edge + 1);
       send(packet(OP_BUILD_END));
       stim.test_bins(0, MAX_BINS - 1, 3, 8, 0);
-      send(packet(OP_TEST_BEGIN));
+
+      // one NO_CULL pass, then the same pairs culled against the same map
+      send(test_begin(1'b1));
+      pass_pairs = 0;
+      spared_before = spared;
+      send_stream(0);
+      no_cull_rate = 100 * pass_pairs / int'(pass_last_edge - pass_first_edge + 1);
+      send(test_begin(1'b0));
       pass_pairs = 0;
+      verdicts_before = verdicts;
+      culled_before = culled;
       send_stream(0);
       test_rate = 100 * pass_pairs / int'(pass_last_edge - pass_first_edge + 1);
+      if (no_cull_rate < test_rate) test_rate = no_cull_rate;
       send(packet(OP_TEST_END));
       wait_drain();
-      visible = verdicts - culled;
-      if (culled * 5 < verdicts || visible * 5 < verdicts)
-        fail($sformatf("workload has %0d culled and %0d visible verdicts", culled, visible));
+      pass_verdicts = verdicts - verdicts_before;
+      pass_culled = culled - culled_before;
+      visible = pass_verdicts - pass_culled;
+      if (culled_before != 0 || spared - spared_before != pass_culled)
+        fail($sformatf("NO_CULL pass culled %0d and spared %0d pairs, the next pass culls %0d", culled_before,
+                       spared - spared_before, pass_culled));
+      if (pass_culled * 5 < pass_verdicts || visible * 5 < pass_verdicts)
+        fail($sformatf("workload has %0d culled and %0d visible verdicts", pass_culled, visible));
       $display("FIGURE build_rate_pct %0d", build_rate);
       $display("FIGURE test_rate_pct %0d", test_rate);
       $display("FIGURE verdict_latency_cycles %0d", max_latency);
@@ -971,11 +1027,39 @@
       wait_drain();
     endtask
 
+    // NO_CULL
+    // The map culls the hidden pair, and only a pass opened with NO_CULL set
+    // answers it visible.
+    task test_no_cull_case();
+      word_t       occluder = no_cull_case::occluder();
+      word_t       hidden = no_cull_case::hidden_pair();
+      int          gx = global_column(no_cull_case::BIN, no_cull_case::WIDTH, no_cull_case::PHASE);
+      int          gy = local_row(no_cull_case::BIN, no_cull_case::WIDTH);
+      logic [15:0] touched = touch_mask(hidden, gx, gy);
+
+      if (touched == 0 || (coverage(record_of(occluder), gx, gy) & touched) != touched
+          || znear_of(hidden) <= zfar_of(occluder))
+        fail("NO_CULL case does not hide its pair behind the occluder");
+
+      begin_frame(no_cull_case::COUNT, no_cull_case::WIDTH, no_cull_case::PHASE);
+      send(occluder);
+      send(packet(OP_BUILD_END));
+      for (int step = 0; step < no_cull_case::STEPS; step++) begin
+        send(no_cull_case::step_packet(step));
+        if (model.culled(hidden) != no_cull_case::HIDDEN_CULL[step])
+          fail($sformatf("model and NO_CULL case disagree on the cull after packet %0d", step));
+        send(hidden);
+      end
+      send(packet(OP_TEST_END));
+      wait_drain();
+    endtask
+
     task test_forward();
       int sequence_bins [16];
       int empty [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
       int ties [8] = '{30, 20, 20, 40, 0, 0, 0, 0};
       test_discard_case();
+      test_no_cull_case();
       for (int bin = 0; bin < MAX_BINS; bin++) next_block[bin] = 0;
       begin_frame(256, 8, 1'b1);
       run_pattern(5, 5, 2, empty, '{50, 15, 0, 0, 0, 0, 0, 0});
@@ -1309,6 +1393,7 @@
     endtask
 
     task test_reset_min();
+      int count;
       packet_gap_percent = 30;
       ready_mode = READY_RANDOM;
       ready_percent = stim.random_range(40, 100);
@@ -1316,10 +1401,15 @@
       raise_valid();
       reset_pulse(4);
       ready_mode = READY_HIGH;
-      standard_frame(stim.random_range(16, 96), stim.random_range(1, 32), stim.random_range(0, 1) == 1, 0);
+      count = stim.random_range(16, 96);
+      standard_frame(count, stim.random_range(1, 32), stim.random_range(0, 1) == 1, 0);
+      stim.test_bins(0, count - 1, 1, 3, 1);
+      no_cull_then_cull(0);
+      send(packet(OP_TEST_END));
     endtask
 
     task test_random();
+      int count;
       packet_gap_percent = 30;
       repeat (3) begin
         ready_mode = READY_RANDOM;
@@ -1329,7 +1419,11 @@
         reset_pulse(stim.random_range(4, 9));
       end
       ready_mode = READY_RANDOM;
-      standard_frame(stim.random_range(16, 96), stim.random_range(1, 32), stim.random_range(0, 1) == 1, 10);
+      count = stim.random_range(16, 96);
+      standard_frame(count, stim.random_range(1, 32), stim.random_range(0, 1) == 1, 10);
+      stim.test_bins(0, count - 1, 1, 3, 1);
+      no_cull_then_cull(10);
+      send(packet(OP_TEST_END));
     endtask
 
     // CONFIGURATION PACKETS
@@ -1340,6 +1434,7 @@
     task test_config();
       word_t ignored [$];
       int    culled_before;
+      int    spared_before;
 
       packet_gap_percent = 50;
       ignored.push_back(build_begin(0, 8, 1'b0));
@@ -1389,6 +1484,24 @@
       repeat (5) stim.stream.push_back(stim.test_pair(stim.random_range(0, 63), 50));
       send_stream(0);
 
+      // NO_CULL held through ignored packets, then cleared on the same map
+      send_noisy(test_begin(1'b1));
+      culled_before = culled;
+      spared_before = spared;
+      stim.test_bins(0, 63, 2, 4, 2);
+      foreach (ignored[k]) stim.stream.insert(stim.random_range(0, stim.stream.size()), ignored[k]);
+      repeat (2) stim.stream.insert(stim.random_range(0, stim.stream.size()), test_begin(1'b1));
+      repeat (4) stim.stream.insert(stim.random_range(0, stim.stream.size()), packet(OP_BUILD_END));
+      foreach (stim.stream[k]) stim.stream[k] = stim.with_noise(stim.stream[k]);
+      send_stream(0);
+      if (culled != culled_before) fail("model culls with NO_CULL set");
+      if (spared == spared_before) fail("NO_CULL pass of the configuration frame spares no pair");
+      send_noisy(test_begin(1'b0));
+      stim.test_bins(0, 63, 1, 2, 2);
+      send_stream(0);
+      if (culled == culled_before) fail("no pair culled once NO_CULL is cleared");
+      send_noisy(packet(OP_TEST_END));
+
       // TEST_BEGIN in BUILD tests against no map
       begin_frame(64, 8, 1'b0);
       stim.build_bins(0, 63, 1, 4, 1'b1);
@@ -1489,7 +1602,8 @@
       while (block < 16 && model.depths[511][16*block +: 16] != 16'hA000) block++;
       if (block == 16) fail("no block of bin 511 at the new depth");
       first = stim.probe(511, block, 16'h5000);
-      if (!cull(first, 1'b1, MAX_BINS, 16, 1'b0, old_depths) || cull(first, 1'b1, MAX_BINS, 16, 1'b0, model.depths[511]))
+      if (!cull(first, 1'b1, 1'b0, MAX_BINS, 16, 1'b0, old_depths)
+          || cull(first, 1'b1, 1'b0, MAX_BINS, 16, 1'b0, model.depths[511]))
         fail("first test pair does not tell the two frames apart");
 
       // TEST_BEGIN and the pair are held valid through the raster
@@ -1613,6 +1727,7 @@
     packet_kind = 0;
     verdicts = 0;
     culled = 0;
+    spared = 0;
     idle_pairs = 0;
     resets = 0;
     max_latency = 0;
@@ -1657,8 +1772,8 @@
     ready_mode = READY_HIGH;
     run.wait_drain();
     run.idle(20);
-    $display("%0d verdicts, %0d culled, %0d pairs dropped in IDLE, %0d resets, %0d cycles",
-             verdicts, culled, idle_pairs, resets, edge_count);
+    $display("%0d verdicts, %0d culled, %0d spared by NO_CULL, %0d pairs dropped in IDLE, %0d resets, %0d cycles",
+             verdicts, culled, spared, idle_pairs, resets, edge_count);
     $display("BENCH PASS");
     $finish;
   end
