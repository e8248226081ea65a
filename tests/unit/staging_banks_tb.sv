// ============================================================================
// staging_banks_tb.sv
// Unit testbench for the staging ring and read port
// ============================================================================

`timescale 1ps/1ps

module staging_banks_tb;

  localparam int CYCLES          = 300000;
  localparam int READ_LATENCY    = 5;
  localparam int CREDIT_LATENCY  = 3;
  localparam int PUBLISH_LATENCY = 2;
  localparam int RING_ROWS       = 128;
  localparam int BANKS           = 8;
  localparam int HISTORY         = 1024;
  localparam int RESET_LENGTH    = 40000;
  localparam int PHASE_LENGTH    = 6000;

  localparam int MODE_RANDOM = 0;
  localparam int MODE_FULL   = 1;
  localparam int MODE_STREAM = 2;

  // ==========================================================================
  // Clock, reset and device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n = 1'b0;
  logic         rst_early;
  logic         rst;

  logic         row_valid = 1'b0;
  logic [511:0] row_data = '0;
  logic         row_close = 1'b0;
  logic         row_close_error = 1'b0;
  logic         stg_rd_valid = 1'b0;
  logic [6:0]   stg_rd_addr = '0;
  logic         stg_release = 1'b0;
  logic [511:0] stg_rd_data;
  logic         stg_rd_data_valid;
  logic [7:0]   stg_written;
  logic         stg_chunk_error;
  logic         stg_abort;
  logic         row_credit;
  logic [7:0]   rows_held;

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  reset_sync u_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst_early     (rst_early),
    .rst           (rst)
  );

  staging_banks dut (
    .clk               (clk),
    .rst               (rst),
    .rst_early         (rst_early),
    .test_enable       (1'b0),
    .row_valid         (row_valid),
    .row_data          (row_data),
    .row_close         (row_close),
    .row_close_error   (row_close_error),
    .stg_rd_valid      (stg_rd_valid),
    .stg_rd_addr       (stg_rd_addr),
    .stg_release       (stg_release),
    .stg_rd_data       (stg_rd_data),
    .stg_rd_data_valid (stg_rd_data_valid),
    .stg_written       (stg_written),
    .stg_chunk_error   (stg_chunk_error),
    .stg_abort         (stg_abort),
    .row_credit        (row_credit),
    .rows_held         (rows_held)
  );

  // ==========================================================================
  // Macro port probes
  // ==========================================================================

  logic        bank_write_enable   [BANKS];
  logic [6:0]  bank_write_address  [BANKS];
  logic [63:0] bank_write_data     [BANKS];
  logic        bank_read_enable    [BANKS];
  logic [6:0]  bank_read_address   [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_probe
    assign bank_write_enable[b]  = dut.gen_bank[b].u_ram.write_enable;
    assign bank_write_address[b] = dut.gen_bank[b].u_ram.write_address;
    assign bank_write_data[b]    = dut.gen_bank[b].u_ram.write_data;
    assign bank_read_enable[b]   = dut.gen_bank[b].u_ram.read_enable;
    assign bank_read_address[b]  = dut.gen_bank[b].u_ram.read_address;
  end

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef struct {
    int           due;
    bit           check;
    int           row;
    logic [511:0] data;
  } read_t;

  read_t        reads [$];
  int           credits_due [$];

  logic [511:0] row_store   [HISTORY];
  int           publish_due [HISTORY];
  bit           chunk_flag  [HISTORY];
  int           published_history [HISTORY];
  int           accepted_history  [HISTORY];

  int  cycle;
  int  errors;
  int  issued;
  int  credits;
  int  published;
  int  released;
  int  landed [BANKS];
  bit  chunk_error_model;
  bit  close_pending;
  int  close_wait;
  int  mode;
  int  row_rate;
  int  read_rate;
  int  release_rate;
  bit  rst_seen;
  bit  early_seen;
  bit  abort_seen;
  bit  reset_busy;
  bit  fresh_after_reset;
  bit  source_waiting;

  int  reads_checked;
  int  reads_unchecked;
  int  releases_accepted;
  int  releases_ignored;
  int  full_ring_hits;
  int  closes_alone;
  int  stray_closes;
  int  chunks_published;
  int  resets_applied;
  int  resets_full;
  int  abort_inputs;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int slot(input int value);
    return (value + HISTORY) % HISTORY;
  endfunction

  function automatic logic [511:0] random_row();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic reset_model();
    reads.delete();
    credits_due.delete();
    issued            = 0;
    credits           = RING_ROWS;
    published         = 0;
    released          = 0;
    chunk_error_model = 1'b0;
    close_pending     = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      landed[b] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      published_history[i] = 0;
      accepted_history[i]  = 0;
      publish_due[i]       = -1;
    end
  endtask

  task automatic pulse_reset(input int offset);
    reset_busy = 1'b1;
    fork
      begin
        #(offset);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join_none
  endtask

  // ==========================================================================
  // Checks on the outputs of one cycle
  // ==========================================================================

  task automatic check_outputs();
    int     expected_held;
    bit     credit_expected;
    read_t  entry;

    // Abort flag copies the early reset stage
    if (stg_abort !== early_seen) begin
      fail($sformatf("stg_abort %0b, early reset stage was %0b", stg_abort, early_seen));
    end

    // Read data and exact latency
    if (reads.size() > 0 && reads[0].due < cycle) begin
      fail($sformatf("read of row %0d was due in cycle %0d and never returned", reads[0].row, reads[0].due));
      void'(reads.pop_front());
    end
    if (reads.size() > 0 && reads[0].due == cycle) begin
      entry = reads.pop_front();
      if (stg_rd_data_valid !== 1'b1) begin
        fail($sformatf("read of row %0d: no data valid after %0d cycles", entry.row, READ_LATENCY));
      end else if (entry.check && stg_rd_data !== entry.data) begin
        fail($sformatf("read of row %0d (address %0d): wrong data", entry.row, entry.row % RING_ROWS));
      end else if (entry.check) begin
        reads_checked++;
      end else begin
        reads_unchecked++;
      end
    end else if (stg_rd_data_valid !== 1'b0) begin
      fail("data valid without a read");
    end

    // Row credit, three cycles after an accepted release
    credit_expected = (credits_due.size() > 0 && credits_due[0] == cycle);
    if (credit_expected) begin
      void'(credits_due.pop_front());
    end
    if (row_credit !== credit_expected) begin
      fail($sformatf("row_credit %0b, expected %0b", row_credit, credit_expected));
    end
    if (row_credit === 1'b1) begin
      credits++;
    end
    if (credits > RING_ROWS) begin
      fail("more credits than ring rows");
    end

    // Publication: a row counts two cycles after it was issued, the last
    // row of a chunk two cycles after its close
    while (published < issued && publish_due[published % HISTORY] >= 0
           && publish_due[published % HISTORY] <= cycle) begin
      published++;
      if (published % RING_ROWS == 0) begin
        chunk_error_model = chunk_flag[(published / RING_ROWS - 1) % HISTORY];
        chunks_published++;
      end
    end
    if (stg_written !== 8'(published)) begin
      fail($sformatf("stg_written %0d, expected %0d", stg_written, published % 256));
    end
    if (stg_chunk_error !== chunk_error_model) begin
      fail($sformatf("stg_chunk_error %0b, expected %0b", stg_chunk_error, chunk_error_model));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (published > landed[b]) begin
        fail($sformatf("row %0d published before its write landed in bank %0d", published - 1, b));
      end
    end

    // Status lags the counts by one cycle, and the release count by three
    published_history[slot(cycle)] = published;
    expected_held = published_history[slot(cycle - 1)] - accepted_history[slot(cycle - 3)];
    if (rows_held !== 8'(expected_held)) begin
      fail($sformatf("rows_held %0d, expected %0d", rows_held, expected_held));
    end
  endtask

  // ==========================================================================
  // Macro ports of one cycle
  // ==========================================================================

  task automatic check_macros();
    int row;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_write_enable[b] === 1'b1) begin
        row = landed[b];
        if (row >= issued) begin
          fail($sformatf("bank %0d writes a row that was never issued", b));
        end else if (bank_write_address[b] !== 7'(row % RING_ROWS)) begin
          fail($sformatf("bank %0d writes row %0d at address %0d", b, row, bank_write_address[b]));
        end else if (bank_write_data[b] !== row_store[row % HISTORY][64*b +: 64]) begin
          fail($sformatf("bank %0d writes wrong data for row %0d", b, row));
        end
        landed[b]++;
      end
      if (bank_write_enable[b] === 1'b1 && bank_read_enable[b] === 1'b1
          && bank_write_address[b] === bank_read_address[b]) begin
        fail($sformatf("bank %0d reads and writes address %0d on one edge", b, bank_read_address[b]));
      end
    end
  endtask

  // ==========================================================================
  // Row source, as the format decoder drives it
  // ==========================================================================

  // A close that follows no row 127 must change nothing
  task automatic stray_close();
    if ($urandom_range(299) == 0) begin
      row_close       = 1'b1;
      row_close_error = 1'($urandom);
      stray_closes++;
    end
  endtask

  task automatic drive_rows();
    row_valid       = 1'b0;
    row_close       = 1'b0;
    row_close_error = 1'b0;
    source_waiting  = 1'b0;

    if (rst_seen) begin
      return;
    end

    if (close_pending) begin
      if (close_wait == 0) begin
        row_close       = 1'b1;
        row_close_error = chunk_flag[(issued / RING_ROWS - 1) % HISTORY];
        publish_due[(issued - 1) % HISTORY] = cycle + PUBLISH_LATENCY;
        close_pending   = 1'b0;
        closes_alone++;
      end else begin
        close_wait--;
      end
      return;
    end

    if (int'($urandom_range(99)) >= row_rate && !fresh_after_reset) begin
      stray_close();
      return;
    end

    // Credits seen in this cycle may be spent at once
    if (credits == 0) begin
      source_waiting = 1'b1;
      stray_close();
      return;
    end

    row_valid                  = 1'b1;
    row_data                   = random_row();
    row_store[issued % HISTORY] = row_data;
    credits--;

    if (issued % RING_ROWS == RING_ROWS - 1) begin
      chunk_flag[(issued / RING_ROWS) % HISTORY] = ($urandom_range(3) == 0);
      if ($urandom_range(1) == 0) begin
        row_close       = 1'b1;
        row_close_error = chunk_flag[(issued / RING_ROWS) % HISTORY];
        publish_due[issued % HISTORY] = cycle + PUBLISH_LATENCY;
      end else begin
        publish_due[issued % HISTORY] = -1;
        close_pending = 1'b1;
        close_wait    = $urandom_range(6);
      end
    end else begin
      publish_due[issued % HISTORY] = cycle + PUBLISH_LATENCY;
      stray_close();
    end
    issued++;
  endtask

  // ==========================================================================
  // Read port, as the reduction engine drives it
  // ==========================================================================

  task automatic present_read(input int row, input bit check);
    read_t entry;
    stg_rd_valid = 1'b1;
    stg_rd_addr  = 7'(row % RING_ROWS);
    entry.due    = cycle + READ_LATENCY;
    entry.check  = check;
    entry.row    = row;
    entry.data   = check ? row_store[row % HISTORY] : '0;
    reads.push_back(entry);
  endtask

  task automatic present_release();
    stg_release = 1'b1;
    if (published > released) begin
      released++;
      releases_accepted++;
      credits_due.push_back(cycle + CREDIT_LATENCY);
    end else begin
      releases_ignored++;
    end
  endtask

  task automatic drive_engine();
    int held;
    int row;

    stg_rd_valid = 1'b0;
    stg_rd_addr  = 7'($urandom);
    stg_release  = 1'b0;

    // Ignored while the abort flag is high
    if (abort_seen) begin
      stg_rd_valid = ($urandom_range(1) == 0);
      stg_release  = ($urandom_range(1) == 0);
      if (stg_rd_valid || stg_release) begin
        abort_inputs++;
      end
      accepted_history[slot(cycle)] = released;
      return;
    end

    held = published - released;

    // First cycle after a reset: a read outside the window and a release
    // with nothing held
    if (fresh_after_reset) begin
      present_read($urandom_range(RING_ROWS - 1), 1'b0);
      present_release();
      accepted_history[slot(cycle)] = released;
      return;
    end

    case (mode)
      MODE_FULL: begin
        if (held == RING_ROWS && int'($urandom_range(99)) < 70) begin
          if (credits == 0 && source_waiting) begin
            full_ring_hits++;
          end
          present_read(released, 1'b1);
          present_release();
        end else if (held > 0 && $urandom_range(3) == 0) begin
          present_read(released + int'($urandom_range(held - 1)), 1'b1);
        end
      end

      MODE_STREAM: begin
        if (held > 0) begin
          present_read(released, 1'b1);
          present_release();
        end
      end

      default: begin
        if (held > 0 && int'($urandom_range(99)) < read_rate) begin
          if ($urandom_range(3) == 0) begin
            row = released;
          end else if ($urandom_range(3) == 0) begin
            row = published - 1;
          end else begin
            row = released + int'($urandom_range(held - 1));
          end
          present_read(row, 1'b1);
        end
        if (int'($urandom_range(99)) < release_rate) begin
          present_release();
        end else if (held == 0 && $urandom_range(7) == 0) begin
          present_release();
        end
      end
    endcase

    accepted_history[slot(cycle)] = released;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic choose_mode();
    case ($urandom_range(3))
      0:       mode = MODE_FULL;
      1:       mode = MODE_STREAM;
      default: mode = MODE_RANDOM;
    endcase
    row_rate     = (mode == MODE_RANDOM) ? 30 + int'($urandom_range(70)) : 100;
    read_rate    = 20 + int'($urandom_range(80));
    release_rate = 10 + int'($urandom_range(60));
  endtask

  initial begin
    bit rst_previous;
    bit early_previous;

    errors = 0;
    cycle  = 0;
    reset_model();
    mode = MODE_FULL;
    row_rate = 100;
    reset_busy = 1'b0;

    #(RESET_LENGTH + 300);
    rst_n = 1'b1;

    rst_previous   = 1'b1;
    early_previous = 1'b1;

    repeat (CYCLES) begin
      @(posedge clk);
      cycle++;
      #100;

      rst_seen   = (rst === 1'b1);
      early_seen = early_previous;
      abort_seen = (stg_abort === 1'b1);

      // The reset acted at the edge that ended the previous cycle
      if (rst_previous) begin
        reset_model();
      end
      fresh_after_reset = rst_previous && !rst_seen;
      if (fresh_after_reset) begin
        reset_busy = 1'b0;
      end

      check_outputs();
      check_macros();

      if (cycle % PHASE_LENGTH == 0 && cycle < CYCLES - 10000) begin
        choose_mode();
      end

      // Resets in mid-traffic, several of them with the ring full
      if (!reset_busy && cycle > 2000 && cycle < CYCLES - 20000) begin
        if ($urandom_range(19999) == 0
            || (mode == MODE_FULL && published - released == RING_ROWS && $urandom_range(2999) == 0)) begin
          resets_applied++;
          if (published - released == RING_ROWS) begin
            resets_full++;
          end
          pulse_reset(1 + int'($urandom_range(998)));
        end
      end

      // Drain before the end
      if (cycle == CYCLES - 10000) begin
        mode         = MODE_RANDOM;
        row_rate     = 0;
        read_rate    = 50;
        release_rate = 100;
      end

      drive_rows();
      drive_engine();

      rst_previous   = rst_seen;
      early_previous = (rst_early === 1'b1);
    end

    // Everything released, every credit back
    if (published != issued || released != published) begin
      fail($sformatf("not drained: issued %0d, published %0d, released %0d", issued, published, released));
    end
    if (credits != RING_ROWS) begin
      fail($sformatf("%0d credits after the drain, expected %0d", credits, RING_ROWS));
    end

    $display("reads checked      %0d", reads_checked);
    $display("reads unchecked    %0d", reads_unchecked);
    $display("releases accepted  %0d", releases_accepted);
    $display("releases ignored   %0d", releases_ignored);
    $display("full-ring hits     %0d", full_ring_hits);
    $display("closes alone       %0d", closes_alone);
    $display("stray closes       %0d", stray_closes);
    $display("chunks published   %0d", chunks_published);
    $display("resets applied     %0d", resets_applied);
    $display("resets, ring full  %0d", resets_full);
    $display("inputs in abort    %0d", abort_inputs);
    if (errors == 0 && full_ring_hits > 0 && reads_checked > 0) begin
      $display("PASS staging_banks_tb");
    end else begin
      $display("FAIL staging_banks_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
