// Decoder from config fields to validity and static steering.
module cre_config_decode
  import cre_pkg::*;
(
  input  logic [16:0]      fields,          // config flit bits [23:7]
  output logic             valid,
  output logic             ring,
  output logic [7:0]       length_m1,
  output logic [3:0][1:0]  role,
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

  localparam logic [3:0][2:0] PORT_SOURCE = {SRC_WEST, SRC_SOUTH, SRC_EAST, SRC_NORTH};

  logic       tree;
  logic       has_parent;
  logic       has_child;
  logic [2:0] parents;
  logic [2:0] children;
  logic [1:0] parent_port;
  logic [1:0] slot;

  // FIELDS
  assign ring = fields[0];
  assign tree = !ring;
  assign role = fields[8:1];
  assign length_m1 = fields[16:9];

  // ROLES
  always_comb begin
    parents = '0;
    children = '0;
    parent_port = '0;
    for (int p = 0; p < 4; p++) begin
      port_on[p] = role[p] != ROLE_OFF;
      parent[p] = role[p] == ROLE_PARENT;
      child[p] = role[p] == ROLE_CHILD;
      bypass[p] = role[p] == ROLE_BYPASS;
      parents = parents + {2'd0, parent[p]};
      children = children + {2'd0, child[p]};
      if (parent[p]) begin
        parent_port = 2'(p);
      end
    end
  end

  assign has_parent = parents != 3'd0;
  assign has_child = children != 3'd0;

  // VALIDITY
  assign valid = parents <= 3'd1 && children <= (tree ? 3'd3 : 3'd1) && bypass[NORTH] == bypass[SOUTH] && bypass[EAST] == bypass[WEST];

  // FLOWS
  // Without a parent the sum goes to every child and local in a tree, and
  // to local alone at the tail of a ring.
  assign reduce_en = has_parent || has_child;

  always_comb begin
    reduce_out = '0;
    if (has_parent) begin
      reduce_out = {1'b0, parent};
    end else if (has_child) begin
      reduce_out = tree ? {1'b1, child} : 5'b10000;
    end
  end

  assign broadcast_en = tree && has_parent;
  assign forward_en = tree && has_parent && has_child;
  assign pass_out = broadcast_en ? {1'b1, child} : 5'b00000;

  for (genvar p = 0; p < 4; p++) begin : g_drop
    assign drop_data[p] = !port_on[p] || (ring && parent[p]);
    assign drop_config[p] = !(bypass[p] || (forward_en && parent[p]));
  end

  // OPERANDS
  // Children in port order become operands A, B and C.
  always_comb begin
    opa_port = '0;
    opb_port = '0;
    opc_port = '0;
    operand_en = '0;
    slot = '0;
    for (int p = 0; p < 4; p++) begin
      if (child[p]) begin
        case (slot)
          2'd0: begin
            opa_port = 2'(p);
            operand_en[0] = 1'b1;
          end
          2'd1: begin
            opb_port = 2'(p);
            operand_en[1] = 1'b1;
          end
          default: begin
            opc_port = 2'(p);
            operand_en[2] = 1'b1;
          end
        endcase
        slot = slot + 2'd1;
      end
    end
  end

  // OUTPUT SOURCES
  always_comb begin
    for (int o = 0; o < 5; o++) begin
      source[o] = SRC_NORTH;
      if (reduce_out[o]) begin
        source[o] = SRC_REDUCE;
      end else if (pass_out[o]) begin
        source[o] = PORT_SOURCE[parent_port];
      end else if (o < 4 && bypass[o ^ 2]) begin
        source[o] = PORT_SOURCE[o ^ 2];
      end
    end
  end

endmodule
