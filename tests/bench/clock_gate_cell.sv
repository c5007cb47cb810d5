// Behavioural stand-in of the kit's clock gate for benches built outside sign-off.
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_q;

  always_latch begin
    if (!CLK) open_q <= ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
