package no_cull_case;
  import dpp_model_pkg::*;

  // FRAME
  // Bin 2 of four, two to a row, lies in global column 1 of row 1, so its
  // origin is at (64, 64) pixels.
  localparam int COUNT    = 4;
  localparam int WIDTH    = 2;
  localparam bit PHASE    = 1'b0;
  localparam int BIN      = 2;
  localparam int ORIGIN_X = 64;
  localparam int ORIGIN_Y = 64;

  // Vertices in whole pixels from the bin origin
  function automatic word_t pair_at(int x0, y0, x1, y1, x2, y2, logic [15:0] z0, z1, z2,
                                    logic [15:0] primitive_id, bit depth_write, depth_test);
    return pair_word(16'(16 * (ORIGIN_X + x0)), 16'(16 * (ORIGIN_Y + y0)), z0,
                     16'(16 * (ORIGIN_X + x1)), 16'(16 * (ORIGIN_Y + y1)), z1,
                     16'(16 * (ORIGIN_X + x2)), 16'(16 * (ORIGIN_Y + y2)), z2,
                     BIN, primitive_id, depth_write, depth_test);
  endfunction

  // BUILD PASS
  // The occluder covers all 16 blocks of the bin at 0x3000.
  function automatic word_t occluder();
    return pair_at(-8, -8, 160, -8, -8, 160, 16'h3000, 16'h3000, 16'h3000, 16'h0E01, 1'b1, 1'b1);
  endfunction

  // TEST PASS
  // The hidden pair lies inside block 5 at 0x4000, behind the occluder, so
  // the map culls it. It is sent once after each packet below, in one test
  // pass on one map, and must get the cull bit that HIDDEN_CULL gives for
  // that packet.
  function automatic word_t hidden_pair();
    return pair_at(20, 20, 28, 21, 22, 29, 16'h4000, 16'h4100, 16'h4200, 16'h0E02, 1'b0, 1'b1);
  endfunction

  localparam int STEPS = 4;

  function automatic word_t step_packet(int step);
    word_t word;
    case (step)
      0: word = test_begin(1'b1);
      1: word = test_begin(1'b0);
      2: begin
        // unknown opcode with bit 4 set, ignored
        word = packet(4'd0);
        word[NO_CULL_BIT] = 1'b1;
      end
      default: word = test_begin(1'b1);
    endcase
    return word;
  endfunction

  localparam bit HIDDEN_CULL [STEPS] = '{1'b0, 1'b1, 1'b1, 1'b0};

endpackage
