package scan_level;
  localparam int CHAINS = 28;
endpackage

// Functional inputs are left open, so that the shift path is seen not to depend on them.
module scan_dut (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [27:0] scan_in,
  output logic [27:0] scan_out
);

  cre_engine u_engine (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// TAP CELLS
module TAPCELL_ASAP7_75t_R;
endmodule
