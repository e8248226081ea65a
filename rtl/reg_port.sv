// ============================================================================
// reg_port.sv
// Register file and handshakes between reg_clk and clk
// ============================================================================

module reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_rst_early,
  input  logic        reg_rst,
  input  logic        reg_sees_core_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        core_sees_reg_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        chunk_done,
  input  logic        chunk_error,
  input  logic        packet_dropped,
  input  logic        chunk_sent,
  input  logic [7:0]  rows_held,
  input  logic        chunk_open,
  input  logic        packet_open,

  output logic [6:0]  egress_limit
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0]  ADDRESS_CORE    = 8'h10;
  localparam logic [7:0]  ADDRESS_LAST    = 8'h15;

  localparam logic [2:0]  CORE_STATUS          = 3'd0;
  localparam logic [2:0]  CORE_CHUNKS_IN       = 3'd1;
  localparam logic [2:0]  CORE_CHUNK_ERRORS    = 3'd2;
  localparam logic [2:0]  CORE_PACKETS_DROPPED = 3'd3;
  localparam logic [2:0]  CORE_CHUNKS_OUT      = 3'd4;
  localparam logic [2:0]  CORE_COUNTER_CLEAR   = 3'd5;

  localparam logic [31:0] ID_VALUE      = 32'h464C_5044;
  localparam logic [6:0]  LIMIT_DEFAULT = 7'd64;
  localparam logic [6:0]  LIMIT_MINIMUM = 7'd8;

  // ==========================================================================
  // Register side
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    CORE_REQUEST,
    CORE_RELEASE,
    WAIT_LOW
  } access_state_t;

  access_state_t state;
  logic          access_write;
  logic [7:0]    access_address;
  logic [31:0]   access_wdata;
  logic          core_access;
  logic [31:0]   local_read;

  logic [31:0]   scratch;
  logic [6:0]    control;
  logic [6:0]    limit;
  logic          control_written;
  logic          control_toggle;

  logic          acknowledge;
  logic          request;
  logic          core_ack;
  logic          core_ack_sync;
  logic [31:0]   core_rdata;

  // Access capture
  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      access_write   <= reg_write;
      access_address <= reg_addr;
      access_wdata   <= reg_wdata;
    end
  end

  assign core_access = (access_address >= ADDRESS_CORE) && (access_address <= ADDRESS_LAST);

  always_comb begin
    case (access_address)
      ADDRESS_ID:      local_read = ID_VALUE;
      ADDRESS_SCRATCH: local_read = scratch;
      ADDRESS_CONTROL: local_read = {25'd0, control};
      default:         local_read = '0;
    endcase
  end

  cdc_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // Access sequencer
  //
  // The sequencer takes the early reset stage, one reg_clk cycle ahead of the
  // register file, so no access is taken on the edge at which the file is
  // reset. A request still high when the reset ends is served as a new
  // access.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_early) begin
      state       <= IDLE;
      request     <= 1'b0;
      acknowledge <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      acknowledge <= 1'b0;

      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (!core_access) begin
            acknowledge <= 1'b1;
            reg_rdata   <= access_write ? '0 : local_read;
            state       <= WAIT_LOW;
          end else if (reg_sees_core_rst) begin
            acknowledge <= 1'b1;
            reg_rdata   <= '0;
            state       <= WAIT_LOW;
          end else begin
            request     <= 1'b1;
            state       <= CORE_REQUEST;
          end
        end

        // A core reset ends the access at once with data 0. The core side
        // ignores a request that is still high when it leaves reset, so the
        // abandoned request is never applied late.
        CORE_REQUEST: begin
          if (reg_sees_core_rst) begin
            request     <= 1'b0;
            acknowledge <= 1'b1;
            reg_rdata   <= '0;
            state       <= WAIT_LOW;
          end else if (core_ack_sync) begin
            request     <= 1'b0;
            reg_rdata   <= core_rdata;
            state       <= CORE_RELEASE;
          end
        end

        // Either reset on the core side also clears its acknowledge, so
        // this wait always ends.
        CORE_RELEASE: begin
          if (!core_ack_sync) begin
            acknowledge <= 1'b1;
            state       <= WAIT_LOW;
          end
        end

        WAIT_LOW: begin
          if (!reg_req) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The synchronizer reaches the sequencer only at the third reg_clk edge
  // after reg_rst_n falls, so the raw reset masks the acknowledge from the
  // fall on. An access that the sequencer finishes in those cycles is
  // abandoned, and the reset clears what it wrote.
  assign reg_ack = acknowledge & reg_rst_n;

  // Register file
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      scratch         <= '0;
      control         <= LIMIT_DEFAULT;
      limit           <= LIMIT_DEFAULT;
      control_written <= 1'b0;
      control_toggle  <= 1'b0;
    end else begin
      control_written <= 1'b0;
      control_toggle  <= control_toggle ^ control_written;

      if (state == DECODE && access_write) begin
        if (access_address == ADDRESS_SCRATCH) begin
          scratch <= access_wdata;
        end

        if (access_address == ADDRESS_CONTROL) begin
          control         <= access_wdata[6:0];
          control_written <= 1'b1;
          if (access_wdata[6:0] >= LIMIT_MINIMUM && access_wdata[6:0] <= LIMIT_DEFAULT) begin
            limit <= access_wdata[6:0];
          end else begin
            limit <= LIMIT_DEFAULT;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Core side, access handshake
  // ==========================================================================

  logic        request_sync;
  logic        request_seen;
  logic        core_clear;
  logic        core_start;
  logic        core_pending;
  logic        core_write;
  logic [2:0]  core_address;
  logic        counter_clear;
  logic [31:0] core_read;

  cdc_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // request_seen resets to 1, so a request still high from before either
  // reset is never taken as new.
  assign core_clear = rst || core_sees_reg_rst;
  assign core_start = request_sync && !request_seen;

  always_ff @(posedge clk) begin
    if (core_clear) begin
      request_seen <= 1'b1;
      core_pending <= 1'b0;
      core_ack     <= 1'b0;
    end else begin
      request_seen <= request_sync;
      core_pending <= core_start;
      if (core_pending) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Address and direction are held by the register side while the request
  // is high, and are copied once when it rises.
  always_ff @(posedge clk) begin
    if (core_start) begin
      core_write   <= access_write;
      core_address <= access_address[2:0];
    end
  end

  // Registered because it fans out to all 128 counter bits. It needs no
  // reset of its own, since core_pending is cleared by both resets.
  always_ff @(posedge clk) begin
    counter_clear <= core_pending && core_write && (core_address == CORE_COUNTER_CLEAR);
  end

  // ==========================================================================
  // Core counters
  // ==========================================================================

  logic        chunk_done_q;
  logic        chunk_error_q;
  logic        packet_dropped_q;
  logic        chunk_sent_q;
  logic [31:0] chunks_in;
  logic [31:0] chunk_errors;
  logic [31:0] packets_dropped;
  logic [31:0] chunks_out;

  // Event inputs registered so that the 32-bit increments start at a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_done_q     <= 1'b0;
      chunk_error_q    <= 1'b0;
      packet_dropped_q <= 1'b0;
      chunk_sent_q     <= 1'b0;
    end else begin
      chunk_done_q     <= chunk_done;
      chunk_error_q    <= chunk_error;
      packet_dropped_q <= packet_dropped;
      chunk_sent_q     <= chunk_sent;
    end
  end

  // An event that meets a clear is counted after it
  always_ff @(posedge clk) begin
    if (rst) begin
      chunks_in       <= '0;
      chunk_errors    <= '0;
      packets_dropped <= '0;
      chunks_out      <= '0;
    end else if (counter_clear) begin
      chunks_in       <= 32'(chunk_done_q);
      chunk_errors    <= 32'(chunk_error_q);
      packets_dropped <= 32'(packet_dropped_q);
      chunks_out      <= 32'(chunk_sent_q);
    end else begin
      chunks_in       <= chunks_in + 32'(chunk_done_q);
      chunk_errors    <= chunk_errors + 32'(chunk_error_q);
      packets_dropped <= packets_dropped + 32'(packet_dropped_q);
      chunks_out      <= chunks_out + 32'(chunk_sent_q);
    end
  end

  always_comb begin
    case (core_address)
      CORE_STATUS:          core_read = {22'd0, packet_open, chunk_open, rows_held};
      CORE_CHUNKS_IN:       core_read = chunks_in;
      CORE_CHUNK_ERRORS:    core_read = chunk_errors;
      CORE_PACKETS_DROPPED: core_read = packets_dropped;
      CORE_CHUNKS_OUT:      core_read = chunks_out;
      default:              core_read = '0;
    endcase
  end

  // Held until the next access, so it is stable while the acknowledge is high
  always_ff @(posedge clk) begin
    if (core_pending) begin
      core_rdata <= core_write ? '0 : core_read;
    end
  end

  // ==========================================================================
  // Core side, egress limit
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen;

  cdc_sync u_toggle_sync (
    .clk (clk),
    .d   (control_toggle),
    .q   (toggle_sync)
  );

  // The copy is held at the default, the value CONTROL takes in reset, while
  // the register side is in reset. A core reset leaves the copy alone, so no
  // CONTROL write is missed and no reload is needed when either reset ends.
  always_ff @(posedge clk) begin
    toggle_seen <= toggle_sync;
    if (core_sees_reg_rst) begin
      egress_limit <= LIMIT_DEFAULT;
    end else if (toggle_sync != toggle_seen) begin
      egress_limit <= limit;
    end
  end

endmodule
