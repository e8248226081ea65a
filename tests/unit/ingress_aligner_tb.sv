// ============================================================================
// ingress_aligner_tb.sv
// Unit testbench for the ingress aligner
// ============================================================================

`timescale 1ns/1ps

module ingress_aligner_tb;

  // ==========================================================================
  // Types and settings
  // ==========================================================================

  typedef struct {
    logic [511:0] data;
    logic         last;
    logic [4:0]   empty;
    logic         chunk_start;
    logic         chunk_last;
    int           number;
    int           delay;
  } beat_t;

  typedef struct {
    logic [1:0]   kind;
    logic [31:0]  mask;
    logic [511:0] values;
    int           value_count;
    int           length;
    logic         chunk_start;
    logic         chunk_end;
    logic         truncated;
    int           last_beat;
    int           bound;
  } expect_t;

  localparam int PROFILE_ORDINARY = 0;
  localparam int PROFILE_MIXED    = 1;
  localparam int PROFILE_DENSE    = 2;
  localparam int PROFILE_BITMAP   = 3;

  localparam int TIMEOUT     = 200000;
  localparam int CYCLE_LIMIT = 2000000;

  // A close token leaves this many cycles after its beat at most, with the
  // token side ready and the loop idle
  localparam int CLOSE_LATENCY = 12;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================

  logic         clk;
  logic         rst;
  logic         rst_early;
  logic         test_enable;
  logic         ing_valid;
  logic [511:0] ing_data;
  logic         ing_last;
  logic [4:0]   ing_empty;
  logic         ing_chunk_start;
  logic         ing_chunk_last;
  logic         ing_ready;
  logic         tok_valid;
  logic [1:0]   tok_kind;
  logic [31:0]  tok_mask;
  logic [511:0] tok_values;
  logic         tok_chunk_start;
  logic         tok_chunk_end;
  logic         tok_truncated;
  logic         tok_ready;
  logic         packet_dropped;
  logic         chunk_open;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  ingress_aligner dut (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .test_enable     (test_enable),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_last        (ing_last),
    .ing_empty       (ing_empty),
    .ing_chunk_start (ing_chunk_start),
    .ing_chunk_last  (ing_chunk_last),
    .ing_ready       (ing_ready),
    .tok_valid       (tok_valid),
    .tok_kind        (tok_kind),
    .tok_mask        (tok_mask),
    .tok_values      (tok_values),
    .tok_chunk_start (tok_chunk_start),
    .tok_chunk_end   (tok_chunk_end),
    .tok_truncated   (tok_truncated),
    .tok_ready       (tok_ready),
    .packet_dropped  (packet_dropped),
    .chunk_open      (chunk_open)
  );

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  beat_t       send_queue [$];
  expect_t     expect_queue [$];
  int          accept_cycle [int];
  logic [15:0] token_words [$];
  expect_t     token_expect;
  logic [15:0] packet_words [$];
  expect_t     packet_tokens [$];
  int          packet_ends [$];

  int  cycle;
  int  next_sequence;
  bit  model_chunk_open;
  int  errors;
  int  drops_expected;
  int  drops_seen;
  bit  presented;

  // Traffic knobs, changed per scenario
  int  gap_percent;
  int  stall_percent;
  int  stall_burst_percent;
  int  stall_left;
  int  gap_left;
  int  reset_timer;
  int  reset_length;

  // Cases seen inside the aligner
  int  seen_end [4];
  int  seen_truncated [4];
  int  seen_offset_final;
  int  seen_skid;
  int  seen_ready_low;

  // Figures
  int  transfers;
  int  latency_min;
  int  latency_max;
  int  latency_count;
  bit  latency_on;
  int  last_transfer_cycle;
  int  max_transfer_gap;
  int  idle_cycles;
  int  long_tokens;
  bit  window_on;
  int  window_transfers;
  int  window_cycles;
  int  window_halfwords;

  // ==========================================================================
  // Token and packet generation
  // ==========================================================================

  function automatic logic [15:0] random_value();
    return 16'($urandom);
  endfunction

  // Fills token_words and token_expect with one whole token
  task automatic make_token(input int profile);
    int          draw;
    int          density;
    bit          run;
    logic [31:0] mask;
    token_words.delete();
    token_expect = '{default: 0};
    draw    = int'($urandom_range(999));
    run     = 1'b0;
    density = 50;
    case (profile)
      PROFILE_ORDINARY: begin
        if (draw < 16) begin
          density = 100;
        end else if (draw < 141) begin
          run = 1'b1;
        end
      end
      PROFILE_MIXED: begin
        if (draw < 200) begin
          run = 1'b1;
        end else if (draw < 350) begin
          density = 100;
        end else begin
          case ($urandom_range(4))
            0:       density = 5;
            1:       density = 25;
            2:       density = 50;
            3:       density = 75;
            default: density = 95;
          endcase
        end
      end
      PROFILE_BITMAP: begin
        density = 50;
      end
      default: begin
        density = 100;
      end
    endcase

    if (run) begin
      logic [15:0] count;
      count = ($urandom_range(9) == 0) ? 16'($urandom_range(400)) : 16'($urandom_range(1, 128));
      token_words.push_back(16'd0);
      token_words.push_back(16'd0);
      token_words.push_back(count);
      token_expect.kind = 2'd2;
      token_expect.mask = {16'd0, count};
    end else begin
      mask = '0;
      for (int i = 0; i < 32; i++) begin
        mask[i] = (int'($urandom_range(99)) < density);
      end
      if (mask == '0) begin
        mask[$urandom_range(31)] = 1'b1;
      end
      token_words.push_back(mask[15:0]);
      token_words.push_back(mask[31:16]);
      token_expect.kind = 2'd1;
      token_expect.mask = mask;
      for (int i = 0; i < $countones(mask); i++) begin
        logic [15:0] value;
        value = random_value();
        token_words.push_back(value);
        token_expect.values[16*i +: 16] = value;
      end
      token_expect.value_count = $countones(mask);
    end
    token_expect.length = token_words.size();
  endtask

  // Token of a given length: a zero run for 3, else a bitmap group
  task automatic make_sized_token(input int length);
    logic [31:0] mask;
    token_words.delete();
    token_expect = '{default: 0};
    if (length == 3) begin
      token_words = '{16'd0, 16'd0, 16'd7};
      token_expect.kind = 2'd2;
      token_expect.mask = 32'd7;
    end else begin
      mask = '0;
      while ($countones(mask) < length - 2) begin
        mask[$urandom_range(31)] = 1'b1;
      end
      token_words.push_back(mask[15:0]);
      token_words.push_back(mask[31:16]);
      token_expect.kind = 2'd1;
      token_expect.mask = mask;
      for (int i = 0; i < length - 2; i++) begin
        logic [15:0] value;
        value = random_value();
        token_words.push_back(value);
        token_expect.values[16*i +: 16] = value;
      end
      token_expect.value_count = length - 2;
    end
    token_expect.length = length;
  endtask

  task automatic append_token();
    foreach (token_words[i]) begin
      packet_words.push_back(token_words[i]);
    end
    packet_tokens.push_back(token_expect);
    packet_ends.push_back(packet_words.size() - 1);
  endtask

  // First part of the token in token_words, which gives a truncation event
  task automatic append_part(input int part);
    for (int i = 0; i < part; i++) begin
      packet_words.push_back(token_words[i]);
    end
    token_expect = '{default: 0};
    token_expect.truncated = 1'b1;
    token_expect.length    = part;
    packet_tokens.push_back(token_expect);
    packet_ends.push_back(packet_words.size() - 1);
  endtask

  // Queues the beats of the packet built so far and its expected tokens.
  // Beat delay_beat is held back for delay cycles.
  task automatic queue_packet(input bit chunk_start, input bit chunk_last, input int delay_beat,
                              input int delay, input int close_bound = 0);
    bit         kept;
    bit         early;
    int         beats;
    logic [4:0] empty;

    // Chunk state as the aligner sees it
    kept  = chunk_start | model_chunk_open;
    early = chunk_start & model_chunk_open;
    if (chunk_start) begin
      model_chunk_open = 1'b1;
    end
    if (kept && chunk_last) begin
      model_chunk_open = 1'b0;
    end

    beats = (packet_words.size() + 31) / 32;
    empty = 5'(beats * 32 - packet_words.size());

    // An early chunk start sends a close token ahead of the packet's tokens
    if (early) begin
      expect_t close;
      close           = '{default: 0};
      close.kind      = 2'd3;
      close.last_beat = next_sequence;
      close.bound     = close_bound;
      expect_queue.push_back(close);
    end

    if (kept) begin
      packet_tokens[0].chunk_start = chunk_start;
      packet_tokens[packet_tokens.size()-1].chunk_end = chunk_last;
      foreach (packet_tokens[i]) begin
        packet_tokens[i].last_beat = next_sequence + packet_ends[i] / 32;
        expect_queue.push_back(packet_tokens[i]);
      end
    end else begin
      drops_expected++;
    end

    // Beats, with random flags where the aligner must ignore them
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      for (int k = 0; k < 32; k++) begin
        int index;
        index = 32 * b + k;
        beat.data[16*k +: 16] = (index < packet_words.size()) ? packet_words[index] : random_value();
      end
      beat.last        = (b == beats - 1);
      beat.empty       = beat.last ? empty : 5'($urandom);
      beat.chunk_start = (b == 0) ? chunk_start : 1'($urandom);
      beat.chunk_last  = beat.last ? chunk_last : 1'($urandom);
      beat.number      = next_sequence;
      beat.delay       = (b == delay_beat) ? delay : 0;
      next_sequence++;
      send_queue.push_back(beat);
    end

    packet_words.delete();
    packet_tokens.delete();
    packet_ends.delete();
  endtask

  // Builds one packet of at most limit halfwords and queues its beats.
  // A truncated packet ends with the first part of one more token.
  task automatic add_packet(input bit chunk_start, input bit chunk_last, input bit truncate,
                            input int profile, input int limit);
    int room;

    forever begin
      make_token(profile);
      if (packet_words.size() + token_words.size() > limit) begin
        break;
      end
      append_token();
    end

    room = limit - packet_words.size();
    if (truncate && room > 0) begin
      int part;
      part = int'($urandom_range(1, token_words.size() - 1));
      if (part > room) begin
        part = room;
      end
      append_part(part);
    end else if (packet_words.size() == 0) begin
      make_sized_token(3);
      append_token();
    end

    queue_packet(chunk_start, chunk_last, -1, 0);
  endtask

  // Packet from a list of token lengths, with an optional truncated tail of
  // part halfwords of a token of tail_length
  task automatic add_scripted(input int lengths[$], input int tail_length, input int part,
                              input int delay_beat, input int delay, input bit chunk_last = 1'b1,
                              input int close_bound = 0);
    foreach (lengths[i]) begin
      make_sized_token(lengths[i]);
      append_token();
    end
    if (part > 0) begin
      make_sized_token(tail_length);
      append_part(part);
    end
    queue_packet(1'b1, chunk_last, delay_beat, delay, close_bound);
  endtask

  // One chunk of several packets. Some chunks lose their chunk_last mark,
  // so the next chunk start arrives early, and some are followed by a
  // packet outside any chunk.
  task automatic add_chunk(input int profile, input int truncate_percent, input int stray_percent);
    int packets;
    bit close;
    packets = int'($urandom_range(1, 4));
    close   = ($urandom_range(9) != 0);
    for (int p = 0; p < packets; p++) begin
      int limit;
      bit truncate;
      case ($urandom_range(9))
        0:       limit = int'($urandom_range(1, 40));
        1:       limit = 2048;
        default: limit = int'($urandom_range(41, 2048));
      endcase
      truncate = (int'($urandom_range(99)) < truncate_percent);
      add_packet(p == 0, close && (p == packets - 1), truncate, profile, limit);
    end
    if (int'($urandom_range(99)) < stray_percent) begin
      add_packet(1'b0, 1'($urandom), 1'($urandom), profile, int'($urandom_range(1, 600)));
    end
  endtask

  // ==========================================================================
  // Cycle step
  // ==========================================================================

  function automatic void check_token(expect_t expected);
    bit bad;
    bad = 1'b0;
    if (tok_truncated !== expected.truncated || tok_chunk_start !== expected.chunk_start ||
        tok_chunk_end !== expected.chunk_end) begin
      bad = 1'b1;
    end
    if (expected.truncated) begin
      if (tok_kind !== 2'd0) begin
        bad = 1'b1;
      end
    end else if (tok_kind !== expected.kind) begin
      bad = 1'b1;
    end else if (expected.kind == 2'd2) begin
      if (tok_mask[15:0] !== expected.mask[15:0]) begin
        bad = 1'b1;
      end
    end else if (expected.kind == 2'd1) begin
      if (tok_mask !== expected.mask) begin
        bad = 1'b1;
      end
      for (int i = 0; i < expected.value_count; i++) begin
        if (tok_values[16*i +: 16] !== expected.values[16*i +: 16]) begin
          bad = 1'b1;
        end
      end
    end
    if (bad) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: got kind %0d mask %h start %0b end %0b trunc %0b, expected kind %0d mask %h start %0b end %0b trunc %0b",
                 cycle, tok_kind, tok_mask, tok_chunk_start, tok_chunk_end, tok_truncated,
                 expected.kind, expected.mask, expected.chunk_start, expected.chunk_end,
                 expected.truncated);
      end
    end
  endfunction

  // Inputs are driven at the falling edge, and the transfers that the next
  // rising edge makes are decided here from the values now on the ports.
  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL cycle limit reached, %0d errors", errors);
      $finish;
    end

    // Reset schedule
    // Everything in flight is lost at the first edge with rst high, and
    // random beats are offered while the reset lasts.
    if (reset_timer > 0) begin
      reset_timer--;
      rst_early = (reset_timer >= 2);
      rst       = (reset_timer >= 1) && (reset_timer <= reset_length);
      if (reset_timer == reset_length) begin
        send_queue.delete();
        expect_queue.delete();
        model_chunk_open = 1'b0;
        presented        = 1'b0;
        drops_expected   = 0;
        drops_seen       = 0;
      end
    end

    // Token side
    if (stall_left > 0) begin
      stall_left--;
      tok_ready = 1'b0;
    end else if (int'($urandom_range(99)) < stall_burst_percent) begin
      stall_left = int'($urandom_range(1, 60));
      tok_ready  = 1'b0;
    end else begin
      tok_ready = (int'($urandom_range(99)) >= stall_percent);
    end

    if (!rst && tok_valid) begin
      if (expect_queue.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: unexpected token", cycle);
      end else begin
        if (!presented) begin
          if (latency_on && accept_cycle.exists(expect_queue[0].last_beat)) begin
            int latency;
            latency = cycle - accept_cycle[expect_queue[0].last_beat];
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_count++;
          end
        end
        presented = 1'b1;
        if (tok_ready) begin
          check_token(expect_queue[0]);
          if (expect_queue[0].bound > 0 &&
              cycle - accept_cycle[expect_queue[0].last_beat] > expect_queue[0].bound) begin
            errors++;
            $display("ERROR cycle %0d: close token %0d cycles after its beat, bound %0d", cycle,
                     cycle - accept_cycle[expect_queue[0].last_beat], expect_queue[0].bound);
          end
          if (window_on) begin
            window_transfers++;
            window_halfwords += expect_queue[0].length;
            if (expect_queue[0].length > 32) begin
              long_tokens++;
            end
            if (cycle - last_transfer_cycle > max_transfer_gap) begin
              max_transfer_gap = cycle - last_transfer_cycle;
            end
          end
          last_transfer_cycle = cycle;
          void'(expect_queue.pop_front());
          presented = 1'b0;
          transfers++;
        end
      end
    end
    if (window_on) begin
      window_cycles++;
      if (!(tok_valid && tok_ready)) begin
        idle_cycles++;
      end
    end

    if (!rst && packet_dropped) begin
      drops_seen++;
    end

    // Ingress side
    if (gap_left > 0) begin
      gap_left--;
      ing_valid = 1'b0;
    end else if (send_queue.size() > 0 && send_queue[0].delay > 0) begin
      send_queue[0].delay--;
      ing_valid = 1'b0;
    end else if (send_queue.size() > 0 && int'($urandom_range(99)) >= gap_percent) begin
      ing_valid = 1'b1;
    end else begin
      ing_valid = rst_early | rst ? 1'($urandom) : 1'b0;
      if (gap_percent > 0 && $urandom_range(49) == 0) begin
        gap_left = int'($urandom_range(1, 30));
      end
    end
    if (ing_valid && send_queue.size() > 0) begin
      ing_data        = send_queue[0].data;
      ing_last        = send_queue[0].last;
      ing_empty       = send_queue[0].empty;
      ing_chunk_start = send_queue[0].chunk_start;
      ing_chunk_last  = send_queue[0].chunk_last;
      if (ing_ready) begin
        accept_cycle[send_queue[0].number] = cycle;
        void'(send_queue.pop_front());
      end
    end else begin
      ing_data        = {16{$urandom}};
      ing_last        = 1'($urandom);
      ing_empty       = 5'($urandom);
      ing_chunk_start = 1'($urandom);
      ing_chunk_last  = 1'($urandom);
    end

    // Cases seen
    if (!rst && dut.fire) begin
      if (dut.at_end) begin
        seen_end[dut.end_beats]++;
      end
      if (dut.truncated) begin
        seen_truncated[dut.end_beats]++;
      end
      if (dut.offset == 5'd31 && !dut.truncated) begin
        seen_offset_final++;
      end
    end
    if (!rst && dut.fire && tok_valid && !tok_ready) begin
      seen_skid++;
    end
    if (!rst && !rst_early && !ing_ready) begin
      seen_ready_low++;
    end

    // Reset rule and internal limits
    if (rst && ing_ready) begin
      errors++;
      $display("ERROR cycle %0d: ing_ready high in reset", cycle);
    end
    if (dut.stored > 7'd64) begin
      errors++;
      $display("ERROR cycle %0d: segment buffer overflow", cycle);
    end
    if (dut.read_issue && dut.macro_valid && !dut.macro_move) begin
      errors++;
      $display("ERROR cycle %0d: macro output overwritten", cycle);
    end
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  // Reset as the reset synchronizer gives it: the early stage one cycle
  // ahead of the late stage, at each end.
  task automatic apply_reset(input int length);
    reset_length = length;
    reset_timer  = length + 2;
    while (reset_timer > 0) begin
      step();
    end
  endtask

  task automatic drain(input string name);
    int start;
    start = cycle;
    while ((send_queue.size() > 0 || expect_queue.size() > 0) && cycle - start < TIMEOUT) begin
      step();
    end
    for (int i = 0; i < 20; i++) begin
      step();
    end
    if (send_queue.size() > 0 || expect_queue.size() > 0) begin
      errors++;
      $display("ERROR %s: %0d beats unsent, %0d tokens missing", name, send_queue.size(),
               expect_queue.size());
    end
    if (chunk_open !== model_chunk_open) begin
      errors++;
      $display("ERROR %s: chunk_open %0b, expected %0b", name, chunk_open, model_chunk_open);
    end
    if (drops_seen != drops_expected) begin
      errors++;
      $display("ERROR %s: %0d packets dropped, %0d expected", name, drops_seen, drops_expected);
    end
    $display("%-16s done at cycle %0d, %0d tokens so far, %0d packets dropped", name, cycle,
             transfers, drops_seen);
  endtask

  task automatic set_traffic(input int gaps, input int stalls, input int stall_bursts);
    gap_percent         = gaps;
    stall_percent       = stalls;
    stall_burst_percent = stall_bursts;
  endtask

  task automatic start_figures();
    latency_min      = 1 << 30;
    latency_max      = 0;
    latency_count    = 0;
    max_transfer_gap = 0;
    idle_cycles      = 0;
    long_tokens      = 0;
    window_transfers = 0;
    window_cycles    = 0;
    window_halfwords = 0;
  endtask

  // Backlog run: one long chunk, ingress always valid, tokens always taken.
  // Figures are taken after the first 500 tokens and up to the last 500.
  task automatic backlog(input string name, input int profile, input int packets);
    int total;
    int count;
    set_traffic(0, 0, 0);
    for (int p = 0; p < packets; p++) begin
      add_packet(p == 0, p == packets - 1, 1'b0, profile, 2048);
    end
    total = expect_queue.size();
    start_figures();
    latency_on = 1'b1;
    count      = transfers;
    while (expect_queue.size() > 0 && transfers - count < 500) begin
      step();
    end
    last_transfer_cycle = cycle;
    window_on = 1'b1;
    while (expect_queue.size() > 500) begin
      step();
    end
    window_on  = 1'b0;
    latency_on = 1'b0;
    drain(name);
    $display("FIGURE %s_tokens_per_cycle %0.4f (%0d tokens in %0d cycles, mean length %0.2f halfwords)",
             name, real'(window_transfers) / real'(window_cycles), window_transfers, window_cycles,
             real'(window_halfwords) / real'(window_transfers));
    $display("FIGURE %s_idle_cycles %0d with %0d tokens over 32 halfwords, longest gap %0d cycles",
             name, idle_cycles, long_tokens, max_transfer_gap);
    $display("FIGURE %s_latency min %0d max %0d cycles over %0d tokens of %0d", name, latency_min,
             latency_max, latency_count, total);
    if (idle_cycles > long_tokens) begin
      errors++;
      $display("ERROR %s: %0d idle cycles for %0d long tokens", name, idle_cycles, long_tokens);
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("seed %0d", seed);

    test_enable     = 1'b0;
    rst             = 1'b1;
    rst_early       = 1'b1;
    tok_ready       = 1'b0;
    ing_valid       = 1'b0;
    ing_data        = '0;
    ing_last        = 1'b0;
    ing_empty       = '0;
    ing_chunk_start = 1'b0;
    ing_chunk_last  = 1'b0;
    cycle           = 0;
    next_sequence   = 0;
    errors          = 0;
    transfers       = 0;
    latency_on      = 1'b0;
    window_on       = 1'b0;
    stall_left      = 0;
    gap_left        = 0;
    reset_timer     = 0;
    reset_length    = 0;
    seen_offset_final = 0;
    seen_skid         = 0;
    seen_ready_low         = 0;
    for (int i = 0; i < 4; i++) begin
      seen_end[i]       = 0;
      seen_truncated[i] = 0;
    end
    set_traffic(0, 0, 0);
    start_figures();

    // Edge cases, each right after a reset: a header across the beat edge
    // with the second beat late, a token ending on the only halfword of a
    // third beat, truncation there, and packets of one to three halfwords
    for (int e = 0; e < 12; e++) begin
      apply_reset(4);
      set_traffic(0, 0, 0);
      case (e)
        0:  add_scripted('{4, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 0, 0, 1, 20);
        1:  add_scripted('{4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 10}, 0, 0, 1, 20);
        2:  add_scripted('{4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 34}, 0, 0, 2, 20);
        3:  add_scripted('{4, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 34, 33, 2, 20);
        4:  add_scripted('{4, 3, 3, 3, 3, 3, 3, 3, 3, 3}, 34, 1, 1, 20);
        5:  add_scripted('{}, 3, 1, 0, 0);
        6:  add_scripted('{}, 3, 2, 0, 0);
        7:  add_scripted('{3}, 0, 0, 0, 0);
        8:  add_scripted('{32}, 0, 0, 0, 0);
        9:  add_scripted('{30}, 34, 2, 0, 0);
        10: add_scripted('{34, 34, 34, 34}, 0, 0, 3, 20);
        default: add_scripted('{29, 34, 34}, 0, 0, 2, 20);
      endcase
      add_scripted('{5, 34, 3}, 0, 0, -1, 0);
      drain("edge");
    end

    // Early chunk starts whose first token ends in the second beat, which
    // comes 300 cycles late. The close token must leave without that beat,
    // after an open packet of several beats or of one token, and ahead of a
    // packet that ends its chunk or not.
    for (int e = 0; e < 3; e++) begin
      apply_reset(4);
      set_traffic(0, 0, 0);
      case (e)
        0:       add_scripted('{34, 20, 3, 3}, 0, 0, -1, 0, 1'b0);
        1:       add_scripted('{32, 34, 34, 12, 34}, 0, 0, -1, 0, 1'b0);
        default: add_scripted('{3}, 0, 0, -1, 0, 1'b0);
      endcase
      add_scripted('{34, 5, 3}, 0, 0, 1, 300, e == 2, CLOSE_LATENCY);
      add_scripted('{34}, 0, 0, 1, 300, 1'b1, CLOSE_LATENCY);
      drain("early start");
    end

    // Random traffic with gaps, stalls, truncation and stray packets
    set_traffic(20, 25, 2);
    for (int c = 0; c < 300; c++) begin
      add_chunk(PROFILE_MIXED, 15, 15);
    end
    drain("random");

    set_traffic(5, 5, 0);
    for (int c = 0; c < 200; c++) begin
      add_chunk(PROFILE_DENSE, 20, 10);
    end
    drain("random_dense");

    // Reset in mid-traffic, then a beat in the first cycle after it
    for (int r = 0; r < 4; r++) begin
      set_traffic(10, 20, 1);
      for (int c = 0; c < 20; c++) begin
        add_chunk(PROFILE_MIXED, 15, 15);
      end
      repeat (int'($urandom_range(200, 3000))) step();
      apply_reset(4);
      set_traffic(0, 0, 0);
      for (int c = 0; c < 20; c++) begin
        add_chunk(PROFILE_MIXED, 15, 15);
      end
      drain("reset");
    end

    // Latency with ingress slower than the loop and no stall
    set_traffic(75, 0, 0);
    start_figures();
    latency_on = 1'b1;
    for (int c = 0; c < 100; c++) begin
      add_chunk(PROFILE_ORDINARY, 0, 0);
    end
    drain("light");
    latency_on = 1'b0;
    $display("FIGURE light_latency min %0d max %0d cycles over %0d tokens", latency_min,
             latency_max, latency_count);

    set_traffic(0, 0, 0);
    start_figures();
    latency_on = 1'b1;
    for (int t = 0; t < 400; t++) begin
      add_packet(1'b1, 1'b1, 1'b0, PROFILE_MIXED, int'($urandom_range(1, 70)));
      repeat (40) step();
    end
    drain("single");
    latency_on = 1'b0;
    $display("FIGURE single_latency min %0d max %0d cycles over %0d tokens", latency_min,
             latency_max, latency_count);

    // Backlog throughput
    backlog("ordinary", PROFILE_ORDINARY, 200);
    backlog("bitmap", PROFILE_BITMAP, 200);
    backlog("mixed", PROFILE_MIXED, 100);
    backlog("dense", PROFILE_DENSE, 100);

    $display("packet ends in beat 1/2/3: %0d %0d %0d, truncations: %0d %0d %0d",
             seen_end[1], seen_end[2], seen_end[3], seen_truncated[1], seen_truncated[2],
             seen_truncated[3]);
    $display("tokens at offset 31: %0d, skid loads: %0d, cycles with ing_ready low: %0d",
             seen_offset_final, seen_skid, seen_ready_low);
    $display("%0d tokens checked over %0d cycles", transfers, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
