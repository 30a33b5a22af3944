// Transmit register and credit input of one link port.
module cre_tx_port
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_on,
  input  logic                 valid_next,
  input  logic [3:0]           type_next,
  input  logic [FLIT_BITS-1:0] data_next,
  output logic [FLIT_BITS-1:0] tx_data,
  output logic [3:0]           tx_type,
  output logic                 tx_valid,
  input  logic                 tx_credit,
  output logic                 credit
);

  logic gated_clk;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_type <= TYPE_DATA;
      credit <= 1'b0;
    end else begin
      tx_valid <= valid_next;
      tx_type <= type_next;
      credit <= tx_credit;
    end
  end

  // DATA
  cre_clock_gate u_gate (
    .clk        (clk),
    .enable     (port_on),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    tx_data <= data_next;
  end

endmodule
