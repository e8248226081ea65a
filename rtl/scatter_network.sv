// ============================================================================
// scatter_network.sv
// Triangular expansion of packed values into 32 lanes
// ============================================================================

module scatter_network #(
  parameter int LANES = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  dec_valid,
  input  logic                  dec_first,
  input  logic                  dec_last,
  input  logic [31:0]           dec_mask,
  // Lane j reads only the bits that can index values 0 to j
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [32*5-1:0]       dec_select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES*16-1:0]   dec_values,
  input  logic                  dec_close,
  input  logic                  dec_close_error,

  output logic                  row_valid,
  output logic [511:0]          row_data,
  output logic                  row_close,
  output logic                  row_close_error
);

  // ==========================================================================
  // Stage 1, pass registers
  // ==========================================================================

  logic                 pass_valid;
  logic                 pass_last;
  logic                 pass_close;
  logic                 pass_close_error;
  logic                 pass_clk;
  logic [31:0]          pass_mask;
  logic [LANES*16-1:0]  pass_values;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_valid       <= 1'b0;
      pass_last        <= 1'b0;
      pass_close       <= 1'b0;
      pass_close_error <= 1'b0;
    end else begin
      pass_valid       <= dec_valid;
      pass_last        <= dec_last;
      pass_close       <= dec_close;
      pass_close_error <= dec_close & dec_close_error;
    end
  end

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (dec_valid),
    .test_enable (test_enable),
    .gated_clk   (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    pass_mask   <= dec_mask;
    pass_values <= dec_values;
  end

  // ==========================================================================
  // Stage 2, row registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid       <= 1'b0;
      row_close       <= 1'b0;
      row_close_error <= 1'b0;
    end else begin
      row_valid       <= pass_valid & pass_last;
      row_close       <= pass_close;
      row_close_error <= pass_close_error;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Every lane keeps its own select register beside its 16 output bits, so a
  // select bit never fans out beyond one lane. A lane is loaded by the first
  // pass of a row and by the pass that writes it. The second pass leaves the
  // other lanes holding the first pass, since the two passes write disjoint
  // lanes.
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    localparam int SOURCES = (lane < LANES) ? lane + 1 : LANES;

    logic        load_copy;
    logic        lane_clk;
    logic [15:0] picked;
    logic [15:0] lane_data;

    always_ff @(posedge pass_clk) begin
      load_copy <= dec_first | dec_mask[lane];
    end

    if (SOURCES == 1) begin : g_direct
      assign picked = pass_mask[lane] ? pass_values[15:0] : 16'd0;
    end else begin : g_select
      localparam int WIDTH = $clog2(SOURCES);

      logic [WIDTH-1:0]   select_copy;
      logic [SOURCES-1:0] hit;

      always_ff @(posedge pass_clk) begin
        select_copy <= dec_select[5*lane +: WIDTH];
      end

      always_comb begin
        picked = 16'd0;
        for (int k = 0; k < SOURCES; k++) begin
          hit[k] = pass_mask[lane] & (select_copy == WIDTH'(k));
          picked = picked | (pass_values[16*k +: 16] & {16{hit[k]}});
        end
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (pass_valid & load_copy),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= picked;
    end

    assign row_data[16*lane +: 16] = lane_data;
  end

endmodule
