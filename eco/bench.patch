--- a/design.json
+++ b/design.json
@@ -35,6 +35,7 @@
     "top": "hayange_dpp_tb",
     "files": [
       "tb/dpp_model_pkg.sv",
+      "tests/cases/discard_occluder.sv",
       "tb/hayange_dpp_tb.sv"
     ],
     "inc": [],
--- a/tb/dpp_model_pkg.sv
+++ b/tb/dpp_model_pkg.sv
@@ -135,6 +135,11 @@
     return area_score(clamped_area(w), zfar_of(w));
   endfunction
 
+  // A pair whose shader can discard fragments never becomes an occluder.
+  function automatic bit eligible(word_t w);
+    return w[DEPTH_WRITE_BIT] && !w[DISCARD_BIT];
+  endfunction
+
   // RANKED LIST
   function automatic int lowest_slot(scores_t scores);
     /* verilator no_inline_task */
--- a/tb/hayange_dpp_tb.sv
+++ b/tb/hayange_dpp_tb.sv
@@ -137,7 +137,7 @@
     function void offer(word_t word);
       int bin = bin_of(word);
       int slot;
-      if (!word[DEPTH_WRITE_BIT] || bin >= count) return;
+      if (!eligible(word) || bin >= count) return;
       slot = victim_slot(scores[bin], score(word));
       if (slot < 0) return;
       scores[bin][16*slot +: 16] = score(word);
@@ -244,6 +244,12 @@
       return word;
     endfunction
 
+    // Directed occluders clear DISCARD, which random pairs set at will.
+    function word_t solid(word_t word);
+      word[DISCARD_BIT] = 1'b0;
+      return word;
+    endfunction
+
     function word_t with_depth(word_t word, logic [15:0] znear);
       int nearest = random_range(0, 2);
       for (int v = 0; v < 3; v++)
@@ -903,7 +909,7 @@
 
     task offer_scores(int bin, int values [8], int count);
       for (int k = 0; k < count; k++) begin
-        send(stim.block_occluder(bin, next_block[bin], stim.zfar_for_score(values[k])));
+        send(stim.solid(stim.block_occluder(bin, next_block[bin], stim.zfar_for_score(values[k]))));
         next_block[bin]++;
       end
     endtask
@@ -918,7 +924,8 @@
       idle(8);
       for (int k = 0; k < 8; k++) sequence_bins[k] = which[k] == 0 ? bin_a : bin_b;
       for (int k = 0; k < count; k++) begin
-        send(stim.block_occluder(sequence_bins[k], next_block[sequence_bins[k]], stim.zfar_for_score(values[k])));
+        send(stim.solid(stim.block_occluder(sequence_bins[k], next_block[sequence_bins[k]],
+                                            stim.zfar_for_score(values[k]))));
         next_block[sequence_bins[k]]++;
       end
       idle(8);
@@ -932,10 +939,43 @@
           fault_exposed[fault] = 1'b1;
     endtask
 
