// Sequential ASAP7 cells for the gate-level runs of the checks.
`timescale 1ns/1ps

// The clock tree is zero-delay in these runs, so a flop whose clock passes more buffers than its
// neighbour's would capture the neighbour's new value. Every output here changes 10 ps after the edge.
`define SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D); \
  endmodule

`define FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= #0.01 ~D; \
  endmodule

// The latch is open while CLK is low, so GCLK can only change with CLK.
`define CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable; \
    always @(CLK or ENA or SE) if (CLK === 1'b0) enable = ENA | SE; \
    assign GCLK = CLK & enable; \
  endmodule

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// SYNCHRONIZER FLOPS
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// The RTL instantiates the LVT clock gate by name.
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
