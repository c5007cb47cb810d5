// Occluder depth pre-pass of one binning pipeline.
module hayange_dpp #(
  parameter int RASTER_WIDTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         tiler_valid,
  output logic         tiler_ready,
  input  logic [175:0] tiler_data,

  output logic         verdict_valid,
  input  logic         verdict_ready,
  output logic [31:0]  verdict_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  logic reset_n;

  dpp_reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (reset_n)
  );

  // INPUT
  logic         input_hold;
  logic         test_mode;
  logic         build_mode;
  logic         credit;
  logic         accept_test;
  logic         word_valid;
  logic         word_config;
  logic [175:0] word;

  dpp_input u_input (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .tiler_valid (tiler_valid),
    .tiler_ready (tiler_ready),
    .tiler_data  (tiler_data),
    .hold        (input_hold),
    .test_mode   (test_mode),
    .credit      (credit),
    .accept_test (accept_test),
    .word_valid  (word_valid),
    .word_config (word_config),
    .word        (word)
  );

  // CONTROL
  logic [9:0]  bin_count;
  logic [5:0]  bins_per_row;
  logic        phase;
  logic [15:0] reciprocal;
  logic        map_valid;
  logic        clear_active;
  logic [6:0]  clear_address;
  logic        raster_start;
  logic        raster_done;
  logic        scorer_busy;
  logic        rank_busy;
  logic        tester_busy;

  dpp_control u_control (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_config   (word_config),
    .word          (word),
    .hold          (input_hold),
    .build_mode    (build_mode),
    .test_mode     (test_mode),
    .bin_count     (bin_count),
    .bins_per_row  (bins_per_row),
    .phase         (phase),
    .reciprocal    (reciprocal),
    .map_valid     (map_valid),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .raster_start  (raster_start),
    .raster_done   (raster_done),
    .pipe_busy     (scorer_busy | rank_busy | tester_busy)
  );

  // SCORER
  logic         read_valid;
  logic [8:0]   read_bin;
  logic         score_valid;
  logic [15:0]  score;
  logic [8:0]   score_bin;
  logic [111:0] score_record;

  dpp_scorer u_scorer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .build_mode   (build_mode),
    .bin_count    (bin_count),
    .word         (word),
    .read_valid   (read_valid),
    .read_bin     (read_bin),
    .score_valid  (score_valid),
    .score        (score),
    .score_bin    (score_bin),
    .score_record (score_record),
    .busy         (scorer_busy)
  );

  // RANKED REPLACEMENT
  logic         raster_read;
  logic [8:0]   raster_bin;
  logic [63:0]  raster_scores;
  logic         record_valid;
  logic [1:0]   record_slot;
  logic [8:0]   record_bin;
  logic [111:0] record;

  dpp_rank u_rank (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_bin      (read_bin),
    .score_valid   (score_valid),
    .score         (score),
    .score_bin     (score_bin),
    .score_record  (score_record),
    .clear_active  (clear_active),
    .clear_address (clear_address),
    .raster_read   (raster_read),
    .raster_bin    (raster_bin),
    .raster_scores (raster_scores),
    .record_valid  (record_valid),
    .record_slot   (record_slot),
    .record_bin    (record_bin),
    .record        (record),
    .busy          (rank_busy)
  );

  // OCCLUDER RECORDS
  logic [447:0] raster_records;

  dpp_occluder_store u_occluder_store (
    .clk          (clk),
    .write_valid  (record_valid),
    .write_slot   (record_slot),
    .write_bin    (record_bin),
    .write_record (record),
    .read_valid   (raster_read),
    .read_bin     (raster_bin),
    .read_records (raster_records)
  );

  // RASTER
  logic         depth_write;
  logic [8:0]   depth_write_bin;
  logic [3:0]   depth_write_rows;
  logic [255:0] depth_write_data;

  dpp_raster #(
    .RASTER_WIDTH (RASTER_WIDTH)
  ) u_raster (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .start            (raster_start),
    .bin_count        (bin_count),
    .bins_per_row     (bins_per_row),
    .phase            (phase),
    .done             (raster_done),
    .read_valid       (raster_read),
    .read_bin         (raster_bin),
    .scores           (raster_scores),
    .records          (raster_records),
    .depth_write      (depth_write),
    .depth_write_bin  (depth_write_bin),
    .depth_write_rows (depth_write_rows),
    .depth_write_data (depth_write_data)
  );

  // BLOCK DEPTHS
  logic         depth_read;
  logic [8:0]   depth_read_bin;
  logic [255:0] depths;

  dpp_depth_store u_depth_store (
    .clk         (clk),
    .write_valid (depth_write),
    .write_bin   (depth_write_bin),
    .write_rows  (depth_write_rows),
    .write_data  (depth_write_data),
    .read_valid  (depth_read),
    .read_bin    (depth_read_bin),
    .read_depths (depths)
  );

  // TESTER
  logic        result_valid;
  logic [15:0] result_id;
  logic [8:0]  result_bin;
  logic        result_cull;

  dpp_tester u_tester (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .test_mode    (test_mode),
    .word         (word),
    .bin_count    (bin_count),
    .bins_per_row (bins_per_row),
    .phase        (phase),
    .reciprocal   (reciprocal),
    .map_valid    (map_valid),
    .read_valid   (depth_read),
    .read_bin     (depth_read_bin),
    .depths       (depths),
    .result_valid (result_valid),
    .result_id    (result_id),
    .result_bin   (result_bin),
    .result_cull  (result_cull),
    .busy         (tester_busy)
  );

  // VERDICT
  dpp_verdict u_verdict (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_id     (result_id),
    .result_bin    (result_bin),
    .result_cull   (result_cull),
    .accept_test   (accept_test),
    .credit        (credit),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

endmodule
