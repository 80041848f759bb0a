// ASAP7 clock cells of the RTL

// AO22x2, the output stage of clock_mux
module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ICGx2, the unit clock gate: a latch open while CLK is low, ANDed with CLK
module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Open the latch while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
