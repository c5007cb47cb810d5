// Four-state check that no control output or shown verdict is X or Z after reset.
`timescale 1ns/1ps

module reset_x_tb;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n;
  reg          tiler_valid;
  wire         tiler_ready;
  reg  [175:0] tiler_data;
  wire         verdict_valid;
  reg          verdict_ready;
  wire [31:0]  verdict_data;
  reg          scan_en;
  reg  [7:0]   scan_in;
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

  always #5 clk = ~clk;

  // CHECKS
  integer low_edges = 0;
  integer checked = 0;
  integer verdicts = 0;
  integer expected = 0;
  reg     checking = 1'b0;

  task fail(input [8*64-1:0] reason);
    begin
      $display("RESET_X FAIL %0s at %0t", reason, $time);
      $finish;
    end
  endtask

  always @(posedge clk) begin
    low_edges = rst_n === 1'b0 ? low_edges + 1 : low_edges;
    if (low_edges >= 2) checking = 1'b1;
  end

  always @(negedge clk) if (checking) begin
    checked = checked + 1;
    if (tiler_ready !== 1'b0 && tiler_ready !== 1'b1) fail("tiler_ready unknown");
    if (verdict_valid !== 1'b0 && verdict_valid !== 1'b1) fail("verdict_valid unknown");
    if (verdict_valid === 1'b1 && ^verdict_data === 1'bx) fail("verdict_data unknown");
    if (verdict_valid === 1'b1 && verdict_ready === 1'b1) verdicts = verdicts + 1;
  end

  // STIMULUS
  function [175:0] pair;
    input [15:0] x0, y0, x1, y1, x2, y2, z;
    input [8:0]  bin;
    input        write;
    begin
      pair = 176'd0;
      pair[15:0] = x0;     pair[31:16] = y0;    pair[47:32] = z;
      pair[63:48] = x1;    pair[79:64] = y1;    pair[95:80] = z;
      pair[111:96] = x2;   pair[127:112] = y2;  pair[143:128] = z;
      pair[152:144] = bin;
      pair[168:153] = {7'd0, bin};
      pair[170] = write;
      pair[171] = 1'b1;
    end
  endfunction

  function [175:0] packet;
    input [3:0] opcode;
    begin
      packet = 176'd0;
      packet[169] = 1'b1;
      packet[3:0] = opcode;
    end
  endfunction

  task send;
    input [175:0] word;
    integer wait_cycles;
    begin
      tiler_valid = 1'b1;
      tiler_data = word;
      wait_cycles = 0;
      while (tiler_ready !== 1'b1) begin
        wait_cycles = wait_cycles + 1;
        if (wait_cycles > 2000) fail("tiler_ready never rose");
        @(negedge clk);
      end
      // ready is registered, so the word is taken at the next rising edge
      @(negedge clk);
      tiler_valid = 1'b0;
      tiler_data = 176'd0;
    end
  endtask

  // Eight small triangles per bin, one per block column and depth.
  task test_bins;
    integer bin, k;
    reg [15:0] left, top;
    begin
      send(packet(4'd3));
      for (bin = 0; bin < 4; bin = bin + 1)
        for (k = 0; k < 4; k = k + 1) begin
          left = 16'd1024 * (2 * (bin % 2) + (bin / 2)) + 16'd256 * k + 16'd32;
          top  = 16'd1024 * (bin / 2) + 16'd300;
          send(pair(left, top, left + 16'd150, top, left, top + 16'd150, k[1] ? 16'h8000 : 16'h1000, bin, 1'b0));
          expected = expected + 1;
        end
      send(packet(4'd4));
    end
  endtask

  initial begin
    rst_n = 1'b0;
    tiler_valid = 1'b0;
    tiler_data = 176'd0;
    verdict_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'd0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // test without a map, then build four bins and test again
    test_bins;
    send({packet(4'd1)} | (176'd4 << 4) | (176'd2 << 14));
    send(pair(16'd0, 16'd0, 16'hFFFF, 16'd0, 16'd0, 16'hFFFF, 16'h4000, 9'd0, 1'b1));
    send(pair(16'd0, 16'd0, 16'hFFFF, 16'd0, 16'd0, 16'hFFFF, 16'h4000, 9'd3, 1'b1));
    send(pair(16'd100, 16'd100, 16'd900, 16'd100, 16'd500, 16'd100, 16'h2000, 9'd1, 1'b1));
    send(pair(16'd0, 16'd0, 16'hFFFF, 16'd0, 16'd0, 16'hFFFF, 16'hFFFF, 9'd2, 1'b1));
    send(packet(4'd2));
    test_bins;

    repeat (20) @(negedge clk);
    if (verdicts != expected) fail("verdict count differs from test pairs");
    $display("RESET_X PASS %0d verdicts, %0d cycles checked", verdicts, checked);
    $finish;
  end

  initial begin
    #200000;
    fail("watchdog expired");
  end

endmodule
