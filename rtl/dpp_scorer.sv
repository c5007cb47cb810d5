// Occluder score of each build pair, four stages behind the input register.
module dpp_scorer
  import dpp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         build_mode,
  input  logic [9:0]   bin_count,
  input  logic [175:0] word,

  output logic         read_valid,
  output logic [8:0]   read_bin,

  output logic         score_valid,
  output logic [15:0]  score,
  output logic [8:0]   score_bin,
  output logic [111:0] score_record,

  output logic         busy
);

  // PAIR FIELDS
  logic [15:0] x0;
  logic [15:0] y0;
  logic [15:0] z0;
  logic [15:0] x1;
  logic [15:0] y1;
  logic [15:0] z1;
  logic [15:0] x2;
  logic [15:0] y2;
  logic [15:0] z2;
  logic [8:0]  bin;

  assign x0  = word[X0_LSB +: 16];
  assign y0  = word[Y0_LSB +: 16];
  assign z0  = word[Z0_LSB +: 16];
  assign x1  = word[X1_LSB +: 16];
  assign y1  = word[Y1_LSB +: 16];
  assign z1  = word[Z1_LSB +: 16];
  assign x2  = word[X2_LSB +: 16];
  assign y2  = word[Y2_LSB +: 16];
  assign z2  = word[Z2_LSB +: 16];
  assign bin = word[BIN_LSB +: 9];

  // ELIGIBILITY
  logic eligible;

  assign eligible = word_valid & build_mode & word[DEPTH_WRITE_BIT] & ({1'b0, bin} < bin_count);

  // STAGE 1: DIFFERENCES AND FARTHEST DEPTH
  logic               stage1_clk;
  logic               stage1_valid;
  logic [15:0]        zfar;
  logic signed [16:0] stage1_x1;  // x1 - x0
  logic signed [16:0] stage1_y2;  // y2 - y0
  logic signed [16:0] stage1_x2;  // x2 - x0
  logic signed [16:0] stage1_y1;  // y1 - y0
  logic [15:0]        stage1_zfar;
  logic [95:0]        stage1_vertices;
  logic [8:0]         stage1_bin;

  always_comb begin
    zfar = z0;
    if (z1 > zfar) begin
      zfar = z1;
    end
    if (z2 > zfar) begin
      zfar = z2;
    end
  end

  dpp_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (eligible | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_x1       <= signed'({1'b0, x1}) - signed'({1'b0, x0});
    stage1_y2       <= signed'({1'b0, y2}) - signed'({1'b0, y0});
    stage1_x2       <= signed'({1'b0, x2}) - signed'({1'b0, x0});
    stage1_y1       <= signed'({1'b0, y1}) - signed'({1'b0, y0});
    stage1_zfar     <= zfar;
    stage1_vertices <= {y2, x2, y1, x1, y0, x0};
    stage1_bin      <= bin;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each product is split on its second factor, and both halves are
  // registered before any carry-propagate add, to keep a full multiply with
  // its final add out of one stage.
  logic               stage2_clk;
  logic               stage2_valid;
  logic signed [25:0] stage2_first_high;   // (x1 - x0) * (y2 - y0)[16:8]
  logic signed [25:0] stage2_first_low;    // (x1 - x0) * (y2 - y0)[7:0]
  logic signed [25:0] stage2_second_high;  // (x2 - x0) * (y1 - y0)[16:8]
  logic signed [25:0] stage2_second_low;   // (x2 - x0) * (y1 - y0)[7:0]
  logic [15:0]        stage2_zfar;
  logic [95:0]        stage2_vertices;
  logic [8:0]         stage2_bin;

  dpp_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_first_high  <= 26'(stage1_x1) * 26'(signed'(stage1_y2[16:8]));
    stage2_first_low   <= 26'(stage1_x1) * 26'(signed'({1'b0, stage1_y2[7:0]}));
    stage2_second_high <= 26'(stage1_x2) * 26'(signed'(stage1_y1[16:8]));
    stage2_second_low  <= 26'(stage1_x2) * 26'(signed'({1'b0, stage1_y1[7:0]}));
    stage2_zfar        <= stage1_zfar;
    stage2_vertices    <= stage1_vertices;
    stage2_bin         <= stage1_bin;
  end

  assign read_valid = stage2_valid;
  assign read_bin   = stage2_bin;

  // STAGE 3: DOUBLED AREA AND CLAMP
  // The doubled area of a triangle in the 16-bit coordinate square is below
  // 2^32, and 33-bit sums are exact. Both signs are summed side by side,
  // which makes the absolute value a select instead of a second carry chain.
  logic               stage3_clk;
  logic               stage3_valid;
  logic signed [32:0] forward_area;
  logic signed [32:0] reverse_area;
  logic [31:0]        doubled_area;
  logic [22:0]        area_pixels;
  logic [12:0]        area;
  logic [12:0]        stage3_area;
  logic [15:0]        stage3_zfar;
  logic [95:0]        stage3_vertices;
  logic [8:0]         stage3_bin;

  assign forward_area = (33'(stage2_first_high) <<< 8) + 33'(stage2_first_low)
                      - (33'(stage2_second_high) <<< 8) - 33'(stage2_second_low);
  assign reverse_area = (33'(stage2_second_high) <<< 8) + 33'(stage2_second_low)
                      - (33'(stage2_first_high) <<< 8) - 33'(stage2_first_low);
  assign doubled_area = 32'(forward_area[32] ? reverse_area : forward_area);
  assign area_pixels  = 23'(doubled_area >> 9);

  always_comb begin
    if (|area_pixels[22:12]) begin
      area = 13'd4096;
    end else begin
      area = {1'b0, area_pixels[11:0]};
    end
  end

  dpp_clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_area     <= area;
    stage3_zfar     <= stage2_zfar;
    stage3_vertices <= stage2_vertices;
    stage3_bin      <= stage2_bin;
  end

  // STAGE 4: SCORE
  logic        stage4_clk;
  logic        stage4_valid;
  logic [15:0] nearness;

  assign nearness = 16'hFFFF - stage3_zfar;

  dpp_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    score        <= 16'((28'(stage3_area) * 28'(nearness)) >> 12);
    score_bin    <= stage3_bin;
    score_record <= {stage3_zfar, stage3_vertices};
  end

  assign score_valid = stage4_valid;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= eligible;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  assign busy = stage1_valid | stage2_valid | stage3_valid | stage4_valid;

endmodule
