// Shifts walking and pseudo-random patterns through the eight scan chains of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam integer CHAINS = 8;
  localparam integer SEGMENT = LONGEST_CHAIN + 16;
  localparam integer CYCLES = 2 * SEGMENT + LONGEST_CHAIN;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          tiler_valid = 1'b0;
  wire         tiler_ready;
  reg  [175:0] tiler_data = 176'b0;
  wire         verdict_valid;
  reg          verdict_ready = 1'b0;
  wire [31:0]  verdict_data;
  reg          scan_en = 1'b1;
  reg  [7:0]   scan_in = 8'b0;
  wire [7:0]   scan_out;

  hayange_dpp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tiler_valid   (tiler_valid),
    .tiler_ready   (tiler_ready),
    .tiler_data    (tiler_data),
    .verdict_valid (verdict_valid),
    .verdict_ready (verdict_ready),
    .verdict_data  (verdict_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // 100 MHz shift clock
  always #5 clk = ~clk;

  // PATTERNS
  // Chain k gets a walking one, then a walking zero, then a 31-bit PRBS with
  // its own seed. The phase of the walking bit differs from chain to chain.
  reg [CYCLES-1:0] stimulus [0:CHAINS-1];
  reg [30:0]       lfsr;
  integer          k;
  integer          cycle;

  task make_patterns;
    for (k = 0; k < CHAINS; k = k + 1) begin
      lfsr = 31'h1234567 ^ (31'h0badcafe * (k + 1));
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        if (cycle < SEGMENT / 2)
          stimulus[k][cycle] = (cycle + 3 * k) % 19 == 0;
        else if (cycle < SEGMENT)
          stimulus[k][cycle] = (cycle + 3 * k) % 19 != 0;
        else begin
          stimulus[k][cycle] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  endtask

  function integer chain_length(input integer chain);
    chain_length = CHAIN_LENGTHS[16 * chain +: 16];
  endfunction

  // SHIFT AND CHECK
  // Inputs change and outputs are strobed at the falling edge. After n
  // rising edges, scan_out[k] shows the bit that entered chain k at edge
  // n - length, inverted when the chain's parity is odd.
  integer checked = 0;
  integer mismatches = 0;
  integer first_chain = -1;
  integer first_cycle = 0;
  reg     first_expected;
  reg     first_seen;
  reg     expected;

  initial begin
    make_patterns;
    for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (cycle >= chain_length(k)) begin
          expected = stimulus[k][cycle - chain_length(k)] ^ CHAIN_PARITIES[k];
          checked = checked + 1;
          if (scan_out[k] !== expected) begin
            mismatches = mismatches + 1;
            if (first_chain < 0) begin
              first_chain = k;
              first_cycle = cycle;
              first_expected = expected;
              first_seen = scan_out[k];
            end
          end
        end
      end
      if (cycle == SEGMENT)
        rst_n = 1'b1;
      if (cycle < CYCLES)
        scan_in = {stimulus[7][cycle], stimulus[6][cycle], stimulus[5][cycle], stimulus[4][cycle],
                   stimulus[3][cycle], stimulus[2][cycle], stimulus[1][cycle], stimulus[0][cycle]};
      @(posedge clk);
      @(negedge clk);
    end

    if (mismatches == 0)
      $display("SCAN_SHIFT PASS %0d bits checked", checked);
    else
      $display("SCAN_SHIFT FAIL %0d of %0d bits differ, first on chain %0d after %0d edges (expected %b, seen %b)",
               mismatches, checked, first_chain, first_cycle, first_expected, first_seen);
    $finish;
  end

endmodule
