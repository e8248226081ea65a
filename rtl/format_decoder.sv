// ============================================================================
// format_decoder.sv
// Token to row passes, prefix selects and ring credits
// ============================================================================

module format_decoder #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  tok_valid,
  input  logic [1:0]            tok_kind,
  input  logic [31:0]           tok_mask,
  input  logic [511:0]          tok_values,
  input  logic                  tok_chunk_start,
  input  logic                  tok_chunk_end,
  input  logic                  tok_truncated,
  output logic                  tok_ready,

  input  logic                  row_credit,

  output logic                  dec_valid,
  output logic                  dec_first,
  output logic                  dec_last,
  output logic [31:0]           dec_mask,
  output logic [32*5-1:0]       dec_select,
  output logic [LANES*16-1:0]   dec_values,
  output logic                  dec_close,
  output logic                  dec_close_error,

  output logic                  chunk_done,
  output logic                  chunk_error
);

  localparam logic [1:0] KIND_BITMAP = 2'd1;
  localparam logic [1:0] KIND_RUN    = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;
  localparam logic [7:0] CHUNK_ROWS  = 8'd128;
  localparam int         SPILL       = 32 - LANES;

  // ==========================================================================
  // Held token
  // ==========================================================================

  logic          take;
  logic          take_bitmap;
  logic          held_clk;
  logic [7:0]    run_length_in;

  logic          held_valid;
  logic [1:0]    held_kind;
  logic          held_start;
  logic          held_end;
  logic          held_truncated;
  logic [7:0]    run_left;
  logic          run_none;
  logic          run_single;
  logic          filling;
  logic [31:0]   held_mask;
  logic [2:0]    held_window [32];
  logic [511:0]  held_values;

  logic          advance;
  logic          token_done;
  logic          next_start;
  logic [7:0]    next_run;
  logic          next_run_none;
  logic          next_run_single;
  logic          next_filling;

  assign take        = tok_valid & tok_ready;
  assign take_bitmap = take & (tok_kind == KIND_BITMAP);

  // Run lengths above 255 behave like 255, since a chunk holds 128 rows
  assign run_length_in = (|tok_mask[15:8]) ? 8'd255 : tok_mask[7:0];

  // The first two levels of the prefix count run on the incoming mask, the
  // other three on the held counts. This splits the count evenly between
  // the token input and the held cycle.
  logic [1:0] pair_in   [32];
  logic [2:0] window_in [32];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (j >= 1) begin
        pair_in[j] = {1'b0, tok_mask[j]} + {1'b0, tok_mask[j-1]};
      end else begin
        pair_in[j] = {1'b0, tok_mask[j]};
      end
    end
    for (int j = 0; j < 32; j++) begin
      if (j >= 2) begin
        window_in[j] = {1'b0, pair_in[j]} + {1'b0, pair_in[j-2]};
      end else begin
        window_in[j] = {1'b0, pair_in[j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid     <= 1'b0;
      held_kind      <= 2'd0;
      held_start     <= 1'b0;
      held_end       <= 1'b0;
      held_truncated <= 1'b0;
      run_left       <= 8'd0;
      run_none       <= 1'b0;
      run_single     <= 1'b0;
      filling        <= 1'b0;
    end else if (take) begin
      held_valid     <= 1'b1;
      held_kind      <= tok_kind;
      held_start     <= tok_chunk_start;
      held_end       <= tok_chunk_end;
      held_truncated <= tok_truncated;
      run_left       <= run_length_in;
      run_none       <= (run_length_in == 8'd0);
      run_single     <= (run_length_in == 8'd1);
      filling        <= 1'b0;
    end else if (advance) begin
      held_valid     <= !token_done;
      held_start     <= next_start;
      run_left       <= next_run;
      run_none       <= next_run_none;
      run_single     <= next_run_single;
      filling        <= next_filling;
    end
  end

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (take_bitmap),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_mask   <= tok_mask;
    held_window <= window_in;
    held_values <= tok_values;
  end

  // ==========================================================================
  // Prefix count of the held mask
  // ==========================================================================

  // Kogge-Stone count from level 2 on. Level d holds the count of the 2^d
  // lanes ending at lane j, so it is cut to d+1 bits to keep the adders
  // narrow.
  logic [5:0]      span_count [2:5][32];
  logic [32*5-1:0] prefix;
  logic [31:0]     spill_lanes;
  logic            two_pass;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      span_count[2][j] = {3'd0, held_window[j]};
    end
    for (int d = 3; d < 6; d++) begin
      for (int j = 0; j < 32; j++) begin
        if (j >= (1 << (d - 1))) begin
          span_count[d][j] = (span_count[d-1][j] + span_count[d-1][j - (1 << (d - 1))]) & 6'((1 << (d + 1)) - 1);
        end else begin
          span_count[d][j] = span_count[d-1][j];
        end
      end
    end
  end

  // Only lanes at or above LANES can hold a value index of LANES or more
  always_comb begin
    prefix[4:0] = 5'd0;
    for (int j = 1; j < 32; j++) begin
      prefix[5*j +: 5] = span_count[5][j-1][4:0];
    end
    spill_lanes = '0;
    for (int j = LANES; j < 32; j++) begin
      spill_lanes[j] = held_mask[j] & ({1'b0, prefix[5*j +: 5]} >= 6'(LANES));
    end
    two_pass = |spill_lanes;
  end

  // ==========================================================================
  // Row sequencing
  // ==========================================================================

  logic       chunk_open;
  logic [7:0] row_count;
  logic       count_final;
  logic       chunk_fault;
  logic [7:0] credits;
  logic       credit_empty;
  logic       credit_single;
  logic       consume;
  logic       second_pending;

  logic       closing_old;
  logic       fresh;
  logic       orphan;
  logic [7:0] base_count;
  logic       base_fault;
  logic       base_full;
  logic       base_final;

  logic       issue_row;
  logic       needs_credit;
  logic       pass_first;
  logic       body_done;
  logic       full_after;
  logic       close_now;
  logic       close_fault;
  logic       stall;
  logic       next_open;
  logic [7:0] next_count;
  logic       next_fault;

  // An early chunk start reaches the decoder as a close token ahead of the
  // first token of the new chunk. The close token fills and closes the open
  // chunk, and a stray one with no chunk open is dropped as an orphan. The
  // compares on the row count, run length and credits are kept as flags, and
  // the two-pass decision stays out of this logic, so that tok_ready comes
  // from a few gates after the registers.
  assign closing_old = held_kind == KIND_CLOSE;
  assign fresh       = held_start & !chunk_open;
  assign orphan      = !held_start & !chunk_open;
  assign base_count  = fresh ? 8'd0 : row_count;
  assign base_fault  = fresh ? 1'b0 : chunk_fault;
  assign base_full   = !fresh & row_count[7];
  assign base_final  = !fresh & count_final;

  always_comb begin
    issue_row       = 1'b0;
    needs_credit    = 1'b0;
    pass_first      = 1'b0;
    body_done       = 1'b0;
    full_after      = base_full;
    close_now       = 1'b0;
    close_fault     = 1'b0;
    token_done      = 1'b0;
    next_open       = chunk_open;
    next_count      = row_count;
    next_fault      = chunk_fault;
    next_start      = held_start;
    next_run        = run_left;
    next_run_none   = run_none;
    next_run_single = run_single;
    next_filling    = filling;

    // Token body
    if (filling) begin
      issue_row    = 1'b1;
      needs_credit = 1'b1;
      next_count   = row_count + 8'd1;
      if (base_final) begin
        close_now   = 1'b1;
        close_fault = 1'b1;
        next_open   = 1'b0;
        token_done  = 1'b1;
      end
    end else if (orphan) begin
      token_done = 1'b1;
    end else if (closing_old) begin
      if (!base_full) begin
        issue_row    = 1'b1;
        needs_credit = 1'b1;
        next_count   = row_count + 8'd1;
      end
      // A chunk that already holds 128 rows is good unless it faulted before
      if (base_full || base_final) begin
        close_now   = 1'b1;
        close_fault = !base_full | chunk_fault;
        next_open   = 1'b0;
        token_done  = 1'b1;
      end
    end else begin
      next_open  = 1'b1;
      next_start = 1'b0;
      next_count = base_count;
      next_fault = base_fault;
      if (held_kind == KIND_BITMAP) begin
        body_done = 1'b1;
        if (base_full) begin
          next_fault = 1'b1;
        end else begin
          issue_row    = 1'b1;
          needs_credit = 1'b1;
          pass_first   = 1'b1;
          next_count   = base_count + 8'd1;
          full_after   = base_final;
        end
      end else if (held_kind == KIND_RUN) begin
        if (base_full || run_none) begin
          next_fault = 1'b1;
          body_done  = 1'b1;
        end else begin
          issue_row       = 1'b1;
          needs_credit    = 1'b1;
          next_count      = base_count + 8'd1;
          next_run        = run_left - 8'd1;
          next_run_none   = run_single;
          next_run_single = (run_left == 8'd2);
          full_after      = base_final;
          if (run_single) begin
            body_done = 1'b1;
          end else if (base_final) begin
            next_fault = 1'b1;
            body_done  = 1'b1;
          end
        end
      end else begin
        next_fault = base_fault | held_truncated;
        body_done  = 1'b1;
      end
    end

    // Chunk end after the body
    if (body_done) begin
      if (!held_end) begin
        token_done = 1'b1;
      end else if (full_after) begin
        close_now   = 1'b1;
        close_fault = next_fault;
        next_open   = 1'b0;
        token_done  = 1'b1;
      end else begin
        next_fault   = 1'b1;
        next_filling = 1'b1;
      end
    end
  end

  // The second pass of a row leaves from its own registers, so the held
  // token is free in the cycle of the first pass. The next token then waits
  // for one cycle.
  assign stall     = needs_credit & credit_empty;
  assign advance   = held_valid & !stall & !second_pending;
  assign tok_ready = !held_valid | (token_done & !stall & !second_pending);

  // Chunk and credit state
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_open  <= 1'b0;
      row_count   <= 8'd0;
      count_final <= 1'b0;
      chunk_fault <= 1'b0;
    end else if (advance) begin
      chunk_open  <= next_open;
      row_count   <= next_count;
      count_final <= (next_count == CHUNK_ROWS - 8'd1);
      chunk_fault <= next_fault;
    end
  end

  // The issue decision arrives late, so it only picks between counts
  // prepared from the registers
  assign consume = advance & needs_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits       <= CHUNK_ROWS;
      credit_empty  <= 1'b0;
      credit_single <= 1'b0;
    end else if (row_credit & !consume) begin
      credits       <= credits + 8'd1;
      credit_empty  <= 1'b0;
      credit_single <= credit_empty;
    end else if (consume & !row_credit) begin
      credits       <= credits - 8'd1;
      credit_empty  <= credit_single;
      credit_single <= (credits == 8'd2);
    end
  end

  // ==========================================================================
  // Second pass
  // ==========================================================================

  logic                 split_row;
  logic                 second_close;
  logic                 second_close_error;
  logic [31:0]          second_mask;
  logic [32*5-1:0]      second_select;
  logic [LANES*16-1:0]  second_values;

  assign split_row = advance & pass_first & two_pass;

  // A close that ends on a split row waits for its second pass
  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending     <= 1'b0;
      second_close       <= 1'b0;
      second_close_error <= 1'b0;
    end else begin
      second_pending     <= split_row;
      second_close       <= close_now;
      second_close_error <= close_now & close_fault;
    end
  end

  // Lanes below LANES never take part in a second pass, so they pass the
  // held prefix and values through and their multiplexers vanish
  if (SPILL > 0) begin : g_spill
    localparam int SELECT_BITS = (SPILL > 1) ? $clog2(SPILL) : 1;

    logic                    spill_clk;
    logic [SPILL-1:0]        spill_mask;
    logic [SELECT_BITS-1:0]  spill_select [SPILL];
    logic [SPILL*16-1:0]     spill_values;

    clock_gate u_spill_gate (
      .clk         (clk),
      .enable      (advance & pass_first),
      .test_enable (test_enable),
      .gated_clk   (spill_clk)
    );

    always_ff @(posedge spill_clk) begin
      spill_mask   <= spill_lanes[31:LANES];
      spill_values <= held_values[511:16*LANES];
      for (int i = 0; i < SPILL; i++) begin
        spill_select[i] <= SELECT_BITS'(prefix[5*(LANES+i) +: 5] - 5'(LANES));
      end
    end

    always_comb begin
      second_mask   = {spill_mask, {LANES{1'b0}}};
      second_select = prefix;
      second_values = held_values[16*LANES-1:0];
      for (int i = 0; i < SPILL; i++) begin
        second_select[5*(LANES+i) +: 5] = 5'(spill_select[i]);
        second_values[16*i +: 16]       = spill_values[16*i +: 16];
      end
    end
  end else begin : g_no_spill
    assign second_mask   = '0;
    assign second_select = prefix;
    assign second_values = held_values[16*LANES-1:0];
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic  load_pass;
  logic  pass_clk;
  logic  close_here;

  assign load_pass  = (advance & pass_first) | second_pending;
  assign close_here = advance & close_now & !(pass_first & two_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid       <= 1'b0;
      dec_first       <= 1'b0;
      dec_last        <= 1'b0;
      dec_close       <= 1'b0;
      dec_close_error <= 1'b0;
      chunk_done      <= 1'b0;
      chunk_error     <= 1'b0;
    end else if (second_pending) begin
      dec_valid       <= 1'b1;
      dec_first       <= 1'b0;
      dec_last        <= 1'b1;
      dec_close       <= second_close;
      dec_close_error <= second_close_error;
      chunk_done      <= second_close;
      chunk_error     <= second_close_error;
    end else begin
      dec_valid       <= advance & issue_row;
      dec_first       <= 1'b1;
      dec_last        <= !(pass_first & two_pass);
      dec_close       <= close_here;
      dec_close_error <= close_here & close_fault;
      chunk_done      <= close_here;
      chunk_error     <= close_here & close_fault;
    end
  end

  // Zero and fill rows leave an empty mask
  always_ff @(posedge clk) begin
    if (second_pending) begin
      dec_mask <= second_mask;
    end else if (advance & issue_row) begin
      dec_mask <= pass_first ? (held_mask & ~spill_lanes) : 32'd0;
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (load_pass),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    dec_select <= second_pending ? second_select : prefix;
    dec_values <= second_pending ? second_values : held_values[16*LANES-1:0];
  end

endmodule
