// Self-checking testbench of hayange_dpp against dpp_model_pkg.
`timescale 1ns/1ps

module hayange_dpp_tb;
  import dpp_model_pkg::*;

  localparam int LATENCY_BOUND   = 7;
  localparam int OUTSTANDING_MAX = 7;
  localparam int STALL_LIMIT     = 6000;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RASTER_LATENCY  = 22;   // six-edge drain plus the raster's 16
  localparam int SETTLE_CYCLES   = 12;

  // Only the raster-8 build defines BENCH_RASTER_WIDTH. The signed-off bench
  // must not override a parameter, so it runs the design's own width.
`ifdef BENCH_RASTER_WIDTH
  localparam int RASTER_WIDTH = `BENCH_RASTER_WIDTH;
`else
  localparam int RASTER_WIDTH = 16;
`endif
  localparam int RASTER_STEPS = 64 / RASTER_WIDTH;   // raster cycles per bin

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         tiler_valid;
  logic         tiler_ready;
  logic [175:0] tiler_data;
  logic         verdict_valid;
  logic         verdict_ready;
  logic [31:0]  verdict_data;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  hayange_dpp
`ifdef BENCH_RASTER_WIDTH
    #(.RASTER_WIDTH (RASTER_WIDTH))
`endif
  dut (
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

  // CLOCK AND WATCHDOG
  real   period_ns;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * WATCHDOG_CYCLES);
        fail("watchdog expired");
      end
    join_none
  end

  task automatic fail(string reason);
    $display("BENCH FAIL %s (test %s, edge %0d)", reason, test_name, edge_count);
    $fatal(1, "%s", reason);
  endtask

  // MODEL STATE
  // The model and the stimulus are classes, so Verilator compiles their methods once
  // instead of inlining them at every call.
  typedef enum int {IDLE, BUILD, TEST} pass_t;

  class reference;
    pass_t    state;
    int       count;
    int       width;
    bit       phase;
    bit       map_valid;
    scores_t  scores  [MAX_BINS];
    records_t records [MAX_BINS];
    depths_t  depths  [MAX_BINS];

    function void reset();
      state = IDLE;
      count = 0;
      width = 1;
      phase = 1'b0;
      map_valid = 1'b0;
    endfunction

    function int column(int bin);
      return global_column(bin, width, phase);
    endfunction

    function int row(int bin);
      return local_row(bin, width);
    endfunction

    function bit known(int bin);
      return map_valid && bin < count;
    endfunction

    // Returns 1 for a BUILD_BEGIN that clears, 2 for a BUILD_END that rasters, else 0.
    function int apply_packet(word_t word);
      case (word[3:0])
        OP_BUILD_BEGIN: begin
          if (!build_begin_valid(word)) return 0;
          count = int'(word[13:4]);
          width = int'(word[19:14]);
          phase = word[20];
          map_valid = 1'b0;
          for (int bin = 0; bin < MAX_BINS; bin++) scores[bin] = '0;
          state = BUILD;
          return 1;
        end
        OP_BUILD_END: begin
          if (state != BUILD) return 0;
          for (int bin = 0; bin < count; bin++)
            depths[bin] = bin_depths(scores[bin], records[bin], column(bin), row(bin));
          map_valid = 1'b1;
          state = IDLE;
          return 2;
        end
        OP_TEST_BEGIN: state = TEST;
        OP_TEST_END: if (state == TEST) state = IDLE;
        default: ;
      endcase
      return 0;
    endfunction

    function void offer(word_t word);
      int bin = bin_of(word);
      int slot;
      if (!word[DEPTH_WRITE_BIT] || bin >= count) return;
      slot = victim_slot(scores[bin], score(word));
      if (slot < 0) return;
      scores[bin][16*slot +: 16] = score(word);
      records[bin][112*slot +: 112] = record_of(word);
    endfunction

    function bit culled(word_t word);
      return cull(word, map_valid, count, width, phase, depths[bin_of(word)]);
    endfunction
  endclass

  reference model;

  // STIMULUS
  class stimulus;
    longint unsigned prng_state;
    int          gen_width;
    bit          gen_phase;
    longint      gen_xmax;
    longint      gen_ymax;
    logic [15:0] next_primitive;
    word_t       stream [$];
    reference    golden;

    function new(int seed, reference model_handle);
      golden = model_handle;
      prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (prng_state == 0) prng_state = 1;
      gen_width = 1;
      gen_phase = 1'b0;
      gen_xmax = 65535;
      gen_ymax = 65535;
      next_primitive = 16'(seed * 4099);
    endfunction

    function int unsigned random_bits();
      prng_state ^= prng_state >> 12;
      prng_state ^= prng_state << 25;
      prng_state ^= prng_state >> 27;
      return 32'((prng_state * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int unsigned random_below(int unsigned limit);
      int unsigned value = random_bits();
      return limit == 0 ? 0 : value % limit;
    endfunction

    function word_t random_word();
      word_t word;
      for (int k = 0; k < 11; k++) word[16*k +: 16] = 16'(random_bits());
      return word;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_below(32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return random_below(100) < 32'(percent);
    endfunction

    function longint origin_x(int bin);
      return 1024 * longint'(global_column(bin, gen_width, gen_phase));
    endfunction

    function longint origin_y(int bin);
      return 1024 * longint'(local_row(bin, gen_width));
    endfunction

    function logic [15:0] clamp(longint value, longint limit);
      if (value < 0) return 16'd0;
      if (value > limit) return 16'(limit);
      return 16'(value);
    endfunction

    function logic [15:0] clamp_depth(longint value);
      return clamp(value, 65535);
    endfunction

    // Vertices are rotated and mirrored at random, so both orientations occur.
    function word_t triangle(longint x0, y0, x1, y1, x2, y2, logic [15:0] z0, z1, z2,
                                       int bin, bit write, bit test);
      longint      x [3];
      longint      y [3];
      logic [15:0] z [3];
      int          first = random_range(0, 2);
      int          a = first;
      int          b = (first + 1) % 3;
      int          c = (first + 2) % 3;
      word_t       word;
      x[0] = x0; x[1] = x1; x[2] = x2;
      y[0] = y0; y[1] = y1; y[2] = y2;
      z[0] = z0; z[1] = z1; z[2] = z2;
      if (chance(50)) begin
        b = (first + 2) % 3;
        c = (first + 1) % 3;
      end
      next_primitive++;
      word = pair_word(clamp(x[a], gen_xmax), clamp(y[a], gen_ymax), z[a],
                       clamp(x[b], gen_xmax), clamp(y[b], gen_ymax), z[b],
                       clamp(x[c], gen_xmax), clamp(y[c], gen_ymax), z[c],
                       bin, next_primitive, write, test);
      word[DISCARD_BIT] = chance(20);
      return word;
    endfunction

    function word_t with_depth(word_t word, logic [15:0] znear);
      int nearest = random_range(0, 2);
      for (int v = 0; v < 3; v++)
        word[48*v+32 +: 16] = v == nearest ? znear : clamp_depth(longint'(znear) + random_range(0, 2047));
      return word;
    endfunction

    // Area 512 px, so the score is (65535 - zfar) >> 3.
    function word_t block_occluder(int bin, int block, logic [15:0] zfar);
      longint left = origin_x(bin) + 256 * (block % 4);
      longint top  = origin_y(bin) + 256 * (block / 4);
      return triangle(left, top, left + 512, top, left, top + 512, zfar, zfar, zfar, bin, 1'b1, chance(50));
    endfunction

    // Legs of 512 and area units give exactly area pixels.
    function word_t area_triangle(int bin, longint left, longint top, int area, logic [15:0] zfar);
      return triangle(left, top, left + 512, top, left, top + area, zfar, zfar, zfar, bin, 1'b1, chance(50));
    endfunction

    function logic [15:0] zfar_for_score(int value);
      return 16'(65535 - 8 * value);
    endfunction

    // Right triangle whose hypotenuse clears the far corner of the bin.
    function word_t cover_pair(int bin, logic [15:0] zfar);
      longint mx = random_range(0, 511);
      longint my = random_range(0, 511);
      longint side = 2048 + mx + my + random_range(0, 1023);
      longint ox = origin_x(bin);
      longint oy = origin_y(bin);
      longint ax, ay, dx, dy;
      case (random_range(0, 3))
        0:       begin ax = ox - mx;        ay = oy - my;        dx =  side; dy =  side; end
        1:       begin ax = ox + 1024 + mx; ay = oy - my;        dx = -side; dy =  side; end
        2:       begin ax = ox - mx;        ay = oy + 1024 + my; dx =  side; dy = -side; end
        default: begin ax = ox + 1024 + mx; ay = oy + 1024 + my; dx = -side; dy = -side; end
      endcase
      return triangle(ax, ay, ax + dx, ay, ax, ay + dy, zfar,
                      clamp_depth(longint'(zfar) - random_range(0, 1023)),
                      clamp_depth(longint'(zfar) - random_range(0, 1023)), bin, 1'b1, chance(50));
    endfunction

    function word_t spread(int bin, longint reach, logic [15:0] zfar, bit write);
      longint cx = origin_x(bin) + random_range(0, 1023);
      longint cy = origin_y(bin) + random_range(0, 1023);
      return triangle(cx + random_range(-reach, reach), cy + random_range(-reach, reach),
                      cx + random_range(-reach, reach), cy + random_range(-reach, reach),
                      cx + random_range(-reach, reach), cy + random_range(-reach, reach),
                      zfar, clamp_depth(longint'(zfar) - random_range(0, 4095)),
                      clamp_depth(longint'(zfar) - random_range(0, 4095)), bin, write, chance(50));
    endfunction

    function word_t degenerate(int bin, logic [15:0] zfar);
      longint x0 = origin_x(bin) + random_range(0, 1023);
      longint y0 = origin_y(bin) + random_range(0, 1023);
      longint dx = random_range(-600, 600);
      longint dy = random_range(-600, 600);
      return triangle(x0, y0, x0 + dx, y0 + dy, x0 - dx, y0 - dy, zfar, zfar, zfar, bin, 1'b1, 1'b1);
    endfunction

    function word_t build_pair(int bin);
      int          pick = random_range(0, 99);
      logic [15:0] zfar = 16'(random_range(16'h0800, 16'hC000));
      if (pick < 20) return cover_pair(bin, zfar);
      if (pick < 35) return block_occluder(bin, random_range(0, 15), zfar);
      if (pick < 60) return spread(bin, 768, zfar, 1'b1);
      if (pick < 78) return spread(bin, 300, zfar, 1'b1);
      if (pick < 86) return spread(bin, 3000, zfar, 1'b1);
      if (pick < 91) return degenerate(bin, zfar);
      if (pick < 95) return spread(bin, 768, FAR, 1'b1);
      return spread(bin, 768, zfar, 1'b0);
    endfunction

    function word_t junk_pair();
      return build_pair(random_range(0, MAX_BINS - 1));
    endfunction

    // Test pair whose depth sits just behind or in front of the stored map, by the model.
    function word_t test_pair(int bin, int cull_percent);
      int          pick = random_range(0, 99);
      longint      reach = pick < 60 ? random_range(32, 480) : pick < 90 ? random_range(480, 1600)
                                                             : random_range(1600, 4000);
      word_t       word = spread(bin, reach, 16'd0, 1'b0);
      logic [15:0] mask;
      longint      deepest = FAR;
      longint      znear;
      if (golden.known(bin)) begin
        mask = touch_mask(word, golden.column(bin), golden.row(bin));
        deepest = mask == 0 ? FAR : 0;
        for (int b = 0; b < 16; b++)
          if (mask[b] && longint'(golden.depths[bin][16*b +: 16]) > deepest)
            deepest = longint'(golden.depths[bin][16*b +: 16]);
      end
      if (deepest < FAR && chance(cull_percent))
        znear = deepest + 1 + random_below(32'(FAR - deepest < 4096 ? FAR - deepest : 4096));
      else if (deepest < FAR && chance(50))
        znear = deepest - random_below(32'(deepest + 1 < 4096 ? deepest + 1 : 4096));
      else
        znear = random_below(65536);
      word = with_depth(word, 16'(znear));
      word[DEPTH_TEST_BIT] = chance(95);
      return word;
    endfunction

    // Small triangle inside one block, so it touches that block alone.
    function word_t probe(int bin, int block, logic [15:0] znear);
      longint left = origin_x(bin) + 256 * (block % 4);
      longint top  = origin_y(bin) + 256 * (block / 4);
      return triangle(left + random_range(16, 80), top + random_range(16, 80),
                      left + random_range(160, 240), top + random_range(30, 90),
                      left + random_range(40, 100), top + random_range(150, 240),
                      znear, clamp_depth(longint'(znear) + random_range(0, 255)),
                      clamp_depth(longint'(znear) + random_range(0, 255)), bin, 1'b0, 1'b1);
    endfunction

    // Reserved bits carry noise, which the block must ignore.
    function word_t with_noise(word_t word);
      word_t noise = random_word();
      if (word[CONFIG_BIT]) begin
        if (word[3:0] == OP_BUILD_BEGIN) word[168:21] = noise[168:21];
        else word[168:4] = noise[168:4];
      end else begin
        word[DISCARD_BIT] = chance(50);
      end
      word[175:173] = 3'(random_range(0, 7));
      return word;
    endfunction

    function word_t random_packet();
      int pick = random_range(0, 9);
      if (pick == 0) return with_noise(build_begin(0, random_range(0, 63), 1'b0));
      if (pick == 1) return with_noise(build_begin(random_range(513, 1023), random_range(1, 32), 1'b1));
      if (pick == 2) return with_noise(build_begin(random_range(1, 512), 0, 1'b0));
      if (pick == 3) return with_noise(build_begin(random_range(1, 512), random_range(33, 63), 1'b1));
      if (pick < 6) return with_noise(packet(random_range(0, 1) == 1 ? 4'd0 : 4'(random_range(5, 15))));
      return with_noise(packet(4'(random_range(2, 4))));
    endfunction

    // Reorders the stream in runs of one to three words, so pairs to one bin stay back to back.
    function void shuffle_stream();
      int    starts [$];
      int    lengths [$];
      int    order [$];
      word_t shuffled [$];
      int    position = 0;
      int    length;
      int    swap;
      int    other;
      while (position < stream.size()) begin
        length = random_range(1, 3);
        if (position + length > stream.size()) length = stream.size() - position;
        starts.push_back(position);
        lengths.push_back(length);
        order.push_back(order.size());
        position += length;
      end
      for (int k = order.size() - 1; k > 0; k--) begin
        other = random_range(0, k);
        swap = order[k];
        order[k] = order[other];
        order[other] = swap;
      end
      foreach (order[k])
        for (int m = 0; m < lengths[order[k]]; m++) shuffled.push_back(stream[starts[order[k]] + m]);
      stream = shuffled;
    endfunction

    // Probes every block at its stored depth and one above, which tells any wrong depth apart.
    function void push_probes(int bin, int blocks);
      logic [15:0] depth;
      int          block;
      for (int k = 0; k < blocks; k++) begin
        block = blocks == 16 ? k : random_range(0, 15);
        depth = golden.known(bin) ? golden.depths[bin][16*block +: 16] : FAR;
        stream.push_back(probe(bin, block, depth));
        if (depth != FAR) stream.push_back(probe(bin, block, depth + 16'd1));
      end
    endfunction

    function void build_bins(int first, int last, int low, int high, bit covers);
      stream.delete();
      for (int bin = first; bin <= last; bin++) begin
        if (covers && chance(85)) stream.push_back(cover_pair(bin, 16'(random_range(16'h1800, 16'h9000))));
        repeat (random_range(low, high)) stream.push_back(build_pair(bin));
      end
      shuffle_stream();
    endfunction

    function void test_bins(int first, int last, int low, int high, int probes);
      stream.delete();
      for (int bin = first; bin <= last; bin++) begin
        if (probes > 0) push_probes(bin, probes);
        repeat (random_range(low, high)) stream.push_back(test_pair(bin, 55));
      end
      shuffle_stream();
    endfunction
  endclass

  stimulus stim;
  stimulus noise;

  // SCOREBOARD
  typedef struct packed {
    logic [31:0] verdict;
    logic [63:0] accept_edge;
    logic        clean;      // verdict_ready high from a settled start
    logic        seen;
  } expected_t;

  expected_t expected [$];

  bit     started;
  longint edge_count;
  bit     sync_first;
  bit     sync_second;
  bit     in_reset;
  bit     reset_seen;
  longint leave_edge;
  bit     last_accept;
  int     stall_cycles;
  int     ready_run;
  bit     packet_pending;
  bit     packet_fresh;
  longint packet_edge;
  longint packet_deadline;
  int     packet_kind;       // 0 plain, 1 clear, 2 raster

  // STATISTICS
  int     verdicts;
  int     culled;
  int     idle_pairs;
  int     resets;
  int     max_latency;
  int     pass_pairs;
  longint pass_first_edge;
  longint pass_last_edge;
  int     build_rate;
  int     test_rate;
  longint raster_cycles;
  int     raster_count;

  // VERDICT READY POLICY
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

  ready_mode_t ready_mode;
  int          ready_percent;
  int          ready_hold;

  task automatic choose_verdict_ready();
    int pick;
    case (ready_mode)
      READY_HIGH: verdict_ready = 1'b1;
      READY_LOW:  verdict_ready = 1'b0;
      default: begin
        if (ready_hold > 0) begin
          ready_hold--;
        end else begin
          pick = stim.random_range(0, 99);
          if (pick < 3) begin
            verdict_ready = 1'b0;
            ready_hold = stim.random_range(20, 80);
          end else if (pick < 8) begin
            verdict_ready = 1'b1;
            ready_hold = stim.random_range(20, 60);
          end else begin
            verdict_ready = stim.chance(ready_percent);
          end
        end
      end
    endcase
  endtask

  // MODEL UPDATE
  task automatic model_reset();
    model.reset();
    expected.delete();
    packet_pending = 1'b0;
    packet_fresh = 1'b0;
    resets++;
  endtask

  task automatic count_pass_pair(longint at);
    if (pass_pairs == 0) pass_first_edge = at;
    pass_last_edge = at;
    pass_pairs++;
  endtask

  task automatic accept_word(word_t word);
    longint    at = edge_count + 1;
    bit        culled_now;
    expected_t entry;
    if (word[CONFIG_BIT]) begin
      packet_kind = model.apply_packet(word);
      packet_pending = 1'b1;
      packet_fresh = 1'b1;
      packet_edge = at;
      case (packet_kind)
        1:       packet_deadline = at + 200;
        2:       packet_deadline = at + 48 + 2 * RASTER_STEPS * model.count;
        default: packet_deadline = at + 24;
      endcase
      return;
    end
    case (model.state)
      BUILD: begin
        count_pass_pair(at);
        model.offer(word);
      end
      TEST: begin
        count_pass_pair(at);
        culled_now = model.culled(word);
        entry.verdict = verdict_word(word, culled_now);
        entry.accept_edge = at;
        entry.clean = ready_run >= SETTLE_CYCLES - 4;
        entry.seen = 1'b0;
        expected.push_back(entry);
        if (expected.size() > OUTSTANDING_MAX)
          fail($sformatf("pair accepted with %0d verdicts outstanding", expected.size() - 1));
        verdicts++;
        if (culled_now) culled++;
      end
      default: idle_pairs++;
    endcase
  endtask

  task automatic monitor();
    longint latency;
    if (!reset_seen) return;
    if (in_reset) begin
      if (tiler_ready !== 1'b0 || verdict_valid !== 1'b0)
        fail($sformatf("tiler_ready %b verdict_valid %b while in reset", tiler_ready, verdict_valid));
      return;
    end

    // verdict port
    if (verdict_valid === 1'b1) begin
      if (expected.size() == 0)
        fail($sformatf("verdict %h with none expected", verdict_data));
      if (verdict_data !== expected[0].verdict)
        fail($sformatf("verdict %h (primitive %h bin %0d cull %b), expected %h (primitive %h bin %0d cull %b)",
                       verdict_data, verdict_data[31:16], verdict_data[15:7], verdict_data[6],
                       expected[0].verdict, expected[0].verdict[31:16], expected[0].verdict[15:7],
                       expected[0].verdict[6]));
      if (!expected[0].seen) begin
        expected[0].seen = 1'b1;
        latency = edge_count + 1 - longint'(expected[0].accept_edge);
        if (expected[0].clean) begin
          if (latency > LATENCY_BOUND)
            fail($sformatf("verdict latency %0d cycles", latency));
          if (latency > max_latency) max_latency = int'(latency);
        end
      end
    end else if (verdict_valid !== 1'b0) begin
      fail("verdict_valid unknown");
    end
    if (expected.size() > 0 && !expected[0].seen && expected[0].clean
        && edge_count + 1 - longint'(expected[0].accept_edge) > LATENCY_BOUND)
      fail($sformatf("verdict of the pair accepted at edge %0d missing", expected[0].accept_edge));

    // tiler port
    if (tiler_ready !== 1'b0 && tiler_ready !== 1'b1) fail("tiler_ready unknown");
    if (packet_fresh && tiler_ready) fail("tiler_ready high in the cycle after a packet");
    packet_fresh = 1'b0;
    if (packet_pending) begin
      if (tiler_ready) begin
        packet_pending = 1'b0;
        packet_done(edge_count - packet_edge);
      end else begin
        if (model.state == TEST && expected.size() > 0 && packet_deadline < edge_count + 16)
          packet_deadline = edge_count + 16;
        if (edge_count > packet_deadline)
          fail($sformatf("packet accepted at edge %0d never took effect", packet_edge));
      end
    end else if (edge_count >= leave_edge + 2 && !tiler_ready) begin
      if (model.state != TEST)
        fail("tiler_ready low in IDLE or BUILD");
      if (ready_run >= SETTLE_CYCLES)
        fail("tiler_ready low in TEST with verdict_ready held high");
    end
  endtask

  task automatic packet_done(longint elapsed);
    if (packet_kind == 1 && elapsed < 128)
      fail($sformatf("CLEAR took %0d cycles", elapsed));
    if (packet_kind == 2) begin
      if (elapsed < RASTER_STEPS * model.count)
        fail($sformatf("raster of %0d bins took %0d cycles", model.count, elapsed));
      raster_cycles = elapsed;
      raster_count = model.count;
    end
  endtask

  // Transfers are judged at the falling edge from the ready and valid seen half a cycle
  // before the rising edge, and the driver moves a quarter cycle later, so nothing races.
  bit ready_seen;
  bit valid_seen;

  task automatic judge_cycle();
    bit accept = tiler_valid && ready_seen && reset_seen && !in_reset;
    bit take = valid_seen && verdict_ready && reset_seen && !in_reset;
    if (take) void'(expected.pop_front());
    if (accept) accept_word(tiler_data);
    stall_cycles = tiler_valid && !accept ? stall_cycles + 1 : 0;
    if (stall_cycles > STALL_LIMIT) fail("tiler word not taken");
    last_accept = accept;

    edge_count++;
    sync_second = sync_first;
    sync_first = rst_n;
    if (!sync_second) begin
      if (!in_reset) model_reset();
      in_reset = 1'b1;
      reset_seen = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      leave_edge = edge_count;
    end

    monitor();
    ready_seen = tiler_ready;
    valid_seen = verdict_valid;

    choose_verdict_ready();
    if (verdict_ready) begin
      ready_run++;
    end else begin
      ready_run = 0;
      foreach (expected[k]) expected[k].clean = 1'b0;
    end
  endtask

  always @(negedge clk) if (started) judge_cycle();

  // Garbage is driven whenever valid is low, because the word need only be held while valid is high.
  task automatic step();
    @(negedge clk);
    #(period_ns / 4.0);
    if (!tiler_valid) tiler_data = noise.random_word();
  endtask

  // SCENARIOS
  // Driver and test sequences are class methods, so Verilator keeps one copy of each.
  class scenario;
    longint stop_edge;
    bit     stopped;
    int     stream_position;
    int     next_block [MAX_BINS];
    bit     fault_exposed [5];
    int     packet_gap_percent;

    function new();
      stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      stopped = 1'b0;
      stream_position = 0;
      foreach (next_block[k]) next_block[k] = 0;
      foreach (fault_exposed[k]) fault_exposed[k] = 1'b0;
      packet_gap_percent = 0;
    endfunction

    // STREAM HELPERS
    task idle(int cycles);
      tiler_valid = 1'b0;
      repeat (cycles) begin
        tiler_data = stim.random_word();
        step();
      end
    endtask

    task send(word_t word);
      if (stopped) return;
      tiler_valid = 1'b1;
      tiler_data = word;
      do begin
        step();
        if (edge_count >= stop_edge) stopped = 1'b1;
      end while (!last_accept && !stopped);
      if (last_accept && word[CONFIG_BIT] && packet_gap_percent > 0 && stim.chance(packet_gap_percent))
        idle(stim.random_range(1, 6));
    endtask

    task send_stream(int gap_percent);
      foreach (stim.stream[k]) begin
        if (stopped) return;
        if (gap_percent > 0 && stim.chance(gap_percent)) idle(stim.random_range(1, 3));
        send(stim.stream[k]);
      end
    endtask

    // Offers stream words for a number of cycles and leaves the next one offered.
    task offer_window(int cycles);
      repeat (cycles) begin
        tiler_valid = stream_position < stim.stream.size();
        if (tiler_valid) tiler_data = stim.stream[stream_position];
        step();
        if (last_accept) stream_position++;
      end
    endtask

    task send_rest();
      while (stream_position < stim.stream.size()) begin
        send(stim.stream[stream_position]);
        stream_position++;
      end
    endtask

    task wait_drain();
      int cycles = 0;
      tiler_valid = 1'b0;
      while (expected.size() > 0 || packet_pending) begin
        idle(1);
        if (++cycles > STALL_LIMIT) fail("verdicts not delivered");
      end
    endtask

    task reset_pulse(int edges);
      #(period_ns * 0.04 * stim.random_range(0, 5));
      rst_n = 1'b0;
      repeat (edges) begin
        step();
        if (last_accept) tiler_data = stim.junk_pair();
      end
      rst_n = 1'b1;
    endtask

    // FRAMES
    task begin_frame(int count, int width, bit phase);
      stim.gen_width = width;
      stim.gen_phase = phase;
      send(build_begin(count, width, phase));
    endtask

    task standard_frame(int count, int width, bit phase, int gap_percent);
      begin_frame(count, width, phase);
      stim.build_bins(0, count - 1, 1, 5, 1'b1);
      send_stream(gap_percent);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, count - 1, 1, 4, 1);
      send_stream(gap_percent);
      send(packet(OP_TEST_END));
    endtask

    task random_frame();
      int width = stim.random_range(1, MAX_WIDTH);
      int count = stim.chance(10) ? MAX_BINS : stim.random_range(1, 96);
      begin_frame(count, width, stim.random_range(0, 1) == 1);
      stim.build_bins(0, count - 1, 0, 4, 1'b1);
      repeat (stim.random_range(0, 10)) stim.stream.push_back(stim.build_pair(stim.random_range(0, MAX_BINS - 1)));
      if (stim.chance(20)) stim.stream.push_back(stim.random_packet());
      send_stream(10);
      if (stim.chance(90)) send(packet(OP_BUILD_END));
      if (stim.chance(80)) begin
        send(packet(OP_TEST_BEGIN));
        stim.test_bins(0, count - 1, 0, 3, stim.chance(30) ? 1 : 0);
        repeat (stim.random_range(0, 10)) stim.stream.push_back(stim.test_pair(stim.random_range(0, MAX_BINS - 1), 50));
        send_stream(10);
        if (stim.chance(85)) send(packet(OP_TEST_END));
      end
    endtask

    task random_session(longint stop);
      stop_edge = stop;
      stopped = 1'b0;
      while (!stopped) begin
        case (stim.random_range(0, 9))
          0, 1, 2, 3: random_frame();
          4: send(stim.random_packet());
          5, 6: begin
            send(packet(OP_TEST_BEGIN));
            stim.stream.delete();
            repeat (stim.random_range(5, 80)) stim.stream.push_back(stim.test_pair(stim.random_range(0, 127), 50));
            send_stream(10);
          end
          7: begin
            stim.stream.delete();
            repeat (stim.random_range(5, 60)) stim.stream.push_back(stim.build_pair(stim.random_range(0, 127)));
            send_stream(10);
          end
          8: idle(stim.random_range(1, 20));
          default: ready_percent = stim.random_range(20, 100);
        endcase
        if (edge_count >= stop_edge) stopped = 1'b1;
      end
      stop_edge = 64'h7FFF_FFFF_FFFF_FFFF;
      stopped = 1'b0;
    endtask

    // WORKLOAD
    task test_workload();
      int visible;
      int raster_per_bin;
      stim.gen_width = 16;
      stim.gen_phase = 1'b0;
      stim.build_bins(0, MAX_BINS - 1, 1, 8, 1'b1);
      begin_frame(MAX_BINS, 16, 1'b0);
      pass_pairs = 0;
      send_stream(0);
      build_rate = 100 * pass_pairs / int'(pass_last_edge - pass_first_edge + 1);
      send(packet(OP_BUILD_END));
      stim.test_bins(0, MAX_BINS - 1, 3, 8, 0);
      send(packet(OP_TEST_BEGIN));
      pass_pairs = 0;
      send_stream(0);
      test_rate = 100 * pass_pairs / int'(pass_last_edge - pass_first_edge + 1);
      send(packet(OP_TEST_END));
      wait_drain();
      visible = verdicts - culled;
      if (culled * 5 < verdicts || visible * 5 < verdicts)
        fail($sformatf("workload has %0d culled and %0d visible verdicts", culled, visible));
      $display("FIGURE build_rate_pct %0d", build_rate);
      $display("FIGURE test_rate_pct %0d", test_rate);
      $display("FIGURE verdict_latency_cycles %0d", max_latency);
      raster_per_bin = int'((raster_cycles - RASTER_LATENCY + raster_count / 2) / raster_count);
      $display("FIGURE raster_cycles_per_bin %0d", raster_per_bin);
      if (raster_per_bin != RASTER_STEPS)
        fail($sformatf("raster takes %0d cycles per bin at width %0d", raster_per_bin, RASTER_WIDTH));
    endtask

    // BACK-TO-BACK PAIRS TO ONE BIN
    // Faults replayed against each pattern: 1 no forward, 2 one-ahead forward only,
    // 3 older forward wins, 4 forward matched on the bank word alone.
    function scores_t replay(int fault, int count, int sequence_bins [8], int values [8], int target);
      /* verilator no_inline_task */
      scores_t start = {16'd40, 16'd30, 16'd20, 16'd10};
      scores_t result [8];
      bit      wrote [8];
      scores_t final_word = start;
      scores_t seen;
      int      source;
      int      slot;
      for (int k = 0; k < count; k++) begin
        seen = start;
        source = -1;
        for (int j = 0; j <= k - 3; j++)
          if (wrote[j] && sequence_bins[j] == sequence_bins[k]) seen = result[j];
        for (int j = k - 2; j < k; j++) begin
          if (j < 0 || !wrote[j]) continue;
          case (fault)
            0: if (sequence_bins[j] == sequence_bins[k]) source = j;
            2: if (sequence_bins[j] == sequence_bins[k] && j == k - 1) source = j;
            3: if (sequence_bins[j] == sequence_bins[k] && source < 0) source = j;
            4: if (sequence_bins[j] % 128 == sequence_bins[k] % 128) source = j;
            default: ;
          endcase
        end
        if (source >= 0) seen = result[source];
        slot = victim_slot(seen, 16'(values[k]));
        wrote[k] = slot >= 0;
        result[k] = seen;
        if (wrote[k]) begin
          result[k][16*slot +: 16] = 16'(values[k]);
          if (sequence_bins[k] == target) final_word = result[k];
        end
      end
      return final_word;
    endfunction

    task offer_scores(int bin, int values [8], int count);
      for (int k = 0; k < count; k++) begin
        send(stim.block_occluder(bin, next_block[bin], stim.zfar_for_score(values[k])));
        next_block[bin]++;
      end
    endtask

    task run_pattern(int bin_a, int bin_b, int count, int which [8], int values [8]);
      int      sequence_bins [8];
      int      fill [8] = '{10, 20, 30, 40, 0, 0, 0, 0};
      scores_t good_a;
      scores_t good_b;
      offer_scores(bin_a, fill, 4);
      if (bin_b != bin_a) offer_scores(bin_b, fill, 4);
      idle(8);
      for (int k = 0; k < 8; k++) sequence_bins[k] = which[k] == 0 ? bin_a : bin_b;
      for (int k = 0; k < count; k++) begin
        send(stim.block_occluder(sequence_bins[k], next_block[sequence_bins[k]], stim.zfar_for_score(values[k])));
        next_block[sequence_bins[k]]++;
      end
      idle(8);
      good_a = replay(0, count, sequence_bins, values, bin_a);
      good_b = replay(0, count, sequence_bins, values, bin_b);
      if (model.scores[bin_a] != good_a || model.scores[bin_b] != good_b)
        fail($sformatf("replay disagrees with the model in bin %0d", bin_a));
      for (int fault = 1; fault < 5; fault++)
        if (replay(fault, count, sequence_bins, values, bin_a) != good_a
            || replay(fault, count, sequence_bins, values, bin_b) != good_b)
          fault_exposed[fault] = 1'b1;
    endtask

    task test_forward();
      int sequence_bins [16];
      int empty [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int ties [8] = '{30, 20, 20, 40, 0, 0, 0, 0};
      for (int bin = 0; bin < MAX_BINS; bin++) next_block[bin] = 0;
      begin_frame(256, 8, 1'b1);
      run_pattern(5, 5, 2, empty, '{50, 15, 0, 0, 0, 0, 0, 0});
      run_pattern(6, 6, 3, empty, '{25, 27, 22, 0, 0, 0, 0, 0});
      run_pattern(7, 7, 4, empty, '{25, 27, 35, 26, 0, 0, 0, 0});
      run_pattern(8, 136, 3, '{0, 1, 0, 0, 0, 0, 0, 0}, '{50, 60, 25, 0, 0, 0, 0, 0});
      run_pattern(9, 137, 4, '{0, 0, 1, 0, 0, 0, 0, 0}, '{50, 35, 12, 25, 0, 0, 0, 0});
      run_pattern(10, 10, 4, empty, '{50, 35, 45, 33, 0, 0, 0, 0});
      for (int fault = 1; fault < 5; fault++)
        if (!fault_exposed[fault]) fail($sformatf("no pattern exposes forwarding fault %0d", fault));

      // ties go to the lowest slot, equal scores never replace
      offer_scores(11, ties, 4);
      offer_scores(11, '{25, 21, 0, 0, 0, 0, 0, 0}, 2);
      offer_scores(12, '{10, 20, 30, 40, 10, 0, 0, 0}, 5);
      send(stim.degenerate(13, 16'h0100));
      offer_scores(13, '{5, 0, 0, 0, 0, 0, 0, 0}, 1);
      if (model.scores[11] != {16'd40, 16'd21, 16'd25, 16'd30} || model.scores[12] != {16'd40, 16'd30, 16'd20, 16'd10})
        fail("tie and equal-score lists differ from the rule");

      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.stream.delete();
      sequence_bins = '{5, 6, 7, 8, 136, 9, 137, 10, 11, 12, 13, 0, 0, 0, 0, 0};
      for (int k = 0; k < 11; k++) stim.push_probes(sequence_bins[k], 16);
      send_stream(0);
      send(packet(OP_TEST_END));

      test_area_bit();
    endtask

    // AREA LSB
    // Four incumbents beside the bin cover none of its blocks and the challenger covers
    // some. Its zfar is picked so that an area without its LSB reverses the entry.
    task area_case(int bin, int incumbent_area, logic [15:0] incumbent_zfar, int challenger_area);
      int          gx = global_column(bin, stim.gen_width, stim.gen_phase);
      int          gy = local_row(bin, stim.gen_width);
      int          block = stim.random_range(0, 15);
      int          start = stim.random_range(0, 65534);
      longint      kept = incumbent_area > 4096 ? 4096 : incumbent_area;
      longint      offered = challenger_area > 4096 ? 4096 : challenger_area;
      logic [15:0] held = area_score(kept, incumbent_zfar);
      logic [15:0] held_even = area_score(kept & ~64'd1, incumbent_zfar);
      logic [15:0] zfar;
      bit          found = 1'b0;
      bit          enters;
      word_t       word;

      for (int k = 0; k < 65535 && !found; k++) begin
        zfar = 16'((start + k) % 65535);
        found = (area_score(offered, zfar) > held) != (area_score(offered & ~64'd1, zfar) > held_even);
      end
      if (!found)
        fail($sformatf("no zfar lets the area LSB decide between %0d and %0d px", incumbent_area, challenger_area));

      repeat (4) begin
        word = stim.area_triangle(bin, stim.origin_x(bin) + 1024 + 16 * stim.random_range(1, 16),
                                  stim.origin_y(bin) + 16 * stim.random_range(0, 63), incumbent_area, incumbent_zfar);
        if (clamped_area(word) != kept || coverage(record_of(word), gx, gy) != 0)
          fail($sformatf("incumbent of bin %0d has the wrong area or covers a block", bin));
        send(word);
      end
      word = stim.area_triangle(bin, stim.origin_x(bin) + 256 * (block % 4), stim.origin_y(bin) + 256 * (block / 4),
                                challenger_area, zfar);
      if (clamped_area(word) != offered || coverage(record_of(word), gx, gy) == 0)
        fail($sformatf("challenger of bin %0d has the wrong area or covers no block", bin));
      enters = score(word) > held;
      send(word);
      if ((model.records[bin][111:0] == record_of(word)) != enters)
        fail($sformatf("model and area case disagree in bin %0d", bin));
    endtask

    task test_area_bit();
      int incumbent_area [$];
      int incumbent_zfar [$];
      int challenger_area [$];
      int odd;

      // near the clamp
      incumbent_area = '{4094, 4094, 4095, 4095, 4095, 6000};
      incumbent_zfar = '{0, stim.random_range(1, 64), stim.random_range(1, 16), stim.random_range(17, 200), 0,
                         stim.random_range(50, 400)};
      challenger_area = '{4095, 4095, 4094, 4094, 5000, 4095};

      // small odd incumbents against a clamped challenger
      for (int area = 1; area < 9; area += 2) begin
        incumbent_area.push_back(area);
        incumbent_zfar.push_back(area < 5 ? 0 : stim.random_range(0, 8000));
        challenger_area.push_back(4096);
      end

      // odd and even in mid range, both ways
      repeat (3) begin
        odd = 2 * stim.random_range(256, 2047) + 1;
        incumbent_area.push_back(odd - 1);
        incumbent_zfar.push_back(stim.random_range(0, 8000));
        challenger_area.push_back(odd);
        incumbent_area.push_back(odd);
        incumbent_zfar.push_back(stim.random_range(0, 8000));
        challenger_area.push_back(odd - 1);
      end

      begin_frame(incumbent_area.size(), 8, stim.random_range(0, 1) == 1);
      foreach (incumbent_area[k]) area_case(k, incumbent_area[k], 16'(incumbent_zfar[k]), challenger_area[k]);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.stream.delete();
      foreach (incumbent_area[k]) stim.push_probes(k, 16);
      send_stream(0);
      send(packet(OP_TEST_END));
    endtask

    // DEPTH MINIMUM
    // Replays a block's running minimum over its covering slots with one bit of the
    // running value inverted in the compare, as a faulty comparator would see it.
    function logic [15:0] replay_minimum(logic [15:0] zfars [4], int count, int fault_bit, bit reverse);
      logic [15:0] running = FAR;
      logic [15:0] seen;
      logic [15:0] zfar;
      for (int k = 0; k < count; k++) begin
        zfar = zfars[reverse ? count - 1 - k : k];
        seen = fault_bit < 0 ? running : running ^ (16'd1 << fault_bit);
        if (zfar < seen) running = zfar;
      end
      return running;
    endfunction

    task occlude_bin(int bin, logic [15:0] zfars [4], int blocks [4], int count);
      for (int k = 0; k < count; k++)
        stim.stream.push_back(blocks[k] < 0 ? stim.cover_pair(bin, zfars[k]) : stim.block_occluder(bin, blocks[k], zfars[k]));
    endtask

    task test_depth_minimum();
      logic [15:0] zfars [4];
      int          blocks [4];
      int          used_bins = 0;
      int          count;
      logic [15:0] running;
      logic [15:0] next;
      logic [15:0] base;
      logic [15:0] covering [4];
      logic [15:0] covered;
      int          covers;
      bit          exposed [2][16][16];
      int          gaps = 0;

      stim.gen_width = 16;
      stim.gen_phase = stim.random_range(0, 1) == 1;
      stim.stream.delete();
      foreach (blocks[k]) blocks[k] = -1;

      // a pair of full covers for every bit and sense, in both slot orders
      for (int bit_index = 0; bit_index < 16; bit_index++)
        for (int sense = 0; sense < 2; sense++) begin
          if (bit_index == 0 && sense == 0) continue;
          do begin
            running = 16'(stim.random_bits());
            running[bit_index] = sense[0];
            if (sense == 1) next = running - 16'(1 + stim.random_below(32'd1 << bit_index));
            else next = running + 16'(1 + stim.random_below((32'd1 << bit_index) - 1));
          end while (running == FAR || next == FAR || (sense == 0 && next < running));
          zfars = '{running, next, 16'd0, 16'd0};
          occlude_bin(used_bins++, zfars, blocks, 2);
          zfars = '{next, running, 16'd0, 16'd0};
          occlude_bin(used_bins++, zfars, blocks, 2);
        end

      // two to four occluders a few units apart, over the bin or one block
      repeat (48) begin
        count = stim.random_range(2, 4);
        base = 16'(stim.random_range(16'h0100, 16'hF000));
        covers = stim.random_range(0, 15);
        for (int k = 0; k < 4; k++) begin
          zfars[k] = base + 16'(stim.random_range(0, 15));
          blocks[k] = stim.chance(40) ? -1 : stim.chance(50) ? covers : stim.random_range(0, 15);
        end
        occlude_bin(used_bins++, zfars, blocks, count);
      end
      foreach (blocks[k]) blocks[k] = -1;

      // just short of the far plane
      for (int k = 0; k < 4; k++) begin
        zfars = '{FAR - 16'(stim.random_range(1, 15)), FAR - 16'(stim.random_range(1, 15)), 16'd0, 16'd0};
        occlude_bin(used_bins++, zfars, blocks, 1 + k % 2);
      end

      begin_frame(used_bins, 16, stim.gen_phase);
      send_stream(0);
      send(packet(OP_BUILD_END));

      for (int bin = 0; bin < used_bins; bin++)
        for (int block = 0; block < 16; block++) begin
          count = 0;
          for (int slot = 0; slot < 4; slot++) begin
            covered = coverage(model.records[bin][112*slot +: 112], model.column(bin), model.row(bin));
            if (model.scores[bin][16*slot +: 16] != 0 && covered[block])
              covering[count++] = model.records[bin][112*slot+96 +: 16];
          end
          if (replay_minimum(covering, count, -1, 1'b0) != model.depths[bin][16*block +: 16])
            fail($sformatf("depth replay disagrees with the model in bin %0d block %0d", bin, block));
          for (int order = 0; order < 2; order++)
            for (int fault_bit = 0; fault_bit < 16; fault_bit++)
              if (replay_minimum(covering, count, fault_bit, order[0]) != model.depths[bin][16*block +: 16])
                exposed[order][block][fault_bit] = 1'b1;
        end
      foreach (exposed[order, block, fault_bit])
        if (!exposed[order][block][fault_bit]) gaps++;
      if (gaps > 0) fail($sformatf("%0d depth-minimum faults are exposed by no bin", gaps));

      send(packet(OP_TEST_BEGIN));
      stim.stream.delete();
      for (int bin = 0; bin < used_bins; bin++) stim.push_probes(bin, 16);
      send_stream(0);
      send(packet(OP_TEST_END));
    endtask

    // BACKPRESSURE
    task test_backpressure();
      int count = stim.random_range(96, 160);
      int width = stim.random_range(4, 16);
      standard_frame(count, width, stim.random_range(0, 1) == 1, 0);
      send(packet(OP_TEST_BEGIN));
      ready_mode = READY_RANDOM;
      ready_percent = stim.random_range(30, 90);
      stim.test_bins(0, count - 1, 6, 10, 0);
      send_stream(10);

      // full rate once verdict_ready is back high
      ready_mode = READY_HIGH;
      idle(SETTLE_CYCLES);
      stim.test_bins(0, 19, 6, 8, 0);
      pass_pairs = 0;
      send_stream(0);
      if (pass_last_edge - pass_first_edge + 1 != pass_pairs)
        fail($sformatf("%0d pairs took %0d cycles with verdict_ready high", pass_pairs,
                       pass_last_edge - pass_first_edge + 1));

      ready_mode = READY_RANDOM;
      stim.test_bins(0, count - 1, 1, 3, 0);
      foreach (stim.stream[k]) if (stim.chance(3)) stim.stream[k] = stim.random_packet();
      send_stream(5);
      send(packet(OP_TEST_BEGIN));
      ready_mode = READY_LOW;
      stim.test_bins(0, 3, 4, 4, 0);
      stream_position = 0;
      offer_window(60);
      if (stream_position == 0 || stream_position > OUTSTANDING_MAX)
        fail($sformatf("%0d pairs taken with verdict_ready low", stream_position));
      ready_mode = READY_HIGH;
      send_rest();
      send(packet(OP_TEST_END));
    endtask

    // RESET IN MID-TRAFFIC
    task test_reset_mid();
      int culled_before;
      standard_frame(64, 8, 1'b0, 0);

      // test pairs flowing
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 1, 0);
      for (int k = 0; k < 20; k++) send(stim.stream[k]);
      tiler_data = stim.stream[20];
      reset_pulse(4);
      send(packet(OP_TEST_BEGIN));
      culled_before = culled;
      stim.test_bins(0, 63, 1, 1, 0);
      send_stream(0);
      send(packet(OP_TEST_END));
      wait_drain();
      if (culled != culled_before) fail("model culls without a map");

      // build pairs flowing
      begin_frame(64, 8, 1'b1);
      stim.build_bins(0, 63, 1, 3, 1'b1);
      for (int k = 0; k < 40; k++) send(stim.stream[k]);
      tiler_data = stim.stream[40];
      reset_pulse(4);
      standard_frame(64, 8, 1'b1, 0);

      // verdicts waiting
      send(packet(OP_TEST_BEGIN));
      ready_mode = READY_LOW;
      stim.test_bins(0, 63, 1, 1, 0);
      stream_position = 0;
      offer_window(30);
      if (!tiler_valid || !verdict_valid || expected.size() == 0)
        fail("backpressure did not build up before reset");
      reset_pulse(4);
      ready_mode = READY_HIGH;
      send(stim.stream[stream_position + 1]);
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 1, 4);
      send_stream(0);
      send(packet(OP_TEST_END));

      // in CLEAR, then in RASTER
      begin_frame(64, 8, 1'b0);
      idle(30);
      reset_pulse(4);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 1, 4);
      send_stream(0);
      send(packet(OP_TEST_END));
      begin_frame(64, 8, 1'b0);
      stim.build_bins(0, 63, 1, 3, 1'b1);
      send_stream(0);
      send(packet(OP_BUILD_END));
      idle(stim.random_range(20, 200));
      reset_pulse(4);
      send(packet(OP_TEST_BEGIN));
      culled_before = culled;
      stim.test_bins(0, 63, 1, 1, 4);
      send_stream(0);
      send(packet(OP_TEST_END));
      wait_drain();
      if (culled != culled_before) fail("model culls after a raster cut by reset");

      standard_frame(64, 8, 1'b0, 0);
    endtask

    // MINIMUM RESET FROM A RANDOM START
    task raise_valid();
      if (!tiler_valid && stim.chance(70)) begin
        tiler_valid = 1'b1;
        tiler_data = stim.junk_pair();
      end
    endtask

    task test_reset_min();
      packet_gap_percent = 30;
      ready_mode = READY_RANDOM;
      ready_percent = stim.random_range(40, 100);
      random_session(edge_count + stim.random_range(200, 3000));
      raise_valid();
      reset_pulse(4);
      ready_mode = READY_HIGH;
      standard_frame(stim.random_range(16, 96), stim.random_range(1, 32), stim.random_range(0, 1) == 1, 0);
    endtask

    task test_random();
      packet_gap_percent = 30;
      repeat (3) begin
        ready_mode = READY_RANDOM;
        ready_percent = stim.random_range(20, 100);
        random_session(edge_count + stim.random_range(500, 3000));
        raise_valid();
        reset_pulse(stim.random_range(4, 9));
      end
      ready_mode = READY_RANDOM;
      standard_frame(stim.random_range(16, 96), stim.random_range(1, 32), stim.random_range(0, 1) == 1, 10);
    endtask

    // CONFIGURATION PACKETS
    task send_noisy(word_t word);
      send(stim.with_noise(word));
    endtask

    task test_config();
      word_t ignored [$];
      int    culled_before;

      packet_gap_percent = 50;
      ignored.push_back(build_begin(0, 8, 1'b0));
      ignored.push_back(build_begin(513, 8, 1'b0));
      ignored.push_back(build_begin(1023, 8, 1'b1));
      ignored.push_back(build_begin(64, 0, 1'b0));
      ignored.push_back(build_begin(64, 33, 1'b1));
      ignored.push_back(build_begin(64, 63, 1'b0));
      ignored.push_back(packet(4'd0));
      for (int op = 5; op < 16; op++) ignored.push_back(packet(4'(op)));

      // IDLE
      stim.stream.delete();
      repeat (10) stim.stream.push_back(stim.test_pair(stim.random_range(0, 63), 50));
      send_stream(0);
      foreach (ignored[k]) send_noisy(ignored[k]);
      send_noisy(packet(OP_BUILD_END));
      send_noisy(packet(OP_TEST_END));
      send_stream(0);
      if (idle_pairs != 20) fail("pairs in IDLE were not dropped by the model");

      // BUILD with stray packets
      stim.gen_width = 8;
      stim.gen_phase = 1'b0;
      send_noisy(build_begin(64, 8, 1'b0));
      stim.build_bins(0, 63, 1, 4, 1'b1);
      foreach (ignored[k]) stim.stream.insert(stim.random_range(0, stim.stream.size()), ignored[k]);
      stim.stream.insert(stim.random_range(0, stim.stream.size()), packet(OP_TEST_END));
      foreach (stim.stream[k]) stim.stream[k] = stim.with_noise(stim.stream[k]);
      send_stream(0);
      send_noisy(packet(OP_BUILD_END));
      send_noisy(packet(OP_BUILD_END));
      send_noisy(packet(OP_TEST_END));

      // TEST with packets between pairs
      send_noisy(packet(OP_TEST_BEGIN));
      culled_before = culled;
      stim.test_bins(0, 63, 2, 4, 2);
      foreach (ignored[k]) stim.stream.insert(stim.random_range(0, stim.stream.size()), ignored[k]);
      repeat (4) stim.stream.insert(stim.random_range(0, stim.stream.size()), packet(OP_TEST_BEGIN));
      repeat (4) stim.stream.insert(stim.random_range(0, stim.stream.size()), packet(OP_BUILD_END));
      foreach (stim.stream[k]) stim.stream[k] = stim.with_noise(stim.stream[k]);
      send_stream(0);
      if (culled == culled_before) fail("no pair culled in the configuration frame");
      send_noisy(packet(OP_TEST_END));
      stim.stream.delete();
      repeat (5) stim.stream.push_back(stim.test_pair(stim.random_range(0, 63), 50));
      send_stream(0);

      // TEST_BEGIN in BUILD tests against no map
      begin_frame(64, 8, 1'b0);
      stim.build_bins(0, 63, 1, 4, 1'b1);
      send_stream(0);
      send(packet(OP_TEST_BEGIN));
      culled_before = culled;
      stim.test_bins(0, 63, 1, 2, 2);
      send_stream(0);
      if (culled != culled_before) fail("model culls with BUILD_END missing");
      send(packet(OP_TEST_END));

      // BUILD_BEGIN restarts BUILD and TEST
      begin_frame(64, 8, 1'b1);
      stim.build_bins(0, 63, 1, 4, 1'b1);
      send_stream(0);
      begin_frame(40, 5, 1'b0);
      stim.build_bins(0, 39, 1, 4, 1'b1);
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 2, 2);
      send_stream(0);
      begin_frame(48, 12, 1'b1);
      stim.build_bins(0, 47, 1, 4, 1'b1);
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 2, 2);
      send_stream(0);
      send(packet(OP_TEST_END));

      // reset in mid-BUILD, then BUILD_END
      begin_frame(64, 8, 1'b0);
      stim.build_bins(0, 63, 1, 4, 1'b1);
      for (int k = 0; k < 30; k++) send(stim.stream[k]);
      tiler_data = stim.stream[30];
      reset_pulse(4);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      culled_before = culled;
      stim.test_bins(0, 63, 1, 2, 2);
      send_stream(0);
      if (culled != culled_before) fail("model culls after reset in BUILD");
      send(packet(OP_TEST_END));

      standard_frame(64, 8, 1'b1, 0);
    endtask

    // BIN COUNT EDGES
    task test_edges();
      word_t   first;
      depths_t old_depths;
      int      block;

      // one bin
      begin_frame(1, 1, 1'b1);
      stim.stream.delete();
      stim.stream.push_back(stim.cover_pair(0, 16'h3000));
      repeat (6) stim.stream.push_back(stim.build_pair(0));
      repeat (20) stim.stream.push_back(stim.build_pair(stim.random_range(1, MAX_BINS - 1)));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 0, 10, 10, 16);
      repeat (20) stim.stream.push_back(stim.test_pair(stim.random_range(1, MAX_BINS - 1), 50));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_TEST_END));

      // old frame near, then new frame far in bin 511 and the reverse in bin 510
      begin_frame(MAX_BINS, 16, 1'b0);
      stim.stream.delete();
      stim.stream.push_back(stim.cover_pair(511, 16'h2000));
      stim.stream.push_back(stim.cover_pair(510, 16'hA000));
      for (int k = 0; k < 60; k++) stim.stream.push_back(stim.build_pair(stim.random_range(0, MAX_BINS - 1)));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.stream.delete();
      stim.push_probes(511, 16);
      stim.push_probes(510, 16);
      send_stream(0);
      send(packet(OP_TEST_END));
      old_depths = model.depths[511];

      begin_frame(MAX_BINS, 16, 1'b0);
      stim.stream.delete();
      stim.stream.push_back(stim.cover_pair(511, 16'hA000));
      stim.stream.push_back(stim.cover_pair(510, 16'h2000));
      for (int k = 0; k < 3; k++) stim.stream.push_back(stim.block_occluder(511, stim.random_range(0, 15), 16'h6000));
      for (int k = 0; k < 60; k++) stim.stream.push_back(stim.build_pair(stim.random_range(0, 509)));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_BUILD_END));
      block = 0;
      while (block < 16 && model.depths[511][16*block +: 16] != 16'hA000) block++;
      if (block == 16) fail("no block of bin 511 at the new depth");
      first = stim.probe(511, block, 16'h5000);
      if (!cull(first, 1'b1, MAX_BINS, 16, 1'b0, old_depths) || cull(first, 1'b1, MAX_BINS, 16, 1'b0, model.depths[511]))
        fail("first test pair does not tell the two frames apart");

      // TEST_BEGIN and the pair are held valid through the raster
      send(packet(OP_TEST_BEGIN));
      send(first);
      stim.stream.delete();
      stim.push_probes(511, 16);
      stim.push_probes(510, 16);
      send_stream(0);
      send(packet(OP_TEST_END));

      test_depth_minimum();
    endtask

    // GEOMETRY
    task panel_frame(bit phase);
      int on_panel [$];
      stim.gen_xmax = 1080 * 16 - 1;
      stim.gen_ymax = 2400 * 16 - 1;
      begin_frame(342, 9, phase);
      for (int bin = 0; bin < 342; bin++)
        if (global_column(bin, 9, phase) < 17) on_panel.push_back(bin);
      if (on_panel.size() != 342 - 19) fail("panel bin count differs from 323");
      stim.stream.delete();
      foreach (on_panel[k]) begin
        if (stim.chance(85)) stim.stream.push_back(stim.cover_pair(on_panel[k], 16'(stim.random_range(16'h1800, 16'h9000))));
        repeat (stim.random_range(1, 2)) stim.stream.push_back(stim.build_pair(on_panel[k]));
      end
      repeat (20) stim.stream.push_back(stim.build_pair(stim.random_range(342, MAX_BINS - 1)));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.stream.delete();
      foreach (on_panel[k]) begin
        stim.push_probes(on_panel[k], 1);
        stim.stream.push_back(stim.test_pair(on_panel[k], 50));
      end
      repeat (20) stim.stream.push_back(stim.test_pair(stim.random_range(342, MAX_BINS - 1), 50));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_TEST_END));
      stim.gen_xmax = 65535;
      stim.gen_ymax = 65535;
    endtask

    task test_geometry();
      int far_bins [$];
      panel_frame(1'b0);
      panel_frame(1'b1);

      // W = 1 reaches rows beyond the coordinate range
      begin_frame(MAX_BINS, 1, 1'b1);
      for (int k = 0; k < 48; k++) far_bins.push_back(stim.random_range(64, MAX_BINS - 1));
      stim.stream.delete();
      for (int bin = 0; bin < 64; bin++) begin
        stim.stream.push_back(stim.cover_pair(bin, 16'(stim.random_range(16'h1800, 16'h9000))));
        stim.stream.push_back(stim.build_pair(bin));
      end
      foreach (far_bins[k]) stim.stream.push_back(stim.build_pair(far_bins[k]));
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, 63, 1, 1, 2);
      foreach (far_bins[k]) begin
        if (model.depths[far_bins[k]] != '1) fail($sformatf("model depth set in bin %0d", far_bins[k]));
        stim.stream.push_back(stim.with_depth(stim.spread(far_bins[k], 20000, 16'd0, 1'b0), 16'hFFFF));
        stim.stream.push_back(stim.test_pair(far_bins[k], 50));
      end
      stim.shuffle_stream();
      send_stream(0);
      send(packet(OP_TEST_END));

      // W = 32 reaches the last global column
      begin_frame(MAX_BINS, 32, 1'b0);
      stim.build_bins(0, MAX_BINS - 1, 1, 1, 1'b1);
      send_stream(0);
      send(packet(OP_BUILD_END));
      send(packet(OP_TEST_BEGIN));
      stim.test_bins(0, MAX_BINS - 1, 1, 1, 1);
      send_stream(0);
      send(packet(OP_TEST_END));
    endtask
  endclass

  // MAIN
  initial begin
    int      seed;
    scenario run;
    started = 1'b0;
    rst_n = 1'b0;
    tiler_valid = 1'b0;
    tiler_data = '0;
    verdict_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    model = new();
    model.reset();
    stim = new(seed, model);
    noise = new(seed + 7919, model);
    run = new();

    edge_count = 0;
    ready_seen = 1'b0;
    valid_seen = 1'b0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    in_reset = 1'b0;
    reset_seen = 1'b0;
    leave_edge = 0;
    last_accept = 1'b0;
    stall_cycles = 0;
    ready_run = 0;
    packet_pending = 1'b0;
    packet_fresh = 1'b0;
    packet_edge = 0;
    packet_deadline = 0;
    packet_kind = 0;
    verdicts = 0;
    culled = 0;
    idle_pairs = 0;
    resets = 0;
    max_latency = 0;
    pass_pairs = 0;
    pass_first_edge = 0;
    pass_last_edge = 0;
    build_rate = 0;
    test_rate = 0;
    raster_cycles = 0;
    raster_count = 1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_hold = 0;
    model_reset();
    resets = 0;

    if (division_errors() != 0) begin
      @(negedge clk);
      fail($sformatf("reciprocal division misses floor(i / W) in %0d cases", division_errors()));
    end

    // power-on reset
    started = 1'b1;
    step();
    repeat (6) step();
    rst_n = 1'b1;
    run.idle(4);

    case (test_name)
      "workload":     run.test_workload();
      "forward":      run.test_forward();
      "backpressure": run.test_backpressure();
      "reset_mid":    run.test_reset_mid();
      "reset_min":    run.test_reset_min();
      "random":       run.test_random();
      "config":       run.test_config();
      "edges":        run.test_edges();
      "geometry":     run.test_geometry();
      default:        begin @(negedge clk); fail({"unknown test ", test_name}); end
    endcase

    ready_mode = READY_HIGH;
    run.wait_drain();
    run.idle(20);
    $display("%0d verdicts, %0d culled, %0d pairs dropped in IDLE, %0d resets, %0d cycles",
             verdicts, culled, idle_pairs, resets, edge_count);
    $display("BENCH PASS");
    $finish;
  end

endmodule
