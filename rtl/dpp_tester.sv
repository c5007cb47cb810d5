// Depth test of one pair against the block depths of its bin.
module dpp_tester
  import dpp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         test_mode,
  input  logic [175:0] word,

  input  logic [9:0]   bin_count,
  input  logic [5:0]   bins_per_row,
  input  logic         phase,
  input  logic [15:0]  reciprocal,
  input  logic         map_valid,

  output logic         read_valid,
  output logic [8:0]   read_bin,
  input  logic [255:0] depths,

  output logic         result_valid,
  output logic [15:0]  result_id,
  output logic [8:0]   result_bin,
  output logic         result_cull,
  output logic         busy
);

  logic test_valid;
  logic stage1_valid;
  logic stage2_valid;

  assign test_valid = word_valid & test_mode;
  assign read_valid = test_valid;
  assign read_bin   = word[BIN_LSB +: 9];
  assign busy       = stage1_valid | stage2_valid | result_valid;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      stage1_valid <= test_valid;
      stage2_valid <= stage1_valid;
      result_valid <= stage2_valid;
    end
  end

  // STAGE 1 INPUTS
  // The box is kept in 16-pixel blocks, and the block of a minimum or maximum
  // is the minimum or maximum of the blocks, so only the upper bytes are used.
  logic [7:0]  x0;
  logic [7:0]  y0;
  logic [15:0] z0;
  logic [7:0]  x1;
  logic [7:0]  y1;
  logic [15:0] z1;
  logic [7:0]  x2;
  logic [7:0]  y2;
  logic [15:0] z2;
  logic [8:0]  bin;
  logic [7:0]  x_low;
  logic [7:0]  x_high;
  logic [7:0]  y_low;
  logic [7:0]  y_high;
  logic [15:0] z_min;
  logic [8:0]  row;

  assign x0  = word[X0_LSB + 8 +: 8];
  assign y0  = word[Y0_LSB + 8 +: 8];
  assign z0  = word[Z0_LSB +: 16];
  assign x1  = word[X1_LSB + 8 +: 8];
  assign y1  = word[Y1_LSB + 8 +: 8];
  assign z1  = word[Z1_LSB +: 16];
  assign x2  = word[X2_LSB + 8 +: 8];
  assign y2  = word[Y2_LSB + 8 +: 8];
  assign z2  = word[Z2_LSB +: 16];
  assign bin = word[BIN_LSB +: 9];

  // Bounding box and nearest depth
  always_comb begin
    x_low  = (x0 < x1) ? x0 : x1;
    x_low  = (x2 < x_low) ? x2 : x_low;
    x_high = (x0 > x1) ? x0 : x1;
    x_high = (x2 > x_high) ? x2 : x_high;
    y_low  = (y0 < y1) ? y0 : y1;
    y_low  = (y2 < y_low) ? y2 : y_low;
    y_high = (y0 > y1) ? y0 : y1;
    y_high = (y2 > y_high) ? y2 : y_high;
    z_min  = (z0 < z1) ? z0 : z1;
    z_min  = (z2 < z_min) ? z2 : z_min;
  end

  // The reciprocal is ceil(32768 / W), which makes the quotient exact for
  // every bin below 512.
  assign row = 9'((25'(bin) * 25'(reciprocal)) >> 15);

  // STAGE 1
  logic        stage1_clk;
  logic [15:0] stage1_znear;
  logic [7:0]  stage1_x_low;
  logic [7:0]  stage1_x_high;
  logic [7:0]  stage1_y_low;
  logic [7:0]  stage1_y_high;
  logic [8:0]  stage1_row;
  logic        stage1_eligible;
  logic [15:0] stage1_id;
  logic [8:0]  stage1_bin;

  dpp_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (test_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_znear    <= z_min;
    stage1_x_low    <= x_low;
    stage1_x_high   <= x_high;
    stage1_y_low    <= y_low;
    stage1_y_high   <= y_high;
    stage1_row      <= row;
    stage1_eligible <= word[DEPTH_TEST_BIT] & ({1'b0, bin} < bin_count) & map_valid;
    stage1_id       <= word[ID_LSB +: 16];
    stage1_bin      <= bin;
  end

  // STAGE 2
  logic        stage2_clk;
  logic [15:0] stage2_greater;
  logic [4:0]  stage2_column;
  logic [8:0]  stage2_row;
  logic        stage2_odd;     // global column is odd
  logic [7:0]  stage2_x_low;
  logic [7:0]  stage2_x_high;
  logic [7:0]  stage2_y_low;
  logic [7:0]  stage2_y_high;
  logic        stage2_eligible;
  logic [15:0] stage2_id;
  logic [8:0]  stage2_bin;
  logic [4:0]  column;

  assign column = 5'(stage1_bin - stage1_row * 9'(bins_per_row));

  dpp_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int block = 0; block < 16; block++) begin
      stage2_greater[block] <= stage1_znear > depths[16 * block +: 16];
    end
    stage2_column   <= column;
    stage2_row      <= stage1_row;
    stage2_odd      <= stage1_row[0] ^ phase;
    stage2_x_low    <= stage1_x_low;
    stage2_x_high   <= stage1_x_high;
    stage2_y_low    <= stage1_y_low;
    stage2_y_high   <= stage1_y_high;
    stage2_eligible <= stage1_eligible;
    stage2_id       <= stage1_id;
    stage2_bin      <= stage1_bin;
  end

  // BLOCK MASK
  // Block positions are in 16-pixel units, so the global column gives the
  // upper bits of the block column. Rows of 64 and above lie beyond any box.
  logic [3:0]  column_touched;
  logic [3:0]  row_touched;
  logic [15:0] mask;
  logic        cull;

  always_comb begin
    for (int bx = 0; bx < 4; bx++) begin
      column_touched[bx] = (stage2_x_low <= {stage2_column, stage2_odd, 2'(bx)})
                         & ({stage2_column, stage2_odd, 2'(bx)} <= stage2_x_high);
    end
    for (int by = 0; by < 4; by++) begin
      row_touched[by] = ({3'd0, stage2_y_low} <= {stage2_row, 2'(by)})
                      & ({stage2_row, 2'(by)} <= {3'd0, stage2_y_high});
    end
    for (int by = 0; by < 4; by++) begin
      for (int bx = 0; bx < 4; bx++) begin
        mask[4 * by + bx] = row_touched[by] & column_touched[bx];
      end
    end
  end

  assign cull = stage2_eligible & (|mask) & (&(~mask | stage2_greater));

  // RESULT
  logic result_clk;

  dpp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage2_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_id   <= stage2_id;
    result_bin  <= stage2_bin;
    result_cull <= cull;
  end

  // ASSERTIONS
  row_exact: assert property (@(posedge clk) disable iff (!reset_n)
    !stage1_valid
    || ((15'(stage1_row) * 15'(bins_per_row) <= 15'(stage1_bin))
        && (15'(stage1_bin) < (15'(stage1_row) + 15'd1) * 15'(bins_per_row))));

endmodule
