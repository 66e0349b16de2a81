// ----------------------------------------------------------------------------
// reset_sync.sv  Two-flop reset synchronizer with scan bypass
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic [1:0] stage;

  // Assertion and release both wait for a clock edge, so every register of
  // the domain leaves reset on an edge of its own clock.
  always_ff @(posedge clk)
    stage <= {stage[0], reset_n_in};

  assign reset_n_out = scan_mode ? reset_n_in : stage[1];

endmodule
