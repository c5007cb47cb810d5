// Field positions and constants shared by the Hayange-DPP units.
package dpp_pkg;

  // STREAM WORD
  localparam int WORD_BITS     = 176;
  localparam int X0_LSB        = 0;
  localparam int Y0_LSB        = 16;
  localparam int Z0_LSB        = 32;
  localparam int X1_LSB        = 48;
  localparam int Y1_LSB        = 64;
  localparam int Z1_LSB        = 80;
  localparam int X2_LSB        = 96;
  localparam int Y2_LSB        = 112;
  localparam int Z2_LSB        = 128;
  localparam int BIN_LSB       = 144;
  localparam int ID_LSB        = 153;
  localparam int CONFIG_BIT    = 169;
  localparam int DEPTH_WRITE_BIT = 170;
  localparam int DEPTH_TEST_BIT  = 171;
  localparam int DISCARD_BIT   = 172;

  // CONFIGURATION PACKETS
  localparam logic [3:0] OP_BUILD_BEGIN = 4'd1;
  localparam logic [3:0] OP_BUILD_END   = 4'd2;
  localparam logic [3:0] OP_TEST_BEGIN  = 4'd3;
  localparam logic [3:0] OP_TEST_END    = 4'd4;
  localparam int COUNT_LSB     = 4;   // 10 bits
  localparam int ROW_WIDTH_LSB = 14;  // 6 bits
  localparam int PHASE_BIT     = 20;

  // OCCLUDER RECORD
  localparam int RECORD_BITS   = 112; // x0 y0 x1 y1 x2 y2 zfar

  // PASSES
  typedef enum logic [2:0] {
    STATE_IDLE   = 3'd0,
    STATE_CLEAR  = 3'd1,
    STATE_BUILD  = 3'd2,
    STATE_RASTER = 3'd3,
    STATE_TEST   = 3'd4
  } state_t;

endpackage
