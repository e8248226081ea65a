// ============================================================================
// reg_port_tb.sv
// Unit testbench for the register port and its crossings
// ============================================================================

`timescale 1ps/1ps

module reg_port_tb;

  localparam int RANDOM_ACCESSES = 6000;
  localparam int RESET_LENGTH    = 40000;
  localparam int SAMPLE_DELAY    = 200;
  localparam int ACK_TIMEOUT     = 400;
  localparam int OFFSET_FIRST    = -50;
  localparam int OFFSET_LAST     = 150;
  localparam int QUIET_TIME      = 200000;

  localparam int RESET_CORE = 0;
  localparam int RESET_REG  = 1;
  localparam int RESET_BOTH = 2;

  localparam logic [31:0] ID_VALUE = 32'h464C_5044;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================

  // reg_clk runs at 10.003 ns, so its phase against clk walks through the
  // whole clk period during the test.
  logic clk;
  logic reg_clk;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #500 clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #2300;
    forever begin
      #5001 reg_clk = 1'b1;
      #5002 reg_clk = 1'b0;
    end
  end

  logic rst;
  logic reg_rst;
  logic reg_rst_early;
  logic reg_sees_core_rst;
  logic core_sees_reg_rst;
  logic unused_early [4];

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst_early     (unused_early[0]),
    .rst           (rst)
  );

  reset_sync u_reg_reset (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .rst_early     (reg_rst_early),
    .rst           (reg_rst)
  );

  reset_sync u_reg_sees_core (
    .clk           (reg_clk),
    .reset_n_async (rst_n),
    .rst_early     (unused_early[2]),
    .rst           (reg_sees_core_rst)
  );

  reset_sync u_core_sees_reg (
    .clk           (clk),
    .reset_n_async (reg_rst_n),
    .rst_early     (unused_early[3]),
    .rst           (core_sees_reg_rst)
  );

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        chunk_done = 1'b0;
  logic        chunk_error = 1'b0;
  logic        packet_dropped = 1'b0;
  logic        chunk_sent = 1'b0;
  logic [7:0]  rows_held = '0;
  logic        chunk_open = 1'b0;
  logic        packet_open = 1'b0;
  logic [6:0]  egress_limit;

  reg_port dut (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_rst_early     (reg_rst_early),
    .reg_rst           (reg_rst),
    .reg_sees_core_rst (reg_sees_core_rst),
    .clk               (clk),
    .rst               (rst),
    .core_sees_reg_rst (core_sees_reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .chunk_done        (chunk_done),
    .chunk_error       (chunk_error),
    .packet_dropped    (packet_dropped),
    .chunk_sent        (chunk_sent),
    .rows_held         (rows_held),
    .chunk_open        (chunk_open),
    .packet_open       (packet_open),
    .egress_limit      (egress_limit)
  );

  // ==========================================================================
  // Reference state
  // ==========================================================================

  int          errors;
  string       trial_label = "random accesses";
  logic [31:0] model_scratch;
  logic [6:0]  model_control;
  logic [31:0] model_counter [4];

  // Access in flight, as the requester sees it
  bit          access_active;
  bit          access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  int          core_applied;
  int          local_applied;
  logic [31:0] applied_value;
  bit          core_reset_overlap;
  bit          reg_reset_overlap;

  bit          hold_through_reset;
  bit          sees_at_decode;
  longint      last_reset_activity;
  bit          previous_reg_rst;
  bit          previous_core_rst;
  bit          previous_sees;
  bit          current_reg_rst;
  bit          current_core_rst;
  bit          current_sees;

  int          accesses_acked;
  int          accesses_abandoned;
  int          reset_path_completions;
  int          core_applications;
  int          first_after_reg;
  int          first_after_core;
  int          first_after_sees;
  int          trials;
  int          held_requests;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t ps: %s (%s)", $time, message, trial_label);
    end
  endtask

  function automatic bit is_core(input logic [7:0] address);
    return address >= 8'h10 && address <= 8'h15;
  endfunction

  function automatic logic [6:0] sanitized(input logic [6:0] value);
    return (value >= 7'd8 && value <= 7'd64) ? value : 7'd64;
  endfunction

  function automatic logic [31:0] local_value(input logic [7:0] address);
    case (address)
      8'h00:   return ID_VALUE;
      8'h01:   return model_scratch;
      8'h02:   return {25'd0, model_control};
      default: return '0;
    endcase
  endfunction

  function automatic logic [31:0] core_value(input logic [2:0] address);
    case (address)
      3'd0:    return {22'd0, packet_open, chunk_open, rows_held};
      3'd1:    return model_counter[0];
      3'd2:    return model_counter[1];
      3'd3:    return model_counter[2];
      3'd4:    return model_counter[3];
      default: return '0;
    endcase
  endfunction

  // ==========================================================================
  // Core side: event sources, counter model and application monitor
  // ==========================================================================

  initial begin
    bit rst_before;
    rst_before = 1'b1;
    forever begin
      @(posedge clk);
      #100;
      if (rst_before && rst === 1'b0) begin
        chunk_done     = 1'b1;
        chunk_error    = 1'b1;
        packet_dropped = 1'b1;
        chunk_sent     = 1'b1;
      end else begin
        chunk_done     = ($urandom_range(5) == 0);
        chunk_error    = ($urandom_range(9) == 0);
        packet_dropped = ($urandom_range(7) == 0);
        chunk_sent     = ($urandom_range(5) == 0);
      end
      if ($urandom_range(15) == 0) begin
        rows_held   = 8'($urandom_range(128));
        chunk_open  = 1'($urandom);
        packet_open = 1'($urandom);
      end
      rst_before = (rst === 1'b1);
    end
  end

  // Events are counted one edge after they are presented
  bit   clear_pending;
  logic pulse_stage [4] = '{default: 1'b0};

  initial forever begin
    logic [31:0] counters [4];
    logic        pulses [4];
    bit          clear;

    @(posedge clk);

    counters[0] = dut.chunks_in;
    counters[1] = dut.chunk_errors;
    counters[2] = dut.packets_dropped;
    counters[3] = dut.chunks_out;
    pulses      = pulse_stage;
    pulse_stage[0] = (rst === 1'b0) && chunk_done;
    pulse_stage[1] = (rst === 1'b0) && chunk_error;
    pulse_stage[2] = (rst === 1'b0) && packet_dropped;
    pulse_stage[3] = (rst === 1'b0) && chunk_sent;

    if (rst === 1'b0) begin
      for (int i = 0; i < 4; i++) begin
        if (counters[i] !== model_counter[i]) begin
          fail($sformatf("counter %0d is %0d, expected %0d", i, counters[i], model_counter[i]));
          model_counter[i] = counters[i];
        end
      end
    end

    // Application of a core access at this edge. At an edge at which the
    // core reset acts, nothing of the access may take effect.
    if (dut.core_pending === 1'b1 && rst === 1'b0) begin
      core_applications++;
      if (!access_active) begin
        fail("core access applied while no access is outstanding");
      end else begin
        if (core_applied != 0) begin
          fail($sformatf("core access to 0x%02h applied twice", access_address));
        end
        if (dut.core_write !== access_write || dut.core_address !== access_address[2:0]) begin
          fail("core access applied with the wrong address or direction");
        end
        core_applied++;
        applied_value = access_write ? '0 : core_value(access_address[2:0]);
      end
    end

    // A clear takes effect one edge after its application
    clear = clear_pending;
    clear_pending = (dut.core_pending === 1'b1 && rst === 1'b0
                     && dut.core_write === 1'b1 && dut.core_address === 3'd5);

    for (int i = 0; i < 4; i++) begin
      if (rst === 1'b1) begin
        model_counter[i] = '0;
      end else if (clear) begin
        model_counter[i] = 32'(pulses[i]);
      end else begin
        model_counter[i] = model_counter[i] + 32'(pulses[i]);
      end
    end

    // Limit always legal once both resets have been seen
    if (trials > 0 || accesses_acked > 0) begin
      if (egress_limit < 7'd8 || egress_limit > 7'd64) begin
        fail($sformatf("egress_limit %0d out of range", egress_limit));
      end
    end

    // Reset activity seen by the access in flight
    if (rst_n === 1'b0 || rst === 1'b1 || reg_sees_core_rst === 1'b1) begin
      last_reset_activity = longint'($time);
      if (access_active) begin
        core_reset_overlap = 1'b1;
      end
    end
    if (reg_rst_n === 1'b0 || reg_rst === 1'b1 || core_sees_reg_rst === 1'b1) begin
      last_reset_activity = longint'($time);
      if (access_active) begin
        reg_reset_overlap = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Acknowledge masked from the fall of reg_rst_n
  // ==========================================================================

  always @(reg_ack or reg_rst_n) begin
    #1;
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      fail("reg_ack high while reg_rst_n is low");
    end
  end

  // ==========================================================================
  // Register side: local write monitor and register model reset
  // ==========================================================================

  initial forever begin
    @(posedge reg_clk);
    if (reg_rst === 1'b0 && 3'(dut.state) == 3'd1 && dut.access_write === 1'b1
        && (dut.access_address === 8'h01 || dut.access_address === 8'h02)) begin
      if (!access_active) begin
        fail("register write applied while no access is outstanding");
      end else begin
        if (local_applied != 0) begin
          fail($sformatf("register write to 0x%02h applied twice", access_address));
        end
        if (dut.access_address !== access_address) begin
          fail("register write applied at the wrong address");
        end
        local_applied++;
      end
    end
    if (reg_rst === 1'b1) begin
      model_scratch = '0;
      model_control = 7'd64;
    end
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  // Reset levels at the previous sample point
  task automatic sample();
    previous_reg_rst  = current_reg_rst;
    previous_core_rst = current_core_rst;
    previous_sees     = current_sees;
    current_reg_rst   = (reg_rst === 1'b1);
    current_core_rst  = (rst === 1'b1);
    current_sees      = (reg_sees_core_rst === 1'b1);
  endtask

  task automatic reg_cycle();
    @(posedge reg_clk);
    #(SAMPLE_DELAY);
    sample();
    if (reg_ack === 1'b1) begin
      fail("reg_ack without an access waiting");
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      reg_cycle();
    end
  endtask

  task automatic check_ack_data(input int cycles);
    logic [31:0] expected;
    bit          any_reset;

    any_reset = core_reset_overlap || reg_reset_overlap;

    // Register side accesses, and core accesses decoded while the core is
    // seen in reset, end in the second cycle
    if (!is_core(access_address) || sees_at_decode) begin
      if (cycles != 2) begin
        fail($sformatf("access to 0x%02h acknowledged after %0d cycles", access_address, cycles));
      end
    end
    if (is_core(access_address) && sees_at_decode && core_applied != 0) begin
      fail($sformatf("core access to 0x%02h applied while the core is seen in reset", access_address));
    end

    // No handshake left half done
    if (is_core(access_address) && !any_reset) begin
      if (dut.request !== 1'b0 || dut.core_ack_sync !== 1'b0 || dut.core_ack !== 1'b0) begin
        fail($sformatf("core access to 0x%02h acknowledged before the handshake returned to idle", access_address));
      end
    end

    if (is_core(access_address)) begin
      if (core_applied == 0) begin
        if (!any_reset) begin
          fail($sformatf("core access to 0x%02h acknowledged but never applied", access_address));
        end
        if (reg_rdata !== '0) begin
          fail($sformatf("core access to 0x%02h completed in reset with data 0x%08h", access_address, reg_rdata));
        end
        reset_path_completions++;
      end else if (!any_reset || reg_rdata !== '0) begin
        if (reg_rdata !== applied_value) begin
          fail($sformatf("core access to 0x%02h read 0x%08h, expected 0x%08h", access_address, reg_rdata, applied_value));
        end
      end
    end else begin
      expected = access_write ? '0 : local_value(access_address);
      if (reg_rdata !== expected) begin
        fail($sformatf("access to 0x%02h read 0x%08h, expected 0x%08h", access_address, reg_rdata, expected));
      end
      if (access_write && (access_address == 8'h01 || access_address == 8'h02)) begin
        if (local_applied != 1) begin
          fail($sformatf("write to 0x%02h applied %0d times", access_address, local_applied));
        end
      end else if (local_applied != 0) begin
        fail($sformatf("access to 0x%02h wrote a register", access_address));
      end
      if (access_write && access_address == 8'h01) begin
        model_scratch = access_wdata;
      end
      if (access_write && access_address == 8'h02) begin
        model_control = access_wdata[6:0];
      end
    end
  endtask

  // Starts at a sample point at which reg_req has been low for one edge,
  // and returns at the next such point
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    int cycles;

    if (rst_n === 1'b1 && reg_rst_n === 1'b1 && rst === 1'b0 && reg_rst === 1'b0
        && reg_sees_core_rst === 1'b0 && core_sees_reg_rst === 1'b0
        && longint'($time) - last_reset_activity > longint'(QUIET_TIME)) begin
      if (egress_limit !== sanitized(model_control)) begin
        fail($sformatf("egress_limit %0d, CONTROL holds %0d", egress_limit, model_control));
      end
    end

    if (previous_reg_rst && !current_reg_rst) begin
      first_after_reg++;
    end
    if (previous_core_rst && !current_core_rst) begin
      first_after_core++;
    end
    if (previous_sees && !current_sees) begin
      first_after_sees++;
    end

    access_write       = write;
    access_address     = address;
    access_wdata       = wdata;
    core_applied       = 0;
    local_applied      = 0;
    applied_value      = '0;
    core_reset_overlap = 1'b0;
    reg_reset_overlap  = 1'b0;
    access_active      = 1'b1;
    sees_at_decode     = 1'b0;

    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = wdata;

    cycles = 0;
    forever begin
      @(posedge reg_clk);
      #(SAMPLE_DELAY);
      sample();
      cycles++;
      if (cycles == 1) begin
        sees_at_decode = current_sees;
      end

      if (reg_ack === 1'b1) begin
        accesses_acked++;
        check_ack_data(cycles);
        @(posedge reg_clk);
        #(SAMPLE_DELAY);
        sample();
        if (reg_ack === 1'b1) begin
          fail("reg_ack high for more than one cycle");
        end
        reg_req       = 1'b0;
        access_active = 1'b0;
        reg_cycle();
        break;
      end

      // The requester is reset with the register side and gives up. A
      // requester that holds reg_req through the reset is served as a new
      // access once the port leaves reset.
      if (reg_rst === 1'b1) begin
        access_active  = 1'b0;
        accesses_abandoned++;
        if (!reg_reset_overlap) begin
          fail("register reset without a reset seen by the access");
        end
        if (hold_through_reset) begin
          held_requests++;
          while (reg_rst_early === 1'b1) begin
            reg_cycle();
          end
          core_applied       = 0;
          local_applied      = 0;
          applied_value      = '0;
          core_reset_overlap = 1'b0;
          reg_reset_overlap  = 1'b0;
          sees_at_decode     = 1'b0;
          access_active      = 1'b1;
          cycles             = 0;
          continue;
        end else begin
          reg_req = 1'b0;
          while (reg_rst === 1'b1) begin
            reg_cycle();
          end
        end
        break;
      end

      if (cycles > ACK_TIMEOUT) begin
        fail($sformatf("no acknowledge for the access to 0x%02h", address));
        reg_req        = 1'b0;
        access_active  = 1'b0;
        break;
      end
    end
  endtask

  task automatic random_access();
    logic [7:0] address;
    case ($urandom_range(9))
      0, 1, 2: address = 8'h10 + 8'($urandom_range(5));
      3, 4:    address = 8'($urandom_range(2));
      5:       address = 8'h03 + 8'($urandom_range(12));
      default: address = 8'($urandom);
    endcase
    access(1'($urandom), address, $urandom);
  endtask

  task automatic trial_access(input int kind);
    case (kind)
      0:       access(1'b0, 8'h11 + 8'($urandom_range(3)), $urandom);
      1:       access(1'b1, 8'h15, $urandom);
      2:       access(1'b0, 8'h10, $urandom);
      3:       access(1'b1, 8'h01, $urandom);
      4:       access(1'b1, 8'h02, 32'($urandom_range(127)));
      default: access(1'b0, 8'($urandom_range(2)), $urandom);
    endcase
  endtask

  // ==========================================================================
  // Reset trials
  // ==========================================================================

  task automatic pulse_reset(input int kind, input int delay);
    fork
      begin
        #(delay);
        if (kind != RESET_REG) begin
          rst_n = 1'b0;
        end
        if (kind != RESET_CORE) begin
          reg_rst_n = 1'b0;
        end
        #(RESET_LENGTH);
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
      end
    join_none
  endtask

  // The access starts about offset ns after the reset edge (negative: before)
  task automatic reset_trial(input int kind, input int offset, input int access_kind, input bit late_variant);
    longint start;
    longint finish;
    int     settle;
    int     waited;

    trials++;
    trial_label = $sformatf("reset %0d, offset %0d ns, access kind %0d", kind, offset, access_kind);
    start = longint'($time);
    pulse_reset(kind, 50001 + 1000 * offset + int'($urandom_range(998)));
    idle(5);
    hold_through_reset = late_variant;
    trial_access(access_kind);
    hold_through_reset = 1'b0;

    // Wait out the reset, then access in the first cycle after it ends
    waited = 0;
    settle = 50000 + 1000 * offset + RESET_LENGTH + 2000;
    finish = start + longint'(settle);
    while (longint'($time) < finish && waited < 100) begin
      reg_cycle();
      waited++;
    end

    if (kind == RESET_CORE) begin
      waited = 0;
      if (late_variant) begin
        while (reg_sees_core_rst !== 1'b0 && waited < 20) begin
          reg_cycle();
          waited++;
        end
      end else begin
        while (rst !== 1'b0 && waited < 20) begin
          reg_cycle();
          waited++;
        end
      end
    end else begin
      waited = 0;
      while (reg_rst !== 1'b0 && waited < 20) begin
        reg_cycle();
        waited++;
      end
    end
    trial_access($urandom_range(5));

    // Recovery
    idle($urandom_range(2));
    access(1'b0, 8'h01, '0);
    access(1'b0, 8'h11 + 8'($urandom_range(3)), '0);
    access(1'b0, 8'h02, '0);
    idle($urandom_range(3));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors              = 0;
    model_scratch       = '0;
    model_control       = 7'd64;
    last_reset_activity = 0;
    for (int i = 0; i < 4; i++) begin
      model_counter[i] = '0;
    end

    // Power-up with both resets
    #100000;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    #(SAMPLE_DELAY);
    while (reg_rst === 1'b1 || reg_sees_core_rst === 1'b1) begin
      reg_cycle();
    end
    idle(30);

    // Random accesses to every register
    for (int i = 0; i < RANDOM_ACCESSES; i++) begin
      random_access();
      idle($urandom_range(3) == 0 ? $urandom_range(6) : 0);
    end
    $display("random accesses    %0d", RANDOM_ACCESSES);

    // Each reset alone and both together, at every offset of a crossing
    for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
      for (int offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
        for (int access_kind = 0; access_kind < 6; access_kind++) begin
          reset_trial(kind, offset, access_kind, 1'((offset + access_kind) % 2));
        end
      end
    end

    $display("reset trials       %0d", trials);
    $display("accesses acked     %0d", accesses_acked);
    $display("accesses abandoned %0d", accesses_abandoned);
    $display("reset completions  %0d", reset_path_completions);
    $display("core applications  %0d", core_applications);
    $display("held requests      %0d", held_requests);
    $display("first after reg    %0d", first_after_reg);
    $display("first after core   %0d", first_after_core);
    $display("first after sees   %0d", first_after_sees);
    if (errors == 0) begin
      $display("PASS reg_port_tb");
    end else begin
      $display("FAIL reg_port_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
