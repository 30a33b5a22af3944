package scan_level;
  localparam int CHAINS = 2;
endpackage

// Functional inputs are left open, so that the shift path is seen not to depend on them.
module scan_dut (
  input  logic       clk,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  cre_tile u_tile (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
