// Behavioural stand-in for the kit's clock gate of middle strength, to which the clock tree sized one gate of the grade, in the scan check of the final top.
module ICGx5p33DC_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
