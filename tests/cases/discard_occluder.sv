package discard_case;
  import dpp_model_pkg::*;

  // FRAME
  // Bin 3 of four, two to a row, lies in global column 3 of row 1, so its
  // origin is at (192, 64) pixels.
  localparam int COUNT    = 4;
  localparam int WIDTH    = 2;
  localparam bit PHASE    = 1'b0;
  localparam int BIN      = 3;
  localparam int ORIGIN_X = 192;
  localparam int ORIGIN_Y = 64;

  // Vertices in whole pixels from the bin origin
  function automatic word_t pair_at(int x0, y0, x1, y1, x2, y2, logic [15:0] z0, z1, z2,
                                    logic [15:0] primitive_id, bit depth_write, depth_test, discard);
    word_t word = pair_word(16'(16 * (ORIGIN_X + x0)), 16'(16 * (ORIGIN_Y + y0)), z0,
                            16'(16 * (ORIGIN_X + x1)), 16'(16 * (ORIGIN_Y + y1)), z1,
                            16'(16 * (ORIGIN_X + x2)), 16'(16 * (ORIGIN_Y + y2)), z2,
                            BIN, primitive_id, depth_write, depth_test);
    word[DISCARD_BIT] = discard;
    return word;
  endfunction

  // BUILD PASS
  // The discarding pair covers all 16 blocks at 0x3000 and scores 53247, the
  // best the bin gets. The solid pair covers block 0 alone at 0x5000 and
  // scores 5631.
  function automatic word_t discarding_occluder();
    return pair_at(-8, -8, 160, -8, -8, 160, 16'h3000, 16'h3000, 16'h3000, 16'h0D01, 1'b1, 1'b1, 1'b1);
  endfunction

  function automatic word_t solid_occluder();
    return pair_at(0, 0, 32, 0, 0, 32, 16'h5000, 16'h5000, 16'h5000, 16'h0D02, 1'b1, 1'b1, 1'b0);
  endfunction

  // TEST PASS
  // The farther pair lies inside block 5, which only the discarding pair
  // covers, and at 0x4000 it is behind that pair. It must stay visible.
  function automatic word_t farther_pair();
    return pair_at(20, 20, 28, 21, 22, 29, 16'h4000, 16'h4100, 16'h4200, 16'h0F01, 1'b0, 1'b1, 1'b0);
  endfunction

  localparam bit FARTHER_CULL = 1'b0;

  // The discarding pair inside block 0 lies behind the solid pair and is culled.
  function automatic word_t discarding_tested_pair();
    return pair_at(4, 4, 12, 5, 6, 13, 16'h6000, 16'h6100, 16'h6200, 16'h0F02, 1'b0, 1'b1, 1'b1);
  endfunction

  localparam bit DISCARDING_TESTED_CULL = 1'b1;

endpackage
