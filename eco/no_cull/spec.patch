diff --git a/doc/interface.rst b/doc/interface.rst
index 0a64df2..da98145 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -79,7 +79,7 @@ Opcode  Name          Fields
 1       BUILD_BEGIN   bin count in bits 13:4 (1 to 512), local bins per row W in
                       bits 19:14 (1 to 32), checkerboard phase in bit 20
 2       BUILD_END     none
-3       TEST_BEGIN    none
+3       TEST_BEGIN    NO_CULL in bit 4
 4       TEST_END      none
 others  unknown       none; the packet is ignored
 ======= ============= ============================================================
@@ -145,6 +145,18 @@ The map-valid flag is cleared by reset and by BUILD_BEGIN and set at the end
 of the raster pass. A TEST_BEGIN after a BUILD without its BUILD_END therefore
 tests against no map, and nothing is culled.
 
+Every TEST_BEGIN writes its NO_CULL bit to the no-cull flag. A test pass
+started with NO_CULL set answers every pair with cull 0, whatever the map
+holds. The next TEST_BEGIN with NO_CULL clear culls again against the same
+map, because neither value of the bit changes the map or map-valid. Reset
+and BUILD_BEGIN clear the flag, so culling is enabled until a TEST_BEGIN
+sets it. The flag changes nothing else: every pair still gets exactly one
+verdict, in order and with the same latency, and only its cull bit is
+forced to 0.
+
+The discard ECO database predates NO_CULL. Its control ignores bit 4 of
+TEST_BEGIN and culls in every test pass.
+
 Bin geometry
 ------------
 
@@ -217,7 +229,7 @@ is the bin's global column. The pair is culled exactly when all of the
 following hold:
 
 * DEPTH_TEST is set;
-* map-valid is set;
+* map-valid is set and the no-cull flag is clear;
 * its bin is below the bin count;
 * its bounding box touches at least one block of the bin;
 * ``znear`` is strictly greater than the stored depth of every touched block.
diff --git a/doc/plan.rst b/doc/plan.rst
index 6fa728a..839ab70 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -129,6 +129,14 @@ width 8) from start to its done pulse.
 The controller ends the pass when the last depth write has been captured and
 only then sets map-valid.
 
+The controller also holds the no-cull flag, which every TEST_BEGIN loads from
+bit 4 of the packet latch (the low bit of the bin count field) and which reset
+and BUILD_BEGIN clear. The tester loads its edge-1 eligibility as
+DEPTH_TEST, bin below the count, map-valid and not no-cull, so a pair in a
+no-cull pass keeps its slot in the pipeline and leaves it with cull 0. On the
+discard ECO database this change is made in metal alone, from the spare
+cells of the base layers.
+
 Test pass
 ~~~~~~~~~
 
