// ============================================================================
// staging_banks.sv
// Staging row ring, eight banks and east read port
// ============================================================================

module staging_banks (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         test_enable,

  input  logic         row_valid,
  input  logic [511:0] row_data,
  input  logic         row_close,
  input  logic         row_close_error,

  input  logic         stg_rd_valid,
  input  logic [6:0]   stg_rd_addr,
  input  logic         stg_release,
  output logic [511:0] stg_rd_data,
  output logic         stg_rd_data_valid,
  output logic [7:0]   stg_written,
  output logic         stg_chunk_error,
  output logic         stg_abort,

  output logic         row_credit,
  output logic [7:0]   rows_held
);

  localparam int BANKS      = 8;
  localparam int BANK_WIDTH = 64;
  localparam int LAST_ROW   = 127;

  // ==========================================================================
  // Write pointer and landing stage
  // ==========================================================================

  logic [6:0] write_pointer;
  logic       land_valid;
  logic       land_last;
  logic       land_close;
  logic       land_close_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      land_valid    <= 1'b0;
      land_last     <= 1'b0;
      land_close    <= 1'b0;
    end else begin
      if (row_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      land_valid <= row_valid;
      land_last  <= row_valid && (write_pointer == 7'(LAST_ROW));
      land_close <= row_close;
    end
  end

  always_ff @(posedge clk) begin
    land_close_error <= row_close_error;
  end

  // ==========================================================================
  // Publication
  // ==========================================================================

  // The landing stage lines up with the macro write, so a row is counted at
  // the edge that writes it. Row 127 of a chunk waits for the close, which
  // travels behind it through the same stage.
  logic withheld;
  logic publish_last;
  logic publish_row;

  assign publish_last = land_close && (land_valid ? land_last : withheld);
  assign publish_row  = (land_valid && !land_last) || publish_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      withheld        <= 1'b0;
      stg_written     <= '0;
      stg_chunk_error <= 1'b0;
    end else begin
      if (land_valid && land_last && !land_close) begin
        withheld <= 1'b1;
      end else if (publish_last) begin
        withheld <= 1'b0;
      end

      if (publish_row) begin
        stg_written <= stg_written + 8'd1;
      end

      if (publish_last) begin
        stg_chunk_error <= land_close_error;
      end
    end
  end

  // ==========================================================================
  // Abort flag
  // ==========================================================================

  always_ff @(posedge clk) begin
    stg_abort <= rst_early;
  end

  // ==========================================================================
  // East pin input registers
  // ==========================================================================

  logic       pin_valid;
  logic       pin_release;
  logic [6:0] pin_address;

  // stg_abort is high in exactly the cycles in which rst is high, so the
  // reset alone drops reads and releases presented under the abort flag.
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid   <= 1'b0;
      pin_release <= 1'b0;
    end else begin
      pin_valid   <= stg_rd_valid;
      pin_release <= stg_release;
    end
  end

  always_ff @(posedge clk) begin
    pin_address <= stg_rd_addr;
  end

  // ==========================================================================
  // Release tracking
  // ==========================================================================

  // The release is judged against the count that the engine saw in the cycle
  // it was presented, so the published count is delayed by one cycle to match
  // the pin register.
  logic [7:0] written_seen;
  logic [7:0] released;
  logic       release_accept;
  logic       release_at_banks;
  logic       release_past_macro;

  assign release_accept = pin_release && (written_seen != released);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_seen       <= '0;
      released           <= '0;
      release_at_banks   <= 1'b0;
      release_past_macro <= 1'b0;
      rows_held          <= '0;
    end else begin
      written_seen <= stg_written;
      if (release_accept) begin
        released <= released + 8'd1;
      end
      release_at_banks   <= release_accept;
      release_past_macro <= release_at_banks;
      rows_held          <= stg_written - released;
    end
  end

  // The slot is handed back one cycle after the macro sampled the address of
  // the read issued with the release, so the earliest rewrite of the slot
  // lands two edges after that read.
  assign row_credit = release_past_macro;

  // ==========================================================================
  // Read valid pipeline
  // ==========================================================================

  logic read_at_banks;
  logic read_past_macro;
  logic read_at_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_at_banks     <= 1'b0;
      read_past_macro   <= 1'b0;
      read_at_data      <= 1'b0;
      stg_rd_data_valid <= 1'b0;
    end else begin
      read_at_banks     <= pin_valid;
      read_past_macro   <= read_at_banks;
      read_at_data      <= read_past_macro;
      stg_rd_data_valid <= read_at_data;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Each bank keeps its own copy of the control registers beside its
  // macro, so keep stops synthesis from merging the eight copies into one.
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    (* keep *) logic                  write_enable;
    (* keep *) logic [6:0]            write_address;
    logic                             write_clk;
    logic [BANK_WIDTH-1:0]            write_data;
    (* keep *) logic                  read_enable;
    (* keep *) logic [6:0]            read_address;
    logic [BANK_WIDTH-1:0]            macro_data;
    (* keep *) logic                  data_enable;
    logic                             data_clk;
    logic [BANK_WIDTH-1:0]            read_data;
    logic                             output_clk;
    logic [BANK_WIDTH-1:0]            output_data;

    // Bank-local write registers
    always_ff @(posedge clk) begin
      if (rst) begin
        write_enable <= 1'b0;
      end else begin
        write_enable <= row_valid;
      end
    end

    always_ff @(posedge clk) begin
      write_address <= write_pointer;
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (row_valid),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_data <= row_data[BANK_WIDTH*b +: BANK_WIDTH];
    end

    // Bank-local read address registers
    always_ff @(posedge clk) begin
      if (rst) begin
        read_enable <= 1'b0;
        data_enable <= 1'b0;
      end else begin
        read_enable <= pin_valid;
        data_enable <= read_enable;
      end
    end

    always_ff @(posedge clk) begin
      read_address <= pin_address;
    end

    // Macro
    staging_ram u_ram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data)
    );

    // Bank-local read data registers
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_enable),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      read_data <= macro_data;
    end

    // East output registers
    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (read_at_data),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
      output_data <= read_data;
    end

    assign stg_rd_data[BANK_WIDTH*b +: BANK_WIDTH] = output_data;
  end

endmodule
