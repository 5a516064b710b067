// Behavioural ASAP7 integrated clock gate: latch open while CLK is low
module ICGx2_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Blocking assignment keeps GCLK in the same scheduling region as CLK, so flops
  // on the gated clock sample their inputs before any flop on CLK updates.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
