`timescale 1ns / 1ps
// ============================================================================
// flumendosa_tb.sv
// Self-checking top-level testbench for flumendosa
// ============================================================================

// Delays follow the +period_ns plusarg and sizes mix int with port widths
/* verilator lint_off ZERODLY */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off UNUSEDSIGNAL */

module flumendosa_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // LANES must follow the default of the top, which the bench cannot read
  localparam int  LANES                = 24;
  localparam int  ROW_LATENCY          = 24;
  localparam int  READ_LATENCY         = 5;
  localparam int  READ_LATENCY_LIMIT   = 7;
  localparam int  CHUNK_ROWS           = 128;
  localparam int  PACKET_BEATS         = 64;
  localparam int  GOAL_ROWS_PER_KCYCLE = 980;
  localparam int  WORKLOAD_CHUNKS      = 40;
  localparam int  ABORT_RISE_MIN       = 2;
  localparam int  ABORT_RISE_MAX       = 4;
  localparam int  ABORT_FALL_MAX       = 24;
  localparam int  REG_ACK_MIN          = 1;
  localparam int  REG_ACK_MAX          = 3;
  localparam int  REG_TIMEOUT          = 80;
  localparam int  REG_RESET_EXIT       = 4;
  localparam int  CORE_ACK_MAX         = 16;
  localparam int  ERROR_LIMIT          = 30;
  localparam int  ERROR_STOP           = 400;
  localparam int  SCAN_CHAINS          = 24;
  localparam real REG_PERIOD_NS        = 10.036;
  localparam real REG_PHASE_NS         = 3.317;
  localparam real RESET_MIN_NS         = 4 * REG_PERIOD_NS;

  localparam logic [7:0]  ADDR_ID              = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH         = 8'h01;
  localparam logic [7:0]  ADDR_CONTROL         = 8'h02;
  localparam logic [7:0]  ADDR_STATUS          = 8'h10;
  localparam logic [7:0]  ADDR_CHUNKS_IN       = 8'h11;
  localparam logic [7:0]  ADDR_CHUNK_ERRORS    = 8'h12;
  localparam logic [7:0]  ADDR_PACKETS_DROPPED = 8'h13;
  localparam logic [7:0]  ADDR_CHUNKS_OUT      = 8'h14;
  localparam logic [7:0]  ADDR_COUNTER_CLEAR   = 8'h15;
  localparam logic [31:0] ID_VALUE             = 32'h464C_5044;
  localparam logic [31:0] CONTROL_DEFAULT      = 32'h0000_0040;

  localparam int RESULT_RANDOM      = 0;
  localparam int RESULT_DENSE       = 1;
  localparam int RESULT_SIGNED_ZERO = 2;
  localparam int RESULT_ZERO        = 3;
  localparam int RESULT_TAIL_RUN    = 4;
  localparam int RESULT_SPARSE      = 5;

  typedef enum int {
    ENGINE_OFF,
    ENGINE_EAGER,
    ENGINE_FULL_ONE,
    ENGINE_DRAIN,
    ENGINE_FLAG,
    ENGINE_RANDOM,
    ENGINE_POKE
  } engine_mode_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                   clk             = 1'b0;
  logic                   reg_clk         = 1'b0;
  logic                   rst_n           = 1'b0;
  logic                   reg_rst_n       = 1'b0;

  logic                   ing_valid       = 1'b0;
  logic [511:0]           ing_data        = '0;
  logic                   ing_last        = 1'b0;
  logic [4:0]             ing_empty       = '0;
  logic                   ing_chunk_start = 1'b0;
  logic                   ing_chunk_last  = 1'b0;
  logic                   ing_ready;

  logic                   egr_valid;
  logic [511:0]           egr_data;
  logic                   egr_last;
  logic [4:0]             egr_empty;
  logic                   egr_chunk_start;
  logic                   egr_chunk_last;
  logic                   egr_abort;
  logic                   egr_ready       = 1'b0;

  logic                   res_valid       = 1'b0;
  logic [511:0]           res_data        = '0;
  logic                   res_last        = 1'b0;
  logic                   res_ready;

  logic                   stg_rd_valid    = 1'b0;
  logic [6:0]             stg_rd_addr     = '0;
  logic                   stg_release     = 1'b0;
  logic [511:0]           stg_rd_data;
  logic                   stg_rd_data_valid;
  logic [7:0]             stg_written;
  logic                   stg_chunk_error;
  logic                   stg_abort;

  logic                   reg_req         = 1'b0;
  logic                   reg_write       = 1'b0;
  logic [7:0]             reg_addr        = '0;
  logic [31:0]            reg_wdata       = '0;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;

  logic                   scan_en         = 1'b0;
  logic                   test_mode       = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in         = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  flumendosa dut (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .ing_valid         (ing_valid),
    .ing_data          (ing_data),
    .ing_last          (ing_last),
    .ing_empty         (ing_empty),
    .ing_chunk_start   (ing_chunk_start),
    .ing_chunk_last    (ing_chunk_last),
    .ing_ready         (ing_ready),
    .egr_valid         (egr_valid),
    .egr_data          (egr_data),
    .egr_last          (egr_last),
    .egr_empty         (egr_empty),
    .egr_chunk_start   (egr_chunk_start),
    .egr_chunk_last    (egr_chunk_last),
    .egr_abort         (egr_abort),
    .egr_ready         (egr_ready),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_last          (res_last),
    .res_ready         (res_ready),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_addr       (stg_rd_addr),
    .stg_release       (stg_release),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_data_valid (stg_rd_data_valid),
    .stg_written       (stg_written),
    .stg_chunk_error   (stg_chunk_error),
    .stg_abort         (stg_abort),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // reg_clk is slightly off 10 ns so that its phase to clk drifts
  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string  test_name  = "";
  string  phase_name = "setup";
  int     error_count;
  longint cycle;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.3f ns cycle %0d [%s] %s", $realtime, cycle, phase_name, message);
    if (error_count == ERROR_LIMIT)
      $display("ERROR further errors are counted but not shown");
  endfunction

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
  endtask

  // ==========================================================================
  // Random helpers
  // ==========================================================================

  // A variable bound keeps Verilator from unrolling the lane loops
  int lane_count = 32;

  function automatic logic [15:0] random_value();
    logic [15:0] value;
    value = 16'($urandom);
    if (value[14:0] == 15'd0) value[0] = 1'b1;
    return value;
  endfunction

  function automatic logic [31:0] random_mask(int percent);
    logic [31:0] mask;
    if (percent == 50) return $urandom;
    mask = '0;
    for (int j = 0; j < lane_count; j++) if ($urandom_range(99) < percent) mask[j] = 1'b1;
    return mask;
  endfunction

  function automatic logic [511:0] random_row(int percent);
    logic [511:0] row;
    logic [31:0]  mask;
    row  = '0;
    mask = random_mask(percent);
    for (int j = 0; j < lane_count; j++) if (mask[j]) row[16*j +: 16] = random_value();
    return row;
  endfunction

  // +0.0 and -0.0 both leave the recompressor as +0.0
  function automatic logic [511:0] normalize_row(logic [511:0] row);
    logic [511:0] result;
    result = row;
    for (int j = 0; j < lane_count; j++) if (row[16*j +: 15] == 15'd0) result[16*j +: 16] = 16'h0000;
    return result;
  endfunction

  function automatic string lane_difference(logic [511:0] seen, logic [511:0] expected);
    for (int j = 0; j < lane_count; j++)
      if (seen[16*j +: 16] !== expected[16*j +: 16])
        return $sformatf("lane %0d (bank %0d) is %04h, expected %04h", j, j / 4,
                         seen[16*j +: 16], expected[16*j +: 16]);
    return "no lane differs";
  endfunction

  // ==========================================================================
  // Payload generator
  // ==========================================================================

  logic [15:0] gen_hw[$];
  int          gen_ends[$];

  function automatic void gen_reset();
    gen_hw.delete();
    gen_ends.delete();
  endfunction

  function automatic void put_bitmap(logic [31:0] mask);
    gen_hw.push_back(mask[15:0]);
    gen_hw.push_back(mask[31:16]);
    for (int j = 0; j < lane_count; j++) if (mask[j]) gen_hw.push_back(random_value());
    gen_ends.push_back(gen_hw.size());
  endfunction

  function automatic void put_run(int length);
    gen_hw.push_back(16'h0000);
    gen_hw.push_back(16'h0000);
    gen_hw.push_back(16'(length));
    gen_ends.push_back(gen_hw.size());
  endfunction

  function automatic void put_random_row(int percent);
    logic [31:0] mask;
    mask = random_mask(percent);
    if (mask == 32'd0) put_run(1);
    else put_bitmap(mask);
  endfunction

  function automatic void put_random_rows(int rows, int percent);
    for (int r = 0; r < rows; r++) put_random_row(percent);
  endfunction

  // Sustained workload mix, with a zero run drawn past the last row cut there
  function automatic void put_workload_rows(int rows);
    int left;
    int pick;
    int length;
    left = rows;
    while (left > 0) begin
      pick = $urandom_range(63);
      if (pick < 8) begin
        length = 1 + $urandom_range(7);
        if (length > left) length = left;
        put_run(length);
        left -= length;
      end else if (pick == 8) begin
        put_bitmap('1);
        left--;
      end else begin
        put_random_row(50);
        left--;
      end
    end
  endfunction

  // Dense row whose every value names its row, lane and pass
  function automatic void put_unique_row(int row, int pass);
    gen_hw.push_back(16'hFFFF);
    gen_hw.push_back(16'hFFFF);
    for (int j = 0; j < lane_count; j++) gen_hw.push_back({pass[0], row[6:0], j[4:0], 3'b101});
    gen_ends.push_back(gen_hw.size());
  endfunction

  // ==========================================================================
  // Ingress source
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic         last;
    logic [4:0]   empty;
    logic         chunk_start;
    logic         chunk_last;
    int           id;
    int           delay;
  } beat_t;

  beat_t  ing_queue[$];
  bit     ing_offering;
  int     ing_idle_percent;
  bit     junk_fields = 1'b1;
  int     next_beat_id;
  longint beat_accept[int];
  int     ing_beats_accepted;
  int     ing_packets_sent;

  // ==========================================================================
  // Expander model
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    int           beat;
    int           gap;
    int           spent;
  } row_t;

  row_t expected_rows[$];
  bit   chunk_flags[$];
  int   model_rowless;
  bit   model_open;
  int   model_rows;
  bit   model_error;
  int   model_base;
  int   model_chunks_in;
  int   model_chunk_errors;
  int   model_packets_dropped;
  int   model_chunks_out;

  function automatic void model_reset();
    expected_rows.delete();
    chunk_flags.delete();
    model_open            = 1'b0;
    model_rows            = 0;
    model_error           = 1'b0;
    model_base            = 0;
    model_chunks_in       = 0;
    model_chunk_errors    = 0;
    model_packets_dropped = 0;
    model_chunks_out      = 0;
    model_rowless         = 0;
  endfunction

  function automatic void model_emit(logic [511:0] data, int beat, int gap);
    row_t row;
    if (model_rows >= CHUNK_ROWS) begin
      model_error = 1'b1;
      return;
    end
    row.data = data;
    row.beat = beat;
    row.gap   = gap;
    row.spent = model_rowless;
    expected_rows.push_back(row);
    model_rows++;
    model_rowless = 0;
  endfunction

  // Missing rows are zeros, and row 127 waits for the close
  function automatic void model_close(int beat);
    if (model_rows < CHUNK_ROWS) model_error = 1'b1;
    while (model_rows < CHUNK_ROWS) model_emit('0, beat, 1);
    if (expected_rows[model_base + CHUNK_ROWS - 1].beat < beat)
      expected_rows[model_base + CHUNK_ROWS - 1].beat = beat;
    if (model_rowless > 0) begin
      expected_rows[model_base + CHUNK_ROWS - 1].spent += model_rowless;
      model_rowless = 0;
    end
    chunk_flags.push_back(model_error);
    model_chunks_in++;
    if (model_error) model_chunk_errors++;
    model_open = 1'b0;
  endfunction

  typedef struct packed {
    int first;
    int count;
    bit start;
    bit last;
    int delay_first;
    int late_beat;
    int late_cycles;
  } packet_t;

  logic [15:0] packet_store[$];
  packet_t     packet_pending[$];
  bit          sent_open;

  // Packets are modelled by the cycle process so that the model has one call site
  function automatic void model_packet(int first, int count, bit start, bit last, int first_id);
    int          p;
    int          length;
    int          run;
    int          v;
    logic [31:0] mask;
    logic [511:0] row;
    if (start) begin
      if (model_open) begin
        // Closing a full chunk takes the decoder one cycle before its row
        // 127 is published. Fill rows of a short chunk take none.
        if (model_rows >= CHUNK_ROWS) model_rowless++;
        model_close(first_id);
      end
      model_open  = 1'b1;
      model_rows  = 0;
      model_error = 1'b0;
      model_base  = expected_rows.size();
    end else if (!model_open) begin
      model_packets_dropped++;
      model_rowless += (count + 31) / 32;
      return;
    end
    p = 0;
    while (p < count) begin
      if (p + 2 > count) begin
        model_error = 1'b1;
        model_rowless++;
        break;
      end
      mask = {packet_store[first + p + 1], packet_store[first + p]};
      if (mask == 32'd0) begin
        if (p + 3 > count) begin
          model_error = 1'b1;
          model_rowless++;
          break;
        end
        run = packet_store[first + p + 2];
        if (run == 0) begin
          model_error = 1'b1;
          model_rowless++;
        end
        for (int k = 0; k < run; k++) begin
          if (model_rows >= CHUNK_ROWS) begin
            model_error = 1'b1;
            model_rowless++;
            break;
          end
          model_emit('0, first_id + (p + 2) / 32, 1);
        end
        p += 3;
      end else begin
        length = 2 + $countones(mask);
        if (p + length > count) begin
          model_error = 1'b1;
          model_rowless++;
          break;
        end
        if (model_rows >= CHUNK_ROWS) model_rowless++;
        row = '0;
        v   = p + 2;
        for (int j = 0; j < lane_count; j++) if (mask[j]) begin
          row[16*j +: 16] = packet_store[first + v];
          v++;
        end
        model_emit(row, first_id + (p + length - 1) / 32,
                   (length > 32 || $countones(mask) > LANES) ? 2 : 1);
        p += length;
      end
    end
    if (last) model_close(first_id + (count - 1) / 32);
  endfunction

  function automatic void model_pending_packets();
    packet_t packet;
    int      first_id;
    while (packet_pending.size() > 0) begin
      packet = packet_pending.pop_front();
      first_id = next_beat_id;
      queue_beats(packet);
      model_packet(packet.first, packet.count, packet.start, packet.last, first_id);
    end
    packet_store.delete();
  endfunction

  // ==========================================================================
  // Packet splitter
  // ==========================================================================

  // Sends gen_hw[first +: count] as one packet; late_beat waits late_cycles
  function automatic void send_packet(int first, int count, bit start, bit last,
                                      int delay_first = 0, int late_beat = -1, int late_cycles = 0);
    packet_t packet;
    if (count <= 0) begin
      fail("bench tried to send an empty packet");
      return;
    end
    packet.first       = packet_store.size();
    packet.count       = count;
    packet.start       = start;
    packet.last        = last;
    packet.delay_first = delay_first;
    packet.late_beat   = late_beat;
    packet.late_cycles = late_cycles;
    packet_pending.push_back(packet);
    for (int k = 0; k < count; k++) packet_store.push_back(gen_hw[first + k]);
    ing_packets_sent++;
    if (start) sent_open = !last;
    else if (sent_open) sent_open = !last;
  endfunction

  function automatic void queue_beats(packet_t packet);
    int    beats;
    int    index;
    beat_t beat;
    beats = (packet.count + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < lane_count; k++) begin
        index = b * 32 + k;
        beat.data[16*k +: 16] = (index < packet.count) ? packet_store[packet.first + index] : 16'($urandom);
      end
      beat.last        = (b == beats - 1);
      beat.empty       = beat.last ? 5'(beats * 32 - packet.count) : (junk_fields ? 5'($urandom) : 5'd0);
      beat.chunk_start = (b == 0) ? packet.start : (junk_fields ? 1'($urandom) : 1'b0);
      beat.chunk_last  = beat.last ? packet.last : (junk_fields ? 1'($urandom) : 1'b0);
      beat.id          = next_beat_id;
      beat.delay       = (b == 0) ? packet.delay_first : ((b == packet.late_beat) ? packet.late_cycles : 0);
      next_beat_id++;
      ing_queue.push_back(beat);
    end
  endfunction

  // Splits the generated tokens into at least 'parts' packets of at most max_beats
  function automatic void send_chunk(int parts = 1, int max_beats = PACKET_BEATS, bit mark_last = 1'b1,
                                     int delay_first = 0);
    int total;
    int limit;
    int cuts[$];
    int previous;
    int target;
    int best;
    int start;
    int stop;
    bit first;
    total = gen_hw.size();
    limit = max_beats * 32;
    previous = 0;
    for (int i = 1; i < parts; i++) begin
      target = total * i / parts;
      best   = -1;
      foreach (gen_ends[t]) begin
        if (gen_ends[t] <= previous || gen_ends[t] >= total) continue;
        if (best < 0 || ((gen_ends[t] > target) ? gen_ends[t] - target : target - gen_ends[t]) <
                        ((best > target) ? best - target : target - best))
          best = gen_ends[t];
      end
      if (best > 0) begin
        cuts.push_back(best);
        previous = best;
      end
    end
    cuts.push_back(total);
    start = 0;
    first = 1'b1;
    foreach (cuts[c]) begin
      while (start < cuts[c]) begin
        stop = start;
        foreach (gen_ends[t])
          if (gen_ends[t] > start && gen_ends[t] <= cuts[c] && gen_ends[t] - start <= limit) stop = gen_ends[t];
        if (stop == start) stop = cuts[c];
        send_packet(start, stop - start, first, mark_last && (stop == total), first ? delay_first : 0);
        first = 1'b0;
        start = stop;
      end
    end
  endfunction

  // One or two beats of tokens without a chunk mark
  function automatic void send_stray(bit mark_last);
    gen_reset();
    put_random_rows(1 + $urandom_range(4), 50);
    send_packet(0, gen_hw.size(), 1'b0, mark_last);
  endfunction

  // ==========================================================================
  // Result source
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    logic         last;
  } result_t;

  result_t      res_queue[$];
  bit           res_offering;
  int           res_idle_percent;
  logic [511:0] egr_expect[$];

  typedef struct packed {
    int kind;
    int rows;
  } result_request_t;

  result_request_t result_requests[$];

  function automatic void push_result_chunk(int kind, int rows = CHUNK_ROWS);
    result_requests.push_back('{kind: kind, rows: rows});
  endfunction

  function automatic void make_result_chunk(int kind, int rows);
    int           run_left;
    logic [511:0] row;
    logic [15:0]  lane;
    run_left = 0;
    for (int r = 0; r < rows; r++) begin
      row = '0;
      case (kind)
        RESULT_RANDOM: begin
          if (run_left == 0 && $urandom_range(7) == 0) run_left = 1 + $urandom_range(7);
          if (run_left > 0) run_left--;
          else row = random_row(50);
        end
        RESULT_DENSE: row = random_row(100);
        RESULT_SIGNED_ZERO: begin
          for (int j = 0; j < lane_count; j++) begin
            case ($urandom_range(3))
              0:       lane = 16'h8000;
              1:       lane = 16'h0000;
              default: lane = (r % 5 == 0) ? 16'h8000 : random_value();
            endcase
            row[16*j +: 16] = lane;
          end
        end
        RESULT_ZERO: for (int j = 0; j < lane_count; j++) row[16*j +: 16] = $urandom_range(1) ? 16'h8000 : 16'h0000;
        RESULT_TAIL_RUN: if (r < CHUNK_ROWS - 20) row = random_row(50);
        RESULT_SPARSE: row = random_row(5);
        default: row = random_row(50);
      endcase
      res_queue.push_back('{data: row, last: (r == CHUNK_ROWS - 1)});
    end
  endfunction

  function automatic void make_requested_results();
    result_request_t request;
    while (result_requests.size() > 0) begin
      request = result_requests.pop_front();
      make_result_chunk(request.kind, request.rows);
    end
  endfunction

  // ==========================================================================
  // Staging monitor and engine model
  // ==========================================================================

  typedef struct packed {
    logic [511:0] data;
    int           row;
    longint       due;
    bit           primary;
    bit           check;
    bit           optional;
  } read_t;

  engine_mode_t engine_mode            = ENGINE_OFF;
  engine_mode_t engine_after_poke      = ENGINE_EAGER;
  int           engine_read_percent    = 70;
  int           engine_release_percent = 50;
  bit           echo_results;
  int           published;
  int           released;
  int           engine_view;
  int           next_read;
  bit           draining;
  logic [7:0]   written_previous       = 8'd0;
  bit           flag_expected;
  bit           flag_mismatch;
  longint       write_cycle[$];
  longint       release_cycle[$];
  read_t        read_pending[$];
  int           manual_reads[$];
  int           reads_checked;
  int           reads_issued;
  int           releases_ignored;
  int           ring_full_releases;
  int           rows_published_total;
  int           flags_checked;
  int           flags_set;

  // row write bound
  int           bound_rows;
  int           bound_worst_latency;
  int           stalled_rows;
  int           stalled_worst_latency;

  // throughput window
  bit           measure_active;
  longint       measure_first          = -1;
  longint       measure_last;
  int           measure_rows;

  // read latency probe
  bit           probe_armed;
  int           probe_row;
  longint       probe_issue            = -1;
  logic [511:0] probe_data             = '0;
  int           probe_latency[8];
  int           bank_latency_min[8];
  int           bank_latency_max[8];
  int           read_latency_max;

  function automatic void publish_row();
    int     n;
    longint arrive;
    longint bound;
    int     latency;
    bit     slot_free;
    row_t   row;
    n = published;
    write_cycle.push_back(cycle);
    published++;
    rows_published_total++;
    if (measure_active) begin
      measure_rows++;
      measure_last = cycle;
    end
    if (n >= expected_rows.size()) begin
      fail($sformatf("row %0d published but only %0d rows are expected", n, expected_rows.size()));
      return;
    end
    if (n >= CHUNK_ROWS && released <= n - CHUNK_ROWS)
      fail($sformatf("row %0d published while row %0d still holds its slot", n, n - CHUNK_ROWS));
    row = expected_rows[n];
    if (!beat_accept.exists(row.beat)) begin
      fail($sformatf("row %0d published before its ingress beat was accepted", n));
    end else begin
      arrive  = beat_accept[row.beat];
      latency = cycle - arrive;
      bound   = arrive + ROW_LATENCY;
      if (n > 0 && write_cycle[n - 1] + row.gap > bound) bound = write_cycle[n - 1] + row.gap;
      bound  += row.spent;
      // A row whose slot was released late waited for the ring, where the bound does not hold
      slot_free = (n < CHUNK_ROWS) ||
                  (released > n - CHUNK_ROWS && release_cycle[n - CHUNK_ROWS] + ROW_LATENCY + row.spent <= bound);
      if (slot_free) begin
        bound_rows++;
        if ((n == 0 || cycle > write_cycle[n - 1] + row.gap + row.spent) && latency > bound_worst_latency)
          bound_worst_latency = latency;
        if (cycle > bound)
          fail($sformatf("row %0d written in cycle %0d, bound %0d (beat accepted %0d, previous row %0d, gap %0d, spent %0d)",
                         n, cycle, bound, arrive, (n > 0) ? write_cycle[n - 1] : -1, row.gap, row.spent));
      end else begin
        stalled_rows++;
        if (released > n - CHUNK_ROWS && cycle - release_cycle[n - CHUNK_ROWS] > stalled_worst_latency)
          stalled_worst_latency = cycle - release_cycle[n - CHUNK_ROWS];
      end
    end
    if (published % CHUNK_ROWS == 0) begin
      if (published / CHUNK_ROWS - 1 < chunk_flags.size()) flag_expected = chunk_flags[published / CHUNK_ROWS - 1];
      else fail("chunk completed that the model has not closed");
      flags_checked++;
      if (flag_expected) flags_set++;
    end
  endfunction

  function automatic void staging_monitor(bit abort);
    int delta;
    if (abort) return;
    delta = 8'(stg_written - written_previous);
    if (delta >= CHUNK_ROWS) fail($sformatf("stg_written jumped by %0d", delta));
    else for (int k = 0; k < delta; k++) publish_row();
    written_previous = stg_written;
    if (stg_chunk_error !== flag_expected) begin
      if (!flag_mismatch)
        fail($sformatf("stg_chunk_error is %0b, expected %0b after %0d published rows",
                       stg_chunk_error, flag_expected, published));
      flag_mismatch = 1'b1;
    end else begin
      flag_mismatch = 1'b0;
    end
  endfunction

  function automatic void read_monitor();
    read_t entry;
    while (read_pending.size() > 0 && read_pending[0].due < cycle) begin
      if (!read_pending[0].optional)
        fail($sformatf("read of row %0d got no stg_rd_data_valid in cycle %0d", read_pending[0].row, read_pending[0].due));
      void'(read_pending.pop_front());
    end
    if (probe_armed && probe_issue >= 0) begin
      for (int b = 0; b < 8; b++)
        if (probe_latency[b] < 0 && stg_rd_data[64*b +: 64] === probe_data[64*b +: 64])
          probe_latency[b] = cycle - probe_issue;
    end
    if (stg_rd_data_valid !== 1'b1) return;
    if (read_pending.size() == 0 || read_pending[0].due != cycle) begin
      fail("stg_rd_data_valid without a read five cycles earlier");
      return;
    end
    entry = read_pending.pop_front();
    if (entry.optional || !entry.check) return;
    reads_checked++;
    if (stg_rd_data !== entry.data)
      fail($sformatf("read of row %0d (address %0d): %s", entry.row, entry.row % CHUNK_ROWS,
                     lane_difference(stg_rd_data, entry.data)));
    if (entry.primary && echo_results)
      res_queue.push_back('{data: entry.data, last: (entry.row % CHUNK_ROWS == CHUNK_ROWS - 1)});
  endfunction

  function automatic void engine_step(bit abort);
    int    view;
    int    complete;
    bit    read;
    bit    primary;
    bit    release_row;
    int    row;
    read_t entry;
    view        = engine_view;
    read        = 1'b0;
    primary     = 1'b0;
    release_row = 1'b0;
    row         = -1;
    if (manual_reads.size() > 0 && !abort) begin
      read = 1'b1;
      row  = manual_reads.pop_front();
    end else begin
      case (engine_mode)
        ENGINE_EAGER: begin
          if (next_read < view) begin
            read    = 1'b1;
            row     = next_read;
            primary = 1'b1;
            next_read++;
          end
          if (released < next_read) release_row = 1'b1;
        end
        ENGINE_FULL_ONE: begin
          if (view - released >= CHUNK_ROWS) begin
            read        = 1'b1;
            row         = released;
            release_row = 1'b1;
            if (next_read == released) begin
              primary = 1'b1;
              next_read++;
            end
          end
        end
        ENGINE_DRAIN: begin
          if (!draining && view - released >= CHUNK_ROWS) draining = 1'b1;
          if (draining && view == released) draining = 1'b0;
          if (draining) begin
            read        = 1'b1;
            row         = released;
            release_row = 1'b1;
            if (next_read == released) begin
              primary = 1'b1;
              next_read++;
            end
          end
        end
        ENGINE_FLAG: begin
          if (next_read < view) begin
            read    = 1'b1;
            row     = next_read;
            primary = 1'b1;
            next_read++;
          end
          complete = (view / CHUNK_ROWS) * CHUNK_ROWS;
          if (released < complete && released < next_read) release_row = 1'b1;
        end
        ENGINE_RANDOM: begin
          if ($urandom_range(99) < engine_read_percent) begin
            if (next_read < view && $urandom_range(1) == 1) begin
              read    = 1'b1;
              row     = next_read;
              primary = 1'b1;
              next_read++;
            end else if (view > released) begin
              read = 1'b1;
              row  = released + $urandom_range(view - released - 1);
            end
          end
          if (released < next_read && $urandom_range(99) < engine_release_percent) release_row = 1'b1;
        end
        ENGINE_POKE: begin
          read        = 1'b1;
          release_row = 1'b1;
          if (!abort) engine_mode = engine_after_poke;
        end
        default: ;
      endcase
    end

    if (read && row >= 0 && (row < released || row >= published))
      fail($sformatf("bench engine read row %0d outside the held window %0d..%0d", row, released, published - 1));

    stg_rd_valid = read;
    if (read) stg_rd_addr = (row < 0) ? 7'd0 : 7'(row % CHUNK_ROWS);
    else if (junk_fields) stg_rd_addr = 7'($urandom);
    stg_release  = release_row;

    if (read && !abort) begin
      entry.row      = row;
      entry.due      = cycle + READ_LATENCY;
      entry.primary  = primary;
      entry.optional = 1'b0;
      entry.check    = (row >= 0) && (row < expected_rows.size());
      entry.data     = entry.check ? expected_rows[row].data : '0;
      read_pending.push_back(entry);
      reads_issued++;
      if (probe_armed && row == probe_row && probe_issue < 0) begin
        probe_issue = cycle;
        probe_data  = entry.data;
      end
    end
    if (release_row && !abort) begin
      if (released < published) begin
        if (view - released >= CHUNK_ROWS && expected_rows.size() > view) ring_full_releases++;
        release_cycle.push_back(cycle);
        released++;
      end else begin
        releases_ignored++;
      end
    end
    engine_view = published;
  endfunction

  // ==========================================================================
  // Egress sink and recompression decoder
  // ==========================================================================

  logic [15:0] egr_hw[$];
  int          egr_beats;
  int          egr_chunk_rows;
  int          egr_chunk_packets;
  bit          egr_previous_zero;
  bit          egr_close_pending;
  int          egr_previous_hw;
  int          egr_ready_percent = 100;
  int          egr_limit_low     = PACKET_BEATS;
  int          egr_limit_high    = PACKET_BEATS;
  int          egr_packets;
  int          egr_max_beats;
  int          egr_rows_checked;
  int          egr_chunks_two;
  int          egr_chunks_three;
  int          egr_beats_in_abort;

  function automatic void egress_reset();
    egr_hw.delete();
    egr_beats         = 0;
    egr_chunk_rows    = 0;
    egr_chunk_packets = 0;
    egr_previous_zero = 1'b0;
    egr_close_pending = 1'b0;
  endfunction

  function automatic void egress_row(logic [511:0] row);
    logic [511:0] expected;
    if (egr_chunk_rows >= CHUNK_ROWS) begin
      fail("egress chunk gives more than 128 rows");
      return;
    end
    egr_chunk_rows++;
    if (egr_expect.size() == 0) begin
      fail("egress row without a matching result row");
      return;
    end
    expected = egr_expect.pop_front();
    egr_rows_checked++;
    if (row !== expected)
      fail($sformatf("egress row %0d of the chunk: %s", egr_chunk_rows - 1, lane_difference(row, expected)));
  endfunction

  function automatic void egress_packet();
    int           p;
    int           n;
    int           length;
    int           run;
    int           v;
    bit           first_token;
    logic [31:0]  mask;
    logic [511:0] row;
    n           = egr_hw.size();
    p           = 0;
    first_token = 1'b1;
    egr_packets++;
    egr_chunk_packets++;
    if (egr_beats > egr_max_beats) egr_max_beats = egr_beats;
    if (egr_beats > egr_limit_high)
      fail($sformatf("egress packet of %0d beats, limit %0d", egr_beats, egr_limit_high));
    while (p < n) begin
      if (p + 2 > n) begin
        fail("egress packet ends inside a token header");
        break;
      end
      mask   = {egr_hw[p + 1], egr_hw[p]};
      length = (mask == 32'd0) ? 3 : 2 + $countones(mask);
      if (p + length > n) begin
        fail($sformatf("egress packet ends inside a token (%0d of %0d halfwords)", n - p, length));
        break;
      end
      if (first_token && egr_close_pending && (egr_previous_hw + length + 31) / 32 <= egr_limit_low)
        fail($sformatf("egress packet closed at %0d halfwords although the next token of %0d fitted in %0d beats",
                       egr_previous_hw, length, egr_limit_low));
      first_token = 1'b0;
      if (mask == 32'd0) begin
        run = egr_hw[p + 2];
        if (run == 0) fail("egress zero run of length 0");
        if (egr_previous_zero) fail("two egress zero runs in a row were not merged");
        if (egr_chunk_rows + run > CHUNK_ROWS) fail($sformatf("egress zero run of %0d passes the chunk end", run));
        for (int k = 0; k < run && egr_chunk_rows < CHUNK_ROWS; k++) egress_row('0);
        egr_previous_zero = 1'b1;
      end else begin
        row = '0;
        v   = p + 2;
        for (int j = 0; j < lane_count; j++) if (mask[j]) begin
          if (egr_hw[v][14:0] == 15'd0) fail($sformatf("egress bitmap packs a zero value in lane %0d", j));
          row[16*j +: 16] = egr_hw[v];
          v++;
        end
        egress_row(row);
        egr_previous_zero = 1'b0;
      end
      p += length;
    end
    if (n == 0) fail("egress packet without tokens");
    if (egr_chunk_rows == CHUNK_ROWS) begin
      if (egr_chunk_last !== 1'b1) fail("egr_chunk_last low on the final packet of a chunk");
      model_chunks_out++;
      if (egr_chunk_packets == 2) egr_chunks_two++;
      if (egr_chunk_packets >= 3) egr_chunks_three++;
      egr_chunk_rows    = 0;
      egr_chunk_packets = 0;
      egr_previous_zero = 1'b0;
      egr_close_pending = 1'b0;
    end else begin
      if (egr_chunk_last !== 1'b0) fail($sformatf("egr_chunk_last high after %0d rows of the chunk", egr_chunk_rows));
      egr_close_pending = 1'b1;
      egr_previous_hw   = n;
    end
    egr_hw.delete();
    egr_beats = 0;
  endfunction

  function automatic void egress_beat();
    int          valid_hw;
    bit          padding_error;
    logic [15:0] hw;
    if (egr_beats == 0) begin
      if (egr_chunk_start !== (egr_chunk_rows == 0))
        fail($sformatf("egr_chunk_start is %0b on the first beat of a packet after %0d rows of the chunk",
                       egr_chunk_start, egr_chunk_rows));
    end else if (egr_chunk_start !== 1'b0) begin
      fail("egr_chunk_start high on a beat inside a packet");
    end
    valid_hw      = egr_last ? 32 - egr_empty : 32;
    padding_error = 1'b0;
    for (int k = 0; k < lane_count; k++) begin
      hw = egr_data[16*k +: 16];
      if (k < valid_hw) egr_hw.push_back(hw);
      else if (hw !== 16'h0000) padding_error = 1'b1;
    end
    if (padding_error) fail("egress padding after egr_empty is not zero");
    egr_beats++;
    if (egr_last !== 1'b1) begin
      if (egr_chunk_last !== 1'b0) fail("egr_chunk_last high on a beat without egr_last");
      return;
    end
    egress_packet();
  endfunction

  // ==========================================================================
  // Abort and reset tracking
  // ==========================================================================

  bit     checks_on;
  bit     abort_now;
  bit     abort_previous;
  bit     first_after_abort;
  int     abort_rises;
  int     abort_rise_min = 1000;
  int     abort_rise_max;
  int     abort_fall_min = 1000;
  int     abort_fall_max;
  int     core_low_edges;
  int     core_high_edges = 1000;
  int     first_cycle_transfers;
  bit     abort_stuck_reported;
  bit     abort_missing_reported;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
  end

  function automatic void flush_core_side();
    read_t entry;
    ing_queue.delete();
    ing_offering = 1'b0;
    packet_pending.delete();
    packet_store.delete();
    result_requests.delete();
    sent_open = 1'b0;
    model_reset();
    published        = 0;
    released         = 0;
    engine_view      = 0;
    next_read        = 0;
    draining         = 1'b0;
    flag_expected    = 1'b0;
    flag_mismatch    = 1'b0;
    written_previous = '0;
    write_cycle.delete();
    release_cycle.delete();
    manual_reads.delete();
    foreach (read_pending[k]) read_pending[k].optional = 1'b1;
    res_queue.delete();
    res_offering = 1'b0;
    egr_expect.delete();
    egress_reset();
  endfunction

  function automatic void check_abort(bit abort);
    first_after_abort = 1'b0;
    if (checks_on) begin
      if (stg_abort !== egr_abort) fail("stg_abort and egr_abort differ");
      if (abort && (ing_ready === 1'b1 || res_ready === 1'b1))
        fail($sformatf("ready high while abort is high (ing_ready %0b, res_ready %0b)", ing_ready, res_ready));
    end
    if (abort && !abort_previous) begin
      if (checks_on) begin
        abort_rises++;
        if (rst_n) fail("abort rose without a core reset");
        else begin
          if (core_low_edges < abort_rise_min) abort_rise_min = core_low_edges;
          if (core_low_edges > abort_rise_max) abort_rise_max = core_low_edges;
          if (core_low_edges < ABORT_RISE_MIN || core_low_edges > ABORT_RISE_MAX)
            fail($sformatf("abort rose %0d clk edges after rst_n fell", core_low_edges));
        end
      end
      flush_core_side();
    end
    if (!abort && abort_previous) begin
      if (rst_n) begin
        first_after_abort = 1'b1;
        if (checks_on) begin
          if (core_high_edges < abort_fall_min) abort_fall_min = core_high_edges;
          if (core_high_edges > abort_fall_max) abort_fall_max = core_high_edges;
        end
        if (ing_ready !== 1'b1 || res_ready !== 1'b1)
          fail($sformatf("first cycle after abort: ing_ready %0b res_ready %0b", ing_ready, res_ready));
        if (stg_written !== 8'd0) fail($sformatf("stg_written is %0d after a core reset", stg_written));
        written_previous = 8'd0;
        if (stg_chunk_error !== 1'b0) fail("stg_chunk_error high after a core reset");
        if (egr_valid !== 1'b0) fail("egr_valid high in the first cycle after a core reset");
        checks_on = 1'b1;
      end
    end
    if (checks_on) begin
      if (!rst_n && core_low_edges > ABORT_RISE_MAX + 1 && !abort && !abort_missing_reported) begin
        fail("abort low during a core reset");
        abort_missing_reported = 1'b1;
      end
      if (rst_n && core_high_edges > ABORT_FALL_MAX && abort && !abort_stuck_reported) begin
        fail($sformatf("abort still high %0d clk edges after rst_n rose", core_high_edges));
        abort_stuck_reported = 1'b1;
      end
      if (rst_n && !abort) begin
        abort_stuck_reported   = 1'b0;
        abort_missing_reported = 1'b0;
      end
    end
    abort_now      = abort;
    abort_previous = abort;
  endfunction

  // ==========================================================================
  // Cycle process
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge of clk
  function automatic void ingress_step(bit abort);
    beat_t beat;
    if (!ing_offering && ing_queue.size() > 0) begin
      if (ing_queue[0].delay > 0) ing_queue[0].delay--;
      else if (ing_idle_percent == 0 || $urandom_range(99) >= ing_idle_percent) ing_offering = 1'b1;
    end
    if (ing_offering) begin
      beat            = ing_queue[0];
      ing_valid       = 1'b1;
      ing_data        = beat.data;
      ing_last        = beat.last;
      ing_empty       = beat.empty;
      ing_chunk_start = beat.chunk_start;
      ing_chunk_last  = beat.chunk_last;
    end else begin
      ing_valid = 1'b0;
      if (junk_fields) begin
        ing_data        = {ing_data[510:0], ing_data[511] ^ ing_data[200]};
        ing_last        = 1'($urandom);
        ing_chunk_start = 1'($urandom);
        ing_chunk_last  = 1'($urandom);
        ing_empty       = 5'($urandom);
      end
    end
    if (ing_offering && ing_ready === 1'b1) begin
      if (abort) fail("ingress beat accepted while abort is high");
      beat_accept[ing_queue[0].id] = cycle;
      if (measure_active && measure_first < 0) measure_first = cycle;
      if (first_after_abort) first_cycle_transfers++;
      ing_beats_accepted++;
      void'(ing_queue.pop_front());
      ing_offering = 1'b0;
    end
  endfunction

  function automatic void result_step(bit abort);
    if (!res_offering && res_queue.size() > 0 &&
        (res_idle_percent == 0 || $urandom_range(99) >= res_idle_percent))
      res_offering = 1'b1;
    if (res_offering) begin
      res_valid = 1'b1;
      res_data  = res_queue[0].data;
      res_last  = res_queue[0].last;
    end else begin
      res_valid = 1'b0;
      if (junk_fields) res_last = 1'($urandom);
    end
    if (res_offering && res_ready === 1'b1) begin
      if (abort) fail("result row accepted while abort is high");
      egr_expect.push_back(normalize_row(res_queue[0].data));
      if (first_after_abort) first_cycle_transfers++;
      void'(res_queue.pop_front());
      res_offering = 1'b0;
    end
  endfunction

  function automatic void egress_step(bit abort);
    egr_ready = (egr_ready_percent >= 100) || ($urandom_range(99) < egr_ready_percent);
    if (egr_valid === 1'b1 && egr_ready) begin
      if (abort) egr_beats_in_abort++;
      else egress_beat();
    end
  endfunction

  function automatic void cycle_step();
    bit abort;
    cycle++;
    abort = (stg_abort === 1'b1);
    check_abort(abort);
    model_pending_packets();
    make_requested_results();
    if (!checks_on) begin
      ing_valid    = 1'b0;
      res_valid    = 1'b0;
      stg_rd_valid = 1'b0;
      stg_release  = 1'b0;
      egr_ready    = 1'b1;
      return;
    end
    staging_monitor(abort);
    egress_step(abort);
    ingress_step(abort);
    result_step(abort);
    read_monitor();
    engine_step(abort);
  endfunction

  always @(negedge clk) cycle_step();

  // ==========================================================================
  // Register port
  // ==========================================================================

  int          reg_cycle;
  logic        reg_req_seen     = 1'b0;
  logic        reg_ack_previous = 1'b0;
  int          reg_grace_until  = -1;
  int          reg_settle_until;
  int          reg_accesses;
  int          reg_latency_min  = 1000;
  int          reg_latency_max;
  int          core_latency_min = 1000;
  int          core_latency_max;
  logic [31:0] model_scratch    = 32'd0;
  logic [31:0] model_control    = CONTROL_DEFAULT;

  always @(posedge reg_clk) begin
    reg_cycle++;
    reg_req_seen = reg_req;
  end

  always @(negedge reg_clk) begin
    if (checks_on && reg_ack === 1'b1) begin
      if (reg_ack_previous === 1'b1) fail("reg_ack high in two consecutive cycles");
      else if (reg_req_seen !== 1'b1 && reg_cycle > reg_grace_until) fail("reg_ack without an outstanding request");
    end
    reg_ack_previous = reg_ack;
  end

  // reg_ack must be low from the fall of reg_rst_n until the port leaves
  // reset. An acknowledge in the cycle after the first edge past the rise
  // is checked too, since no access can have been taken by then.
  int reg_edges_out  = 1000;
  int reg_reset_checks;

  always @(reg_clk) begin
    if (checks_on && (reg_rst_n !== 1'b1 || reg_edges_out < 2)) begin
      reg_reset_checks++;
      if (reg_ack !== 1'b0) begin
        if (reg_rst_n !== 1'b1) fail("reg_ack high while reg_rst_n is low");
        else fail("reg_ack high in the first reg_clk cycle after reg_rst_n rose");
      end
    end
    if (reg_clk) reg_edges_out = (reg_rst_n === 1'b1) ? reg_edges_out + 1 : 0;
  end

  function automatic bit is_core_register(logic [7:0] address);
    return address >= ADDR_STATUS && address <= ADDR_COUNTER_CLEAR;
  endfunction

  function automatic bit is_reg_register(logic [7:0] address);
    return address <= ADDR_CONTROL;
  endfunction

  typedef struct packed {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  string        access_name[2] = '{"read", "write"};
  int           reg_tickets;
  int           reg_completed;
  logic [31:0]  reg_result_data[int];
  bit           reg_result_acked[int];

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acked);
    int ticket;
    reg_tickets++;
    ticket = reg_tickets;
    reg_requests.push_back('{write: write, address: address, data: data});
    wait (reg_completed >= ticket);
    read_data = reg_result_data[ticket];
    acked     = reg_result_acked[ticket];
    reg_result_data.delete(ticket);
    reg_result_acked.delete(ticket);
  endtask

  // The requester is reset with the port, so reg_rst_n abandons the access
  initial begin : register_agent
    reg_request_t request;
    logic [31:0]  read_data;
    bit           acked;
    int           start;
    int           latency;
    forever begin
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      @(negedge reg_clk);
      while (reg_rst_n !== 1'b1) @(negedge reg_clk);
      reg_req   = 1'b1;
      reg_write = request.write;
      reg_addr  = request.address;
      reg_wdata = request.data;
      start     = reg_cycle;
      acked     = 1'b0;
      read_data = '0;
      latency   = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          acked     = 1'b1;
          read_data = reg_rdata;
          latency   = reg_cycle - start;
          break;
        end
        if (reg_rst_n !== 1'b1) break;
        if (reg_cycle - start > REG_TIMEOUT) begin
          fail($sformatf("no reg_ack for a %0s of address %02h", access_name[request.write], request.address));
          break;
        end
      end
      if (acked && start > reg_settle_until) begin
        if (is_core_register(request.address)) begin
          if (latency < core_latency_min) core_latency_min = latency;
          if (latency > core_latency_max) core_latency_max = latency;
        end else if (is_reg_register(request.address)) begin
          if (latency < reg_latency_min) reg_latency_min = latency;
          if (latency > reg_latency_max) reg_latency_max = latency;
          if (latency < REG_ACK_MIN || latency > REG_ACK_MAX)
            fail($sformatf("register %02h acknowledged %0d reg_clk cycles after the request", request.address, latency));
        end
      end
      if (acked) @(negedge reg_clk);
      reg_req   = 1'b0;
      reg_write = 1'b0;
      reg_addr  = 8'($urandom);
      reg_wdata = $urandom;
      reg_accesses++;
      reg_result_data[reg_completed + 1]  = read_data;
      reg_result_acked[reg_completed + 1] = acked;
      reg_completed++;
    end
  end

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    bit acked;
    reg_access(1'b0, address, '0, value, acked);
  endtask

  task automatic reg_write_value(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          acked;
    reg_access(1'b1, address, value, unused, acked);
    if (acked && unused !== 32'd0) fail($sformatf("write to %02h returned read data %08h", address, unused));
    if (acked && address == ADDR_SCRATCH) model_scratch = value;
    if (acked && address == ADDR_CONTROL) model_control = value & 32'h7F;
  endtask

  // STATUS[8] is left out while the next chunk's first token waits for a free row
  task automatic reg_expect_masked(input logic [7:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_resets;
  int reg_resets;

  task automatic pulse_core_reset(input real length_ns);
    rst_n = 1'b0;
    core_resets++;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n       = 1'b0;
    reg_grace_until = reg_cycle + 4;
    reg_resets++;
    #(length_ns);
    reg_rst_n        = 1'b1;
    reg_settle_until = reg_cycle + 6;
    model_scratch    = '0;
    model_control    = CONTROL_DEFAULT;
  endtask

  task automatic pulse_both_resets(input real length_ns, input real offset_ns);
    fork
      pulse_core_reset(length_ns);
      begin
        #(offset_ns);
        pulse_reg_reset(length_ns);
      end
    join
  endtask

  task automatic wait_abort(input bit level, input int timeout, input string what);
    int waited;
    waited = 0;
    while (abort_now !== level) begin
      tick();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: stg_abort did not become %0b", what, level));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  function automatic bit rows_outstanding();
    return ing_queue.size() > 0 || packet_pending.size() > 0 || published < expected_rows.size();
  endfunction

  function automatic bit core_quiet();
    return ing_queue.size() == 0 && !ing_offering && packet_pending.size() == 0 && result_requests.size() == 0 &&
           published == expected_rows.size() && next_read == published &&
           read_pending.size() == 0 && manual_reads.size() == 0 &&
           res_queue.size() == 0 && !res_offering &&
           egr_expect.size() == 0 && egr_beats == 0 && egr_chunk_rows == 0;
  endfunction

  task automatic wait_quiet(input int timeout, input string what);
    int waited;
    int calm;
    waited = 0;
    calm   = 0;
    while (calm < 24) begin
      tick();
      waited++;
      calm = core_quiet() ? calm + 1 : 0;
      if (waited > timeout) begin
        fail($sformatf("%s: traffic did not drain (ingress %0d beats, rows %0d of %0d published, %0d read, %0d released, results %0d queued, egress %0d rows expected, %0d beats open)",
                       what, ing_queue.size(), published, expected_rows.size(), next_read, released,
                       res_queue.size(), egr_expect.size(), egr_beats));
        return;
      end
    end
  endtask

  task automatic wait_published(input int rows, input int timeout, input string what);
    int waited;
    waited = 0;
    while (published < rows) begin
      tick();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%s: only %0d of %0d rows published", what, published, rows));
        return;
      end
    end
  endtask

  task automatic wait_ingress_idle(input int extra);
    int waited;
    waited = 0;
    while ((ing_queue.size() > 0 || ing_offering || packet_pending.size() > 0) && waited < 20000) begin
      tick();
      waited++;
    end
    tick(extra);
  endtask

  function automatic logic [31:0] expected_status();
    return 32'((published - released) & 8'hFF) | (32'(model_open) << 8);
  endfunction

  task automatic check_counters(input string what);
    reg_expect(ADDR_CHUNKS_IN,       model_chunks_in,       {what, " CHUNKS_IN"});
    reg_expect(ADDR_CHUNK_ERRORS,    model_chunk_errors,    {what, " CHUNK_ERRORS"});
    reg_expect(ADDR_PACKETS_DROPPED, model_packets_dropped, {what, " PACKETS_DROPPED"});
    reg_expect(ADDR_CHUNKS_OUT,      model_chunks_out,      {what, " CHUNKS_OUT"});
    reg_expect(ADDR_STATUS,          expected_status(),     {what, " STATUS"});
  endtask

  task automatic clear_counters(input string what);
    reg_write_value(ADDR_COUNTER_CLEAR, $urandom);
    model_chunks_in       = 0;
    model_chunk_errors    = 0;
    model_packets_dropped = 0;
    model_chunks_out      = 0;
    check_counters({what, " after COUNTER_CLEAR"});
  endtask

  function automatic int sanitize_limit(logic [31:0] value);
    return (value[6:0] >= 8 && value[6:0] <= 64) ? int'(value[6:0]) : PACKET_BEATS;
  endfunction

  // The limit reaches the core through a synchronizer, so egress stays idle meanwhile
  task automatic set_control(input logic [31:0] value);
    int limit;
    wait_quiet(20000, "ahead of a CONTROL write");
    limit = sanitize_limit(value);
    if (limit < egr_limit_low) egr_limit_low = limit;
    if (limit > egr_limit_high) egr_limit_high = limit;
    reg_write_value(ADDR_CONTROL, value);
    reg_expect(ADDR_CONTROL, value & 32'h7F, "CONTROL read back");
    tick(120);
    egr_limit_low  = limit;
    egr_limit_high = limit;
  endtask

  task automatic set_traffic(input int ingress_idle, input int result_idle, input int egress_ready,
                             input engine_mode_t mode);
    ing_idle_percent  = ingress_idle;
    res_idle_percent  = result_idle;
    egr_ready_percent = egress_ready;
    engine_mode       = mode;
  endtask

  function automatic void send_workload_chunk(int parts = 1);
    gen_reset();
    put_workload_rows(CHUNK_ROWS);
    send_chunk(parts, PACKET_BEATS);
  endfunction

  function automatic void send_dense_chunk(int parts = 1, int max_beats = PACKET_BEATS);
    gen_reset();
    for (int r = 0; r < CHUNK_ROWS; r++) put_bitmap('1);
    send_chunk(parts, max_beats);
  endfunction

  function automatic void send_random_chunk();
    gen_reset();
    case ($urandom_range(5))
      0:       for (int r = 0; r < CHUNK_ROWS; r++) put_bitmap('1);
      1:       put_random_rows(CHUNK_ROWS, 10);
      2:       put_random_rows(CHUNK_ROWS, 50);
      default: put_workload_rows(CHUNK_ROWS);
    endcase
    send_chunk(1 + $urandom_range(2), 8 + $urandom_range(56));
  endfunction

  function automatic void close_open_chunk();
    if (sent_open) send_workload_chunk();
  endfunction

  // Chunks whose outcome the expander model decides, including malformed ones
  function automatic void send_malformed_chunk(int kind);
    int a;
    int b;
    int c;
    gen_reset();
    case (kind)
      0: begin
        put_workload_rows(60);
        a = gen_hw.size();
        put_bitmap(random_mask(50) | 32'h0000_F00F);
        b = gen_hw.size();
        put_workload_rows(68);
        c = gen_hw.size();
        send_packet(0, b - 3, 1'b1, 1'b0);
        send_packet(b, c - b, 1'b0, 1'b1);
      end
      1: begin
        put_random_rows(100, 40);
        a = gen_hw.size();
        put_bitmap(random_mask(50) | 32'h1);
        send_packet(0, a + 1, 1'b1, 1'b1);
      end
      2: begin
        put_workload_rows(50);
        a = gen_hw.size();
        put_run(3);
        b = gen_hw.size();
        put_workload_rows(78);
        c = gen_hw.size();
        send_packet(0, a + 2, 1'b1, 1'b0);
        send_packet(b, c - b, 1'b0, 1'b1);
      end
      3: begin
        put_workload_rows(40);
        put_run(0);
        put_workload_rows(88);
        send_chunk(1, PACKET_BEATS);
      end
      4: begin
        put_random_rows(70, 50);
        send_packet(0, gen_hw.size(), 1'b1, 1'b0);
      end
      5: begin
        put_workload_rows(100);
        send_packet(0, gen_hw.size(), 1'b1, 1'b1);
      end
      6: begin
        put_random_rows(120, 30);
        put_run(50);
        send_packet(0, gen_hw.size(), 1'b1, 1'b1);
      end
      7: begin
        put_run(200);
        send_packet(0, gen_hw.size(), 1'b1, 1'b1);
      end
      8: begin
        put_bitmap(32'h0000_03FF);
        send_packet(0, 5, 1'b1, 1'b0);
      end
      9: begin
        put_random_rows(CHUNK_ROWS, 25);
        a = gen_hw.size();
        put_bitmap(random_mask(50) | 32'h8000_0001);
        send_packet(0, a + 4, 1'b1, 1'b1);
      end
      default: begin
        put_random_rows(CHUNK_ROWS, 25);
        put_random_rows(12, 25);
        send_packet(0, gen_hw.size(), 1'b1, 1'b1);
      end
    endcase
  endfunction

  // Surplus tokens after the 128th row, in beats that arrive late
  function automatic void send_late_excess_chunk(int surplus, int late_cycles);
    int a;
    gen_reset();
    put_random_rows(CHUNK_ROWS, 25);
    a = gen_hw.size();
    put_random_rows(surplus, 25);
    send_packet(0, gen_hw.size(), 1'b1, 1'b1, 0, a / 32 + 1, late_cycles);
  endfunction

  // A chunk of 128 rows or more without a chunk end. Its first packet waits
  // start_delay cycles, so row 127 of the open chunk before it is held back
  // alone until this chunk start closes that chunk.
  function automatic void send_full_open_chunk(int surplus, int parts, int start_delay);
    gen_reset();
    put_random_rows(CHUNK_ROWS + surplus, 40);
    send_chunk(parts, PACKET_BEATS, 1'b0, start_delay);
  endfunction

  // Surplus split over two packets, the second one holding surplus only
  function automatic void send_split_surplus_chunk();
    int a;
    int b;
    gen_reset();
    put_random_rows(CHUNK_ROWS, 25);
    put_random_rows(5, 25);
    a = gen_hw.size();
    put_random_rows(30, 25);
    b = gen_hw.size();
    send_packet(0, a, 1'b1, 1'b0);
    send_packet(a, b - a, 1'b0, 1'b1);
  endfunction

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic run_workload();
    int     figure;
    int     packets;
    longint span;
    phase_name = "workload";
    echo_results = 1'b1;
    set_traffic(0, 0, 100, ENGINE_EAGER);
    measure_active = 1'b1;
    measure_first  = -1;
    measure_rows   = 0;
    packets        = ing_packets_sent;
    for (int c = 0; c < WORKLOAD_CHUNKS; c++) send_workload_chunk();
    packets = ing_packets_sent - packets;
    wait_quiet(60000, "workload");
    measure_active = 1'b0;
    span   = measure_last - measure_first + 1;
    figure = (measure_rows * 1000) / span;
    $display("workload: %0d chunks in %0d ingress packets of at most %0d beats", WORKLOAD_CHUNKS, packets, PACKET_BEATS);
    $display("workload: %0d rows written in %0d cycles from the first ingress beat", measure_rows, span);
    $display("FIGURE rows_per_kcycle %0d", figure);
    if (measure_rows != WORKLOAD_CHUNKS * CHUNK_ROWS)
      fail($sformatf("workload wrote %0d rows, expected %0d", measure_rows, WORKLOAD_CHUNKS * CHUNK_ROWS));
    if (figure < GOAL_ROWS_PER_KCYCLE)
      fail($sformatf("throughput %0d rows per kcycle is below %0d", figure, GOAL_ROWS_PER_KCYCLE));
    check_counters("workload");
  endtask

  // ==========================================================================
  // Test: ring_full
  // ==========================================================================

  task automatic run_ring_full();
    int calm;
    phase_name = "ring_full hold";
    echo_results = 1'b1;
    set_traffic(0, 0, 100, ENGINE_OFF);
    send_workload_chunk();
    send_workload_chunk();
    wait_published(CHUNK_ROWS, 4000, "ring fill");
    tick(60);
    if (published != CHUNK_ROWS) fail($sformatf("%0d rows published with the ring full", published));
    reg_expect_masked(ADDR_STATUS, 32'd128, 32'hFFFF_FEFF, "ring full STATUS");

    phase_name = "ring_full one";
    engine_mode = ENGINE_FULL_ONE;
    for (int c = 0; c < 5; c++) send_workload_chunk();
    calm = 0;
    while (rows_outstanding() && calm < 40000) begin
      tick();
      calm++;
    end
    tick(40);
    engine_mode = ENGINE_EAGER;
    wait_quiet(20000, "ring_full one");
    if (ring_full_releases < 4 * CHUNK_ROWS)
      fail($sformatf("only %0d reads with release of the oldest row while the ring was full", ring_full_releases));

    phase_name = "ring_full drain";
    engine_mode = ENGINE_DRAIN;
    for (int c = 0; c < 4; c++) send_random_chunk();
    calm = 0;
    while (rows_outstanding() && calm < 40000) begin
      tick();
      calm++;
    end
    tick(40);
    engine_mode = ENGINE_EAGER;
    wait_quiet(20000, "ring_full drain");

    phase_name = "ring_full random";
    set_traffic(20, 30, 60, ENGINE_RANDOM);
    engine_read_percent    = 80;
    engine_release_percent = 35;
    for (int c = 0; c < 4; c++) send_random_chunk();
    calm = 0;
    while (rows_outstanding() && calm < 40000) begin
      tick();
      calm++;
    end
    set_traffic(0, 0, 100, ENGINE_EAGER);
    wait_quiet(20000, "ring_full random");
    $display("ring_full: %0d reads with release of the oldest row while the ring was full and rows waited",
             ring_full_releases);
    check_counters("ring_full");
  endtask

  // ==========================================================================
  // Test: core_reset
  // ==========================================================================

  task automatic run_core_reset();
    int transfers;
    int ignored;
    for (int variant = 0; variant < 2; variant++) begin
      phase_name = $sformatf("core_reset %0d setup", variant);
      echo_results = 1'b0;
      set_traffic(0, 0, (variant == 0) ? 100 : 30, ENGINE_OFF);
      send_workload_chunk();
      send_workload_chunk(2);
      send_workload_chunk();
      push_result_chunk(variant == 0 ? RESULT_RANDOM : RESULT_DENSE, 64);
      wait_published(released + CHUNK_ROWS, 4000, "ring fill");
      while (res_queue.size() > 0 || res_offering) tick();
      tick(120);
      reg_expect_masked(ADDR_STATUS, 32'd128 | (32'd1 << 9), 32'hFFFF_FEFF, "ahead of the core reset STATUS");
      reg_expect(ADDR_CHUNKS_IN, model_chunks_in - 2, "ahead of the core reset CHUNKS_IN");

      phase_name = $sformatf("core_reset %0d", variant);
      tick($urandom_range(7));
      #(0.137 + 0.29 * variant);
      fork
        pulse_core_reset(RESET_MIN_NS + 3.3 * variant);
      join_none
      wait_abort(1'b1, 12, "core reset");

      // Neighbours restart at a chunk start, offering every link during the abort
      echo_results = 1'b1;
      send_workload_chunk();
      send_workload_chunk(2);
      push_result_chunk(RESULT_SIGNED_ZERO);
      engine_after_poke = ENGINE_EAGER;
      set_traffic(0, 0, 100, ENGINE_POKE);
      transfers = first_cycle_transfers;
      ignored   = releases_ignored;
      wait_abort(1'b0, 200, "core reset release");
      reg_expect(ADDR_PACKETS_DROPPED, 32'd0, "first access after core reset");
      if (first_cycle_transfers - transfers != 2)
        fail($sformatf("%0d of 2 ingress and result transfers in the first cycle after the reset",
                       first_cycle_transfers - transfers));
      if (releases_ignored - ignored != 1) fail("the bench did not offer a release in the first cycle after the reset");
      reg_expect(ADDR_SCRATCH, model_scratch, "SCRATCH kept through core reset");
      reg_expect(ADDR_CONTROL, model_control, "CONTROL kept through core reset");
      wait_quiet(20000, "after core reset");
      check_counters("after core reset");
      model_scratch = $urandom;
      reg_write_value(ADDR_SCRATCH, model_scratch);
    end
  endtask

  // ==========================================================================
  // Test: reg_crossing
  // ==========================================================================

  task automatic run_reg_crossing();
    logic [31:0] value;
    logic [31:0] a_data;
    bit          a_acked;
    bit          acked;
    bit          a_write;
    realtime     start_time;
    real         handshake_ns;
    real         sweep_ns;
    int          dropped_before;
    int          base_low;
    int          base_high;
    int          strays;
    int          option;
    int          iteration;
    logic [31:0] limit_value;

    phase_name = "reg_crossing measure";
    echo_results = 1'b0;
    set_traffic(0, 0, 100, ENGINE_EAGER);
    start_time = $realtime;
    reg_read(ADDR_PACKETS_DROPPED, value);
    handshake_ns = $realtime - start_time;
    sweep_ns     = 2.0 * handshake_ns + 2.0 * REG_PERIOD_NS;
    $display("reg_crossing: core register access takes %0.1f ns, reset start swept over %0.1f ns",
             handshake_ns, sweep_ns);

    iteration = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (real offset = 0.0; offset <= sweep_ns; offset += clk_period_ns) begin
        phase_name = $sformatf("reg_crossing %s reset at %0.1f ns", kind == 0 ? "core" : "register", offset);
        iteration++;
        a_write = iteration % 2;
        option  = (iteration / 2) % 6;

        // Known state
        reg_write_value(ADDR_SCRATCH, $urandom);
        reg_write_value(ADDR_CONTROL, 8 + $urandom_range(56));
        for (int s = 0; s <= iteration % 3; s++) send_stray($urandom_range(1));
        wait_ingress_idle(30);
        dropped_before = model_packets_dropped;

        // Access A with the reset started inside its handshake
        fork
          reg_access(a_write, a_write ? ADDR_COUNTER_CLEAR : ADDR_PACKETS_DROPPED, $urandom, a_data, a_acked);
          begin
            @(negedge reg_clk);
            #(offset);
            if (kind == 0) pulse_core_reset(RESET_MIN_NS);
            else pulse_reg_reset(RESET_MIN_NS);
          end
        join
        if (kind == 0 && !a_acked) fail("access outstanding at a core reset got no reg_ack");
        if (a_acked && !a_write) begin
          if (kind == 0 && a_data !== dropped_before && a_data !== 32'd0)
            fail($sformatf("read during core reset returned %08h, expected %08h or 0", a_data, dropped_before));
          if (kind == 1 && a_data !== dropped_before)
            fail($sformatf("read ahead of a register reset returned %08h, expected %08h", a_data, dropped_before));
        end

        // Possible counter values after the reset
        if (kind == 0) begin
          base_low  = 0;
          base_high = 0;
        end else if (a_write) begin
          base_low  = 0;
          base_high = dropped_before;
        end else begin
          base_low  = dropped_before;
          base_high = dropped_before;
        end

        // Access B in the first cycle after the reset, reading values that differ from A's
        case (option)
          0: reg_expect(ADDR_ID, ID_VALUE, "first access after reset ID");
          1: begin
            reg_write_value(ADDR_SCRATCH, $urandom);
            reg_write_value(ADDR_SCRATCH, $urandom);
          end
          2: begin
            reg_write_value(ADDR_CONTROL, $urandom);
            reg_write_value(ADDR_CONTROL, 8 + $urandom_range(56));
          end
          3: reg_expect(ADDR_CHUNKS_IN, 32'd0, "first access after reset CHUNKS_IN");
          4: reg_expect(ADDR_STATUS, 32'd0, "first access after reset STATUS");
          default: begin
            reg_access(1'b1, ADDR_COUNTER_CLEAR, $urandom, value, acked);
            if (acked) begin
              base_low  = 0;
              base_high = 0;
            end
          end
        endcase

        // A write applied again later would clear these
        strays = 1 + $urandom_range(2);
        for (int s = 0; s < strays; s++) send_stray(1'b0);
        wait_ingress_idle(30);
        reg_read(ADDR_PACKETS_DROPPED, value);
        if (value !== base_low + strays && value !== base_high + strays)
          fail($sformatf("PACKETS_DROPPED reads %0d, expected %0d or %0d", value, base_low + strays, base_high + strays));
        model_packets_dropped = value;
        reg_expect(ADDR_SCRATCH, model_scratch, "SCRATCH after reset");
        reg_expect(ADDR_CONTROL, model_control, "CONTROL after reset");
      end
    end

    // CONTROL write crossing into the core around a reset
    for (int kind = 0; kind < 2; kind++) begin
      for (real offset = 0.0; offset <= 3.0 * REG_PERIOD_NS; offset += 2.5) begin
        phase_name = $sformatf("reg_crossing CONTROL with %s reset at %0.1f ns", kind == 0 ? "core" : "register", offset);
        set_control(kind == 0 ? CONTROL_DEFAULT : 32'd8);
        limit_value = (kind == 0) ? 32'd8 : 32'd20;
        egr_limit_low  = 8;
        egr_limit_high = PACKET_BEATS;
        fork
          reg_write_value(ADDR_CONTROL, limit_value);
          begin
            @(negedge reg_clk);
            #(offset);
            if (kind == 0) pulse_core_reset(RESET_MIN_NS);
            else pulse_reg_reset(RESET_MIN_NS);
          end
        join
        wait_abort(1'b0, 100, "CONTROL crossing");
        if (kind == 1) model_control = CONTROL_DEFAULT;
        reg_expect(ADDR_CONTROL, model_control, "CONTROL after reset");
        tick(150);
        egr_limit_low  = sanitize_limit(model_control);
        egr_limit_high = egr_limit_low;
        push_result_chunk(RESULT_DENSE);
        wait_quiet(20000, "CONTROL crossing");
      end
    end
    set_control(CONTROL_DEFAULT);
  endtask

  // ==========================================================================
  // Test: malformed
  // ==========================================================================

  task automatic run_malformed();
    localparam int START_DELAY = 200;
    int base;
    for (int pass = 0; pass < 2; pass++) begin
      phase_name = $sformatf("malformed pass %0d", pass);
      echo_results = 1'b1;
      set_traffic(pass == 0 ? 0 : 10, 0, 100, pass == 0 ? ENGINE_EAGER : ENGINE_FLAG);

      send_stray(1'b0);
      send_stray(1'b1);
      send_workload_chunk();
      for (int kind = 0; kind <= 10; kind++) begin
        send_malformed_chunk(kind);
        if (kind == 4 || kind == 8) begin
          send_workload_chunk();
        end
        if (kind == 5) begin
          send_stray(1'b0);
          send_stray(1'b1);
          gen_reset();
          put_bitmap(32'h00FF_00FF);
          send_packet(0, 7, 1'b0, 1'b1);
        end
      end
      send_workload_chunk();
      send_late_excess_chunk(12, 300);
      send_workload_chunk();
      send_split_surplus_chunk();
      send_late_excess_chunk(40, 80);
      send_workload_chunk();
      if (pass == 0) wait_quiet(60000, "malformed");
      else begin
        while (rows_outstanding()) tick();
        engine_mode = ENGINE_EAGER;
        wait_quiet(60000, "malformed with flag release");
      end

      // Full chunks closed by a late chunk start, exactly 128 rows and with surplus
      phase_name = $sformatf("malformed pass %0d full chunk closed by a start", pass);
      set_traffic(0, 0, 100, ENGINE_EAGER);
      base = published;
      send_full_open_chunk(0, 1, 0);
      send_full_open_chunk(3, 1, START_DELAY);
      send_full_open_chunk(0, 2, START_DELAY);
      send_full_open_chunk(2 + $urandom_range(4), 2, START_DELAY);
      gen_reset();
      put_workload_rows(CHUNK_ROWS);
      send_chunk(1, PACKET_BEATS, 1'b1, START_DELAY);
      for (int c = 0; c < 4; c++) begin
        wait_published(base + CHUNK_ROWS * c + CHUNK_ROWS - 1, 4000, "full chunk ahead of its close");
        tick(START_DELAY / 2);
        if (published != base + CHUNK_ROWS * c + CHUNK_ROWS - 1)
          fail($sformatf("full chunk %0d: %0d of its rows published while its close waits, expected 127",
                         c, published - base - CHUNK_ROWS * c));
      end
      wait_quiet(20000, "full chunks closed by a start");

      $display("malformed pass %0d: %0d chunks, %0d flagged, %0d packets dropped",
               pass, model_chunks_in, model_chunk_errors, model_packets_dropped);
      check_counters("malformed");
      clear_counters("malformed");
    end
  endtask

  // ==========================================================================
  // Test: early_close
  // ==========================================================================

  // A chunk left open is closed by the next chunk start, whose first token is
  // a full bitmap group that ends in the second beat. The packet buffer then
  // pauses, so the close must not wait for the rest of the new packet.
  task automatic run_early_close();
    localparam int PAUSE_CYCLES = 300;
    int rows;
    int base;
    int beats;
    int resume_beat;
    for (int variant = 0; variant < 2; variant++) begin
      rows = (variant == 0) ? 100 : CHUNK_ROWS;
      phase_name = $sformatf("early_close %0d rows", rows);
      echo_results = 1'b1;
      set_traffic(0, 0, 100, ENGINE_EAGER);
      base = published;

      // Open chunk without a chunk end
      gen_reset();
      put_workload_rows(rows);
      send_chunk(1, PACKET_BEATS, 1'b0);

      // Next chunk, paused after its first beat
      gen_reset();
      put_bitmap('1);
      put_random_rows(CHUNK_ROWS - 1, 10);
      beats = (gen_hw.size() + 31) / 32;
      send_packet(0, gen_hw.size(), 1'b1, 1'b1, 0, 1, PAUSE_CYCLES);
      tick(2);
      resume_beat = next_beat_id - beats + 1;

      while (!beat_accept.exists(resume_beat)) tick();
      if (published < base + CHUNK_ROWS)
        fail($sformatf("%0d of the %0d rows of the closed chunk published when the next packet resumed, %0d cycles after its chunk start",
                       published - base, CHUNK_ROWS, beat_accept[resume_beat] - beat_accept[resume_beat - 1]));
      wait_quiet(20000, "early close");
    end
    check_counters("early_close");
  endtask

  // ==========================================================================
  // Test: spanning
  // ==========================================================================

  task automatic run_spanning();
    int ingress_packets;
    phase_name = "spanning ingress";
    echo_results = 1'b1;
    set_traffic(0, 0, 100, ENGINE_EAGER);
    ingress_packets = ing_packets_sent;
    gen_reset();
    put_random_rows(CHUNK_ROWS, 50);
    send_chunk(1, PACKET_BEATS);
    send_workload_chunk(2);
    send_workload_chunk(3);
    send_dense_chunk(1, PACKET_BEATS);
    send_dense_chunk(3, 50);
    wait_quiet(20000, "spanning ingress");
    $display("spanning: 5 chunks in %0d ingress packets", ing_packets_sent - ingress_packets);

    phase_name = "spanning egress";
    echo_results = 1'b0;
    push_result_chunk(RESULT_DENSE);
    push_result_chunk(RESULT_RANDOM);
    push_result_chunk(RESULT_SIGNED_ZERO);
    push_result_chunk(RESULT_ZERO);
    push_result_chunk(RESULT_TAIL_RUN);
    push_result_chunk(RESULT_SPARSE);
    wait_quiet(20000, "spanning egress");

    phase_name = "spanning limit 8";
    set_control(32'd8);
    echo_results = 1'b1;
    send_dense_chunk(1, PACKET_BEATS);
    send_workload_chunk();
    wait_quiet(20000, "spanning limit 8");
    echo_results = 1'b0;
    push_result_chunk(RESULT_RANDOM);
    push_result_chunk(RESULT_TAIL_RUN);
    wait_quiet(20000, "spanning limit 8 results");

    phase_name = "spanning limit encodings";
    set_control(32'h0000_0088);
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "limit 0x88");
    set_control(32'd20);
    egr_ready_percent = 40;
    push_result_chunk(RESULT_DENSE);
    push_result_chunk(RESULT_RANDOM);
    wait_quiet(20000, "limit 20");
    egr_ready_percent = 100;
    set_control(32'd7);
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "limit 7");
    set_control(32'd65);
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "limit 65");
    set_control(32'hFFFF_FFC8);
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "limit 72");
    set_control(32'd0);
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "limit 0");
    set_control(CONTROL_DEFAULT);

    phase_name = "spanning backpressure";
    echo_results = 1'b1;
    set_traffic(25, 20, 35, ENGINE_EAGER);
    send_dense_chunk(2, 40);
    send_workload_chunk(3);
    wait_quiet(30000, "spanning backpressure");
    set_traffic(0, 0, 100, ENGINE_EAGER);

    $display("spanning: %0d egress packets, longest %0d beats; egress chunks over two packets %0d, over three or more %0d",
             egr_packets, egr_max_beats, egr_chunks_two, egr_chunks_three);
    if (egr_chunks_two == 0) fail("no egress chunk spanned two packets");
    if (egr_chunks_three == 0) fail("no egress chunk spanned three packets");
    check_counters("spanning");
  endtask

  // ==========================================================================
  // Test: reg_reset
  // ==========================================================================

  int reg_reset_cases;
  int reg_reset_abandoned;
  int reg_reset_served;
  int reg_reset_exit_min = 1000;
  int reg_reset_exit_max;

  function automatic void drive_request(reg_request_t request);
    reg_req   = 1'b1;
    reg_write = request.write;
    reg_addr  = request.address;
    reg_wdata = request.data;
  endfunction

  function automatic void drop_request();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endfunction

  function automatic logic [31:0] reg_answer(reg_request_t request);
    if (request.write) return 32'd0;
    case (request.address)
      ADDR_ID:              return ID_VALUE;
      ADDR_SCRATCH:         return model_scratch;
      ADDR_CONTROL:         return model_control;
      ADDR_PACKETS_DROPPED: return model_packets_dropped;
      default:              return 32'd0;
    endcase
  endfunction

  function automatic void model_reg_write(reg_request_t request);
    if (!request.write) return;
    if (request.address == ADDR_SCRATCH) model_scratch = request.data;
    if (request.address == ADDR_CONTROL) model_control = request.data & 32'h7F;
  endfunction

  function automatic string request_name(reg_request_t request);
    return $sformatf("%0s of %02h", access_name[request.write], request.address);
  endfunction

  // Answer of an access served after the port left reset
  function automatic void check_served(reg_request_t request, logic [31:0] data, logic [31:0] expected,
                                      int edges, string what);
    int limit;
    limit = REG_RESET_EXIT + (is_core_register(request.address) ? CORE_ACK_MAX : REG_ACK_MAX);
    reg_reset_served++;
    if (edges < reg_reset_exit_min) reg_reset_exit_min = edges;
    if (edges > reg_reset_exit_max) reg_reset_exit_max = edges;
    if (data !== expected)
      fail($sformatf("%s %s answered %08h after the register reset, expected %08h",
                     what, request_name(request), data, expected));
    if (edges > limit)
      fail($sformatf("%s %s acknowledged %0d reg_clk edges after reg_rst_n rose, limit %0d",
                     what, request_name(request), edges, limit));
  endfunction

  // The requester raises 'first' at a falling reg_clk edge and reg_rst_n
  // falls fall_ns later for length_ns. With keep the request is held through
  // the reset. Otherwise reg_req drops at the fall, and 'second' is raised
  // just after the raise_edge-th rising reg_clk edge after the fall, or just
  // after the rise when raise_edge is 0. Like any requester, it takes the
  // first reg_ack that it sees as the answer.
  task automatic reg_reset_access(input bit first_on, input reg_request_t first, input real fall_ns,
                                  input real length_ns, input bit keep,
                                  input bit second_on, input reg_request_t second, input int raise_edge);
    bit          fallen;
    bit          risen;
    bit          raised;
    bit          first_acked;
    bit          first_early;
    bit          first_in_reset;
    bit          second_acked;
    bit          second_in_reset;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] first_before;
    logic [31:0] first_after;
    logic [31:0] second_expected;
    int          first_edge;
    int          second_edge;
    int          rise_edge;
    int          start;

    wait (reg_completed == reg_tickets);
    @(negedge reg_clk);
    reg_reset_cases++;
    fallen          = 1'b0;
    risen           = 1'b0;
    raised          = 1'b0;
    first_acked     = 1'b0;
    first_early     = 1'b0;
    first_in_reset  = 1'b0;
    second_acked    = 1'b0;
    second_in_reset = 1'b0;
    first_before    = reg_answer(first);
    second_expected = second.write ? 32'd0 : ID_VALUE;
    start           = reg_cycle;
    if (first_on) drive_request(first);

    fork
      // First access
      if (first_on) begin
        forever begin
          @(negedge reg_clk);
          if (first_acked) begin
            if (!raised) drop_request();
            break;
          end
          if (fallen && !keep) break;
          if (reg_ack === 1'b1) begin
            first_acked    = 1'b1;
            first_early    = !fallen;
            first_in_reset = fallen && !risen;
            first_data     = reg_rdata;
            first_edge     = reg_cycle;
          end else if (reg_cycle - start > REG_TIMEOUT) begin
            fail($sformatf("held %s never acknowledged", request_name(first)));
            drop_request();
            break;
          end
        end
      end

      // Register reset
      begin
        #(fall_ns);
        fallen          = 1'b1;
        reg_rst_n       = 1'b0;
        reg_grace_until = reg_cycle + 4;
        reg_resets++;
        if (first_on && !first_acked && !keep) drop_request();
        #(length_ns);
        reg_rst_n        = 1'b1;
        risen            = 1'b1;
        rise_edge        = reg_cycle;
        reg_settle_until = reg_cycle + 6;
        model_scratch    = '0;
        model_control    = CONTROL_DEFAULT;
        first_after      = reg_answer(first);
      end

      // Second access, raised during the reset or just after it
      if (second_on) begin
        wait (fallen);
        if (raise_edge > 0) begin
          repeat (raise_edge) @(posedge reg_clk);
          #(1.0);
        end else begin
          wait (risen);
          #(0.5);
        end
        raised = 1'b1;
        drive_request(second);
        forever begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1) begin
            second_acked    = 1'b1;
            second_in_reset = !risen;
            second_data     = reg_rdata;
            second_edge     = reg_cycle;
            break;
          end
          if (reg_cycle - start > REG_TIMEOUT) begin
            fail($sformatf("%s raised across the register reset never acknowledged", request_name(second)));
            break;
          end
        end
        @(negedge reg_clk);
        drop_request();
        wait (risen);
      end
    join

    // First access: answered ahead of the fall, served after the rise, or abandoned
    if (first_on) begin
      if (first_acked && first_early) begin
        if (first_data !== first_before)
          fail($sformatf("%s acknowledged ahead of the register reset answered %08h, expected %08h",
                         request_name(first), first_data, first_before));
      end else if (first_in_reset) begin
        fail($sformatf("held %s acknowledged during the register reset, so it is not served after it",
                       request_name(first)));
      end else if (first_acked) begin
        check_served(first, first_data, first_after, first_edge - rise_edge, "held");
        model_reg_write(first);
      end else if (keep) begin
        fail($sformatf("%s held through the register reset was not served", request_name(first)));
      end else begin
        reg_reset_abandoned++;
      end
    end

    // Second access: served once the port has left reset
    if (second_acked) begin
      if (second_in_reset)
        fail($sformatf("%s raised during the register reset acknowledged before reg_rst_n rose, read data %08h",
                       request_name(second), second_data));
      else check_served(second, second_data, second_expected, second_edge - rise_edge, "raised");
      model_reg_write(second);
    end

    reg_expect(ADDR_SCRATCH, model_scratch, "SCRATCH after the register reset");
    reg_expect(ADDR_CONTROL, model_control, "CONTROL after the register reset");
  endtask

  task automatic run_reg_reset();
    real          phase_ns[4] = '{0.6, 3.2, 5.9, 8.7};
    reg_request_t first;
    reg_request_t second;
    reg_request_t none;
    int           iteration;
    int           variant;
    int           cycles;
    real          fall_ns;
    real          length_ns;

    phase_name = "reg_reset setup";
    echo_results = 1'b0;
    set_traffic(0, 0, 100, ENGINE_EAGER);
    none = '{write: 1'b0, address: ADDR_ID, data: 32'd0};

    // Dropped packets give PACKETS_DROPPED a value that no other register holds
    for (int s = 0; s < 13; s++) send_stray(1'b0);
    wait_ingress_idle(30);
    reg_expect(ADDR_PACKETS_DROPPED, 32'd13, "PACKETS_DROPPED ahead of the register resets");

    // Core read abandoned by the reset, ID read raised after the second edge
    for (int c = 0; c < 10; c++) begin
      phase_name = $sformatf("reg_reset core read, fall in its cycle %0d, then ID", c);
      reg_reset_access(1'b1, '{write: 1'b0, address: ADDR_PACKETS_DROPPED, data: 32'd0}, c * REG_PERIOD_NS + 2.1,
                       45.0, 1'b0, 1'b1, '{write: 1'b0, address: ADDR_ID, data: 32'd0}, 2);
    end

    // SCRATCH write raised after the first edge, port idle
    for (int k = 0; k < 5; k++) begin
      phase_name = $sformatf("reg_reset idle, SCRATCH write, %0.1f ns reset", RESET_MIN_NS + 4.9 * k);
      reg_reset_access(1'b0, none, 0.4 + 2.3 * k, RESET_MIN_NS + 4.9 * k, 1'b0,
                       1'b1, '{write: 1'b1, address: ADDR_SCRATCH, data: 32'h5CA1_AB1E}, 1);
      if (model_scratch !== 32'h5CA1_AB1E) fail("SCRATCH write raised during the register reset was lost");
    end

    // Reset fall in every cycle of a local and of a core access
    iteration = 0;
    for (int domain = 0; domain < 2; domain++) begin
      cycles = (domain == 0) ? 4 : 10;
      for (int c = 0; c < cycles; c++) begin
        for (int p = 0; p < 4; p++) begin
          iteration++;
          variant   = iteration % 6;
          fall_ns   = c * REG_PERIOD_NS + phase_ns[p];
          length_ns = RESET_MIN_NS + (iteration % 5) * 4.9;
          if (domain == 1) first = '{write: 1'b0, address: ADDR_PACKETS_DROPPED, data: 32'd0};
          else case (iteration % 3)
            0:       first = '{write: 1'b1, address: ADDR_SCRATCH, data: $urandom};
            1:       first = '{write: 1'b1, address: ADDR_CONTROL, data: 8 + $urandom_range(56)};
            default: first = '{write: 1'b0, address: ADDR_ID, data: 32'd0};
          endcase
          phase_name = $sformatf("reg_reset %0s, fall at %0.1f ns, variant %0d", request_name(first), fall_ns, variant);
          case (variant)
            0: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b0,
                                1'b1, '{write: 1'b0, address: ADDR_ID, data: 32'd0}, 2);
            1: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b0,
                                1'b1, '{write: 1'b1, address: ADDR_SCRATCH, data: 32'h5CA1_AB1E}, 1);
            2: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b1, 1'b0, none, 0);
            3: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b0,
                                1'b1, '{write: 1'b1, address: ADDR_CONTROL, data: 8 + $urandom_range(56)}, 3);
            4: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b0,
                                1'b1, '{write: 1'b1, address: ADDR_SCRATCH, data: $urandom}, 0);
            default: reg_reset_access(1'b1, first, fall_ns, length_ns, 1'b0, 1'b0, none, 0);
          endcase
        end
      end
    end
    reg_expect(ADDR_PACKETS_DROPPED, 32'd13, "PACKETS_DROPPED after the register resets");

    // Egress limit of a CONTROL write raised during the reset
    phase_name = "reg_reset CONTROL write held across the reset";
    set_control(32'd8);
    reg_reset_access(1'b0, none, 3.0, 50.0, 1'b0, 1'b1, '{write: 1'b1, address: ADDR_CONTROL, data: 32'd20}, 1);
    tick(150);
    egr_limit_low  = sanitize_limit(model_control);
    egr_limit_high = egr_limit_low;
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "egress after a CONTROL write held across the reset");

    // A CONTROL write abandoned at the fall leaves the limit at 64
    phase_name = "reg_reset CONTROL write abandoned";
    reg_reset_access(1'b1, '{write: 1'b1, address: ADDR_CONTROL, data: 32'd12}, 1.2 * REG_PERIOD_NS, 50.0, 1'b0,
                     1'b0, none, 0);
    tick(150);
    egr_limit_low  = sanitize_limit(model_control);
    egr_limit_high = egr_limit_low;
    push_result_chunk(RESULT_DENSE);
    wait_quiet(20000, "egress after a CONTROL write abandoned by the reset");
    set_control(CONTROL_DEFAULT);

    $display("reg_reset: %0d accesses across a register reset, %0d abandoned, %0d served after the rise in %0d to %0d reg_clk edges",
             reg_reset_cases, reg_reset_abandoned, reg_reset_served, reg_reset_exit_min, reg_reset_exit_max);
    $display("reg_reset: reg_ack checked low at %0d reg_clk edges in or just after a register reset", reg_reset_checks);
    check_counters("reg_reset");
  endtask

  // ==========================================================================
  // Test: reset_edges
  // ==========================================================================

  task automatic start_full_traffic();
    echo_results = 1'b0;
    set_traffic(0, 0, 100, ENGINE_RANDOM);
    engine_read_percent    = 100;
    engine_release_percent = 60;
    send_workload_chunk();
    send_dense_chunk(2, PACKET_BEATS);
    send_workload_chunk();
    push_result_chunk(RESULT_RANDOM);
    push_result_chunk(RESULT_DENSE);
  endtask

  task automatic run_reset_edges();
    logic [31:0] value;
    bit          acked;
    int          dropped_before;
    for (int i = 0; i < 12; i++) begin
      phase_name = $sformatf("reset_edges core %0d", i);
      start_full_traffic();
      tick(30 + 7 * i);
      #(0.05 + 0.08 * i);
      fork
        reg_read(ADDR_CHUNKS_IN, value);
        begin
          #(0.9 * i);
          pulse_core_reset(RESET_MIN_NS + 0.7 * i);
        end
        begin
          wait_abort(1'b1, 60, "core reset");
          echo_results = 1'b1;
          send_workload_chunk();
          push_result_chunk(RESULT_RANDOM);
          engine_after_poke = ENGINE_EAGER;
          set_traffic(0, 0, 100, ENGINE_POKE);
        end
      join
      wait_abort(1'b0, 200, "core reset release");
      reg_expect(ADDR_PACKETS_DROPPED, 32'd0, "first access after core reset PACKETS_DROPPED");
      wait_quiet(30000, "after core reset");
      check_counters("after core reset");
    end

    for (int i = 0; i < 12; i++) begin
      phase_name = $sformatf("reset_edges register %0d", i);
      start_full_traffic();
      tick(20 + 5 * i);
      #(0.03 + 0.07 * i);
      dropped_before = model_packets_dropped;
      fork
        begin
          reg_access(1'b1, ADDR_SCRATCH, $urandom, value, acked);
        end
        begin
          @(negedge reg_clk);
          #((i % 4) * REG_PERIOD_NS + 0.83 * (i / 4));
          pulse_reg_reset(RESET_MIN_NS + 0.4 * i);
        end
      join
      reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "first access after register reset CONTROL");
      reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after register reset");
      engine_mode = ENGINE_EAGER;
      wait_quiet(30000, "after register reset");
      check_counters("after register reset");
    end
  endtask

  // ==========================================================================
  // Test: min_reset
  // ==========================================================================

  task automatic start_random_traffic();
    int chunks;
    echo_results = 1'b0;
    set_traffic($urandom_range(30), $urandom_range(30), 40 + $urandom_range(60),
                ($urandom_range(1) == 1) ? ENGINE_RANDOM : ENGINE_EAGER);
    engine_read_percent    = 50 + $urandom_range(50);
    engine_release_percent = 20 + $urandom_range(70);
    chunks = 1 + $urandom_range(2);
    for (int c = 0; c < chunks; c++) begin
      if ($urandom_range(3) == 0) send_malformed_chunk($urandom_range(10));
      else send_random_chunk();
    end
    close_open_chunk();
    if ($urandom_range(3) == 0) send_stray($urandom_range(1));
    push_result_chunk($urandom_range(5));
    if ($urandom_range(1) == 1) push_result_chunk($urandom_range(5));
  endtask

  task automatic run_min_reset();
    logic [31:0] value;
    int          kind;
    int          old_limit;
    for (int i = 0; i < 15; i++) begin
      kind = i % 3;
      phase_name = $sformatf("min_reset %s %0d", kind == 0 ? "core" : (kind == 1 ? "register" : "both"), i);
      if ($urandom_range(1) == 1) begin
        value = 8 + $urandom_range(56);
        set_control(value);
      end
      model_scratch = $urandom;
      reg_write_value(ADDR_SCRATCH, model_scratch);
      start_random_traffic();
      tick(100 + $urandom_range(500));
      #($urandom_range(999) / 1000.0);
      old_limit = sanitize_limit(model_control);
      if (kind != 0) begin
        egr_limit_low  = (old_limit < PACKET_BEATS) ? old_limit : PACKET_BEATS;
        egr_limit_high = PACKET_BEATS;
      end
      case (kind)
        0: begin
          fork
            pulse_core_reset(RESET_MIN_NS);
            begin
              wait_abort(1'b1, 60, "core reset");
              echo_results = 1'b1;
              send_workload_chunk();
              push_result_chunk(RESULT_RANDOM);
              engine_after_poke = ENGINE_EAGER;
              set_traffic(0, 0, 100, ENGINE_POKE);
            end
          join
          reg_expect(ADDR_SCRATCH, model_scratch, "first access after core reset SCRATCH");
          reg_expect(ADDR_CONTROL, model_control, "CONTROL kept through core reset");
        end
        1: begin
          pulse_reg_reset(RESET_MIN_NS);
          reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "first access after register reset CONTROL");
          reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after register reset");
        end
        default: begin
          fork
            pulse_both_resets(RESET_MIN_NS, ($urandom_range(1) == 1) ? 0.0 : $urandom_range(3000) / 100.0);
            begin
              wait_abort(1'b1, 60, "core reset");
              echo_results = 1'b1;
              send_workload_chunk();
              push_result_chunk(RESULT_RANDOM);
              engine_after_poke = ENGINE_EAGER;
              set_traffic(0, 0, 100, ENGINE_POKE);
            end
          join
          reg_expect(ADDR_ID, ID_VALUE, "first access after both resets ID");
          reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "CONTROL after both resets");
          reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH after both resets");
        end
      endcase
      if (engine_mode == ENGINE_RANDOM || engine_mode == ENGINE_OFF) engine_mode = ENGINE_EAGER;
      set_traffic(0, 0, 100, engine_mode == ENGINE_POKE ? ENGINE_POKE : ENGINE_EAGER);
      wait_quiet(40000, "after reset");
      egr_limit_low  = sanitize_limit(model_control);
      egr_limit_high = egr_limit_low;
      check_counters("after reset");
    end
  endtask

  // ==========================================================================
  // Test: read_latency
  // ==========================================================================

  task automatic run_read_latency();
    int order[$];
    int swap;
    int pick;
    for (int b = 0; b < 8; b++) begin
      bank_latency_min[b] = 1000;
      bank_latency_max[b] = 0;
    end
    // Idle addresses hold still so that no other row reaches the pins early
    junk_fields = 1'b0;
    for (int pass = 0; pass < 2; pass++) begin
      phase_name = $sformatf("read_latency pass %0d", pass);
      echo_results = 1'b0;
      set_traffic(0, 0, 100, ENGINE_OFF);
      gen_reset();
      for (int r = 0; r < CHUNK_ROWS; r++) put_unique_row(r, pass);
      send_chunk(1, PACKET_BEATS);
      wait_published(published + CHUNK_ROWS, 4000, "read_latency fill");
      tick(10);

      // Isolated reads, each bank timed by the first cycle its slice appears
      order.delete();
      for (int r = 0; r < CHUNK_ROWS; r++) order.push_back(released + r);
      for (int r = CHUNK_ROWS - 1; r > 0; r--) begin
        pick = $urandom_range(r);
        swap = order[r];
        order[r] = order[pick];
        order[pick] = swap;
      end
      foreach (order[k]) begin
        for (int b = 0; b < 8; b++) probe_latency[b] = -1;
        probe_row   = order[k];
        probe_issue = -1;
        probe_armed = 1'b1;
        manual_reads.push_back(order[k]);
        tick(12);
        probe_armed = 1'b0;
        for (int b = 0; b < 8; b++) begin
          if (probe_latency[b] < 0)
            fail($sformatf("bank %0d never showed row %0d", b, order[k]));
          else begin
            if (probe_latency[b] < bank_latency_min[b]) bank_latency_min[b] = probe_latency[b];
            if (probe_latency[b] > bank_latency_max[b]) bank_latency_max[b] = probe_latency[b];
            if (probe_latency[b] > read_latency_max) read_latency_max = probe_latency[b];
            if (probe_latency[b] != READ_LATENCY)
              fail($sformatf("bank %0d returned row %0d after %0d cycles", b, order[k], probe_latency[b]));
          end
        end
      end

      // Back-to-back reads of every address
      for (int r = CHUNK_ROWS - 1; r > 0; r--) begin
        pick = $urandom_range(r);
        swap = order[r];
        order[r] = order[pick];
        order[pick] = swap;
      end
      foreach (order[k]) manual_reads.push_back(order[k]);
      tick(CHUNK_ROWS + 20);
      engine_mode = ENGINE_EAGER;
      wait_quiet(4000, "read_latency release");
    end
    for (int b = 0; b < 8; b++)
      $display("read_latency: bank %0d (lanes %0d to %0d) %0d to %0d cycles", b, 4 * b, 4 * b + 3,
               bank_latency_min[b], bank_latency_max[b]);
    $display("FIGURE stg_read_latency_cycles %0d", read_latency_max);
    if (read_latency_max > READ_LATENCY_LIMIT)
      fail($sformatf("staging read latency %0d exceeds the limit of %0d", read_latency_max, READ_LATENCY_LIMIT));
    check_counters("read_latency");
  endtask

  // ==========================================================================
  // Test: stress
  // ==========================================================================

  task automatic run_stress();
    int chunks;
    int waited;
    for (int round = 0; round < 8; round++) begin
      phase_name = $sformatf("stress %0d", round);
      if ($urandom_range(2) == 0) set_control(8 + $urandom_range(56));
      echo_results = 1'b1;
      set_traffic($urandom_range(40), $urandom_range(40), 30 + $urandom_range(70),
                  engine_mode_t'($urandom_range(4) + 1));
      engine_read_percent    = 40 + $urandom_range(60);
      engine_release_percent = 20 + $urandom_range(80);
      chunks = 2 + $urandom_range(3);
      for (int c = 0; c < chunks; c++) begin
        case ($urandom_range(5))
          0:       send_malformed_chunk($urandom_range(10));
          1:       send_stray($urandom_range(1));
          default: send_random_chunk();
        endcase
      end
      close_open_chunk();
      waited = 0;
      while (rows_outstanding() && waited < 40000) begin
        tick();
        waited++;
      end
      set_traffic(0, 0, 100, ENGINE_EAGER);
      wait_quiet(40000, "stress");
      echo_results = 1'b0;
      push_result_chunk($urandom_range(5));
      wait_quiet(40000, "stress results");
      check_counters("stress");
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns = 200000.0;

  function automatic void report_and_finish();
    $display("rows published %0d, reads checked %0d, egress rows checked %0d, egress packets %0d (longest %0d beats)",
             rows_published_total, reads_checked, egr_rows_checked, egr_packets, egr_max_beats);
    $display("chunk flags checked %0d (%0d set), reads %0d, releases ignored %0d, ingress beats %0d, egress beats dropped in abort %0d, register accesses %0d",
             flags_checked, flags_set, reads_issued, releases_ignored, ing_beats_accepted, egr_beats_in_abort, reg_accesses);
    $display("row bound: %0d rows checked, worst arrival-limited latency %0d cycles, ROW_LATENCY %0d leaves %0d cycles of slack",
             bound_rows, bound_worst_latency, ROW_LATENCY, ROW_LATENCY - bound_worst_latency);
    $display("row bound: %0d rows waited for a slot, written at most %0d cycles after its release",
             stalled_rows, stalled_worst_latency);
    if (abort_rises > 0)
      $display("core resets %0d: abort rose %0d to %0d clk edges after rst_n fell and fell %0d to %0d edges after it rose",
               abort_rises, abort_rise_min, abort_rise_max, abort_fall_min, abort_fall_max);
    if (reg_latency_max > 0 || core_latency_max > 0)
      $display("reg_ack latency: register-side %0d to %0d reg_clk cycles, core-side %0d to %0d",
               reg_latency_min, reg_latency_max, core_latency_min, core_latency_max);
    if (bound_rows > 0) $display("FIGURE row_latency_cycles %0d", bound_worst_latency);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        error_count++;
        $display("ERROR watchdog: test %s still running after %0.0f ns in phase %s", test_name, watchdog_ns, phase_name);
        report_and_finish();
      end
      if (error_count >= ERROR_STOP) begin
        $display("ERROR stopping after %0d errors", error_count);
        report_and_finish();
      end
    end
  end

  function automatic int seed_of(string name);
    int value;
    value = 17;
    for (int k = 0; k < name.len(); k++) value = value * 31 + name[k];
    return value & 32'h7FFF_FFFF;
  endfunction

  task automatic initial_reset();
    int waited;
    phase_name = "initial reset";
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(6 * REG_PERIOD_NS + 0.213);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    reg_settle_until = reg_cycle + 6;
    waited = 0;
    while (!checks_on) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail("the block never ended its reset (stg_abort did not fall)");
        report_and_finish();
      end
    end
    // The access in the first cycle after a reset belongs to the reset tests
    while (reg_cycle < reg_settle_until) tick();
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_SCRATCH, 32'd0, "SCRATCH reset value");
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT, "CONTROL reset value");
    reg_expect(8'h7E, 32'd0, "unmapped address");
    reg_write_value(8'h7E, 32'hFFFF_FFFF);
    reg_expect(ADDR_COUNTER_CLEAR, 32'd0, "COUNTER_CLEAR read");
    check_counters("after reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = seed_of(test_name);
    void'($urandom(seed));
    case (test_name)
      "reg_crossing": watchdog_ns = 400000.0;
      "workload":     watchdog_ns = 100000.0;
      default:        watchdog_ns = 200000.0;
    endcase
    $display("flumendosa_tb: test %s, seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed,
             clk_period_ns, REG_PERIOD_NS);
    initial_reset();
    case (test_name)
      "workload":     run_workload();
      "ring_full":    run_ring_full();
      "core_reset":   run_core_reset();
      "reg_crossing": run_reg_crossing();
      "malformed":    run_malformed();
      "early_close":  run_early_close();
      "spanning":     run_spanning();
      "reset_edges":  run_reset_edges();
      "reg_reset":    run_reg_reset();
      "min_reset":    run_min_reset();
      "read_latency": run_read_latency();
      "stress":       run_stress();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    phase_name = "end";
    report_and_finish();
  end

endmodule
