// Configuration registers, loaded from a config head at apply.
module cre_config
  import cre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             apply,
  input  logic [16:0]      apply_fields,

  // CHECK OF THE APPLIED HEAD
  output logic             valid,
  output logic [3:0]       flush,
  output logic             resize,

  // STATIC CONFIGURATION
  output logic [7:0]       length_m1,
  output logic [3:0]       port_on,
  output logic [3:0]       parent,
  output logic [3:0]       child,
  output logic [3:0]       bypass,
  output logic             reduce_en,
  output logic [4:0]       reduce_out,
  output logic             broadcast_en,
  output logic             forward_en,
  output logic [4:0]       pass_out,
  output logic [3:0]       drop_data,
  output logic [3:0]       drop_config,
  output logic [1:0]       opa_port,
  output logic [1:0]       opb_port,
  output logic [1:0]       opc_port,
  output logic [2:0]       operand_en,
  output logic [4:0][2:0]  source
);

  // Tree mode, every port off, chunk length 256.
  localparam logic [16:0] RESET_FIELDS = {8'd255, 8'd0, 1'b0};

  logic             gated_clk;
  logic             load;
  logic [16:0]      decode_fields;

  logic             ring_q;
  logic [3:0][1:0]  role_q;

  logic             new_ring;
  logic [7:0]       new_length_m1;
  logic [3:0][1:0]  new_role;
  logic [3:0]       new_port_on;
  logic [3:0]       new_parent;
  logic [3:0]       new_child;
  logic [3:0]       new_bypass;
  logic             new_reduce_en;
  logic [4:0]       new_reduce_out;
  logic             new_broadcast_en;
  logic             new_forward_en;
  logic [4:0]       new_pass_out;
  logic [3:0]       new_drop_data;
  logic [3:0]       new_drop_config;
  logic [1:0]       new_opa_port;
  logic [1:0]       new_opb_port;
  logic [1:0]       new_opc_port;
  logic [2:0]       new_operand_en;
  logic [4:0][2:0]  new_source;

  // DECODE
  // Reset loads the decode of the reset fields through the same path.
  assign decode_fields = rst_n ? apply_fields : RESET_FIELDS;

  cre_config_decode u_decode (
    .fields      (decode_fields),
    .valid       (valid),
    .ring        (new_ring),
    .length_m1   (new_length_m1),
    .role        (new_role),
    .port_on     (new_port_on),
    .parent      (new_parent),
    .child       (new_child),
    .bypass      (new_bypass),
    .reduce_en   (new_reduce_en),
    .reduce_out  (new_reduce_out),
    .broadcast_en(new_broadcast_en),
    .forward_en  (new_forward_en),
    .pass_out    (new_pass_out),
    .drop_data   (new_drop_data),
    .drop_config (new_drop_config),
    .opa_port    (new_opa_port),
    .opb_port    (new_opb_port),
    .opc_port    (new_opc_port),
    .operand_en  (new_operand_en),
    .source      (new_source)
  );

  // CHANGES
  for (genvar p = 0; p < 4; p++) begin : g_flush
    assign flush[p] = new_role[p] != role_q[p] || new_ring != ring_q;
  end

  assign resize = new_length_m1 != length_m1;

  // REGISTERS
  assign load = !rst_n || (apply && valid);

  cre_clock_gate u_gate (
    .clk        (clk),
    .enable     (hold || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (load) begin
      ring_q <= new_ring;
      role_q <= new_role;
      length_m1 <= new_length_m1;
      port_on <= new_port_on;
      parent <= new_parent;
      child <= new_child;
      bypass <= new_bypass;
      reduce_en <= new_reduce_en;
      reduce_out <= new_reduce_out;
      broadcast_en <= new_broadcast_en;
      forward_en <= new_forward_en;
      pass_out <= new_pass_out;
      drop_data <= new_drop_data;
      drop_config <= new_drop_config;
      opa_port <= new_opa_port;
      opb_port <= new_opb_port;
      opc_port <= new_opc_port;
      operand_en <= new_operand_en;
      source <= new_source;
    end
  end

endmodule
