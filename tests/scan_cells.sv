// CLOCK GATES
// read_liberty gives no model for the integrated clock gate, so its enable latch is written here.
`define FLE_CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`FLE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`FLE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`FLE_CLOCK_GATE(ICGx1_ASAP7_75t_SL)

// LOCKUP LATCHES
`define FLE_LOCKUP_LATCH(name) \
module name (output logic Q, input logic D, input logic CLK); \
  always_latch if (!CLK) Q = D; \
endmodule

`FLE_LOCKUP_LATCH(DLLx1_ASAP7_75t_R)
`FLE_LOCKUP_LATCH(DLLx1_ASAP7_75t_L)
`FLE_LOCKUP_LATCH(DLLx1_ASAP7_75t_SL)
