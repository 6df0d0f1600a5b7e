// The platform's sequential models switch their outputs with no delay, so a flop behind a clock gate can take the
// new value of its driver in the same time step. These give every flop 10 ps from clock to output, keep the
// platform's pessimism for an unknown clock or reset, and start unknown.
`timescale 1ns/1ps

`define SCAN_FLOP(cell) \
module cell (output QN, input D, input SE, input SI, input CLK); \
  reg state; \
  reg clock_last; \
  wire next = SE ? SI : D; \
  always @(CLK) begin \
    if (clock_last === 1'b0 && CLK === 1'b1) \
      state <= next; \
    else if (clock_last === 1'b0 || CLK === 1'b1) \
      state <= (state === next) ? state : 1'bx; \
    clock_last = CLK; \
  end \
  assign #0.01 QN = ~state; \
endmodule

`define FLOP(cell) \
module cell (output QN, input D, input CLK); \
  reg state; \
  reg clock_last; \
  always @(CLK) begin \
    if (clock_last === 1'b0 && CLK === 1'b1) \
      state <= D; \
    else if (clock_last === 1'b0 || CLK === 1'b1) \
      state <= (state === D) ? state : 1'bx; \
    clock_last = CLK; \
  end \
  assign #0.01 QN = ~state; \
endmodule

`define RESET_FLOP(cell) \
module cell (output QN, input D, input RESETN, input SETN, input CLK); \
  reg state; \
  reg clock_last; \
  always @(CLK or RESETN or SETN) begin \
    if (RESETN === 1'b0 && SETN === 1'b0) \
      state <= 1'bx; \
    else if (RESETN === 1'b0) \
      state <= 1'b0; \
    else if (SETN === 1'b0) \
      state <= 1'b1; \
    else if (RESETN !== 1'b1) \
      state <= (state === 1'b0) ? 1'b0 : 1'bx; \
    else if (SETN !== 1'b1) \
      state <= (state === 1'b1) ? 1'b1 : 1'bx; \
    else if (clock_last === 1'b0 && CLK === 1'b1) \
      state <= D; \
    else if (CLK !== clock_last && (clock_last === 1'b0 || CLK === 1'b1)) \
      state <= (state === D) ? state : 1'bx; \
    clock_last = CLK; \
  end \
  assign #0.01 QN = ~state; \
endmodule

`define CLOCK_GATE(cell) \
module cell (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @(CLK or ENA or SE) begin \
    if (CLK === 1'b0) \
      open = ENA | SE; \
    else if (CLK !== 1'b1) \
      open = (open === (ENA | SE)) ? open : 1'bx; \
  end \
  assign GCLK = CLK & open; \
endmodule

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// PLAIN FLOPS
`FLOP(DFFHQNx1_ASAP7_75t_L)
`FLOP(DFFHQNx2_ASAP7_75t_L)
`FLOP(DFFHQNx3_ASAP7_75t_L)
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)
`FLOP(DFFHQNx1_ASAP7_75t_SL)
`FLOP(DFFHQNx2_ASAP7_75t_SL)
`FLOP(DFFHQNx3_ASAP7_75t_SL)

// RESET SYNCHRONIZER FLOPS
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CLOCK_GATE(ICGx4_ASAP7_75t_L)
`CLOCK_GATE(ICGx5_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE(ICGx5_ASAP7_75t_SL)
