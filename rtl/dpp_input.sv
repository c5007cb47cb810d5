// Registered tiler ready and the input register.
module dpp_input
  import dpp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         tiler_valid,
  output logic         tiler_ready,
  input  logic [175:0] tiler_data,

  input  logic         hold,
  input  logic         test_mode,
  input  logic         credit,
  output logic         accept_test,

  output logic         word_valid,
  output logic         word_config,
  output logic [175:0] word
);

  logic ready_q;
  logic accept;
  logic accept_config;

  assign tiler_ready   = ready_q & reset_n;
  assign accept        = tiler_valid & tiler_ready;
  assign accept_config = accept & tiler_data[CONFIG_BIT];
  assign accept_test   = accept & !tiler_data[CONFIG_BIT] & test_mode;

  // READY AND VALIDS
  // Ready already allows for this cycle's accept, so an accepted word always
  // finds the pipeline free and no skid entry is needed.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q     <= 1'b0;
      word_valid  <= 1'b0;
      word_config <= 1'b0;
    end else begin
      ready_q     <= !hold & !accept_config & (!test_mode | credit);
      word_valid  <= accept & !tiler_data[CONFIG_BIT];
      word_config <= accept_config;
    end
  end

  // INPUT REGISTER
  logic word_clk;

  dpp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (accept | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= tiler_data;
  end

endmodule
