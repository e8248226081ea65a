// ============================================================================
// format_decoder_tb.sv
// Unit testbench of the format decoder and scatter network
// ============================================================================

`timescale 1ns / 1ps

module format_decoder_tb;

  parameter int LANES = 32;

  localparam logic [1:0] KIND_EVENT  = 2'd0;
  localparam logic [1:0] KIND_BITMAP = 2'd1;
  localparam logic [1:0] KIND_RUN    = 2'd2;
  localparam logic [1:0] KIND_CLOSE  = 2'd3;
  localparam int         CHUNK_ROWS  = 128;
  localparam int         TIMEOUT     = 20000;

  // ==========================================================================
  // Bench types
  // ==========================================================================

  class Token;
    bit [1:0]   kind;
    bit [31:0]  mask;
    bit [511:0] values;
    bit         start;
    bit         finish;
    bit         truncated;
    int         hold;
  endclass

  class Item;
    bit         is_close;
    bit [511:0] row;
    bit         error;
    bit         attach;
  endclass

  // ==========================================================================
  // Clock, reset and devices
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                 rst;
  logic                 tok_valid;
  logic [1:0]           tok_kind;
  logic [31:0]          tok_mask;
  logic [511:0]         tok_values;
  logic                 tok_chunk_start;
  logic                 tok_chunk_end;
  logic                 tok_truncated;
  logic                 tok_ready;
  logic                 row_credit;
  logic                 dec_valid;
  logic                 dec_first;
  logic                 dec_last;
  logic [31:0]          dec_mask;
  logic [32*5-1:0]      dec_select;
  logic [LANES*16-1:0]  dec_values;
  logic                 dec_close;
  logic                 dec_close_error;
  logic                 chunk_done;
  logic                 chunk_error;
  logic                 row_valid;
  logic [511:0]         row_data;
  logic                 row_close;
  logic                 row_close_error;

  format_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .tok_valid       (tok_valid),
    .tok_kind        (tok_kind),
    .tok_mask        (tok_mask),
    .tok_values      (tok_values),
    .tok_chunk_start (tok_chunk_start),
    .tok_chunk_end   (tok_chunk_end),
    .tok_truncated   (tok_truncated),
    .tok_ready       (tok_ready),
    .row_credit      (row_credit),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .dec_last        (dec_last),
    .dec_mask        (dec_mask),
    .dec_select      (dec_select),
    .dec_values      (dec_values),
    .dec_close       (dec_close),
    .dec_close_error (dec_close_error),
    .chunk_done      (chunk_done),
    .chunk_error     (chunk_error)
  );

  scatter_network #(
    .LANES (LANES)
  ) u_scatter (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .dec_valid       (dec_valid),
    .dec_first       (dec_first),
    .dec_last        (dec_last),
    .dec_mask        (dec_mask),
    .dec_select      (dec_select),
    .dec_values      (dec_values),
    .dec_close       (dec_close),
    .dec_close_error (dec_close_error),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_close       (row_close),
    .row_close_error (row_close_error)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  Token tokens [$];
  Item  expect_dec [$];
  Item  expect_row [$];
  int   row_done_cycle [$];
  int   issue_cycle [$];

  int   cycle;
  int   errors;
  int   rows_checked;
  int   closes_checked;
  int   two_pass_rows;

  // Reference chunk state
  bit   model_open;
  int   model_count;
  bit   model_fault;

  // Driver and credit settings
  int   valid_percent;
  int   credit_percent;
  int   credit_delay;
  bit   starve;
  bit   offered;
  bit   ready_seen;
  bit   credit_driven;
  bit   holding;

  // Decoder pass under assembly
  bit         partial_open;
  bit [511:0] partial_row;
  bit [31:0]  partial_mask;

  // Credit accounting
  int   issued_total;
  int   returned_total;
  int   max_in_flight;

  // Flow measurement
  bit   measuring;
  int   first_transfer;
  int   first_issue;
  int   last_issue;
  int   issue_beats;
  int   ready_drops;
  int   close_cycle;

  // ==========================================================================
  // Reference model
  // ==========================================================================

  function automatic bit [511:0] expand(bit [31:0] mask, bit [511:0] values);
    bit [511:0] row;
    int         index;
    row   = '0;
    index = 0;
    for (int j = 0; j < 32; j++) begin
      if (mask[j]) begin
        row[16*j +: 16] = values[16*index +: 16];
        index++;
      end
    end
    return row;
  endfunction

  function automatic void push_item(bit is_close, bit [511:0] row, bit error, bit attach);
    Item dec_item;
    Item row_item;
    dec_item          = new();
    dec_item.is_close = is_close;
    dec_item.row      = row;
    dec_item.error    = error;
    dec_item.attach   = attach;
    row_item          = new();
    row_item.is_close = is_close;
    row_item.row      = row;
    row_item.error    = error;
    row_item.attach   = attach;
    expect_dec.push_back(dec_item);
    expect_row.push_back(row_item);
  endfunction

  function automatic void model_row(bit [511:0] row);
    push_item(1'b0, row, 1'b0, 1'b0);
    model_count++;
  endfunction

  function automatic void model_close(bit attach);
    push_item(1'b1, '0, model_fault, attach);
    model_open = 1'b0;
  endfunction

  // Chunk fill to 128 rows and close
  function automatic void model_fill_close(int emitted);
    if (model_count < CHUNK_ROWS) begin
      model_fault = 1'b1;
    end
    while (model_count < CHUNK_ROWS) begin
      model_row('0);
      emitted++;
    end
    model_close(emitted > 0);
  endfunction

  // A close rides on the last row that its own step emitted, if any. A
  // close token that finds the open chunk short flags it, while one that
  // finds exactly 128 rows leaves the flag as it was. With no chunk open it
  // does nothing.
  function automatic void model_token(Token t);
    int emitted;
    int length;

    if (t.kind == KIND_CLOSE) begin
      if (model_open) begin
        model_fill_close(0);
      end
      return;
    end

    if (t.start) begin
      model_open  = 1'b1;
      model_count = 0;
      model_fault = 1'b0;
    end

    if (!model_open) begin
      return;
    end

    emitted = 0;
    case (t.kind)
      KIND_BITMAP: begin
        if (model_count < CHUNK_ROWS) begin
          model_row(expand(t.mask, t.values));
          emitted++;
        end else begin
          model_fault = 1'b1;
        end
      end
      KIND_RUN: begin
        length = int'(t.mask[15:0]);
        if (length == 0) begin
          model_fault = 1'b1;
        end
        for (int i = 0; i < length; i++) begin
          if (model_count < CHUNK_ROWS) begin
            model_row('0);
            emitted++;
          end else begin
            model_fault = 1'b1;
            break;
          end
        end
      end
      default: begin
        if (t.truncated) begin
          model_fault = 1'b1;
        end
      end
    endcase

    if (t.finish) begin
      model_fill_close(emitted);
    end
  endfunction

  // ==========================================================================
  // Token generators
  // ==========================================================================

  function automatic bit [511:0] random_values();
    bit [511:0] values;
    for (int i = 0; i < 16; i++) begin
      values[32*i +: 32] = $urandom();
    end
    return values;
  endfunction

  function automatic bit [31:0] random_mask(int percent);
    bit [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = ($urandom_range(99) < percent);
    end
    return mask;
  endfunction

  function automatic Token make_bitmap(bit [31:0] mask);
    Token t;
    t        = new();
    t.kind   = KIND_BITMAP;
    t.mask   = mask;
    t.values = random_values();
    return t;
  endfunction

  function automatic Token make_run(int length);
    Token t;
    t        = new();
    t.kind   = KIND_RUN;
    t.mask   = {16'($urandom_range(65535)), 16'(length)};
    t.values = random_values();
    return t;
  endfunction

  function automatic Token make_close();
    Token t;
    t        = new();
    t.kind   = KIND_CLOSE;
    t.mask   = $urandom();
    t.values = random_values();
    return t;
  endfunction

  function automatic Token make_event(bit truncated);
    Token t;
    t           = new();
    t.kind      = KIND_EVENT;
    t.mask      = $urandom();
    t.values    = random_values();
    t.truncated = truncated;
    return t;
  endfunction

  // Row density is drawn per row from 0 to 100 percent. An empty mask would
  // be a run header, so such a row becomes a run of one.
  function automatic Token random_row_token(int dense_percent);
    int        percent;
    bit [31:0] mask;
    if ($urandom_range(99) < dense_percent) begin
      return make_bitmap('1);
    end
    percent = $urandom_range(10) * 10;
    mask    = random_mask(percent);
    if (mask == '0) begin
      return make_run(1);
    end
    return make_bitmap(mask);
  endfunction

  // Tokens for the given row count, optionally opening and ending a chunk
  function automatic void add_rows(int rows, int dense_percent, int run_percent, bit mark_start, bit mark_end);
    int   made;
    int   length;
    Token t;
    Token first_token;
    made = 0;
    first_token = null;
    while (made < rows) begin
      if ($urandom_range(99) < run_percent) begin
        length = $urandom_range(8, 1);
        if (length > rows - made) begin
          length = rows - made;
        end
        t    = make_run(length);
        made = made + length;
      end else begin
        t    = random_row_token(dense_percent);
        made = made + ((t.kind == KIND_RUN) ? int'(t.mask[15:0]) : 1);
      end
      if (first_token == null) begin
        first_token = t;
      end
      tokens.push_back(t);
    end
    if (first_token == null) begin
      t = make_event(1'b0);
      first_token = t;
      tokens.push_back(t);
    end
    first_token.start = mark_start;
    tokens[$].finish  = mark_end;
  endfunction

  function automatic void add_chunk(int rows, int dense_percent, int run_percent, bit mark_end);
    add_rows(rows, dense_percent, run_percent, 1'b1, mark_end);
  endfunction

  // ==========================================================================
  // Checks after each clock edge
  // ==========================================================================

  function automatic bit front_is(ref Item queue [$], input bit is_close);
    if (queue.size() == 0) begin
      return 1'b0;
    end
    return queue[0].is_close == is_close;
  endfunction

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic void check_decoder();
    bit [511:0] pass_row;
    int         index;
    int         count;
    int         highest_first;
    int         lowest_second;
    Item        item;

    if (chunk_done !== dec_close) begin
      fail("chunk_done differs from dec_close");
    end
    if (chunk_error !== (dec_close & dec_close_error)) begin
      fail("chunk_error differs from the close flag");
    end
    if (dec_close_error && !dec_close) begin
      fail("dec_close_error without dec_close");
    end

    if (dec_valid) begin
      pass_row = '0;
      count    = 0;
      for (int j = 0; j < 32; j++) begin
        if (dec_mask[j]) begin
          index = int'(dec_select[5*j +: 5]);
          if (index > j || index >= LANES) begin
            fail($sformatf("lane %0d selects value %0d outside the triangle", j, index));
          end else begin
            pass_row[16*j +: 16] = dec_values[16*index +: 16];
          end
          count++;
        end
      end

      if (measuring) begin
        if (first_issue < 0) begin
          first_issue = cycle;
        end
        last_issue = cycle;
        issue_beats++;
      end

      if (dec_first) begin
        issued_total++;
        if (partial_open) begin
          fail("first pass while a row is open");
        end
        partial_row  = pass_row;
        partial_mask = dec_mask;
        partial_open = !dec_last;
        if (!dec_last && count != LANES) begin
          fail($sformatf("first of two passes holds %0d values", count));
        end
      end else begin
        if (!partial_open) begin
          fail("second pass without a first");
        end
        if (!dec_last) begin
          fail("second pass is not the last");
        end
        if ((dec_mask & partial_mask) != '0) begin
          fail("passes overlap");
        end
        highest_first = 0;
        lowest_second = 32;
        for (int j = 0; j < 32; j++) begin
          if (partial_mask[j]) highest_first = j;
        end
        for (int j = 31; j >= 0; j--) begin
          if (dec_mask[j]) lowest_second = j;
        end
        if (lowest_second <= highest_first) begin
          fail("second pass holds a lower lane than the first");
        end
        partial_row  = partial_row | pass_row;
        partial_open = 1'b0;
        two_pass_rows++;
      end

      if (dec_last) begin
        if (!front_is(expect_dec, 1'b0)) begin
          fail("unexpected row from the decoder");
        end else begin
          item = expect_dec.pop_front();
          if (item.row != partial_row) begin
            fail($sformatf("row %0d data\n  got  %h\n  want %h", rows_checked, partial_row, item.row));
          end
          rows_checked++;
          row_done_cycle.push_back(cycle);
        end
      end
    end else if (partial_open) begin
      fail("gap between the passes of a row");
    end

    if (dec_close) begin
      if (dec_valid && !dec_last) begin
        fail("close on a first pass");
      end
      if (!front_is(expect_dec, 1'b1)) begin
        fail("unexpected close from the decoder");
      end else begin
        item = expect_dec.pop_front();
        if (item.error != dec_close_error) begin
          fail($sformatf("close error %0b, want %0b", dec_close_error, item.error));
        end
        if (item.attach != dec_valid) begin
          fail($sformatf("close rides on a row %0b, want %0b", dec_valid, item.attach));
        end
        closes_checked++;
        close_cycle = cycle;
      end
    end
  endfunction

  // The scatter output is checked against the same reference, two cycles
  // after the decoder finished each row
  function automatic void check_scatter();
    Item item;
    int  done;
    if (row_valid) begin
      if (!front_is(expect_row, 1'b0) || row_done_cycle.size() == 0) begin
        fail("unexpected row from the scatter");
      end else begin
        item = expect_row.pop_front();
        done = row_done_cycle.pop_front();
        if (item.row != row_data) begin
          fail($sformatf("scatter row data\n  got  %h\n  want %h", row_data, item.row));
        end
        if (cycle != done + 2) begin
          fail($sformatf("scatter row after %0d cycles", cycle - done));
        end
      end
    end
    if (row_close) begin
      if (!front_is(expect_row, 1'b1)) begin
        fail("unexpected close from the scatter");
      end else begin
        item = expect_row.pop_front();
        if (item.error != row_close_error) begin
          fail("scatter close error flag");
        end
        if (item.attach != row_valid) begin
          fail("scatter close not with its row");
        end
      end
    end else if (row_close_error) begin
      fail("row_close_error without row_close");
    end
  endfunction

  // ==========================================================================
  // One clock cycle of driving and checking
  // ==========================================================================

  task automatic step();
    @(negedge clk);
    cycle++;

    if (!rst) begin
      check_decoder();
      check_scatter();

      if (credit_driven) begin
        returned_total++;
      end
      if (issued_total - (returned_total - int'(credit_driven)) > CHUNK_ROWS) begin
        fail("row issued without a credit");
      end
      if (issued_total - returned_total > max_in_flight) begin
        max_in_flight = issued_total - returned_total;
      end

      while (issue_cycle.size() < issued_total - returned_total) begin
        issue_cycle.push_back(cycle);
      end

      if (offered && ready_seen) begin
        if (measuring && first_transfer < 0) begin
          first_transfer = cycle;
        end
        model_token(tokens.pop_front());
      end else if (offered && measuring) begin
        ready_drops++;
      end
    end

    // The aligner sends a close token ahead of a chunk start that finds a
    // chunk open. A scenario may hold a token back for some cycles.
    holding = 1'b0;
    if (!rst && !(offered && !ready_seen) && tokens.size() > 0) begin
      if (tokens[0].start && model_open) begin
        tokens.push_front(make_close());
      end else if (tokens[0].hold > 0) begin
        tokens[0].hold--;
        holding = 1'b1;
      end
    end

    // Token for the next edge, held until it transfers
    if (tokens.size() > 0 && !rst && !holding && (offered && !ready_seen || $urandom_range(99) < valid_percent)) begin
      offered         = 1'b1;
      tok_valid       = 1'b1;
      tok_kind        = tokens[0].kind;
      tok_mask        = tokens[0].mask;
      tok_values      = tokens[0].values;
      tok_chunk_start = tokens[0].start;
      tok_chunk_end   = tokens[0].finish;
      tok_truncated   = tokens[0].truncated;
    end else begin
      offered         = 1'b0;
      tok_valid       = 1'b0;
      tok_kind        = 2'($urandom());
      tok_mask        = $urandom();
      tok_values      = random_values();
      tok_chunk_start = 1'($urandom());
      tok_chunk_end   = 1'($urandom());
      tok_truncated   = 1'($urandom());
    end
    ready_seen = tok_ready;

    // Credits come back one per cycle, a while after the row left
    credit_driven = 1'b0;
    if (!rst && !starve && issue_cycle.size() > 0) begin
      if (cycle - issue_cycle[0] >= credit_delay && $urandom_range(99) < credit_percent) begin
        credit_driven = 1'b1;
        void'(issue_cycle.pop_front());
      end
    end
    row_credit = credit_driven;
  endtask

  task automatic drain(string name);
    int waited;
    waited = 0;
    while ((tokens.size() > 0 || expect_dec.size() > 0 || expect_row.size() > 0) && waited < TIMEOUT) begin
      step();
      waited++;
    end
    repeat (4) step();
    if (waited >= TIMEOUT) begin
      fail($sformatf("%s: timeout with %0d tokens, %0d decoder and %0d scatter items left",
                     name, tokens.size(), expect_dec.size(), expect_row.size()));
      tokens.delete();
      expect_dec.delete();
      expect_row.delete();
    end
    $display("%-28s cycle %6d  rows %6d  closes %4d  two-pass %5d  errors %0d",
             name, cycle, rows_checked, closes_checked, two_pass_rows, errors);
  endtask

  task automatic traffic(int valid, int credit, int delay);
    valid_percent  = valid;
    credit_percent = credit;
    credit_delay   = delay;
    starve         = 1'b0;
  endtask

  // Tokens always valid and credits back at once: one row pass per cycle,
  // the first one cycle after the first transfer
  task automatic flow(string name, bit bitmaps_only);
    int passes;
    int count;
    passes = 0;
    count  = tokens.size();
    foreach (tokens[i]) begin
      if (tokens[i].kind == KIND_BITMAP) begin
        passes += ($countones(tokens[i].mask) > LANES) ? 2 : 1;
      end else if (tokens[i].kind == KIND_RUN) begin
        passes += int'(tokens[i].mask[15:0]);
      end
    end
    traffic(100, 100, 1);
    measuring      = 1'b1;
    first_transfer = -1;
    first_issue    = -1;
    issue_beats    = 0;
    ready_drops    = 0;
    drain(name);
    measuring = 1'b0;
    if (first_issue != first_transfer + 1) begin
      fail($sformatf("%s: first pass %0d cycles after the first transfer", name, first_issue - first_transfer));
    end
    if (issue_beats != passes || last_issue - first_issue + 1 != passes) begin
      fail($sformatf("%s: %0d passes over %0d cycles, want %0d", name, issue_beats, last_issue - first_issue + 1, passes));
    end
    if (bitmaps_only && passes == count && ready_drops != 0) begin
      fail($sformatf("%s: tok_ready low in %0d cycles", name, ready_drops));
    end
  endtask

  // Early chunk start whose first token is held back, as when ingress
  // pauses inside it. The open chunk of the given rows must be filled and
  // closed behind its own rows, one pass per cycle, without that token.
  task automatic late_start(string name, int rows);
    int   passes;
    int   waited;
    int   closes_before;
    Token first;
    traffic(100, 100, 1);
    add_chunk(rows, 10, 10, 1'b0);
    passes = CHUNK_ROWS - rows;
    foreach (tokens[i]) begin
      if (tokens[i].kind == KIND_BITMAP) begin
        passes += ($countones(tokens[i].mask) > LANES) ? 2 : 1;
      end else if (tokens[i].kind == KIND_RUN) begin
        passes += int'(tokens[i].mask[15:0]);
      end
    end
    first       = make_bitmap('1);
    first.start = 1'b1;
    first.hold  = 300;
    tokens.push_back(first);
    add_rows(20, 10, 10, 1'b0, 1'b1);

    measuring      = 1'b1;
    first_transfer = -1;
    first_issue    = -1;
    issue_beats    = 0;
    closes_before  = closes_checked;
    waited         = 0;
    while (closes_checked == closes_before && waited < 1000) begin
      step();
      waited++;
    end
    measuring = 1'b0;

    if (first.hold == 0) begin
      fail($sformatf("%s: close waited for the first token of the next chunk", name));
    end
    if (issue_beats != passes || last_issue - first_issue + 1 != passes) begin
      fail($sformatf("%s: %0d passes over %0d cycles before the close, want %0d", name, issue_beats,
                     last_issue - first_issue + 1, passes));
    end
    if (close_cycle != last_issue + ((rows == CHUNK_ROWS) ? 1 : 0)) begin
      fail($sformatf("%s: close %0d cycles after the last pass", name, close_cycle - last_issue));
    end
    drain(name);
  endtask

  task automatic apply_reset(int length);
    rst       = 1'b1;
    tok_valid = 1'b0;
    offered   = 1'b0;
    repeat (length) step();
    rst = 1'b0;
    tokens.delete();
    expect_dec.delete();
    expect_row.delete();
    row_done_cycle.delete();
    issue_cycle.delete();
    model_open     = 1'b0;
    model_count    = 0;
    model_fault    = 1'b0;
    partial_open   = 1'b0;
    issued_total   = 0;
    returned_total = 0;
    credit_driven  = 1'b0;
    row_credit     = 1'b0;
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  Token t;
  int   seed;
  int   stall_start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("format_decoder_tb LANES %0d seed %0d", LANES, seed);

    cycle         = 0;
    errors        = 0;
    measuring     = 1'b0;
    max_in_flight = 0;
    traffic(100, 100, 1);
    apply_reset(4);

    // Sparse to dense rows, back to back
    for (int c = 0; c < 3; c++) begin
      add_chunk(CHUNK_ROWS, 2, 0, 1'b1);
    end
    flow("flow bitmaps", 1'b1);

    for (int c = 0; c < 3; c++) begin
      add_chunk(CHUNK_ROWS, 2, 12, 1'b1);
    end
    flow("flow bitmaps and runs", 1'b0);

    // Dense rows take two passes below 32 lanes
    add_chunk(CHUNK_ROWS, 100, 0, 1'b1);
    flow("flow dense", 1'b0);

    // Two-pass edge counts around LANES
    for (int k = LANES - 2; k <= 32; k++) begin
      bit [31:0] mask;
      if (k < 1) continue;
      mask = '0;
      while ($countones(mask) < k) begin
        mask[$urandom_range(31)] = 1'b1;
      end
      tokens.push_back(make_bitmap(mask));
    end
    tokens[0].start = 1'b1;
    add_rows(CHUNK_ROWS - tokens.size(), 20, 10, 1'b0, 1'b1);
    flow("flow two-pass edges", 1'b0);

    // Random traffic with gaps and slow credits
    traffic(60, 50, 3);
    for (int c = 0; c < 6; c++) begin
      add_chunk(CHUNK_ROWS, 5, 12, 1'b1);
    end
    drain("random gaps");

    // Zero runs, including zero length, oversize and maximum
    traffic(80, 80, 2);
    add_chunk(CHUNK_ROWS, 0, 100, 1'b1);
    t = make_run(CHUNK_ROWS);
    t.start  = 1'b1;
    t.finish = 1'b1;
    tokens.push_back(t);
    t = make_run(200);
    t.start  = 1'b1;
    t.finish = 1'b1;
    tokens.push_back(t);
    t = make_run(65535);
    t.start  = 1'b1;
    tokens.push_back(t);
    t = make_run(3);
    tokens.push_back(t);
    t = make_event(1'b0);
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(40, 0, 50, 1'b0);
    tokens.push_back(make_run(0));
    add_rows(CHUNK_ROWS - 40, 0, 50, 1'b0, 1'b1);
    drain("zero runs");

    // Surplus rows after the 128th, then the end on a surplus token
    add_chunk(CHUNK_ROWS, 5, 10, 1'b0);
    tokens.push_back(make_bitmap(random_mask(50) | 32'h1));
    tokens.push_back(make_run(5));
    t = make_bitmap(32'hffff_ffff);
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS - 2, 5, 10, 1'b0);
    t = make_run(7);
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS, 5, 10, 1'b0);
    t = make_event(1'b0);
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS, 5, 10, 1'b0);
    tokens.push_back(make_bitmap(random_mask(50) | 32'h8000_0000));
    t = make_event(1'b0);
    t.finish = 1'b1;
    tokens.push_back(t);
    drain("surplus rows");

    // Short chunks, ended by a row token, an event, or with no rows at all
    add_chunk(50, 10, 10, 1'b1);
    add_chunk(1, 10, 0, 1'b1);
    add_chunk(77, 10, 10, 1'b0);
    t = make_event(1'b0);
    t.finish = 1'b1;
    tokens.push_back(t);
    t = make_event(1'b0);
    t.start  = 1'b1;
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS - 1, 100, 0, 1'b1);
    drain("short chunks");

    // Early chunk starts, short, at exactly 128 rows with and without an
    // earlier fault, and on an empty chunk
    add_chunk(60, 10, 10, 1'b0);
    add_chunk(CHUNK_ROWS, 10, 0, 1'b0);
    add_chunk(70, 10, 0, 1'b0);
    tokens.push_back(make_event(1'b1));
    add_rows(CHUNK_ROWS - 70, 10, 0, 1'b0, 1'b0);
    add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    t = make_event(1'b0);
    t.start = 1'b1;
    tokens.push_back(t);
    add_chunk(30, 10, 10, 1'b0);
    t = make_run(2);
    t.start  = 1'b1;
    t.finish = 1'b1;
    tokens.push_back(t);
    drain("early chunk start");

    late_start("late first token, short", 100);
    late_start("late first token, 128 rows", CHUNK_ROWS);

    // Truncated packets
    add_chunk(20, 10, 10, 1'b0);
    tokens.push_back(make_event(1'b1));
    add_rows(CHUNK_ROWS - 20, 10, 10, 1'b0, 1'b1);
    add_chunk(90, 10, 10, 1'b0);
    t = make_event(1'b1);
    t.finish = 1'b1;
    tokens.push_back(t);
    t = make_event(1'b1);
    t.start = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    drain("truncated packets");

    // Tokens outside a chunk are dropped, a close token among them
    t = make_bitmap(32'h0000_00ff);
    tokens.push_back(t);
    tokens.push_back(make_close());
    tokens.push_back(make_run(9));
    t = make_event(1'b1);
    t.finish = 1'b1;
    tokens.push_back(t);
    add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    drain("tokens outside a chunk");

    // Credit starvation, the ring stays full for a while
    traffic(100, 100, 1);
    starve        = 1'b1;
    max_in_flight = issued_total - returned_total;
    for (int c = 0; c < 3; c++) begin
      add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    end
    stall_start = cycle;
    repeat (500) step();
    if (max_in_flight != CHUNK_ROWS) begin
      fail($sformatf("starved decoder stopped at %0d rows in flight", max_in_flight));
    end
    if (tok_ready && tokens.size() > 0) begin
      fail("tok_ready high while starved");
    end
    starve = 1'b0;
    traffic(100, 30, 5);
    drain("credit starvation");

    // Credits trickling back one at a time
    traffic(100, 5, 1);
    for (int c = 0; c < 2; c++) begin
      add_chunk(CHUNK_ROWS, 30, 10, 1'b1);
    end
    drain("credit trickle");

    // Reset in mid-traffic, then a clean chunk
    traffic(90, 60, 2);
    for (int c = 0; c < 2; c++) begin
      add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    end
    repeat (150 + $urandom_range(60)) step();
    apply_reset(3);
    add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    add_chunk(CHUNK_ROWS, 10, 10, 1'b1);
    starve = 1'b1;
    repeat (400) step();
    if (issued_total != CHUNK_ROWS) begin
      fail($sformatf("%0d rows issued after reset without credits, want 128", issued_total));
    end
    starve = 1'b0;
    drain("reset in mid-traffic");

    // Long random soak
    traffic(85, 70, 2);
    for (int c = 0; c < 20; c++) begin
      case ($urandom_range(5))
        0:       add_chunk($urandom_range(127, 1), 10, 12, 1'b1);
        1:       add_chunk($urandom_range(140, 120), 10, 12, 1'b1);
        2:       add_chunk($urandom_range(127, 1), 10, 12, 1'b0);
        default: add_chunk(CHUNK_ROWS, 2, 12, 1'b1);
      endcase
      if ($urandom_range(9) == 0) begin
        tokens.push_back(make_event(1'b1));
      end
    end
    drain("random soak");

    if (errors == 0 && rows_checked > 0) begin
      $display("PASS format_decoder_tb LANES %0d: %0d rows, %0d closes, %0d two-pass",
               LANES, rows_checked, closes_checked, two_pass_rows);
    end else begin
      $display("FAIL format_decoder_tb LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
