// Receive register and credit return of one link port.
module cre_rx_port
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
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

  logic [FIELD_BITS-1:0]         fields_q;
  logic [FLIT_BITS-1:FIELD_BITS] payload_q;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      rx_credit <= 1'b0;
    end else begin
      valid <= rx_valid;
      rx_credit <= pop;
    end
  end

  // FLIT
  // Every bit is taken whatever the role. A config flit that reaches an off port is kept across the role
  // change and passed on whole, and an enable from the pins would reach a clock gate too late.
  always_ff @(posedge clk) begin
    flit_type <= rx_type;
    fields_q <= rx_data[FIELD_BITS-1:0];
    payload_q <= rx_data[FLIT_BITS-1:FIELD_BITS];
  end

  assign data = {payload_q, fields_q};

endmodule
