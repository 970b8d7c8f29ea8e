// Clock gate cell model

// Behaviour of ICGx1_ASAP7_75t_L for simulation only. The sign-off builds take the
// cell from the kit's Liberty and never read this file.
module ICGx1_ASAP7_75t_L (ENA, SE, CLK, GCLK);

  input  ENA;
  input  SE;
  input  CLK;
  output GCLK;

  reg enable_latch;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE)
    if (CLK == 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
