// Ranked replacement of the four best occluder scores of each bin.
module dpp_rank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [8:0]   read_bin,
  input  logic         score_valid,
  input  logic [15:0]  score,
  input  logic [8:0]   score_bin,
  input  logic [111:0] score_record,

  input  logic         clear_active,
  input  logic [6:0]   clear_address,

  input  logic         raster_read,
  input  logic [8:0]   raster_bin,
  output logic [63:0]  raster_scores,

  output logic         record_valid,
  output logic [1:0]   record_slot,
  output logic [8:0]   record_bin,
  output logic [111:0] record,

  output logic         busy
);

  // READ REQUEST
  logic       request_valid;
  logic [8:0] request_bin;

  assign request_valid = read_valid | raster_read;
  assign request_bin   = read_valid ? read_bin : raster_bin;

  // WRITE REQUEST
  logic        replace;
  logic [63:0] result_word;
  logic        insert_write;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  assign insert_write  = score_valid & replace;
  assign write_address = clear_active ? clear_address : score_bin[6:0];
  assign write_data    = clear_active ? 64'd0 : result_word;

  // SCORE BANKS
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [63:0] bank_data [4];

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_read[b]  = request_valid & (request_bin[8:7] == 2'(b));
    assign bank_write[b] = clear_active | (insert_write & (score_bin[8:7] == 2'(b)));

    dpp_score_rf u_score_rf (
      .clk           (clk),
      .read_enable   (bank_read[b]),
      .read_address  (request_bin[6:0]),
      .read_data     (bank_data[b]),
      .write_enable  (bank_write[b]),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // CAPTURED REQUEST
  logic       request_clk;
  logic       stage3_valid;  // build read captured
  logic [8:0] captured_bin;

  dpp_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (request_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    captured_bin <= request_bin;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= read_valid;
    end
  end

  // BANK OUTPUT
  logic [63:0] read_data;

  assign read_data     = bank_data[captured_bin[8:7]];
  assign raster_scores = read_data;

  // STAGE 4: BANK WORD AND MATCH BITS
  // The pair one ahead is in its insert cycle now and the pair two ahead in
  // the forward register. The insert cycle selects its stored word from
  // these registered match bits, with no bin compare of its own.
  logic        stage4_clk;
  logic [63:0] bank_word;
  logic        hit_forward;  // newest, pair one ahead
  logic        hit_second;   // pair two ahead
  logic        forward_valid;
  logic [8:0]  forward_bin;

  dpp_clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    bank_word   <= read_data;
    hit_forward <= score_valid & (captured_bin == score_bin);
    hit_second  <= forward_valid & (captured_bin == forward_bin);
  end

  // INSERT CYCLE
  logic [63:0] forward_word;
  logic [63:0] second_word;
  logic [63:0] stored_word;
  logic [15:0] stored [4];
  logic [3:0]  beaten;   // new score above the slot
  logic [3:0]  lowest;   // one-hot slot to replace
  logic        keep01;
  logic        keep02;
  logic        keep03;
  logic        keep12;
  logic        keep13;
  logic        keep23;

  always_comb begin
    if (hit_forward) begin
      stored_word = forward_word;
    end else if (hit_second) begin
      stored_word = second_word;
    end else begin
      stored_word = bank_word;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : gen_slot
    assign stored[k] = stored_word[16*k +: 16];
    assign beaten[k] = score > stored[k];
    assign result_word[16*k +: 16] = (replace & lowest[k]) ? score : stored[k];
  end

  // lowest score, lower slot index on ties
  assign keep01 = stored[0] <= stored[1];
  assign keep02 = stored[0] <= stored[2];
  assign keep03 = stored[0] <= stored[3];
  assign keep12 = stored[1] <= stored[2];
  assign keep13 = stored[1] <= stored[3];
  assign keep23 = stored[2] <= stored[3];

  assign lowest[0] = keep01 & keep02 & keep03;
  assign lowest[1] = !keep01 & keep12 & keep13;
  assign lowest[2] = !keep02 & !keep12 & keep23;
  assign lowest[3] = !keep03 & !keep13 & !keep23;

  // Above the lowest slot is the same as above any slot, and it does not
  // wait for the slot select.
  assign replace = |beaten;

  // STAGE 5: FORWARD AND RECORD REGISTERS
  logic stage5_clk;
  logic second_clk;

  dpp_clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (score_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    forward_word <= result_word;
    forward_bin  <= score_bin;
    record_slot  <= {lowest[3] | lowest[2], lowest[3] | lowest[1]};
    record_bin   <= score_bin;
    record       <= score_record;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
      record_valid  <= 1'b0;
    end else begin
      forward_valid <= score_valid;
      record_valid  <= insert_write;
    end
  end

  dpp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (forward_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_word <= forward_word;
  end

  // BUSY
  // The insert cycle itself is covered by the scorer's stage 4 valid.
  assign busy = stage3_valid | record_valid;

  // ASSERTIONS
  // A bank word written at the edge that captured a pair's read must reach
  // that pair through a forward register.
  assert property (@(posedge clk) disable iff (!reset_n)
    !(score_valid && !hit_forward && !hit_second
      && $past(|(bank_read & bank_write) && request_bin[6:0] == write_address, 2)));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(read_valid && raster_read));

  assert property (@(posedge clk) disable iff (!reset_n)
    !(clear_active && score_valid));

endmodule
