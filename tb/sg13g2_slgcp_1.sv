// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.sv  Behavioral clock gate cell for the testbenches
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  // Open while the clock is low
  always_latch
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule
