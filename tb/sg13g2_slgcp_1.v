// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Clock gate cell model for simulation
// ----------------------------------------------------------------------------

// The PDK's own model instantiates unnamed primitives that the simulator
// rejects, so this model of the same function stands in for it.

`timescale 1ns / 1ps

module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @(CLK or GATE or SCE) begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
