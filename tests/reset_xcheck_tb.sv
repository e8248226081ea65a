// ============================================================================
// reset_xcheck_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CLK_HALF    = 0.5;
  localparam real REG_HALF    = 5.0;
  localparam real DRIVE_DELAY = 0.1;
  localparam int  IDLE_CYCLES = 200;
  localparam int  REG_TIMEOUT = 40;
  localparam int  CLK_TIMEOUT = 2000;
  localparam int  READ_CYCLES = 5;
  localparam int  ROWS        = 128;

  // The first reg_clk rise at 2.2 ns keeps both reset edges and every reg_clk
  // edge away from clk edges, and puts exactly 4 reg_clk rises in the reset.
  localparam real REG_PHASE   = 2.2;
  localparam real RESET_NS    = 40.0;

  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH    = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL    = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h10;
  localparam logic [7:0]  ADDRESS_CHUNKS_IN  = 8'h11;
  localparam logic [7:0]  ADDRESS_CHUNKS_OUT = 8'h14;
  localparam logic [31:0] ID_VALUE           = 32'h464C_5044;
  localparam logic [15:0] ONE_BF16           = 16'h3F80;

  // ==========================================================================
  // Clocks and idle inputs
  // ==========================================================================

  logic         clk               = 1'b0;
  logic         reg_clk           = 1'b0;
  logic         rst_n             = 1'b0;
  logic         reg_rst_n         = 1'b0;

  logic         ing_valid         = 1'b0;
  logic [511:0] ing_data          = '0;
  logic         ing_last          = 1'b0;
  logic [4:0]   ing_empty         = '0;
  logic         ing_chunk_start   = 1'b0;
  logic         ing_chunk_last    = 1'b0;
  logic         egr_ready         = 1'b1;
  logic         res_valid         = 1'b0;
  logic [511:0] res_data          = '0;
  logic         res_last          = 1'b0;
  logic         stg_rd_valid      = 1'b0;
  logic [6:0]   stg_rd_addr       = '0;
  logic         stg_release       = 1'b0;
  logic         reg_req           = 1'b0;
  logic         reg_write         = 1'b0;
  logic [7:0]   reg_addr          = '0;
  logic [31:0]  reg_wdata         = '0;
  logic         scan_en           = 1'b0;
  logic         test_mode         = 1'b0;
  logic [23:0]  scan_in           = '0;

  wire          ing_ready;
  wire          egr_valid;
  wire  [511:0] egr_data;
  wire          egr_last;
  wire  [4:0]   egr_empty;
  wire          egr_chunk_start;
  wire          egr_chunk_last;
  wire          egr_abort;
  wire          res_ready;
  wire  [511:0] stg_rd_data;
  wire          stg_rd_data_valid;
  wire  [7:0]   stg_written;
  wire          stg_chunk_error;
  wire          stg_abort;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [23:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF);
      reg_clk = 1'b0;
      #(REG_HALF);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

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
  // Unknown check
  // ==========================================================================

  string phase          = "reset";
  bit    checking       = 1'b0;
  int    checked_cycles = 0;
  int    unknowns       = 0;
  int    errors         = 0;

  task automatic fail(input string message);
    errors++;
    $display("reset_xcheck: error at %0.3f ns (%s): %s", $realtime, phase, message);
  endtask

  task automatic check_known(input string name, input logic [7:0] value, input int width);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        if (width == 1) begin
          $display("reset_xcheck: unknown at %0.3f ns (%s): %s = %b", $realtime, phase, name, value[0]);
        end else begin
          $display("reset_xcheck: unknown at %0.3f ns (%s): %s = %b", $realtime, phase, name, value);
        end
      end
    end
  endtask

  // Outputs change just after the rising edge, so they are read at the
  // falling edge of clk, which also covers reg_ack on the slower clock
  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      check_known("ing_ready",         ing_ready,         1);
      check_known("egr_valid",         egr_valid,         1);
      check_known("egr_last",          egr_last,          1);
      check_known("egr_chunk_start",   egr_chunk_start,   1);
      check_known("egr_chunk_last",    egr_chunk_last,    1);
      check_known("egr_abort",         egr_abort,         1);
      check_known("res_ready",         res_ready,         1);
      check_known("stg_rd_data_valid", stg_rd_data_valid, 1);
      check_known("stg_written",       stg_written,       8);
      check_known("stg_chunk_error",   stg_chunk_error,   1);
      check_known("stg_abort",         stg_abort,         1);
      check_known("reg_ack",           reg_ack,           1);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input logic write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;

    waited    = 0;
    read_data = 'x;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT);
    if (reg_ack === 1'b1) begin
      read_data = reg_rdata;
    end else begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for address 0x%02h", REG_TIMEOUT, address));
    end

    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    @(posedge reg_clk);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;

    register_access(1'b0, address, '0, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h", address, value, expected));
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  // A beat transfers at the rising edge after a falling edge that sees ready
  task automatic ingress_beat(input logic [511:0] data, input logic [4:0] empty,
                              input logic chunk_start, input logic chunk_last);
    int waited;

    ing_valid       = 1'b1;
    ing_data        = data;
    ing_last        = 1'b1;
    ing_empty       = empty;
    ing_chunk_start = chunk_start;
    ing_chunk_last  = chunk_last;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (ing_ready !== 1'b1 && waited < CLK_TIMEOUT);
    if (ing_ready !== 1'b1) begin
      fail("ing_ready never rose");
    end

    wait_clk(1);
    ing_valid       = 1'b0;
    ing_data        = '0;
    ing_last        = 1'b0;
    ing_empty       = '0;
    ing_chunk_start = 1'b0;
    ing_chunk_last  = 1'b0;
  endtask

  task automatic result_row(input logic [511:0] data, input logic last);
    int waited;

    res_valid = 1'b1;
    res_data  = data;
    res_last  = last;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (res_ready !== 1'b1 && waited < CLK_TIMEOUT);
    if (res_ready !== 1'b1) begin
      fail("res_ready never rose");
    end

    wait_clk(1);
    res_valid = 1'b0;
    res_data  = '0;
    res_last  = 1'b0;
  endtask

  // Egress beats, counted at the falling edge with egr_ready held high
  int egress_beats       = 0;
  int egress_chunks_seen = 0;

  always @(negedge clk) begin
    if (checking && egr_valid === 1'b1 && egr_ready) begin
      egress_beats++;
      if (egr_last === 1'b1 && egr_chunk_last === 1'b1) begin
        egress_chunks_seen++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic idle(input string name, input int cycles);
    phase = name;
    wait_clk(cycles);
  endtask

  task automatic register_traffic();
    logic [31:0] value;

    phase = "register access";
    register_access(1'b1, ADDRESS_SCRATCH, 32'hA5A5_5A5A, value);
    register_expect(ADDRESS_SCRATCH, 32'hA5A5_5A5A);
    register_expect(ADDRESS_ID, ID_VALUE);
    register_expect(ADDRESS_CONTROL, 32'h0000_0040);
    register_access(1'b1, ADDRESS_CONTROL, 32'h0000_0040, value);
    register_expect(ADDRESS_STATUS, 32'h0000_0000);
  endtask

  // One packet holds a whole chunk: a bitmap row with one value in lane 0,
  // then a zero run of 127 rows
  task automatic packet_traffic();
    logic [511:0] beat;
    logic [511:0] row;
    int           waited;

    phase = "ingress packet";
    beat = '0;
    beat[0*16 +: 16] = 16'h0001;
    beat[1*16 +: 16] = 16'h0000;
    beat[2*16 +: 16] = ONE_BF16;
    beat[3*16 +: 16] = 16'h0000;
    beat[4*16 +: 16] = 16'h0000;
    beat[5*16 +: 16] = 16'(ROWS - 1);
    wait_clk(1);
    ingress_beat(beat, 5'd26, 1'b1, 1'b1);

    waited = 0;
    while (stg_written !== 8'(ROWS) && waited < CLK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (stg_written !== 8'(ROWS)) begin
      fail($sformatf("stg_written reads %b, expected %0d", stg_written, ROWS));
    end
    if (stg_chunk_error !== 1'b0) begin
      fail("stg_chunk_error set on a well-formed chunk");
    end

    phase = "staging read";
    wait_clk(1);
    stg_rd_valid = 1'b1;
    stg_rd_addr  = '0;
    wait_clk(1);
    stg_rd_valid = 1'b0;
    repeat (READ_CYCLES - 1) @(negedge clk);
    @(negedge clk);
    if (stg_rd_data_valid !== 1'b1) begin
      fail($sformatf("stg_rd_data_valid not high %0d cycles after the read", READ_CYCLES));
    end else if (stg_rd_data[15:0] !== ONE_BF16 || stg_rd_data[511:16] !== '0) begin
      fail("row 0 read back wrong");
    end

    wait_clk(1);
    stg_release = 1'b1;
    wait_clk(ROWS);
    stg_release = 1'b0;

    phase = "result chunk";
    for (int r = 0; r < ROWS; r++) begin
      row = '0;
      if (r == 0) begin
        row[15:0] = ONE_BF16;
      end
      result_row(row, r == ROWS - 1);
    end

    waited = 0;
    while (egress_chunks_seen == 0 && waited < CLK_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (egress_chunks_seen == 0) begin
      fail("no egress beat with egr_last and egr_chunk_last");
    end
    wait_clk(1);

    phase = "counters";
    register_expect(ADDRESS_CHUNKS_IN, 32'd1);
    register_expect(ADDRESS_CHUNKS_OUT, 32'd1);
  endtask

  initial begin
    #(RESET_NS);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;

    idle("idle after reset", IDLE_CYCLES);
    register_traffic();
    idle("idle after register access", IDLE_CYCLES);
    packet_traffic();
    idle("idle after traffic", IDLE_CYCLES);
    checking = 1'b0;

    $display("reset_xcheck: %0d clk cycles checked, %0d egress beats, %0d unknown values, %0d errors",
             checked_cycles, egress_beats, unknowns, errors);
    if (unknowns == 0 && errors == 0 && checked_cycles > 3 * IDLE_CYCLES) begin
      $display("reset_xcheck: PASS");
    end else begin
      $display("reset_xcheck: FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000.0);
    $display("reset_xcheck: FAIL watchdog at %0.3f ns (%s)", $realtime, phase);
    $finish;
  end

endmodule
