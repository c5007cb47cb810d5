// Reference model of the occluder depth pre-pass, one function per rule.
`timescale 1ns/1ps

package dpp_model_pkg;

  // STREAM WORD
  localparam int CONFIG_BIT      = 169;
  localparam int DEPTH_WRITE_BIT = 170;
  localparam int DEPTH_TEST_BIT  = 171;
  localparam int DISCARD_BIT     = 172;

  localparam logic [3:0] OP_BUILD_BEGIN = 4'd1;
  localparam logic [3:0] OP_BUILD_END   = 4'd2;
  localparam logic [3:0] OP_TEST_BEGIN  = 4'd3;
  localparam logic [3:0] OP_TEST_END    = 4'd4;

  localparam int MAX_BINS  = 512;
  localparam int MAX_WIDTH = 32;
  localparam logic [15:0] FAR = 16'hFFFF;

  typedef logic [175:0] word_t;
  typedef logic [111:0] record_t;   // x0 y0 x1 y1 x2 y2 zfar from bit 0
  typedef logic [63:0]  scores_t;   // slot k in bits 16k+15:16k
  typedef logic [447:0] records_t;  // slot k in bits 112k+111:112k
  typedef logic [255:0] depths_t;   // block 4by+bx in bits 16b+15:16b

  // FIELDS
  function automatic longint vx(word_t w, int v);
    return longint'(w[48*v +: 16]);
  endfunction

  function automatic longint vy(word_t w, int v);
    return longint'(w[48*v+16 +: 16]);
  endfunction

  function automatic logic [15:0] vz(word_t w, int v);
    return w[48*v+32 +: 16];
  endfunction

  function automatic int bin_of(word_t w);
    return int'(w[152:144]);
  endfunction

  function automatic logic [15:0] primitive_of(word_t w);
    return w[168:153];
  endfunction

  // PACKING
  function automatic word_t pair_word(input logic [15:0] x0, y0, z0, x1, y1, z1, x2, y2, z2,
                                      input int bin, input logic [15:0] primitive_id,
                                      input bit depth_write, input bit depth_test);
    /* verilator no_inline_task */
    word_t w = '0;
    w[15:0]    = x0;
    w[31:16]   = y0;
    w[47:32]   = z0;
    w[63:48]   = x1;
    w[79:64]   = y1;
    w[95:80]   = z1;
    w[111:96]  = x2;
    w[127:112] = y2;
    w[143:128] = z2;
    w[152:144] = 9'(bin);
    w[168:153] = primitive_id;
    w[DEPTH_WRITE_BIT] = depth_write;
    w[DEPTH_TEST_BIT]  = depth_test;
    return w;
  endfunction

  function automatic word_t packet(logic [3:0] opcode);
    word_t w = '0;
    w[CONFIG_BIT] = 1'b1;
    w[3:0] = opcode;
    return w;
  endfunction

  // Count and W are written raw, so out-of-range values can be encoded.
  function automatic word_t build_begin(int count, int width, bit phase);
    /* verilator no_inline_task */
    word_t w = packet(OP_BUILD_BEGIN);
    w[13:4]  = 10'(count);
    w[19:14] = 6'(width);
    w[20]    = phase;
    return w;
  endfunction

  function automatic bit build_begin_valid(word_t w);
    /* verilator no_inline_task */
    int count = int'(w[13:4]);
    int width = int'(w[19:14]);
    return count >= 1 && count <= MAX_BINS && width >= 1 && width <= MAX_WIDTH;
  endfunction

  // SCORE
  function automatic longint orientation(longint x0, y0, x1, y1, x2, y2);
    /* verilator no_inline_task */
    return (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0);
  endfunction

  function automatic longint doubled_area(word_t w);
    /* verilator no_inline_task */
    longint s = orientation(vx(w, 0), vy(w, 0), vx(w, 1), vy(w, 1), vx(w, 2), vy(w, 2));
    return s < 0 ? -s : s;
  endfunction

  function automatic logic [15:0] zfar_of(word_t w);
    /* verilator no_inline_task */
    logic [15:0] z = vz(w, 0);
    if (vz(w, 1) > z) z = vz(w, 1);
    if (vz(w, 2) > z) z = vz(w, 2);
    return z;
  endfunction

  function automatic logic [15:0] znear_of(word_t w);
    /* verilator no_inline_task */
    logic [15:0] z = vz(w, 0);
    if (vz(w, 1) < z) z = vz(w, 1);
    if (vz(w, 2) < z) z = vz(w, 2);
    return z;
  endfunction

  function automatic longint clamped_area(word_t w);
    /* verilator no_inline_task */
    longint area = doubled_area(w) >> 9;
    return area > 4096 ? 4096 : area;
  endfunction

  function automatic logic [15:0] area_score(longint area, logic [15:0] zfar);
    /* verilator no_inline_task */
    return 16'((area * (65535 - longint'(zfar))) >> 12);
  endfunction

  function automatic logic [15:0] score(word_t w);
    /* verilator no_inline_task */
    return area_score(clamped_area(w), zfar_of(w));
  endfunction

  // RANKED LIST
  function automatic int lowest_slot(scores_t scores);
    /* verilator no_inline_task */
    int lowest = 0;
    for (int k = 1; k < 4; k++)
      if (scores[16*k +: 16] < scores[16*lowest +: 16]) lowest = k;
    return lowest;
  endfunction

  // Slot the pair replaces, or -1 when its score does not beat the lowest.
  function automatic int victim_slot(scores_t scores, logic [15:0] new_score);
    /* verilator no_inline_task */
    int lowest = lowest_slot(scores);
    return new_score > scores[16*lowest +: 16] ? lowest : -1;
  endfunction

  function automatic record_t record_of(word_t w);
    /* verilator no_inline_task */
    return {zfar_of(w), w[127:112], w[111:96], w[79:64], w[63:48], w[31:16], w[15:0]};
  endfunction

  // BIN GEOMETRY
  function automatic int local_row(int bin, int width);
    return bin / width;
  endfunction

  function automatic int global_column(int bin, int width, bit phase);
    /* verilator no_inline_task */
    int row = bin / width;
    int column = bin - row * width;
    return 2 * column + ((row + int'(phase)) & 1);
  endfunction

  function automatic int reciprocal(int width);
    return (32768 + width - 1) / width;
  endfunction

  function automatic int row_by_reciprocal(int bin, int width);
    return (bin * reciprocal(width)) >> 15;
  endfunction

  // Returns the number of (bin, W) cases where the multiply misses floor(bin / W).
  function automatic int division_errors();
    /* verilator no_inline_task */
    int errors = 0;
    for (int width = 1; width <= MAX_WIDTH; width++) begin
      if (reciprocal(width) > 32768) errors++;
      for (int bin = 0; bin < MAX_BINS; bin++)
        if (row_by_reciprocal(bin, width) != bin / width) errors++;
    end
    return errors;
  endfunction

  // RASTER
  function automatic longint edge_value(longint x, y, xa, ya, xb, yb);
    return (x - xa) * (yb - ya) - (y - ya) * (xb - xa);
  endfunction

  function automatic bit point_inside(record_t r, longint x, longint y);
    /* verilator no_inline_task */
    longint x0 = longint'(r[15:0]);
    longint y0 = longint'(r[31:16]);
    longint x1 = longint'(r[47:32]);
    longint y1 = longint'(r[63:48]);
    longint x2 = longint'(r[79:64]);
    longint y2 = longint'(r[95:80]);
    longint s  = orientation(x0, y0, x1, y1, x2, y2);
    longint e0 = edge_value(x, y, x0, y0, x1, y1);
    longint e1 = edge_value(x, y, x1, y1, x2, y2);
    longint e2 = edge_value(x, y, x2, y2, x0, y0);
    if (s > 0) return e0 <= 0 && e1 <= 0 && e2 <= 0;
    if (s < 0) return e0 >= 0 && e1 >= 0 && e2 >= 0;
    return 1'b0;
  endfunction

  // Corners are in 12.4 units, so one block is 256 and one bin 1024.
  function automatic logic [15:0] coverage(record_t r, int gx, int gy);
    /* verilator no_inline_task */
    bit corner [5][5];
    logic [15:0] covered = '0;
    for (int cy = 0; cy < 5; cy++)
      for (int cx = 0; cx < 5; cx++)
        corner[cy][cx] = point_inside(r, 1024 * longint'(gx) + 256 * cx, 1024 * longint'(gy) + 256 * cy);
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 4; bx++)
        covered[4*by+bx] = corner[by][bx] && corner[by][bx+1] && corner[by+1][bx] && corner[by+1][bx+1];
    return covered;
  endfunction

  function automatic depths_t bin_depths(scores_t scores, records_t records, int gx, int gy);
    /* verilator no_inline_task */
    depths_t depths = '1;
    for (int slot = 0; slot < 4; slot++) begin
      record_t r = records[112*slot +: 112];
      logic [15:0] covered;
      if (scores[16*slot +: 16] == 0) continue;
      covered = coverage(r, gx, gy);
      for (int b = 0; b < 16; b++)
        if (covered[b] && r[111:96] < depths[16*b +: 16]) depths[16*b +: 16] = r[111:96];
    end
    return depths;
  endfunction

  // TEST
  function automatic logic [15:0] touch_mask(word_t w, int gx, int gy);
    /* verilator no_inline_task */
    longint xmin = vx(w, 0), xmax = vx(w, 0), ymin = vy(w, 0), ymax = vy(w, 0);
    logic [15:0] mask = '0;
    for (int v = 1; v < 3; v++) begin
      if (vx(w, v) < xmin) xmin = vx(w, v);
      if (vx(w, v) > xmax) xmax = vx(w, v);
      if (vy(w, v) < ymin) ymin = vy(w, v);
      if (vy(w, v) > ymax) ymax = vy(w, v);
    end
    for (int by = 0; by < 4; by++)
      for (int bx = 0; bx < 4; bx++) begin
        longint left = 256 * (4 * longint'(gx) + bx);
        longint top  = 256 * (4 * longint'(gy) + by);
        mask[4*by+bx] = xmin < left + 256 && xmax >= left && ymin < top + 256 && ymax >= top;
      end
    return mask;
  endfunction

  function automatic bit cull(word_t w, bit map_valid, int count, int width, bit phase, depths_t depths);
    /* verilator no_inline_task */
    int bin = bin_of(w);
    logic [15:0] mask;
    logic [15:0] znear = znear_of(w);
    if (!w[DEPTH_TEST_BIT] || !map_valid || bin >= count) return 1'b0;
    mask = touch_mask(w, global_column(bin, width, phase), local_row(bin, width));
    if (mask == 0) return 1'b0;
    for (int b = 0; b < 16; b++)
      if (mask[b] && !(znear > depths[16*b +: 16])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] verdict_word(word_t w, bit culled);
    /* verilator no_inline_task */
    return {primitive_of(w), w[152:144], culled, 6'b0};
  endfunction

endpackage
