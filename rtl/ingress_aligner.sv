// ============================================================================
// ingress_aligner.sv
// Ingress skid buffer, segment buffer and token extraction
// ============================================================================

module ingress_aligner (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,

  input  logic         ing_valid,
  input  logic [511:0] ing_data,
  input  logic         ing_last,
  input  logic [4:0]   ing_empty,
  input  logic         ing_chunk_start,
  input  logic         ing_chunk_last,
  output logic         ing_ready,

  output logic         tok_valid,
  output logic [1:0]   tok_kind,
  output logic [31:0]  tok_mask,
  output logic [511:0] tok_values,
  output logic         tok_chunk_start,
  output logic         tok_chunk_end,
  output logic         tok_truncated,
  input  logic         tok_ready,

  output logic         packet_dropped,
  output logic         chunk_open
);

  // ==========================================================================
  // Types
  // ==========================================================================

  // Sideband of one beat, kept in flops beside the segment buffer
  typedef struct packed {
    logic       last;
    logic [4:0] empty;
    logic       chunk_start;
    logic       chunk_last;
  } beat_side_t;

  // Figures precomputed for one beat as it enters the beat buffer.
  // token_end[i] is the position just past a token whose header starts at
  // halfword i, so the loop needs no adder.
  typedef struct packed {
    logic [30:0][6:0] token_end;
    logic             last;
    logic [5:0]       limit;
    logic             chunk_start;
    logic             chunk_last;
  } beat_info_t;

  // Bitmap mask, kind, chunk flags and packed values of one token
  typedef struct packed {
    logic [1:0]   kind;
    logic [31:0]  mask;
    logic [511:0] values;
    logic         chunk_start;
    logic         chunk_end;
    logic         truncated;
  } token_t;

  localparam logic [1:0] KIND_EVENT  = 2'd0;
  localparam logic [1:0] KIND_BITMAP = 2'd1;
  localparam logic [1:0] KIND_RUN    = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;

  // Ready stays high while the segment buffer and the input register hold
  // at most this many beats. That leaves room for the beat accepted as the
  // count is taken and the one accepted in the cycle before ready falls.
  localparam logic [6:0] READY_LIMIT = 7'd62;

  // The fetch path holds six beats (macro output, read register and four
  // buffer entries), so a read is issued while it holds at most five.
  localparam logic [2:0] FETCH_LIMIT = 3'd5;

  // ==========================================================================
  // Ingress register and packet framing
  // ==========================================================================

  logic         accept;
  logic         first_beat;
  logic         keep_beat;
  logic         in_packet;
  logic         packet_kept;
  logic         in_valid;
  logic         in_clock;
  logic [511:0] in_data;
  beat_side_t   in_side;
  logic [6:0]   stored;

  assign accept     = ing_valid & ing_ready;
  assign first_beat = !in_packet;
  assign keep_beat  = first_beat ? (ing_chunk_start | chunk_open) : packet_kept;

  // Framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet      <= 1'b0;
      packet_kept    <= 1'b0;
      chunk_open     <= 1'b0;
      packet_dropped <= 1'b0;
      in_valid       <= 1'b0;
    end else begin
      packet_dropped <= accept & first_beat & !keep_beat;
      in_valid       <= accept & keep_beat;
      if (accept) begin
        in_packet <= !ing_last;
        if (first_beat) begin
          packet_kept <= keep_beat;
        end
        if (keep_beat & ing_last & ing_chunk_last) begin
          chunk_open <= 1'b0;
        end else if (first_beat & ing_chunk_start) begin
          chunk_open <= 1'b1;
        end
      end
    end
  end

  // Input register
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data             <= ing_data;
    in_side.last        <= ing_last;
    in_side.empty       <= ing_empty;
    in_side.chunk_start <= first_beat & ing_chunk_start;
    in_side.chunk_last  <= ing_last & ing_chunk_last;
  end

  // Ready from the early reset stage
  always_ff @(posedge clk) begin
    if (rst_early) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= (stored + {6'd0, in_valid}) <= READY_LIMIT;
    end
  end

  // ==========================================================================
  // Segment buffer
  // ==========================================================================

  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic         read_issue;
  logic [511:0] read_data;
  beat_side_t   side_memory [64];
  beat_side_t   macro_side;
  logic         macro_valid;
  logic         macro_move;
  logic [2:0]   fetch_count;
  logic [2:0]   held;
  logic         read_valid;
  logic         read_move;

  // Fetch credit
  // The count ignores beats that the loop frees in this cycle, so no path
  // runs from the loop to the macro pins.
  assign fetch_count = {2'd0, macro_valid} + {2'd0, read_valid} + held;
  assign read_issue  = (stored != 7'd0) & (fetch_count <= FETCH_LIMIT);

  // Macro banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_segment
    segment_ram u_segment_ram (
      .clk           (clk),
      .write_enable  (in_valid),
      .write_address (write_pointer),
      .write_data    (in_data[64*bank +: 64]),
      .read_enable   (read_issue),
      .read_address  (read_pointer),
      .read_data     (read_data[64*bank +: 64])
    );
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 7'd0;
    end else begin
      write_pointer <= write_pointer + {5'd0, in_valid};
      read_pointer  <= read_pointer + {5'd0, read_issue};
      stored        <= stored + {6'd0, in_valid} - {6'd0, read_issue};
    end
  end

  // Sideband flops
  always_ff @(posedge clk) begin
    if (in_valid) begin
      side_memory[write_pointer] <= in_side;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      macro_side <= side_memory[read_pointer];
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The macro output holds its word while no read is issued, so it serves
  // as one stage of the fetch path.
  logic         read_clock;
  logic [511:0] read_word;
  beat_side_t   read_side;

  assign read_move  = read_valid & (held != 3'd4);
  assign macro_move = macro_valid & (!read_valid | read_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      macro_valid <= read_issue | (macro_valid & !macro_move);
      read_valid  <= macro_move | (read_valid & !read_move);
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_move),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= read_data;
    read_side <= macro_side;
  end

  // ==========================================================================
  // Per-beat precompute
  // ==========================================================================

  logic [31:0][4:0] halfword_count;
  logic [31:0]      halfword_zero;
  logic [30:0][6:0] beat_token_end;
  logic [4:0]       previous_count;
  logic             previous_zero;
  logic [6:0]       previous_end;
  beat_info_t       read_info;

  // Halfword popcounts
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [15:0]      bits;
      logic [7:0][1:0]  sum2;
      logic [3:0][2:0]  sum4;
      logic [1:0][3:0]  sum8;
      bits = read_word[16*i +: 16];
      for (int j = 0; j < 8; j++) begin
        sum2[j] = {1'b0, bits[2*j]} + {1'b0, bits[2*j+1]};
      end
      for (int j = 0; j < 4; j++) begin
        sum4[j] = {1'b0, sum2[2*j]} + {1'b0, sum2[2*j+1]};
      end
      for (int j = 0; j < 2; j++) begin
        sum8[j] = {1'b0, sum4[2*j]} + {1'b0, sum4[2*j+1]};
      end
      halfword_count[i] = {1'b0, sum8[0]} + {1'b0, sum8[1]};
      halfword_zero[i]  = (bits == 16'd0);
    end
  end

  // Token end at each offset
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      if (halfword_zero[i] & halfword_zero[i+1]) begin
        beat_token_end[i] = 7'(i + 3);
      end else begin
        beat_token_end[i] = 7'(i + 2) + {2'd0, halfword_count[i]} + {2'd0, halfword_count[i+1]};
      end
    end
  end

  // Token end at offset 31, which needs the first halfword of the next beat
  always_comb begin
    if (previous_zero & halfword_zero[0]) begin
      previous_end = 7'd34;
    end else begin
      previous_end = 7'd33 + {2'd0, previous_count} + {2'd0, halfword_count[0]};
    end
  end

  assign read_info.token_end   = beat_token_end;
  assign read_info.last        = read_side.last;
  assign read_info.limit       = 6'd32 - {1'b0, read_side.empty};
  assign read_info.chunk_start = read_side.chunk_start;
  assign read_info.chunk_last  = read_side.chunk_last;

  // ==========================================================================
  // Beat buffer
  // ==========================================================================

  // Four entries in a ring: the three-beat window from base onwards and one
  // prefetched beat.
  logic [3:0][511:0] ring_data;
  beat_info_t [3:0]  ring_info;
  logic [3:0][6:0]   final_end;
  logic [1:0]        fill_slot;
  logic              fill;

  assign fill = read_move;

  // Offset 31 of the beat filled before, completed by this beat
  always_ff @(posedge clk) begin
    if (fill) begin
      previous_count <= halfword_count[31];
      previous_zero  <= halfword_zero[31];
    end
  end

  // Reset past any window length, because the loop reads the entry of a
  // lone head beat at offset 31 before the next beat has written it.
  always_ff @(posedge clk) begin
    if (rst) begin
      final_end <= {4{7'h7f}};
    end else if (fill) begin
      final_end[fill_slot - 2'd1] <= previous_end;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_ring
    logic         ring_clock;
    logic [511:0] entry_data;
    beat_info_t   entry_info;

    clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (fill & (fill_slot == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (ring_clock)
    );

    always_ff @(posedge ring_clock) begin
      entry_data <= read_word;
      entry_info <= read_info;
    end

    assign ring_data[slot] = entry_data;
    assign ring_info[slot] = entry_info;
  end

  // ==========================================================================
  // Token loop
  // ==========================================================================

  // The loop registers keep their own flops: without keep, synthesis
  // merges them with the first rotator copy, which loads the loop.
  (* keep *) logic [1:0] base;
  logic [1:0]            base_second;
  logic [1:0]            base_third;
  (* keep *) logic [4:0] offset;
  logic [31:0][6:0] head_table;
  logic             head_last;
  logic [5:0]       head_limit;
  logic             head_chunk_start;
  logic             head_chunk_last;
  logic             second_last;
  logic [5:0]       second_limit;
  logic             second_chunk_last;
  logic             third_last;
  logic [5:0]       third_limit;
  logic             third_chunk_last;
  logic [6:0]       token_end;
  logic             end_known;
  logic [1:0]       end_beats;
  logic             end_chunk_last;
  logic [6:0]       available;
  logic             token_fits;
  logic             token_short;
  logic             skid_valid;
  logic             fire;
  logic             truncated;
  logic             at_end;
  logic [1:0]       shift;

  // Window entries
  assign base_second = base + 2'd1;
  assign base_third  = base + 2'd2;

  assign head_table         = {final_end[base], ring_info[base].token_end};
  assign head_last          = ring_info[base].last;
  assign head_limit         = ring_info[base].limit;
  assign head_chunk_start   = ring_info[base].chunk_start;
  assign head_chunk_last    = ring_info[base].chunk_last;
  assign second_last        = ring_info[base_second].last;
  assign second_limit       = ring_info[base_second].limit;
  assign second_chunk_last  = ring_info[base_second].chunk_last;
  assign third_last         = ring_info[base_third].last;
  assign third_limit        = ring_info[base_third].limit;
  assign third_chunk_last   = ring_info[base_third].chunk_last;

  // Token end at the offset
  // The entry for offset 31 is valid once the next beat is in the buffer,
  // and the window needs that beat before such a token can fit.
  assign token_end = head_table[offset];

  // Early chunk starts
  // The chunk state is followed again as beats enter the buffer, so that a
  // first beat that finds a chunk open is marked without widening the side
  // memory. Only kept packets reach the buffer, so this state matches the
  // framing state at the time each beat was accepted.
  logic       ring_chunk_open;
  logic [3:0] close_pending;
  logic       close_due;
  logic       close_send;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_chunk_open <= 1'b0;
      close_pending   <= 4'd0;
    end else begin
      if (fill) begin
        if (read_side.chunk_last) begin
          ring_chunk_open <= 1'b0;
        end else if (read_side.chunk_start) begin
          ring_chunk_open <= 1'b1;
        end
        close_pending[fill_slot] <= read_side.chunk_start & ring_chunk_open;
      end
      if (close_send) begin
        close_pending[base] <= 1'b0;
      end
    end
  end

  // A head beat that starts a chunk early first sends a close token. The
  // close comes from registers alone and blanks the window, so no token
  // fires from the beat until the close has left.
  assign close_due  = close_pending[base];
  assign close_send = close_due & !skid_valid;

  // Halfwords known in the window, and the packet end if it is there
  always_comb begin
    end_known      = 1'b0;
    end_beats      = 2'd1;
    end_chunk_last = head_chunk_last;
    available      = 7'd0;
    if ((held == 3'd0) | close_due) begin
      available = 7'd0;
    end else if (head_last) begin
      end_known = 1'b1;
      available = {1'b0, head_limit};
    end else if (held == 3'd1) begin
      available = 7'd32;
    end else if (second_last) begin
      end_known      = 1'b1;
      end_beats      = 2'd2;
      end_chunk_last = second_chunk_last;
      available      = 7'd32 + {1'b0, second_limit};
    end else if (held == 3'd2) begin
      available = 7'd64;
    end else if (third_last) begin
      end_known      = 1'b1;
      end_beats      = 2'd3;
      end_chunk_last = third_chunk_last;
      available      = 7'd64 + {1'b0, third_limit};
    end else begin
      available = 7'd96;
    end
  end

  // Fire decision
  // Every token end lies at least two halfwords past the offset, so a token
  // that fits has its header in the window too. A packet that ends inside a
  // token gives one event, and the next packet starts at offset 0.
  assign token_fits  = token_end <= available;
  assign token_short = token_end < available;
  assign fire        = (held != 3'd0) & !skid_valid & (end_known | token_fits);
  assign truncated   = end_known & !token_fits;
  assign at_end      = end_known & !token_short;
  assign shift       = !fire ? 2'd0 : (at_end ? end_beats : token_end[6:5]);

  // Loop state
  always_ff @(posedge clk) begin
    if (rst) begin
      base      <= 2'd0;
      held      <= 3'd0;
      offset    <= 5'd0;
      fill_slot <= 2'd0;
    end else begin
      base      <= base + shift;
      held      <= held - {1'b0, shift} + {2'd0, fill};
      fill_slot <= fill_slot + {1'b0, fill};
      if (fire) begin
        offset <= at_end ? 5'd0 : token_end[4:0];
      end
    end
  end

  // ==========================================================================
  // Token extraction
  // ==========================================================================

  // Rotate the 128 halfwords of the ring to the token start and keep the
  // first 34. The widths shrink stage by stage to what later stages read.
  logic [6:0]   start_next;
  logic [15:0]  ring_halfword [128];
  logic [15:0]  rotate_64 [97];
  logic [15:0]  rotate_32 [65];
  logic [15:0]  rotate_16 [49];
  logic [15:0]  rotate_8 [41];
  logic [15:0]  rotate_4 [37];
  logic [15:0]  rotate_2 [35];
  logic [15:0]  window [34];
  logic         run;
  logic [511:0] token_values;
  token_t       token;

  // Start copies
  // The token start steers every bit of the rotator, about 1,500 loads a
  // select bit. Each group of four rotator outputs takes its own copy,
  // registered beside the loop state, and keep stops synthesis from
  // merging the copies back into one.
  localparam int START_COPIES = 25;

  logic [6:0] start_copy [START_COPIES];

  assign start_next = rst ? 7'd0 : {base + shift, (fire ? (at_end ? 5'd0 : token_end[4:0]) : offset)};

  for (genvar c = 0; c < START_COPIES; c++) begin : g_start
    (* keep *) logic [6:0] copy;

    always_ff @(posedge clk) begin
      copy <= start_next;
    end

    assign start_copy[c] = copy;
  end

  always_comb begin
    for (int k = 0; k < 128; k++) begin
      ring_halfword[k] = ring_data[k / 32][16*(k % 32) +: 16];
    end
    for (int j = 0; j < 97; j++) begin
      rotate_64[j] = start_copy[j / 4][6] ? ring_halfword[(j + 64) % 128] : ring_halfword[j];
    end
    for (int j = 0; j < 65; j++) begin
      rotate_32[j] = start_copy[j / 4][5] ? rotate_64[j + 32] : rotate_64[j];
    end
    for (int j = 0; j < 49; j++) begin
      rotate_16[j] = start_copy[j / 4][4] ? rotate_32[j + 16] : rotate_32[j];
    end
    for (int j = 0; j < 41; j++) begin
      rotate_8[j] = start_copy[j / 4][3] ? rotate_16[j + 8] : rotate_16[j];
    end
    for (int j = 0; j < 37; j++) begin
      rotate_4[j] = start_copy[j / 4][2] ? rotate_8[j + 4] : rotate_8[j];
    end
    for (int j = 0; j < 35; j++) begin
      rotate_2[j] = start_copy[j / 4][1] ? rotate_4[j + 2] : rotate_4[j];
    end
    for (int j = 0; j < 34; j++) begin
      window[j] = start_copy[j / 4][0] ? rotate_2[j + 1] : rotate_2[j];
    end
  end

  // Token fields
  assign run = (window[0] == 16'd0) & (window[1] == 16'd0);

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      token_values[16*j +: 16] = window[j + 2];
    end
  end

  assign token.kind        = close_due ? KIND_CLOSE : (truncated ? KIND_EVENT : (run ? KIND_RUN : KIND_BITMAP));
  assign token.mask        = run ? {16'd0, window[2]} : {window[1], window[0]};
  assign token.values      = token_values;
  assign token.chunk_start = head_chunk_start & (offset == 5'd0) & !close_due;
  assign token.chunk_end   = at_end & end_chunk_last;
  assign token.truncated   = truncated;

  // ==========================================================================
  // Output register and skid
  // ==========================================================================

  logic   send;
  logic   output_free;
  logic   window_held;
  logic   output_load;
  logic   skid_load;
  logic   output_clock;
  logic   skid_clock;
  token_t output_token;
  token_t skid_token;

  // Both gates open on any held beat instead of on fire, because they sit
  // early in the clock tree and the fit compare is too deep for their
  // enable. A register loaded without fire keeps its valid bit low, and
  // neither one is read while its valid bit is low.
  assign send        = fire | close_send;
  assign output_free = !tok_valid | tok_ready;
  assign window_held = held != 3'd0;
  assign output_load = output_free & (skid_valid | window_held);
  assign skid_load   = !output_free & !skid_valid & window_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      tok_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        tok_valid  <= skid_valid | send;
        skid_valid <= 1'b0;
      end else if (send) begin
        skid_valid <= 1'b1;
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge output_clock) begin
    output_token <= skid_valid ? skid_token : token;
  end

  always_ff @(posedge skid_clock) begin
    skid_token <= token;
  end

  assign tok_kind        = output_token.kind;
  assign tok_mask        = output_token.mask;
  assign tok_values      = output_token.values;
  assign tok_chunk_start = output_token.chunk_start;
  assign tok_chunk_end   = output_token.chunk_end;
  assign tok_truncated   = output_token.truncated;

endmodule
