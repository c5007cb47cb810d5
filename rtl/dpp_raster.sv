// Raster pass: draws each bin's occluders into its sixteen block depths.
module dpp_raster #(
  parameter int RASTER_WIDTH = 16
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [9:0]   bin_count,
  input  logic [5:0]   bins_per_row,
  input  logic         phase,
  output logic         done,
  output logic         read_valid,
  output logic [8:0]   read_bin,
  input  logic [63:0]  scores,
  input  logic [447:0] records,
  output logic         depth_write,
  output logic [8:0]   depth_write_bin,
  output logic [3:0]   depth_write_rows,
  output logic [255:0] depth_write_data
);

  localparam bit WIDE        = RASTER_WIDTH == 16;
  localparam int STEPS       = 64 / RASTER_WIDTH;  // cycles per bin
  localparam int STEP_BITS   = WIDE ? 2 : 3;
  localparam int BLOCK_ROWS  = RASTER_WIDTH / 4;   // block rows per cycle
  localparam int CORNER_ROWS = BLOCK_ROWS + 1;
  localparam int EDGE_BITS   = 35;
  localparam int CLAMP_BITS  = 20;
  localparam int CORNER_BITS = 21;

  // BIN SEQUENCER
  logic                 active;
  logic [STEP_BITS-1:0] tick;
  logic [8:0]           bin;
  logic [8:0]           row;
  logic [4:0]           column;
  logic                 last_bin;
  logic                 row_end;

  assign last_bin = {1'b0, bin} + 10'd1 >= bin_count;
  assign row_end  = {1'b0, column} + 6'd1 == bins_per_row;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      tick   <= '0;
      bin    <= '0;
      row    <= '0;
      column <= '0;
    end else if (start) begin
      active <= 1'b1;
      tick   <= '0;
      bin    <= '0;
      row    <= '0;
      column <= '0;
    end else if (active) begin
      tick <= tick + 1'b1;
      if (tick == STEP_BITS'(STEPS - 1)) begin
        if (last_bin) begin
          active <= 1'b0;
        end else begin
          bin <= bin + 1'b1;
          if (row_end) begin
            column <= '0;
            row    <= row + 1'b1;
          end else begin
            column <= column + 1'b1;
          end
        end
      end
    end
  end

  assign read_valid = active & (tick == '0);
  assign read_bin   = bin;

  // OCCLUDER FETCH
  logic fetch_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
    end
  end

  // BIN REGISTER
  logic         bin_clk;
  logic [447:0] bin_records;
  logic [3:0]   bin_slots;     // slot holds an occluder
  logic [5:0]   bin_column;    // global bin column
  logic [5:0]   bin_row;
  logic         bin_in_range;  // global row below 64
  logic         bin_last;

  dpp_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (fetch_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // The sequencer still holds this bin's counters, because a bin lasts at
  // least four cycles and its data arrives two cycles after the read.
  always_ff @(posedge bin_clk) begin
    bin_records <= records;
    for (int k = 0; k < 4; k++) begin
      bin_slots[k] <= |scores[16*k +: 16];
    end
    bin_column   <= {column, row[0] ^ phase};
    bin_row      <= row[5:0];
    bin_in_range <= row < 9'd64;
    bin_last     <= last_bin;
  end

  logic                 bin_valid;
  logic [STEP_BITS-1:0] bin_step;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
      bin_step  <= '0;
    end else begin
      bin_valid <= fetch_valid | (bin_valid & (bin_step != STEP_BITS'(STEPS - 1)));
      bin_step  <= fetch_valid ? '0 : bin_step + 1'b1;
    end
  end

  // SLOT SELECT
  // At width 8 a slot takes two cycles: the x terms of its edges go through
  // the multipliers in the first (pass 0), the y terms in the second.
  logic [1:0]   slot;
  logic         pass;
  logic [111:0] slot_record;
  logic [15:0]  vertex_x [3];
  logic [15:0]  vertex_y [3];
  logic [15:0]  center_x;
  logic [15:0]  center_y;

  assign slot        = bin_step[STEP_BITS-1 -: 2];
  assign pass        = !WIDE & bin_step[0];
  assign slot_record = bin_records[112*slot +: 112];

  for (genvar v = 0; v < 3; v++) begin : gen_vertex
    assign vertex_x[v] = slot_record[32*v +: 16];
    assign vertex_y[v] = slot_record[32*v+16 +: 16];
  end

  // Edges are evaluated at the bin centre.
  assign center_x = {bin_column, 10'h200};
  assign center_y = {bin_row, 10'h200};

  // EDGE DELTAS
  // Edge k runs from vertex k to vertex k + 1. Its x term is
  // (centre x - x_k) * delta y and its y term (y_k - centre y) * delta x,
  // and the edge function at the centre is their sum.
  logic               setup_clk;
  logic               setup_valid;
  logic signed [16:0] setup_x_offset [3];
  logic signed [16:0] setup_x_delta [3];   // delta y
  logic signed [16:0] setup_y_offset [3];
  logic signed [16:0] setup_y_delta [3];   // delta x
  logic               setup_pass;
  logic [15:0]        setup_depth;
  logic               setup_live;
  logic               setup_first;
  logic               setup_last;
  logic               setup_final;

  dpp_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (bin_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (setup_clk)
  );

  if (WIDE) begin : gen_wide_setup
    always_ff @(posedge setup_clk) begin
      for (int k = 0; k < 3; k++) begin
        setup_x_offset[k] <= {1'b0, center_x} - {1'b0, vertex_x[k]};
        setup_x_delta[k]  <= {1'b0, vertex_y[(k+1) % 3]} - {1'b0, vertex_y[k]};
        setup_y_offset[k] <= {1'b0, vertex_y[k]} - {1'b0, center_y};
        setup_y_delta[k]  <= {1'b0, vertex_x[(k+1) % 3]} - {1'b0, vertex_x[k]};
      end
    end
  end else begin : gen_narrow_setup
    // One set of lanes carries the x terms, then the y terms.
    always_ff @(posedge setup_clk) begin
      for (int k = 0; k < 3; k++) begin
        setup_x_offset[k] <= {1'b0, pass ? vertex_y[k] : center_x}
                           - {1'b0, pass ? center_y : vertex_x[k]};
        setup_x_delta[k]  <= {1'b0, pass ? vertex_x[(k+1) % 3] : vertex_y[(k+1) % 3]}
                           - {1'b0, pass ? vertex_x[k] : vertex_y[k]};
      end
    end

    assign setup_y_offset = setup_x_offset;
    assign setup_y_delta  = setup_x_delta;
  end

  always_ff @(posedge setup_clk) begin
    setup_pass  <= pass;
    setup_depth <= slot_record[111:96];
    setup_live  <= bin_slots[slot] & bin_in_range;
    setup_first <= slot == 2'd0;
    setup_last  <= slot == 2'd3;
    setup_final <= bin_last & (slot == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= bin_valid;
    end
  end

  // EDGE PRODUCTS
  // Each product is registered as two partial products, split at bit 9 of
  // the delta, so that its final add falls in the next stage. At width 8
  // the x set loads in pass 0 and the y set in pass 1.
  logic               product_x_clk;
  logic               product_y_clk;
  logic               product_complete;    // both sets hold one slot
  logic signed [25:0] product_x_low [3];   // offset * delta[8:0]
  logic signed [24:0] product_x_high [3];  // offset * delta[16:9]
  logic signed [16:0] product_x_delta [3];
  logic signed [25:0] product_y_low [3];
  logic signed [24:0] product_y_high [3];
  logic signed [16:0] product_y_delta [3];
  logic [15:0]        product_depth;
  logic               product_live;
  logic               product_first;
  logic               product_last;
  logic               product_final;

  dpp_clock_gate u_product_x_gate (
    .clk       (clk),
    .enable    ((setup_valid & !setup_pass) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (product_x_clk)
  );

  dpp_clock_gate u_product_y_gate (
    .clk       (clk),
    .enable    ((setup_valid & (setup_pass | WIDE)) | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (product_y_clk)
  );

  always_ff @(posedge product_x_clk) begin
    for (int k = 0; k < 3; k++) begin
      product_x_low[k]   <= setup_x_offset[k] * $signed({1'b0, setup_x_delta[k][8:0]});
      product_x_high[k]  <= setup_x_offset[k] * $signed(setup_x_delta[k][16:9]);
      product_x_delta[k] <= setup_x_delta[k];
    end
  end

  always_ff @(posedge product_y_clk) begin
    for (int k = 0; k < 3; k++) begin
      product_y_low[k]   <= setup_y_offset[k] * $signed({1'b0, setup_y_delta[k][8:0]});
      product_y_high[k]  <= setup_y_offset[k] * $signed(setup_y_delta[k][16:9]);
      product_y_delta[k] <= setup_y_delta[k];
    end
    product_depth <= setup_depth;
    product_live  <= setup_live;
    product_first <= setup_first;
    product_last  <= setup_last;
    product_final <= setup_final;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_complete <= 1'b0;
    end else begin
      product_complete <= setup_valid & (setup_pass | WIDE);
    end
  end

  // EDGE VALUES
  // Every edge value on the bin is below 2^33 in magnitude, so 35 bits hold
  // it exactly. The value is kept less one, which turns E <= 0 into a sign
  // test.
  logic signed [EDGE_BITS-1:0] term [3][4];
  logic signed [EDGE_BITS-1:0] center_value [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      term[k][0]      = EDGE_BITS'(product_x_low[k]);
      term[k][1]      = EDGE_BITS'(product_x_high[k]) <<< 9;
      term[k][2]      = EDGE_BITS'(product_y_low[k]);
      term[k][3]      = EDGE_BITS'(product_y_high[k]) <<< 9;
      center_value[k] = term[k][0] + term[k][1] + term[k][2] + term[k][3] - 1;
    end
  end

  logic                        sum_clk;
  logic                        sum_valid;
  logic signed [EDGE_BITS-1:0] sum_center [3];   // E - 1 at the centre
  logic signed [16:0]          sum_delta_x [3];
  logic signed [16:0]          sum_delta_y [3];
  logic [15:0]                 sum_depth;
  logic                        sum_live;
  logic                        sum_first;
  logic                        sum_last;
  logic                        sum_final;

  dpp_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (product_complete | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < 3; k++) begin
      sum_center[k]  <= center_value[k];
      sum_delta_x[k] <= product_y_delta[k];
      sum_delta_y[k] <= product_x_delta[k];
    end
    sum_depth <= product_depth;
    sum_live  <= product_live;
    sum_first <= product_first;
    sum_last  <= product_last;
    sum_final <= product_final;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_complete;
    end
  end

  // ORIENTATION
  // The three edge functions add up to -S at any point, and each centre
  // value is kept less one.
  logic signed [EDGE_BITS-1:0] area_negated;
  logic                        area_zero;
  logic                        area_negative;

  assign area_negated  = sum_center[0] + sum_center[1] + sum_center[2] + 3;
  assign area_zero     = area_negated == '0;
  assign area_negative = !area_negated[EDGE_BITS-1] & !area_zero;

  // ROW STARTS
  // Corner steps are multiples of 256, so only the bits above the low byte
  // take part in them, and the low byte only decides the carry. Every
  // corner lies within two block steps of the centre, which moves the value
  // by less than 2^18. A centre value beyond 2^19 either way therefore
  // keeps its sign over the whole bin and is clamped to 20 bits.
  logic signed [CORNER_BITS-1:0] row_start [3][5];

  for (genvar k = 0; k < 3; k++) begin : gen_edge
    logic signed [EDGE_BITS-9:0]   center_high;
    logic signed [CLAMP_BITS-1:0]  center_clamped;
    logic signed [CORNER_BITS-1:0] center;
    logic signed [CORNER_BITS-1:0] step;
    logic                          overflow;

    assign center_high    = sum_center[k][EDGE_BITS-1:8];
    assign overflow       = center_high[EDGE_BITS-9:CLAMP_BITS-1] != {(EDGE_BITS-CLAMP_BITS-7){center_high[EDGE_BITS-9]}};
    assign center_clamped = overflow ? {center_high[EDGE_BITS-9], {(CLAMP_BITS-1){!center_high[EDGE_BITS-9]}}}
                                     : center_high[CLAMP_BITS-1:0];
    assign center         = CORNER_BITS'(center_clamped);
    assign step           = CORNER_BITS'(sum_delta_x[k]);

    // Row j lies j - 2 block steps below the centre.
    assign row_start[k][0] = center + (step <<< 1);
    assign row_start[k][1] = center + step;
    assign row_start[k][2] = center;
    assign row_start[k][3] = center - step;
    assign row_start[k][4] = center - (step <<< 1);
  end

  logic                          edge_clk;
  logic                          edge_valid;
  logic                          edge_half;
  logic signed [CORNER_BITS-1:0] edge_row [3][5];
  logic signed [16:0]            edge_delta_y [3];
  logic signed [16:0]            edge_negated_y [3];
  logic [2:0]                    edge_carry;     // S < 0 and the low byte of E is zero
  logic                          edge_negative;  // S < 0
  logic [15:0]                   edge_depth;
  logic                          edge_live;
  logic                          edge_first;
  logic                          edge_last;
  logic                          edge_final;

  dpp_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (sum_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 5; j++) begin
        edge_row[k][j] <= row_start[k][j];
      end
      edge_delta_y[k]   <= sum_delta_y[k];
      edge_negated_y[k] <= -sum_delta_y[k];
      edge_carry[k]     <= area_negative & (sum_center[k][7:0] == 8'hFF);
    end
    edge_negative <= area_negative;
    edge_depth    <= sum_depth;
    edge_live     <= sum_live & !area_zero;
    edge_first    <= sum_first;
    edge_last     <= sum_last;
    edge_final    <= sum_final;
  end

  // At width 8 each slot is evaluated twice, block rows 0-1 and then 2-3.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      edge_valid <= 1'b0;
      edge_half  <= 1'b0;
    end else begin
      edge_valid <= sum_valid | (edge_valid & !edge_half & !WIDE);
      edge_half  <= edge_valid & !edge_half & !WIDE;
    end
  end

  // CORNER SIGNS
  // A corner is inside edge k when its sum is negative for S > 0. For S < 0
  // the carry restores E, and the corner is inside when the sum is not
  // negative.
  logic signed [CORNER_BITS-1:0] corner_row [3][CORNER_ROWS];
  logic signed [CORNER_BITS-1:0] column_step [3][5];
  logic [CORNER_ROWS-1:0][4:0]   corner_inside;

  if (WIDE) begin : gen_all_rows
    assign corner_row = edge_row;
  end else begin : gen_half_rows
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < CORNER_ROWS; j++) begin
          corner_row[k][j] = edge_half ? edge_row[k][j+2] : edge_row[k][j];
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      column_step[k][0] = CORNER_BITS'(edge_negated_y[k]) <<< 1;
      column_step[k][1] = CORNER_BITS'(edge_negated_y[k]);
      column_step[k][2] = '0;
      column_step[k][3] = CORNER_BITS'(edge_delta_y[k]);
      column_step[k][4] = CORNER_BITS'(edge_delta_y[k]) <<< 1;
    end
  end

  for (genvar j = 0; j < CORNER_ROWS; j++) begin : gen_corner_row
    for (genvar i = 0; i < 5; i++) begin : gen_corner
      logic signed [CORNER_BITS-1:0] corner_value [3];
      logic [2:0]                    edge_inside;

      for (genvar k = 0; k < 3; k++) begin : gen_corner_edge
        assign corner_value[k] = corner_row[k][j] + column_step[k][i] + CORNER_BITS'(edge_carry[k]);
        assign edge_inside[k]  = corner_value[k][CORNER_BITS-1] ^ edge_negative;
      end

      assign corner_inside[j][i] = &edge_inside;
    end
  end

  // BLOCK COVERAGE AND DEPTH MINIMUM
  logic                             depth_clk;
  logic [BLOCK_ROWS-1:0][3:0][15:0] depth;        // block rows last evaluated
  logic [BLOCK_ROWS-1:0][3:0][15:0] depth_prior;  // running minimum for this cycle's rows
  logic [BLOCK_ROWS-1:0][3:0][15:0] depth_next;
  logic                             write_half;
  logic                             write_final;

  for (genvar by = 0; by < BLOCK_ROWS; by++) begin : gen_block_row
    for (genvar bx = 0; bx < 4; bx++) begin : gen_block
      logic        covered;
      logic [15:0] depth_start;

      assign covered     = edge_live
                         & corner_inside[by][bx]   & corner_inside[by][bx+1]
                         & corner_inside[by+1][bx] & corner_inside[by+1][bx+1];
      assign depth_start = edge_first ? 16'hFFFF : depth_prior[by][bx];
      assign depth_next[by][bx] = (covered && edge_depth < depth_start) ? edge_depth : depth_start;
    end
  end

  dpp_clock_gate u_depth_gate (
    .clk       (clk),
    .enable    (edge_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (depth_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth       <= depth_next;
    write_half  <= edge_half;
    write_final <= edge_final;
  end

  // At width 8 the two halves alternate, so the half not being evaluated
  // waits one cycle in a second register.
  if (WIDE) begin : gen_one_accumulator
    assign depth_prior = depth;
  end else begin : gen_two_accumulators
    always_ff @(posedge depth_clk) begin
      depth_prior <= depth;
    end
  end

  // DEPTH WRITE
  logic       write_bin_end;
  logic [8:0] write_bin;

  assign write_bin_end = write_half | WIDE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      depth_write <= 1'b0;
      done        <= 1'b0;
      write_bin   <= '0;
    end else begin
      depth_write <= edge_valid & edge_last;
      done        <= depth_write & write_final & write_bin_end;
      if (start) begin
        write_bin <= '0;
      end else if (depth_write && write_bin_end) begin
        write_bin <= write_bin + 1'b1;
      end
    end
  end

  assign depth_write_bin  = write_bin;
  assign depth_write_data = {(4 / BLOCK_ROWS){depth}};

  if (WIDE) begin : gen_full_write
    assign depth_write_rows = 4'b1111;
  end else begin : gen_half_write
    assign depth_write_rows = write_half ? 4'b1100 : 4'b0011;
  end

endmodule
