// Input register clock-gate check, bound into every dpp_input.
`timescale 1ns/1ps

module input_gate_check (
  input logic clk,
  input logic word_clk,
  input logic accept,
  input logic reset_n,
  input logic scan_en
);

  logic   allowed;
  longint gated_edges = 0;
  longint counted_edges = 0;
  longint closed_cycles = 0;
  longint open_cycles = 0;

  task automatic fail(string reason);
    $display("GATE CHECK FAIL %s at %0t", reason, $time);
    $fatal(1, "%s", reason);
  endtask

  // ENABLE AT THE EDGE
  // The gate's latch holds the enable it saw before the rising edge, which is
  // what a flop on clk samples at that edge.
  always @(posedge clk) allowed <= accept | !reset_n | scan_en;

  always @(posedge word_clk) gated_edges++;

  // EDGES OF THE CYCLE
  // The gated edge of a cycle comes at its rising edge, so the count is
  // complete at the falling edge.
  always @(negedge clk) begin
    if (allowed) begin
      open_cycles++;
      if (gated_edges == counted_edges) fail("input register not clocked for an accepted word");
    end else begin
      closed_cycles++;
      if (gated_edges != counted_edges) fail("input register clocked without an accepted word");
    end
    counted_edges = gated_edges;
  end

  final begin
    if (closed_cycles == 0 || open_cycles == 0)
      $display("GATE CHECK FAIL %0d closed and %0d open cycles", closed_cycles, open_cycles);
    else
      $display("GATE CHECK PASS %0d closed and %0d open cycles", closed_cycles, open_cycles);
  end

endmodule

bind dpp_input input_gate_check u_input_gate_check (
  .clk      (clk),
  .word_clk (word_clk),
  .accept   (accept),
  .reset_n  (reset_n),
  .scan_en  (scan_en)
);
