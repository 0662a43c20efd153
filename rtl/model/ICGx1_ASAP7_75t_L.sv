// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_L.sv  behavioural model of the clock gate cell
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // latch open while the clock is low
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
