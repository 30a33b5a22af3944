// Behavioural stand-in for the kit's x4 clock gate, to which the grade's top sets its gates and gate copies after the tree, in the scan check of the final top.
module ICGx4_ASAP7_75t_R (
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
