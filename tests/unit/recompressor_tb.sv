// ============================================================================
// recompressor_tb.sv
// Unit testbench for the recompressor
// ============================================================================

module recompressor_tb #(
  parameter int LANES = 32
);

  typedef logic [511:0] row_t;

  localparam int CHUNK_ROWS    = 128;
  localparam int RESET_CYCLES  = 40;
  localparam int STALL_TIMEOUT = 20000;
  localparam int ERROR_PRINTS  = 20;

  // ==========================================================================
  // Clock, reset and unit
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         rst_early;
  logic         rst;

  logic         res_valid;
  logic [511:0] res_data;
  logic         res_last;
  logic         res_ready;
  logic         egr_valid;
  logic [511:0] egr_data;
  logic         egr_last;
  logic [4:0]   egr_empty;
  logic         egr_chunk_start;
  logic         egr_chunk_last;
  logic         egr_abort;
  logic         egr_ready;
  logic [6:0]   egress_limit;
  logic         chunk_sent;
  logic         packet_open;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = !clk;
    end
  end

  reset_sync u_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst_early     (rst_early),
    .rst           (rst)
  );

  recompressor #(
    .LANES (LANES)
  ) u_dut (
    .clk             (clk),
    .rst             (rst),
    .rst_early       (rst_early),
    .test_enable     (1'b0),
    .res_valid       (res_valid),
    .res_data        (res_data),
    .res_last        (res_last),
    .res_ready       (res_ready),
    .egr_valid       (egr_valid),
    .egr_data        (egr_data),
    .egr_last        (egr_last),
    .egr_empty       (egr_empty),
    .egr_chunk_start (egr_chunk_start),
    .egr_chunk_last  (egr_chunk_last),
    .egr_abort       (egr_abort),
    .egr_ready       (egr_ready),
    .egress_limit    (egress_limit),
    .chunk_sent      (chunk_sent),
    .packet_open     (packet_open)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int           errors;
  longint       cycle;
  longint       last_progress;

  row_t         drive_rows [$];
  bit           drive_lasts [$];
  int           gap_percent;
  int           stall_percent;
  bit           res_taken;

  row_t         expected_rows [$];
  int           expected_sizes [$];
  int           accepted_in_chunk;

  logic [15:0]  chunk_halfwords [$];
  int           packet_ends [$];
  int           packet_beats;
  bit           in_chunk;
  bit           in_packet;

  bit           egr_held;
  logic [511:0] egr_held_data;
  logic [7:0]   egr_held_marks;
  bit           abort_seen;
  logic         rst_early_before;

  longint       first_accept;
  longint       last_accept;
  longint       last_beat;
  int           rows_accepted;

  int           chunks_checked;
  int           rows_checked;
  int           packets_checked;
  int           beats_checked;
  int           limit_closes;
  int           run_tokens;
  int           full_runs;
  int           long_tokens;
  int           two_pass_rows;
  int           negative_zeros;
  int           chunks_sent;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // ==========================================================================
  // Row generation
  // ==========================================================================

  function automatic logic [15:0] nonzero_value();
    logic [15:0] value;
    do begin
      value = 16'($urandom);
    end while (value[14:0] == 15'd0);
    return value;
  endfunction

  function automatic logic [15:0] zero_value();
    return ($urandom_range(1, 0) == 1) ? 16'h8000 : 16'h0000;
  endfunction

  function automatic row_t density_row(input int percent);
    row_t row;
    for (int j = 0; j < 32; j++) begin
      row[16*j +: 16] = ($urandom_range(99, 0) < percent) ? nonzero_value() : zero_value();
    end
    return row;
  endfunction

  function automatic row_t count_row(input int count);
    row_t row;
    int   lanes [32];
    for (int j = 0; j < 32; j++) begin
      lanes[j] = j;
    end
    lanes.shuffle();
    for (int j = 0; j < 32; j++) begin
      row[16*j +: 16] = zero_value();
    end
    for (int n = 0; n < count; n++) begin
      row[16*lanes[n] +: 16] = nonzero_value();
    end
    return row;
  endfunction

  function automatic row_t zero_row();
    return density_row(0);
  endfunction

  // Kinds: 0 mixed, 1 all zero, 2 dense, 3 half density, 4 sparse with long
  // runs, 5 counts around LANES, 6 zero runs ending at the chunk end
  task automatic queue_chunk(input int kind);
    int   rows;
    int   run;
    row_t row;
    rows = 0;
    while (rows < CHUNK_ROWS) begin
      run = 0;
      case (kind)
        0: begin
          case ($urandom_range(15, 0))
            0, 1:    run = $urandom_range(16, 1);
            2:       row = density_row(100);
            3:       row = count_row($urandom_range(32, LANES - 1));
            default: row = density_row($urandom_range(100, 0));
          endcase
        end
        1: run = CHUNK_ROWS;
        2: row = density_row(100);
        3: row = density_row(50);
        4: begin
          if ($urandom_range(3, 0) == 0) begin
            run = $urandom_range(60, 1);
          end else begin
            row = density_row($urandom_range(10, 0));
          end
        end
        5: row = count_row($urandom_range(32, LANES - 2));
        default: begin
          if (rows >= CHUNK_ROWS - 20) begin
            run = CHUNK_ROWS - rows;
          end else if ($urandom_range(3, 0) == 0) begin
            run = $urandom_range(5, 1);
          end else begin
            row = density_row($urandom_range(100, 0));
          end
        end
      endcase
      if (run > 0) begin
        for (int n = 0; n < run && rows < CHUNK_ROWS; n++) begin
          drive_rows.push_back(zero_row());
          drive_lasts.push_back(rows == CHUNK_ROWS - 1);
          rows++;
        end
      end else begin
        drive_rows.push_back(row);
        drive_lasts.push_back(rows == CHUNK_ROWS - 1);
        rows++;
      end
    end
  endtask

  // ==========================================================================
  // Result driver and egress ready
  // ==========================================================================

  // Inputs change at the falling edge, so a transfer at the next rising edge
  // is known from the values held after the drive.
  initial begin : drive_and_check
    forever begin
      @(negedge clk);
      drive_and_monitor();
    end
  end

  task automatic drive_and_monitor();
    cycle++;

    if (res_taken) begin
      void'(drive_rows.pop_front());
      void'(drive_lasts.pop_front());
      res_valid = 1'b0;
    end

    if (egr_abort) begin
      if (!abort_seen) begin
        drive_rows.delete();
        drive_lasts.delete();
      end
      res_valid = 1'b0;
    end else if (!res_valid && drive_rows.size() != 0 && $urandom_range(99, 0) >= gap_percent) begin
      res_valid = 1'b1;
      res_data  = drive_rows[0];
      res_last  = drive_lasts[0];
    end
    res_taken = res_valid & res_ready;

    egr_ready = $urandom_range(99, 0) >= stall_percent;

    check_reset_marks();
    monitor_results();
    monitor_egress();
    abort_seen       = egr_abort;
    rst_early_before = rst_early;
  endtask

  // ==========================================================================
  // Reset and abort checks
  // ==========================================================================

  task automatic check_reset_marks();
    if (rst && res_ready) begin
      fail("res_ready high in a cycle whose edge resets the unit");
    end
    if (rst && egr_valid) begin
      fail("egr_valid high in a cycle whose edge resets the unit");
    end
    if (cycle > 2 && egr_abort !== rst_early_before) begin
      fail("egr_abort does not copy the early reset stage");
    end
    if (abort_seen && !egr_abort && !res_ready) begin
      fail("res_ready low in the first cycle after the abort");
    end
  endtask

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  task automatic monitor_results();
    if (rst) begin
      expected_rows.delete();
      expected_sizes.delete();
      accepted_in_chunk = 0;
      return;
    end
    if (!res_taken) begin
      return;
    end
    expected_rows.push_back(res_data);
    accepted_in_chunk++;
    rows_accepted++;
    if (first_accept < 0) begin
      first_accept = cycle;
    end
    last_accept   = cycle;
    last_progress = cycle;
    for (int j = 0; j < 32; j++) begin
      if (res_data[16*j +: 16] == 16'h8000) begin
        negative_zeros++;
      end
    end
    if ($countones(row_mask(res_data)) > LANES) begin
      two_pass_rows++;
    end
    if (res_last) begin
      expected_sizes.push_back(accepted_in_chunk);
      accepted_in_chunk = 0;
    end
  endtask

  function automatic logic [31:0] row_mask(input row_t row);
    logic [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = row[16*j +: 15] != 15'd0;
    end
    return mask;
  endfunction

  // ==========================================================================
  // Egress monitor
  // ==========================================================================

  task automatic monitor_egress();
    logic [7:0] marks;

    if (chunk_sent) begin
      chunks_sent++;
    end

    if (rst) begin
      chunk_halfwords.delete();
      packet_ends.delete();
      in_chunk     = 1'b0;
      in_packet    = 1'b0;
      egr_held     = 1'b0;
      return;
    end

    // A beat offered and not taken must stay unchanged
    marks = {egr_last, egr_empty, egr_chunk_start, egr_chunk_last};
    if (egr_held && !egr_abort) begin
      if (!egr_valid || egr_data !== egr_held_data || marks !== egr_held_marks) begin
        fail("egress beat changed before it was taken");
      end
    end
    egr_held       = egr_valid & !egr_ready;
    egr_held_data  = egr_data;
    egr_held_marks = marks;

    if (packet_open !== in_packet) begin
      fail("packet_open differs from the packets seen at the port");
    end

    if (!(egr_valid && egr_ready)) begin
      return;
    end
    beats_checked++;
    last_beat     = cycle;
    last_progress = cycle;

    if (!in_packet) begin
      if (egr_chunk_start !== !in_chunk) begin
        fail($sformatf("egr_chunk_start %0d on the first beat of a packet, chunk open %0d",
                       egr_chunk_start, in_chunk));
      end
      in_chunk     = 1'b1;
      in_packet    = 1'b1;
      packet_beats = 0;
    end else if (egr_chunk_start) begin
      fail("egr_chunk_start inside a packet");
    end
    packet_beats++;

    if (!egr_last) begin
      if (egr_empty != 5'd0) begin
        fail("egr_empty not zero on a beat without egr_last");
      end
      if (egr_chunk_last) begin
        fail("egr_chunk_last without egr_last");
      end
      for (int k = 0; k < 32; k++) begin
        chunk_halfwords.push_back(egr_data[16*k +: 16]);
      end
      return;
    end

    for (int k = 0; k < 32; k++) begin
      if (k < 32 - int'(egr_empty)) begin
        chunk_halfwords.push_back(egr_data[16*k +: 16]);
      end else if (egr_data[16*k +: 16] != 16'd0) begin
        fail($sformatf("unused halfword %0d of a last beat is not zero", k));
      end
    end
    if (packet_beats > int'(egress_limit)) begin
      fail($sformatf("packet of %0d beats above the limit of %0d", packet_beats, egress_limit));
    end
    packet_ends.push_back(chunk_halfwords.size());
    packets_checked++;
    in_packet = 1'b0;

    if (egr_chunk_last) begin
      check_chunk();
      chunk_halfwords.delete();
      packet_ends.delete();
      in_chunk = 1'b0;
    end
  endtask

  // ==========================================================================
  // Chunk decompression and comparison
  // ==========================================================================

  task automatic check_chunk();
    row_t        rows [$];
    int          first_lengths [$];
    int          position;
    int          start;
    int          length;
    int          count;
    int          size;
    int          run;
    int          previous_run;
    logic [31:0] mask;
    row_t        row;
    row_t        expected;

    chunks_checked++;
    position     = 0;
    previous_run = 0;
    foreach (packet_ends[p]) begin
      start = position;
      while (position < packet_ends[p]) begin
        if (position + 2 > packet_ends[p]) begin
          fail("token header crosses a packet end");
          return;
        end
        mask = {chunk_halfwords[position + 1], chunk_halfwords[position]};
        if (mask == 32'd0) begin
          length = 3;
          if (position + 3 > packet_ends[p]) begin
            fail("zero run crosses a packet end");
            return;
          end
          run = int'(chunk_halfwords[position + 2]);
          if (run < 1 || run > CHUNK_ROWS) begin
            fail($sformatf("zero run of %0d rows", run));
          end
          if (previous_run != 0 && previous_run != CHUNK_ROWS) begin
            fail("two zero runs in a row");
          end
          for (int n = 0; n < run; n++) begin
            rows.push_back('0);
          end
          run_tokens++;
          if (run == CHUNK_ROWS) begin
            full_runs++;
          end
          previous_run = run;
        end else begin
          count  = $countones(mask);
          length = 2 + count;
          if (position + length > packet_ends[p]) begin
            fail("bitmap group crosses a packet end");
            return;
          end
          row   = '0;
          count = 0;
          for (int j = 0; j < 32; j++) begin
            if (mask[j]) begin
              row[16*j +: 16] = chunk_halfwords[position + 2 + count];
              count++;
            end
          end
          if (length > 32) begin
            long_tokens++;
          end
          rows.push_back(row);
          previous_run = 0;
        end
        if (position == start) begin
          first_lengths.push_back(length);
        end
        position += length;
      end
    end

    // Packets close only when the next token would pass the limit
    for (int p = 0; p + 1 < packet_ends.size(); p++) begin
      start = (p == 0) ? 0 : packet_ends[p - 1];
      if (packet_ends[p] - start + first_lengths[p + 1] <= 32 * int'(egress_limit)) begin
        fail("packet closed although the next token fits");
      end
      limit_closes++;
    end

    if (expected_sizes.size() == 0) begin
      fail("chunk sent with no chunk accepted");
      return;
    end
    size = expected_sizes.pop_front();
    if (rows.size() != size) begin
      fail($sformatf("chunk decodes to %0d rows, %0d were sent", rows.size(), size));
    end
    for (int r = 0; r < size; r++) begin
      expected = expected_rows.pop_front();
      for (int j = 0; j < 32; j++) begin
        if (expected[16*j +: 15] == 15'd0) begin
          expected[16*j +: 16] = 16'd0;
        end
      end
      if (r < rows.size() && rows[r] !== expected) begin
        fail($sformatf("chunk %0d row %0d differs: got %h expected %h",
                       chunks_checked, r, rows[r], expected));
      end
      rows_checked++;
    end
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic wait_idle();
    last_progress = cycle;
    while (drive_rows.size() != 0 || expected_sizes.size() != 0 || accepted_in_chunk != 0
           || in_chunk) begin
      @(negedge clk);
      if (cycle - last_progress > longint'(STALL_TIMEOUT)) begin
        fail("no progress, unit stalled");
        finish_run();
      end
    end
    repeat (8) @(negedge clk);
    if (packet_open) begin
      fail("packet_open high while idle");
    end
  endtask

  task automatic traffic(input logic [6:0] limit, input int chunks, input int gap, input int stall);
    egress_limit  = limit;
    gap_percent   = gap;
    stall_percent = stall;
    for (int c = 0; c < chunks; c++) begin
      queue_chunk($urandom_range(6, 0));
    end
    wait_idle();
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    $display("chunks checked     %0d", chunks_checked);
    $display("rows checked       %0d", rows_checked);
    $display("packets checked    %0d", packets_checked);
    $display("beats checked      %0d", beats_checked);
    $display("limit closes       %0d", limit_closes);
    $display("zero runs          %0d (%0d of 128 rows)", run_tokens, full_runs);
    $display("long tokens        %0d", long_tokens);
    $display("two-pass rows      %0d", two_pass_rows);
    $display("negative zeros     %0d", negative_zeros);
    $display("chunk_sent pulses  %0d", chunks_sent);
    if (chunks_sent != chunks_checked) begin
      fail("chunk_sent pulses differ from the chunks sent");
    end
    if (errors == 0) begin
      $display("PASS recompressor LANES=%0d", LANES);
      $finish;
    end else begin
      $fatal(1, "FAIL recompressor LANES=%0d, %0d errors", LANES, errors);
    end
  endtask

  initial begin
    int  seed;
    int  chunks_before;
    real rows_per_cycle;
    real rows_to_egress;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors        = 0;
    cycle         = 0;
    first_accept  = -1;
    res_valid     = 1'b0;
    res_data      = '0;
    res_last      = 1'b0;
    egr_ready     = 1'b0;
    egress_limit  = 7'd64;
    gap_percent   = 0;
    stall_percent = 0;
    rst_n            = 1'b1;
    rst_early_before = 1'b0;
    @(negedge clk);
    apply_reset();

    // Random traffic at both limits
    traffic(64, 20, 0, 0);
    traffic(64, 20, 30, 30);
    traffic(64, 20, 70, 10);
    traffic(64, 20, 10, 70);
    traffic(8, 20, 0, 0);
    traffic(8, 20, 30, 30);
    traffic(8, 20, 70, 10);
    traffic(8, 20, 10, 70);

    // Reset in mid-traffic, then a chunk offered in the first cycle after
    egress_limit  = 7'd8;
    gap_percent   = 20;
    stall_percent = 50;
    for (int c = 0; c < 6; c++) begin
      queue_chunk(2);
    end
    repeat ($urandom_range(600, 200)) @(negedge clk);
    while (!packet_open || drive_rows.size() == 0) begin
      @(negedge clk);
    end
    apply_reset();
    gap_percent   = 0;
    chunks_before = chunks_checked;
    if (!abort_seen) begin
      fail("egr_abort low at the end of the reset");
    end
    for (int c = 0; c < 4; c++) begin
      queue_chunk(0);
    end
    wait_idle();
    if (chunks_checked - chunks_before != 4) begin
      fail("chunks after the reset were not all sent");
    end

    // Sustained rate at half density, egress always ready
    egress_limit  = 7'd64;
    gap_percent   = 0;
    stall_percent = 0;
    for (int c = 0; c < 20; c++) begin
      queue_chunk(3);
    end
    first_accept  = -1;
    rows_accepted = 0;
    wait_idle();
    rows_per_cycle = real'(rows_accepted) / real'(last_accept - first_accept + 1);
    rows_to_egress = real'(rows_accepted) / real'(last_beat - first_accept + 1);
    $display("FIGURE rows_per_cycle %0.4f", rows_per_cycle);
    $display("FIGURE rows_per_cycle_to_last_beat %0.4f", rows_to_egress);

    finish_run();
  end

endmodule
