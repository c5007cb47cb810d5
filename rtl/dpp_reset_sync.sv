// Two-flop synchronizer of the asynchronous reset pin.
module dpp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_n
);

  logic meta_n;

  // Both edges pass through the flops, so the block enters and leaves reset
  // on clock edges and no flop needs an asynchronous clear.
  always_ff @(posedge clk) begin
    meta_n  <= rst_n;
    reset_n <= meta_n;
  end

endmodule
