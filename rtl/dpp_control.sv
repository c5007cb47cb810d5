// Pass state machine, configuration and packet sequencing.
module dpp_control
  import dpp_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic         word_config,
  input  logic [175:0] word,
  output logic         hold,

  output logic         build_mode,
  output logic         test_mode,
  output logic [9:0]   bin_count,
  output logic [5:0]   bins_per_row,
  output logic         phase,
  output logic [15:0]  reciprocal,
  output logic         map_valid,

  output logic         clear_active,
  output logic [6:0]   clear_address,

  output logic         raster_start,
  input  logic         raster_done,
  input  logic         pipe_busy
);

  state_t state;
  logic   pending;
  logic   take;

  assign build_mode = (state == STATE_BUILD);
  assign test_mode  = (state == STATE_TEST);
  assign hold       = word_config | pending | clear_active | (state == STATE_RASTER);

  assign take = pending & !pipe_busy;

  // PACKET LATCH
  logic       packet_clk;
  logic [3:0] opcode;
  logic [9:0] packet_count;
  logic [5:0] packet_row_width;
  logic       packet_phase;

  dpp_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (word_config | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    opcode           <= word[3:0];
    packet_count     <= word[COUNT_LSB +: 10];
    packet_row_width <= word[ROW_WIDTH_LSB +: 6];
    packet_phase     <= word[PHASE_BIT];
  end

  // PACKET DECODE
  logic fields_valid;
  logic build_begin;
  logic build_end;
  logic test_begin;
  logic test_end;

  assign fields_valid = (packet_count != 10'd0) & (packet_count <= 10'd512)
                      & (packet_row_width != 6'd0) & (packet_row_width <= 6'd32);

  assign build_begin = take & (opcode == OP_BUILD_BEGIN) & fields_valid;
  assign build_end   = take & (opcode == OP_BUILD_END) & (state == STATE_BUILD);
  assign test_begin  = take & (opcode == OP_TEST_BEGIN);
  assign test_end    = take & (opcode == OP_TEST_END) & (state == STATE_TEST);

  // PASS STATE
  // No packet can be pending in CLEAR or RASTER because both hold the input,
  // so the packet decode needs no term for those states.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= STATE_IDLE;
      pending       <= 1'b0;
      map_valid     <= 1'b0;
      clear_active  <= 1'b0;
      clear_address <= 7'd0;
      raster_start  <= 1'b0;
    end else begin
      raster_start <= build_end;

      if (word_config) begin
        pending <= 1'b1;
      end else if (take) begin
        pending <= 1'b0;
      end

      if (build_begin) begin
        state         <= STATE_CLEAR;
        map_valid     <= 1'b0;
        clear_active  <= 1'b1;
        clear_address <= 7'd0;
      end else if (build_end) begin
        state <= STATE_RASTER;
      end else if (test_begin) begin
        state <= STATE_TEST;
      end else if (test_end) begin
        state <= STATE_IDLE;
      end else if (clear_active) begin
        clear_address <= clear_address + 7'd1;
        if (clear_address == 7'd127) begin
          state        <= STATE_BUILD;
          clear_active <= 1'b0;
        end
      end else if (raster_done) begin
        state     <= STATE_IDLE;
        map_valid <= 1'b1;
      end
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bin_count    <= 10'd0;
      bins_per_row <= 6'd1;
      phase        <= 1'b0;
    end else if (build_begin) begin
      bin_count    <= packet_count;
      bins_per_row <= packet_row_width;
      phase        <= packet_phase;
    end
  end

  // RECIPROCAL OF W
  // Restoring division of 32768 + W - 1 by W gives ceil(32768 / W) after
  // sixteen steps, run in the first sixteen cycles of the clear sweep.
  logic [4:0] remainder;
  logic [5:0] trial;
  logic       fits;

  assign trial = {remainder, reciprocal[15]};
  assign fits  = (trial >= bins_per_row);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reciprocal <= 16'h8000;
      remainder  <= 5'd0;
    end else if (build_begin) begin
      reciprocal <= {11'h400, packet_row_width[4:0] - 5'd1};
      remainder  <= 5'd0;
    end else if (clear_active & (clear_address[6:4] == 3'd0)) begin
      reciprocal <= {reciprocal[14:0], fits};
      remainder  <= fits ? 5'(trial - bins_per_row) : trial[4:0];
    end
  end

  // ASSERTIONS
  no_word_behind_packet: assert property (@(posedge clk) disable iff (!reset_n)
    !(word_valid | word_config) || !(pending | clear_active | (state == STATE_RASTER)));

endmodule
