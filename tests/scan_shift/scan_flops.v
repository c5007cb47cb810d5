// Scan flops with a clock-to-output delay, for zero-delay netlist simulation.
`timescale 1ns/1ps

// Behind a clock gate or a deeper branch of the clock tree, a flop sees the
// edge some delta cycles after its neighbour on the chain. The delay keeps
// the neighbour's new output off SI until every clock edge has settled.
module SDFHx1_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx1_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = raw;
endmodule

module SDFHx2_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx2_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = raw;
endmodule

module SDFHx3_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx3_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = raw;
endmodule

module SDFHx4_delayed (output QN, input D, SE, SI, CLK);
  wire raw;
  SDFHx4_ASAP7_75t_R flop (.QN(raw), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.05 QN = raw;
endmodule
