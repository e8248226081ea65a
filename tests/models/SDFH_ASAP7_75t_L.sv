// ============================================================================
// SDFH_ASAP7_75t_L.sv
// Scan flops on the kit models with output delay
// ============================================================================

`timescale 1ns / 1ps

// The kit models have zero delay, so a flop on a gated clock, whose edge comes
// a few delta cycles late, could take the new value of a flop on the ungated
// clock. Each flop therefore drives QN 20 ps after the edge, as a real flop
// does, and the kit model underneath keeps its function and its X handling.

// ============================================================================
// Drive strengths
// ============================================================================

module SDFHx1_ASAP7_75t_L (output wire QN, input wire D, SE, SI, CLK);
  wire qn_cell;
  SDFHx1_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.020 QN = qn_cell;
endmodule

module SDFHx2_ASAP7_75t_L (output wire QN, input wire D, SE, SI, CLK);
  wire qn_cell;
  SDFHx2_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.020 QN = qn_cell;
endmodule

module SDFHx3_ASAP7_75t_L (output wire QN, input wire D, SE, SI, CLK);
  wire qn_cell;
  SDFHx3_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.020 QN = qn_cell;
endmodule

module SDFHx4_ASAP7_75t_L (output wire QN, input wire D, SE, SI, CLK);
  wire qn_cell;
  SDFHx4_ASAP7_75t_R u_cell (.QN(qn_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.020 QN = qn_cell;
endmodule
