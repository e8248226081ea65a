// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS      = 24;
  localparam int  PATTERN     = 128;
  localparam int  MAX_CYCLES  = 4096;
  localparam int  MIN_COMPARE = 32;
  localparam real HALF        = 5.0;

  // ==========================================================================
  // Shift mode inputs
  // ==========================================================================

  logic               clk       = 1'b0;
  logic               rst_n     = 1'b1;
  logic               reg_rst_n = 1'b1;
  logic               scan_en   = 1'b1;
  logic               test_mode = 1'b1;
  logic [CHAINS-1:0]  scan_in   = '0;
  wire  [CHAINS-1:0]  scan_out;

  always #(HALF) clk = ~clk;

  // Functional inputs idle, outputs open
  flumendosa dut (
    .clk             (clk),
    .reg_clk         (clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .ing_valid       (1'b0),
    .ing_data        (512'd0),
    .ing_last        (1'b0),
    .ing_empty       (5'd0),
    .ing_chunk_start (1'b0),
    .ing_chunk_last  (1'b0),
    .ing_ready       (),
    .egr_valid       (),
    .egr_data        (),
    .egr_last        (),
    .egr_empty       (),
    .egr_chunk_start (),
    .egr_chunk_last  (),
    .egr_abort       (),
    .egr_ready       (1'b1),
    .res_valid       (1'b0),
    .res_data        (512'd0),
    .res_last        (1'b0),
    .res_ready       (),
    .stg_rd_valid    (1'b0),
    .stg_rd_addr     (7'd0),
    .stg_release     (1'b0),
    .stg_rd_data     (),
    .stg_rd_data_valid (),
    .stg_written     (),
    .stg_chunk_error (),
    .stg_abort       (),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (),
    .reg_rdata       (),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================

  int                  length [CHAINS];
  logic [MAX_CYCLES:0] in_bits [CHAINS];
  logic [MAX_CYCLES:0] out_bits [CHAINS];
  logic [31:0]         state [CHAINS];
  int                  cycles;
  int                  errors = 0;

  // Each chain gets its own pseudo-random stream, so a swap and a chain of
  // the wrong length both show as mismatches
  function automatic logic next_bit(input int chain);
    logic [31:0] value;

    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[31];
  endfunction

  // Polarity of a chain, taken from the first compared bit
  function automatic logic polarity_of(input int chain, input int source, input int depth);
    return out_bits[chain][depth] ^ in_bits[source][1];
  endfunction

  // Mismatches of scan_out[chain] against scan_in[source] delayed by depth
  // cycles, in that polarity
  function automatic int mismatches(input int chain, input int source, input int depth);
    logic polarity;
    int   count;

    polarity = polarity_of(chain, source, depth);
    if ($isunknown(polarity)) begin
      return cycles - depth + 1;
    end
    count = 0;
    for (int k = depth; k <= cycles; k++) begin
      if (out_bits[chain][k] !== (in_bits[source][k-depth+1] ^ polarity)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic diagnose(input int chain);
    bit found;

    found = 0;
    for (int source = 0; source < CHAINS && !found; source++) begin
      for (int depth = 1; depth <= cycles - MIN_COMPARE && !found; depth++) begin
        if (mismatches(chain, source, depth) == 0) begin
          found = 1;
          $display("scan_shift: chain %0d carries scan_in[%0d] after %0d cycles, expected scan_in[%0d] after %0d",
                   chain, source, depth, chain, length[chain]);
        end
      end
    end
    if (!found) begin
      $display("scan_shift: chain %0d carries no scan_in pattern within %0d cycles (broken, stuck, unknown or longer)",
               chain, cycles - MIN_COMPARE);
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    string lengths_file;
    int    longest;
    int    count;
    int    inverted;
    logic  polarity;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan_shift: FAIL no +lengths file");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    $readmemh(lengths_file, length);

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] > MAX_CYCLES - PATTERN) begin
        $display("scan_shift: FAIL chain %0d has length %0d", c, length[c]);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
      state[c] = 32'h2545_F491 ^ (32'h9E37_79B9 * (c + 1));
    end
    cycles = longest + PATTERN;

    // Bit k is applied before rising edge k and read back after it
    for (int k = 1; k <= cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        in_bits[c][k] = next_bit(c);
        scan_in[c]    = in_bits[c][k];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        out_bits[c][k] = scan_out[c];
      end
    end

    inverted = 0;
    for (int c = 0; c < CHAINS; c++) begin
      count    = mismatches(c, c, length[c]);
      polarity = polarity_of(c, c, length[c]);
      if (count == 0) begin
        inverted += polarity;
        $display("scan_shift: chain %2d  %4d flops  %4d bits  %s", c, length[c],
                 cycles - length[c] + 1, polarity ? "inverted" : "true");
      end else begin
        errors++;
        $display("scan_shift: chain %2d  %4d flops  %4d of %0d bits wrong", c, length[c], count,
                 cycles - length[c] + 1);
        diagnose(c);
      end
    end

    $display("scan_shift: %0d chains, %0d shift cycles, %0d inverted, %0d failed",
             CHAINS, cycles, inverted, errors);
    if (errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
