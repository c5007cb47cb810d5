// Hayange-DPP between a few kit registers, for timing its models against the flat block.
module handoff_top (clk, scan_en, tiler_valid_d, tiler_data_d, verdict_ready_d,
                    verdict_valid_q, tiler_ready_q, verdict_data_q, scan_out_q);
  input clk, scan_en, tiler_valid_d, tiler_data_d, verdict_ready_d;
  output verdict_valid_q, tiler_ready_q, verdict_data_q, scan_out_q;

  wire tiler_valid, verdict_ready, tiler_ready, verdict_valid;
  wire [175:0] tiler_data;
  wire [31:0] verdict_data;
  wire [7:0] scan_out;

  // LAUNCH
  DFFHQNx1_ASAP7_75t_R launch_tiler_valid (.CLK(clk), .D(tiler_valid_d), .QN(tiler_valid));
  DFFHQNx1_ASAP7_75t_R launch_tiler_data (.CLK(clk), .D(tiler_data_d), .QN(tiler_data[96]));
  DFFHQNx1_ASAP7_75t_R launch_verdict_ready (.CLK(clk), .D(verdict_ready_d), .QN(verdict_ready));

  // BLOCK
  hayange_dpp u_block (.clk(clk), .scan_en(scan_en), .tiler_valid(tiler_valid), .tiler_ready(tiler_ready),
                       .tiler_data(tiler_data), .verdict_valid(verdict_valid), .verdict_ready(verdict_ready),
                       .verdict_data(verdict_data), .scan_out(scan_out));

  // CAPTURE
  DFFHQNx1_ASAP7_75t_R capture_verdict_valid (.CLK(clk), .D(verdict_valid), .QN(verdict_valid_q));
  DFFHQNx1_ASAP7_75t_R capture_tiler_ready (.CLK(clk), .D(tiler_ready), .QN(tiler_ready_q));
  DFFHQNx1_ASAP7_75t_R capture_verdict_data (.CLK(clk), .D(verdict_data[15]), .QN(verdict_data_q));
  DFFHQNx1_ASAP7_75t_R capture_scan_out (.CLK(clk), .D(scan_out[7]), .QN(scan_out_q));
endmodule
