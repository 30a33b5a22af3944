// Reset pipeline: one pin register, then one register for each destination.
module cre_reset #(
  parameter int DESTINATIONS = 21
) (
  input  logic                    clk,
  input  logic                    rst_n,
  output logic [DESTINATIONS-1:0] rst_n_out
);

  logic pin_q;

  // PIN REGISTER
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
  end

  // DISTRIBUTION
  // Every copy is kept so that each one can be placed next to its destination.
  for (genvar d = 0; d < DESTINATIONS; d++) begin : g_copy
    (* keep *) logic copy_q;

    always_ff @(posedge clk) begin
      copy_q <= pin_q;
    end

    assign rst_n_out[d] = copy_q;
  end

endmodule
