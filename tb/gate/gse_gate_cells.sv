`timescale 1ns / 1ps

// The kit's own flop models have no clock-to-output delay, so a flop behind a
// deeper branch of the clock tree would see its neighbour's new value in a
// zero-delay simulation. These models update 20 ps after the edge instead.
// Unknown inputs give unknown outputs, as in the kit's tables.

`ifdef VERILATOR
`define GSE_CLOCK_TO_Q
`else
`define GSE_CLOCK_TO_Q #0.020
`endif

`define GSE_FLOP(name, edge_kind, output_pin, invert) \
module name (output reg output_pin, input D, input CLK); \
  always @(edge_kind CLK) output_pin <= `GSE_CLOCK_TO_Q invert D; \
endmodule

`define GSE_SCAN_FLOP(name, edge_kind) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge_kind CLK) QN <= `GSE_CLOCK_TO_Q ~(SE ? SI : D); \
endmodule

`define GSE_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always @(*) if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define GSE_FLOPS(vt) \
`GSE_FLOP(DFFHQNx1_ASAP7_75t_``vt, posedge, QN, ~) \
`GSE_FLOP(DFFHQNx2_ASAP7_75t_``vt, posedge, QN, ~) \
`GSE_FLOP(DFFHQNx3_ASAP7_75t_``vt, posedge, QN, ~) \
`GSE_FLOP(DFFHQx4_ASAP7_75t_``vt, posedge, Q, ) \
`GSE_FLOP(DFFLQNx1_ASAP7_75t_``vt, negedge, QN, ~) \
`GSE_FLOP(DFFLQNx2_ASAP7_75t_``vt, negedge, QN, ~) \
`GSE_FLOP(DFFLQNx3_ASAP7_75t_``vt, negedge, QN, ~) \
`GSE_FLOP(DFFLQx4_ASAP7_75t_``vt, negedge, Q, ) \
`GSE_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt, posedge) \
`GSE_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt, posedge) \
`GSE_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt, posedge) \
`GSE_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt, posedge) \
`GSE_SCAN_FLOP(SDFLx1_ASAP7_75t_``vt, negedge) \
`GSE_SCAN_FLOP(SDFLx2_ASAP7_75t_``vt, negedge) \
`GSE_SCAN_FLOP(SDFLx3_ASAP7_75t_``vt, negedge) \
`GSE_SCAN_FLOP(SDFLx4_ASAP7_75t_``vt, negedge)

`GSE_FLOPS(R)
`GSE_FLOPS(L)
`GSE_FLOPS(SL)

// ICGx1_ASAP7_75t_R comes from the project's own cell model
`GSE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`GSE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
