// Verdict queue with its head as the output register, and the test credit.
module dpp_verdict (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [15:0] result_id,
  input  logic [8:0]  result_bin,
  input  logic        result_cull,

  input  logic        accept_test,
  output logic        credit,

  output logic        verdict_valid,
  input  logic        verdict_ready,
  output logic [31:0] verdict_data
);

  localparam int QUEUE_DEPTH = 6;  // behind the head, seven entries in all

  logic        head_valid;
  logic [25:0] head;
  logic [25:0] queue [QUEUE_DEPTH];
  logic [2:0]  queue_read;
  logic [2:0]  queue_write;
  logic [2:0]  queue_count;
  logic        taken;
  logic        head_free;
  logic        queue_empty;
  logic        push;
  logic        pop;

  assign verdict_valid = head_valid & reset_n;
  assign verdict_data  = {head, 6'd0};

  assign taken       = verdict_valid & verdict_ready;
  assign head_free   = !head_valid | taken;
  assign queue_empty = (queue_count == 3'd0);
  assign pop         = head_free & !queue_empty;
  assign push        = result_valid & !(head_free & queue_empty);

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid  <= 1'b0;
      queue_read  <= 3'd0;
      queue_write <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid <= !queue_empty | result_valid;
      end

      if (pop) begin
        queue_read <= (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
      end

      if (push) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end

      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  // QUEUE DATA
  // The gate stays open while a verdict is held, because the head can leave
  // in any such cycle.
  logic queue_clk;

  dpp_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (result_valid | head_valid | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (head_free) begin
      head <= pop ? queue[queue_read] : {result_id, result_bin, result_cull};
    end

    if (push) begin
      queue[queue_write] <= {result_id, result_bin, result_cull};
    end
  end

  // OUTSTANDING PAIRS
  // A taken verdict is registered at the east edge and returns its credit
  // one edge later, so the count may run one high for a cycle.
  logic       taken_q;
  logic [2:0] outstanding;
  logic [3:0] outstanding_next;

  assign outstanding_next = {1'b0, outstanding} + 4'(accept_test) - 4'(taken_q);
  assign credit           = (outstanding_next <= 4'd6);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_q     <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      taken_q     <= taken;
      outstanding <= outstanding_next[2:0];
    end
  end

  // ASSERTIONS
  outstanding_bound: assert property (@(posedge clk) disable iff (!reset_n)
    outstanding_next <= 4'd7);

  queue_overflow: assert property (@(posedge clk) disable iff (!reset_n)
    !push || (queue_count < 3'(QUEUE_DEPTH)));

endmodule
