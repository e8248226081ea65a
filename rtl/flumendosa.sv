// ============================================================================
// flumendosa.sv
// Gradient payload expander and recompressor, top level
// ============================================================================

module flumendosa #(
  parameter int LANES       = 24,
  parameter int SCAN_CHAINS = 24
) (
  input  logic                   clk,
  input  logic                   reg_clk,
  input  logic                   rst_n,
  input  logic                   reg_rst_n,

  // Ingress from the packet buffer
  input  logic                   ing_valid,
  input  logic [511:0]           ing_data,
  input  logic                   ing_last,
  input  logic [4:0]             ing_empty,
  input  logic                   ing_chunk_start,
  input  logic                   ing_chunk_last,
  output logic                   ing_ready,

  // Egress to the packet buffer
  output logic                   egr_valid,
  output logic [511:0]           egr_data,
  output logic                   egr_last,
  output logic [4:0]             egr_empty,
  output logic                   egr_chunk_start,
  output logic                   egr_chunk_last,
  output logic                   egr_abort,
  input  logic                   egr_ready,

  // Results from the reduction engine
  input  logic                   res_valid,
  input  logic [511:0]           res_data,
  input  logic                   res_last,
  output logic                   res_ready,

  // Staging read port to the reduction engine
  input  logic                   stg_rd_valid,
  input  logic [6:0]             stg_rd_addr,
  input  logic                   stg_release,
  output logic [511:0]           stg_rd_data,
  output logic                   stg_rd_data_valid,
  output logic [7:0]             stg_written,
  output logic                   stg_chunk_error,
  output logic                   stg_abort,

  // Register port
  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst;
  logic core_rst_early;
  logic reg_rst;
  logic reg_rst_early;
  logic core_sees_reg_rst;
  logic core_sees_reg_rst_early_unused;
  logic reg_sees_core_rst;
  logic reg_sees_core_rst_early_unused;
  logic test_enable;

  reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .rst_early     (core_rst_early),
    .rst           (core_rst)
  );

  reset_sync u_reg_reset (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .rst_early     (reg_rst_early),
    .rst           (reg_rst)
  );

  reset_sync u_reg_reset_in_core (
    .clk           (clk),
    .reset_n_async (reg_rst_n),
    .rst_early     (core_sees_reg_rst_early_unused),
    .rst           (core_sees_reg_rst)
  );

  reset_sync u_core_reset_in_reg (
    .clk           (reg_clk),
    .reset_n_async (rst_n),
    .rst_early     (reg_sees_core_rst_early_unused),
    .rst           (reg_sees_core_rst)
  );

  assign test_enable = scan_en | test_mode;

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Expander: aligner, decoder, scatter, staging
  // ==========================================================================

  logic              tok_valid;
  logic              tok_ready;
  logic [1:0]        tok_kind;
  logic [31:0]       tok_mask;
  logic [511:0]      tok_values;
  logic              tok_chunk_start;
  logic              tok_chunk_end;
  logic              tok_truncated;
  logic              packet_dropped;
  logic              chunk_open;

  ingress_aligner u_ingress_aligner (
    .clk             (clk),
    .rst             (core_rst),
    .rst_early       (core_rst_early),
    .test_enable     (test_enable),
    .ing_valid       (ing_valid),
    .ing_data        (ing_data),
    .ing_last        (ing_last),
    .ing_empty       (ing_empty),
    .ing_chunk_start (ing_chunk_start),
    .ing_chunk_last  (ing_chunk_last),
    .ing_ready       (ing_ready),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_mask        (tok_mask),
    .tok_values      (tok_values),
    .tok_chunk_start (tok_chunk_start),
    .tok_chunk_end   (tok_chunk_end),
    .tok_truncated   (tok_truncated),
    .packet_dropped  (packet_dropped),
    .chunk_open      (chunk_open)
  );

  logic                  dec_valid;
  logic                  dec_first;
  logic                  dec_last;
  logic [31:0]           dec_mask;
  logic [32*5-1:0]       dec_select;
  logic [LANES*16-1:0]   dec_values;
  logic                  dec_close;
  logic                  dec_close_error;
  logic                  row_credit;
  logic                  chunk_done;
  logic                  chunk_error;

  format_decoder #(
    .LANES (LANES)
  ) u_format_decoder (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (test_enable),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_mask        (tok_mask),
    .tok_values      (tok_values),
    .tok_chunk_start (tok_chunk_start),
    .tok_chunk_end   (tok_chunk_end),
    .tok_truncated   (tok_truncated),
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

  logic         row_valid;
  logic [511:0] row_data;
  logic         row_close;
  logic         row_close_error;

  scatter_network #(
    .LANES (LANES)
  ) u_scatter_network (
    .clk             (clk),
    .rst             (core_rst),
    .test_enable     (test_enable),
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

  logic [7:0] rows_held;

  staging_banks u_staging_banks (
    .clk               (clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .test_enable       (test_enable),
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
  // Recompressor
  // ==========================================================================

  logic [6:0] egress_limit;
  logic       chunk_sent;
  logic       packet_open;

  recompressor #(
    .LANES (LANES)
  ) u_recompressor (
    .clk             (clk),
    .rst             (core_rst),
    .rst_early       (core_rst_early),
    .test_enable     (test_enable),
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
  // Register port
  // ==========================================================================

  reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .reg_rst_early     (reg_rst_early),
    .reg_rst           (reg_rst),
    .reg_sees_core_rst (reg_sees_core_rst),
    .clk               (clk),
    .rst               (core_rst),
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

endmodule
