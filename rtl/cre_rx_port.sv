// Receive register and credit return of one link port.
module cre_rx_port
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 port_on,
  input  logic [FLIT_BITS-1:0] rx_data,
  input  logic [3:0]           rx_type,
  input  logic                 rx_valid,
  output logic                 rx_credit,
  input  logic                 pop,
  output logic                 valid,
  output logic [3:0]           flit_type,
  output logic [FLIT_BITS-1:0] data
);

  localparam int FIELD_BITS = 24;

  logic                          gated_clk;
  logic [FIELD_BITS-1:0]         fields_q;
  logic [FLIT_BITS-1:FIELD_BITS] payload_q;

  // CONTROL AND CONFIG FIELDS
  // The low bits carry config fields and are taken whatever the role.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      valid <= rx_valid;
      rx_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    flit_type <= rx_type;
    fields_q <= rx_data[FIELD_BITS-1:0];
  end

  // PAYLOAD
  // Taken while the port is on, and from every valid config flit whatever the role: a config flit that
  // reaches an off port is kept across the role change and passed on with all its bits.
  logic payload_enable;
  assign payload_enable = port_on || (rx_valid && rx_type == TYPE_CONFIG);

  cre_clock_gate u_gate (
    .clk        (clk),
    .enable     (payload_enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    payload_q <= rx_data[FLIT_BITS-1:FIELD_BITS];
  end

  assign data = {payload_q, fields_q};

endmodule
