// ============================================================================
// scatter_network_tb.sv
// Unit testbench of the scatter network
// ============================================================================

`timescale 1ns / 1ps

module scatter_network_tb;

  parameter int LANES = 32;

  localparam int LATENCY = 2;

  // ==========================================================================
  // Bench types
  // ==========================================================================

  class Beat;
    bit                 valid;
    bit                 first;
    bit                 last;
    bit [31:0]          mask;
    bit [32*5-1:0]      select;
    bit [LANES*16-1:0]  values;
    bit                 close;
    bit                 close_error;
  endclass

  class Outcome;
    bit         valid;
    bit [511:0] data;
    bit         close;
    bit         close_error;
  endclass

  // ==========================================================================
  // Clock and device
  // ==========================================================================

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic                 rst;
  logic                 dec_valid;
  logic                 dec_first;
  logic                 dec_last;
  logic [31:0]          dec_mask;
  logic [32*5-1:0]      dec_select;
  logic [LANES*16-1:0]  dec_values;
  logic                 dec_close;
  logic                 dec_close_error;
  logic                 row_valid;
  logic [511:0]         row_data;
  logic                 row_close;
  logic                 row_close_error;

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

  Beat        beats [$];
  Outcome     pending [$];
  bit [511:0] assembled;
  int         cycle;
  int         errors;
  int         rows_seen;
  int         closes_seen;
  int         split_rows;
  int         seed;

  function automatic void fail(string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic bit [LANES*16-1:0] random_values();
    bit [LANES*16-1:0] values;
    for (int i = 0; i < LANES; i++) begin
      values[16*i +: 16] = 16'($urandom());
    end
    return values;
  endfunction

  function automatic Beat idle_beat(bit close);
    Beat b;
    b             = new();
    b.valid       = 1'b0;
    b.first       = 1'($urandom());
    b.last        = 1'($urandom());
    b.mask        = $urandom();
    for (int j = 0; j < 32; j++) begin
      b.select[5*j +: 5] = 5'($urandom());
    end
    b.values      = random_values();
    b.close       = close;
    b.close_error = 1'($urandom());
    return b;
  endfunction

  // ==========================================================================
  // Row to passes
  // ==========================================================================

  // The values of a row are split after value `split`: lanes holding values
  // below it go in the first pass, the rest in the second with their
  // indices moved down. Fields outside the written lanes carry noise.
  function automatic void add_row(bit [31:0] mask, int split, bit close, bit close_error, int gap_percent);
    bit [15:0] packed_values [32];
    int        prefix [32];
    int        count;
    int        passes;
    int        low;
    int        high;
    Beat       b;

    count = 0;
    for (int j = 0; j < 32; j++) begin
      prefix[j]            = count;
      packed_values[j]     = 16'($urandom());
      count               += int'(mask[j]);
    end
    passes = (split > 0 && split < count) ? 2 : 1;
    if (passes == 2) begin
      split_rows++;
    end

    for (int p = 0; p < passes; p++) begin
      low  = (p == 0) ? 0 : split;
      high = (passes == 1) ? count : (p == 0 ? split : count);
      b        = idle_beat(1'b0);
      b.valid  = 1'b1;
      b.first  = (p == 0);
      b.last   = (p == passes - 1);
      b.mask   = '0;
      for (int j = 0; j < 32; j++) begin
        if (mask[j] && prefix[j] >= low && prefix[j] < high) begin
          b.mask[j]          = 1'b1;
          b.select[5*j +: 5] = 5'(prefix[j] - low);
        end
      end
      for (int i = 0; i < LANES; i++) begin
        if (low + i < high) begin
          b.values[16*i +: 16] = packed_values[low + i];
        end
      end
      b.close       = b.last & close;
      b.close_error = b.last ? close_error : 1'($urandom());
      beats.push_back(b);
      if (p == 0 && passes == 2 && $urandom_range(99) < gap_percent) begin
        beats.push_back(idle_beat(1'b0));
      end
    end
  endfunction

  function automatic bit [31:0] random_mask(int percent);
    bit [31:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[j] = ($urandom_range(99) < percent);
    end
    return mask;
  endfunction

  // Rows above LANES values must split at LANES; others split at random
  // now and then, which exercises the merge at every lane count
  function automatic void add_random_rows(int count, int dense_percent, int split_percent,
                                          int gap_percent, int idle_percent);
    bit [31:0] mask;
    int        values;
    int        split;
    for (int r = 0; r < count; r++) begin
      if ($urandom_range(99) < dense_percent) begin
        mask = '1;
      end else begin
        mask = random_mask($urandom_range(10) * 10);
      end
      values = $countones(mask);
      split  = 0;
      if (values > LANES) begin
        split = LANES;
      end else if (values > 1 && $urandom_range(99) < split_percent) begin
        split = $urandom_range(values - 1, 1);
      end
      add_row(mask, split, $urandom_range(99) < 5, 1'($urandom()), gap_percent);
      while ($urandom_range(99) < idle_percent) begin
        beats.push_back(idle_beat($urandom_range(99) < 10));
      end
    end
  endfunction

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  function automatic void check(Outcome want);
    if (row_valid !== want.valid) begin
      fail($sformatf("row_valid %0b, want %0b", row_valid, want.valid));
    end else if (want.valid) begin
      rows_seen++;
      if (row_data !== want.data) begin
        fail($sformatf("row data\n  got  %h\n  want %h", row_data, want.data));
      end
    end
    if (row_close !== want.close || row_close_error !== want.close_error) begin
      fail($sformatf("close %0b error %0b, want %0b %0b", row_close, row_close_error, want.close, want.close_error));
    end
    if (want.close) begin
      closes_seen++;
    end
  endfunction

  task automatic step();
    Beat    b;
    Outcome want;
    bit [511:0] written;

    @(negedge clk);
    cycle++;
    if (!rst && pending.size() >= LATENCY) begin
      check(pending.pop_front());
    end

    if (beats.size() > 0 && !rst) begin
      b = beats.pop_front();
    end else begin
      b = idle_beat(1'b0);
    end

    dec_valid       = b.valid;
    dec_first       = b.first;
    dec_last        = b.last;
    dec_mask        = b.mask;
    dec_select      = b.select;
    dec_values      = b.values;
    dec_close       = b.close;
    dec_close_error = b.close_error;

    // Expected outputs of this beat
    want = new();
    if (b.valid) begin
      written = '0;
      for (int j = 0; j < 32; j++) begin
        if (b.mask[j]) begin
          written[16*j +: 16] = b.values[16*int'(b.select[5*j +: 5]) +: 16];
        end
      end
      assembled = b.first ? written : (assembled | written);
    end
    want.valid       = b.valid & b.last;
    want.data        = assembled;
    want.close       = b.close;
    want.close_error = b.close & b.close_error;
    if (!rst) begin
      pending.push_back(want);
    end
  endtask

  task automatic drain(string name);
    while (beats.size() > 0) begin
      step();
    end
    repeat (LATENCY + 2) step();
    $display("%-24s cycle %6d  rows %6d  closes %5d  split %5d  errors %0d",
             name, cycle, rows_seen, closes_seen, split_rows, errors);
  endtask

  task automatic apply_reset(int length);
    Outcome nothing;
    rst = 1'b1;
    repeat (length) step();
    rst = 1'b0;
    pending.delete();
    beats.delete();
    // The two cycles after reset expect nothing
    for (int i = 0; i < LATENCY - 1; i++) begin
      nothing = new();
      pending.push_back(nothing);
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("scatter_network_tb LANES %0d seed %0d", LANES, seed);
    cycle  = 0;
    errors = 0;
    apply_reset(3);

    // Back-to-back rows at densities from 0 to 1
    add_random_rows(2000, 2, 0, 0, 0);
    drain("random rows");

    // Dense rows, split at LANES below 32 lanes
    add_random_rows(500, 100, 0, 0, 0);
    drain("dense rows");

    // Split rows, with idle cycles between the passes
    add_random_rows(2000, 10, 60, 20, 0);
    drain("split rows");

    // Every lane taking its highest legal value
    for (int r = 0; r < 50; r++) begin
      add_row('1, (LANES < 32) ? LANES : 0, 1'b0, 1'b0, 0);
      add_row(32'h8000_0000 | random_mask(50), 0, 1'b1, 1'b1, 0);
    end
    drain("highest values");

    // Closes alone and with rows, and idle noise
    add_random_rows(2000, 5, 20, 10, 30);
    drain("closes and idle beats");

    // Reset in mid-row
    add_random_rows(300, 50, 40, 10, 10);
    repeat (200 + $urandom_range(50)) step();
    apply_reset(2);
    add_random_rows(500, 10, 30, 10, 10);
    drain("reset in mid-traffic");

    if (errors == 0 && rows_seen > 0) begin
      $display("PASS scatter_network_tb LANES %0d: %0d rows, %0d closes, %0d split",
               LANES, rows_seen, closes_seen, split_rows);
    end else begin
      $display("FAIL scatter_network_tb LANES %0d: %0d errors", LANES, errors);
    end
    $finish;
  end

endmodule
