// Scan flops with a clock-to-output delay
`timescale 1ns/1ps

// The kit's models switch in zero time, and a flop behind a clock gate sees
// its edge a few delta cycles after its neighbour on the ungated clock, so it
// would take the neighbour's new bit. Each scan flop here wraps the kit's own
// model and delays QN by 20 ps to keep the shift order.
`define SCAN_FLOP(name, model) \
  module name (QN, D, SE, SI, CLK); \
    output QN; \
    input D, SE, SI, CLK; \
    wire kit_qn; \
    model u_cell (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.020 QN = kit_qn; \
  endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L, SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L, SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L, SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL, SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL, SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL, SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL, SDFHx4_ASAP7_75t_R)
