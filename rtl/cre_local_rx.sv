// Local input register, written to the chunk buffer one cycle later.
module cre_local_rx
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 local_rx_ready,
  input  logic [FLIT_BITS-1:0] local_rx_data,
  output logic [FLIT_BITS-1:0] data
);

  logic gated_clk;

  // The register takes the pins in every cycle in which ready is high,
  // and the chunk controller writes only the accepted ones.
  cre_clock_gate u_gate (
    .clk        (clk),
    .enable     (local_rx_ready),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data <= local_rx_data;
  end

endmodule
