// the kit's flop models sample through zero-delay assigns, and in verilator a value
// then ran through two flops of a chain on one edge. these stand in for them, in
// every flavour

`define ASAP7_FLAVOURS(KIND, CELL, EDGE) \
  `KIND(CELL``_ASAP7_75t_L, EDGE) \
  `KIND(CELL``_ASAP7_75t_R, EDGE) \
  `KIND(CELL``_ASAP7_75t_SL, EDGE)

`define ASAP7_FLOP_QN(NAME, EDGE) \
  module NAME (output logic QN, input logic D, CLK); \
    always_ff @(EDGE CLK) QN <= !D; \
  endmodule

`define ASAP7_FLOP_Q(NAME, EDGE) \
  module NAME (output logic Q, input logic D, CLK); \
    always_ff @(EDGE CLK) Q <= D; \
  endmodule

`define ASAP7_SCAN_FLOP(NAME, EDGE) \
  module NAME (output logic QN, input logic D, SE, SI, CLK); \
    always_ff @(EDGE CLK) QN <= !(SE ? SI : D); \
  endmodule

`define ASAP7_LATCH(NAME, OPEN) \
  module NAME (output logic Q, input logic D, CLK); \
    always_latch if (CLK == OPEN) Q = D; \
  endmodule

// the enable is latched while the clock is low
`define ASAP7_CLOCK_GATE(NAME, UNUSED) \
  module NAME (output logic GCLK, input logic ENA, SE, CLK); \
    logic open_gate; \
    always_latch if (!CLK) open_gate = ENA | SE; \
    assign GCLK = CLK & open_gate; \
  endmodule

// both RESETN and SETN are active low, and reset wins
`define ASAP7_RESET_FLOP(NAME, UNUSED) \
  module NAME (output logic QN, input logic D, RESETN, SETN, CLK); \
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!RESETN) QN <= 1'b1; \
      else if (!SETN) QN <= 1'b0; \
      else QN <= !D; \
  endmodule

`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFHQNx1, posedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFHQNx2, posedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFHQNx3, posedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_Q, DFFHQx4, posedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFLQNx1, negedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFLQNx2, negedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_QN, DFFLQNx3, negedge)
`ASAP7_FLAVOURS(ASAP7_FLOP_Q, DFFLQx4, negedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx1, posedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx2, posedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx3, posedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFHx4, posedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFLx1, negedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFLx2, negedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFLx3, negedge)
`ASAP7_FLAVOURS(ASAP7_SCAN_FLOP, SDFLx4, negedge)
`ASAP7_FLAVOURS(ASAP7_LATCH, DHLx1, 1'b1)
`ASAP7_FLAVOURS(ASAP7_LATCH, DHLx2, 1'b1)
`ASAP7_FLAVOURS(ASAP7_LATCH, DHLx3, 1'b1)
`ASAP7_FLAVOURS(ASAP7_LATCH, DLLx1, 1'b0)
`ASAP7_FLAVOURS(ASAP7_LATCH, DLLx2, 1'b0)
`ASAP7_FLAVOURS(ASAP7_LATCH, DLLx3, 1'b0)
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx1, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx2, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx2p67DC, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx3, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx4, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx4DC, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx5, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx5p33DC, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx6p67DC, )
`ASAP7_FLAVOURS(ASAP7_CLOCK_GATE, ICGx8DC, )
`ASAP7_FLAVOURS(ASAP7_RESET_FLOP, DFFASRHQNx1, )