+    // DISCARD OCCLUDER
+    // The discarding pair would rank first in its bin but never enters the
+    // list, so the farther pair behind it stays visible.
+    task test_discard_case();
+      word_t       discarding = discard_case::discarding_occluder();
+      word_t       solid = discard_case::solid_occluder();
+      word_t       farther = discard_case::farther_pair();
+      word_t       tested = discard_case::discarding_tested_pair();
+      int          gx = global_column(discard_case::BIN, discard_case::WIDTH, discard_case::PHASE);
+      int          gy = local_row(discard_case::BIN, discard_case::WIDTH);
+      logic [15:0] touched = touch_mask(farther, gx, gy);
+
+      if (score(discarding) <= score(solid) || (coverage(record_of(discarding), gx, gy) & touched) != touched
+          || touched == 0 || znear_of(farther) <= zfar_of(discarding))
+        fail("DISCARD case does not hide the farther pair behind a first-ranked discarding pair");
+
+      begin_frame(discard_case::COUNT, discard_case::WIDTH, discard_case::PHASE);
+      send(discarding);
+      send(solid);
+      send(packet(OP_BUILD_END));
+      if (model.scores[discard_case::BIN] != {48'd0, score(solid)})
+        fail("model keeps the discarding pair as an occluder");
+      send(packet(OP_TEST_BEGIN));
+      if (model.culled(farther) != discard_case::FARTHER_CULL
+          || model.culled(tested) != discard_case::DISCARDING_TESTED_CULL)
+        fail("model and DISCARD case disagree on the culls");
+      send(farther);
+      send(tested);
+      send(packet(OP_TEST_END));
+      wait_drain();
+    endtask
+
     task test_forward();
       int sequence_bins [16];
       int empty [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
       int ties [8] = '{30, 20, 20, 40, 0, 0, 0, 0};
+      test_discard_case();
       for (int bin = 0; bin < MAX_BINS; bin++) next_block[bin] = 0;
       begin_frame(256, 8, 1'b1);
       run_pattern(5, 5, 2, empty, '{50, 15, 0, 0, 0, 0, 0, 0});
@@ -992,14 +1032,15 @@
         fail($sformatf("no zfar lets the area LSB decide between %0d and %0d px", incumbent_area, challenger_area));
 
       repeat (4) begin
-        word = stim.area_triangle(bin, stim.origin_x(bin) + 1024 + 16 * stim.random_range(1, 16),
-                                  stim.origin_y(bin) + 16 * stim.random_range(0, 63), incumbent_area, incumbent_zfar);
+        word = stim.solid(stim.area_triangle(bin, stim.origin_x(bin) + 1024 + 16 * stim.random_range(1, 16),
+                                             stim.origin_y(bin) + 16 * stim.random_range(0, 63), incumbent_area,
+                                             incumbent_zfar));
         if (clamped_area(word) != kept || coverage(record_of(word), gx, gy) != 0)
           fail($sformatf("incumbent of bin %0d has the wrong area or covers a block", bin));
         send(word);
       end
-      word = stim.area_triangle(bin, stim.origin_x(bin) + 256 * (block % 4), stim.origin_y(bin) + 256 * (block / 4),
-                                challenger_area, zfar);
+      word = stim.solid(stim.area_triangle(bin, stim.origin_x(bin) + 256 * (block % 4),
+                                           stim.origin_y(bin) + 256 * (block / 4), challenger_area, zfar));
       if (clamped_area(word) != offered || coverage(record_of(word), gx, gy) == 0)
         fail($sformatf("challenger of bin %0d has the wrong area or covers no block", bin));
       enters = score(word) > held;
@@ -1065,7 +1106,8 @@
 
     task occlude_bin(int bin, logic [15:0] zfars [4], int blocks [4], int count);
       for (int k = 0; k < count; k++)
-        stim.stream.push_back(blocks[k] < 0 ? stim.cover_pair(bin, zfars[k]) : stim.block_occluder(bin, blocks[k], zfars[k]));
+        stim.stream.push_back(stim.solid(blocks[k] < 0 ? stim.cover_pair(bin, zfars[k])
+                                                       : stim.block_occluder(bin, blocks[k], zfars[k])));
     endtask
 
     task test_depth_minimum();
@@ -1420,8 +1462,8 @@
       // old frame near, then new frame far in bin 511 and the reverse in bin 510
       begin_frame(MAX_BINS, 16, 1'b0);
       stim.stream.delete();
-      stim.stream.push_back(stim.cover_pair(511, 16'h2000));
-      stim.stream.push_back(stim.cover_pair(510, 16'hA000));
+      stim.stream.push_back(stim.solid(stim.cover_pair(511, 16'h2000)));
+      stim.stream.push_back(stim.solid(stim.cover_pair(510, 16'hA000)));
       for (int k = 0; k < 60; k++) stim.stream.push_back(stim.build_pair(stim.random_range(0, MAX_BINS - 1)));
       stim.shuffle_stream();
       send_stream(0);
@@ -1436,8 +1478,8 @@
 
       begin_frame(MAX_BINS, 16, 1'b0);
       stim.stream.delete();
-      stim.stream.push_back(stim.cover_pair(511, 16'hA000));
-      stim.stream.push_back(stim.cover_pair(510, 16'h2000));
+      stim.stream.push_back(stim.solid(stim.cover_pair(511, 16'hA000)));
+      stim.stream.push_back(stim.solid(stim.cover_pair(510, 16'h2000)));
       for (int k = 0; k < 3; k++) stim.stream.push_back(stim.block_occluder(511, stim.random_range(0, 15), 16'h6000));
       for (int k = 0; k < 60; k++) stim.stream.push_back(stim.build_pair(stim.random_range(0, 509)));
       stim.shuffle_stream();
