// Tile datapath: receive queues, operand and pass registers, adder lanes and output steering for one 64-bit slice.
module cre_tile #(
  parameter int LANES = cre_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [63:0] north_rx_data,
  input  logic [63:0] east_rx_data,
  input  logic [63:0] south_rx_data,
  input  logic [63:0] west_rx_data,
  input  logic [3:0]  rx_push,
  input  logic [63:0] local_rd_data,
  input  logic        local_push,
  input  logic [3:0]  rx_pop,
  input  logic        local_pop,
  input  logic        reduce_fire,
  input  logic [4:0]  pass_fire,
  input  logic        lout_pop,
  input  logic        local_clear,
  input  logic [1:0]  opa_port,
  input  logic [1:0]  opb_port,
  input  logic [1:0]  opc_port,
  input  logic [2:0]  operand_en,
  input  logic [2:0]  north_src,
  input  logic [2:0]  east_src,
  input  logic [2:0]  south_src,
  input  logic [2:0]  west_src,
  input  logic [2:0]  local_src,
  output logic [63:0] north_tx_data,
  output logic [63:0] east_tx_data,
  output logic [63:0] south_tx_data,
  output logic [63:0] west_tx_data,
  output logic [63:0] local_tx_data
);

  localparam int LINKS = 4;
  localparam int OUTS = 5;

  // SCAN: chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_in_open;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_open = scan_in;
  assign scan_out = '0;

  // INPUT REGISTER
  logic [LINKS-1:0][63:0] rx_data_q;
  logic [63:0]            local_data_q;
  logic [LINKS-1:0]       rx_push_q;
  logic                   local_push_q;

  always_ff @(posedge clk) begin
    rx_data_q[cre_pkg::NORTH] <= north_rx_data;
    rx_data_q[cre_pkg::EAST] <= east_rx_data;
    rx_data_q[cre_pkg::SOUTH] <= south_rx_data;
    rx_data_q[cre_pkg::WEST] <= west_rx_data;
    local_data_q <= local_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_push_q <= '0;
      local_push_q <= 1'b0;
    end else begin
      rx_push_q <= rx_push;
      local_push_q <= local_push;
    end
  end

  // STATIC CONFIGURATION
  logic [1:0]            opa_q;
  logic [1:0]            opb_q;
  logic [1:0]            opc_q;
  logic [2:0]            operand_en_q;
  logic [OUTS-1:0][2:0]  src_q;

  always_ff @(posedge clk) begin
    opa_q <= opa_port;
    opb_q <= opb_port;
    opc_q <= opc_port;
    operand_en_q <= operand_en;
    src_q[cre_pkg::NORTH] <= north_src;
    src_q[cre_pkg::EAST] <= east_src;
    src_q[cre_pkg::SOUTH] <= south_src;
    src_q[cre_pkg::WEST] <= west_src;
    src_q[cre_pkg::LOCAL] <= local_src;
  end

  // LINK QUEUES
  logic [LINKS-1:0][63:0] link_head;

  for (genvar p = 0; p < LINKS; p++) begin : g_link
    cre_tile_queue #(
      .DEPTH(cre_pkg::LINK_DEPTH),
      .WIDTH(64)
    ) u_queue (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (rx_push_q[p]),
      .push_data(rx_data_q[p]),
      .pop      (rx_pop[p]),
      .clear    (1'b0),
      .head     (link_head[p])
    );
  end

  // LOCAL OPERAND QUEUE
  logic [63:0] local_head;

  cre_tile_queue #(
    .DEPTH(cre_pkg::LOCAL_DEPTH),
    .WIDTH(64)
  ) u_local_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (local_push_q),
    .push_data(local_data_q),
    .pop      (local_pop),
    .clear    (local_clear),
    .head     (local_head)
  );

  // OPERAND REGISTERS: load enable on the late fire
  logic [63:0] op_a;
  logic [63:0] op_b;
  logic [63:0] op_c;
  logic [63:0] op_d;
  logic        op_valid;

  always_ff @(posedge clk) begin
    if (reduce_fire) begin
      op_a <= link_head[opa_q];
      op_b <= link_head[opb_q];
      op_c <= link_head[opc_q];
      op_d <= local_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= reduce_fire;
    end
  end

  // PASS REGISTERS: load enable on the late fire
  logic [OUTS-1:0][63:0] pass_q;
  logic                  pass_local_valid;

  for (genvar o = 0; o < OUTS; o++) begin : g_pass
    always_ff @(posedge clk) begin
      if (pass_fire[o]) begin
        pass_q[o] <= link_head[src_q[o][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_local_valid <= 1'b0;
    end else begin
      pass_local_valid <= pass_fire[cre_pkg::LOCAL];
    end
  end

  // REDUCE PIPE
  logic [63:0] result;
  logic        result_valid;

  if (LANES == 2) begin : g_two_lanes
    logic [1:0] lane_valid;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      cre_lane u_lane (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (op_valid),
        .operand_en(operand_en_q),
        .a         (op_a[32*l +: 32]),
        .b         (op_b[32*l +: 32]),
        .c         (op_c[32*l +: 32]),
        .d         (op_d[32*l +: 32]),
        .out_valid (lane_valid[l]),
        .out_sum   (result[32*l +: 32])
      );
    end

    assign result_valid = &lane_valid;
  end else begin : g_one_lane
    // value 0 enters in the first cycle after the fire, value 1 in the second
    logic        op_second;
    logic        tree_valid;
    logic [31:0] tree_sum;
    logic        tree_half;
    logic        low_clk;
    logic [31:0] low_sum;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_second <= 1'b0;
      end else begin
        op_second <= op_valid;
      end
    end

    cre_lane u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (op_valid | op_second),
      .operand_en(operand_en_q),
      .a         (op_second ? op_a[63:32] : op_a[31:0]),
      .b         (op_second ? op_b[63:32] : op_b[31:0]),
      .c         (op_second ? op_c[63:32] : op_c[31:0]),
      .d         (op_second ? op_d[63:32] : op_d[31:0]),
      .out_valid (tree_valid),
      .out_sum   (tree_sum)
    );

    // tree_half marks value 1 at the tree output
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tree_half <= 1'b0;
      end else if (tree_valid) begin
        tree_half <= !tree_half;
      end
    end

    cre_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (tree_valid & !tree_half),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum <= tree_sum;
    end

    assign result = {tree_sum, low_sum};
    assign result_valid = tree_valid & tree_half;
  end

  // OUTPUT STEERING
  // Each output's select is registered once per byte, so that no select net
  // drives more than eight muxes. The tile keeps only about 240 ps of the
  // cycle for its outputs, and one select with 64 loads took most of it.
  logic [LINKS-1:0][2:0]  src_in;
  logic [LINKS-1:0][7:0]  steer_reduce_q;
  logic [LINKS-1:0][63:0] tx_data;

  assign src_in[cre_pkg::NORTH] = north_src;
  assign src_in[cre_pkg::EAST] = east_src;
  assign src_in[cre_pkg::SOUTH] = south_src;
  assign src_in[cre_pkg::WEST] = west_src;

  for (genvar o = 0; o < LINKS; o++) begin : g_steer
    for (genvar b = 0; b < 8; b++) begin : g_byte
      always_ff @(posedge clk) begin
        steer_reduce_q[o][b] <= src_in[o] == cre_pkg::SRC_REDUCE;
      end

      assign tx_data[o][8*b +: 8] = steer_reduce_q[o][b] ? result[8*b +: 8] : pass_q[o][8*b +: 8];
    end
  end

  assign north_tx_data = tx_data[cre_pkg::NORTH];
  assign east_tx_data = tx_data[cre_pkg::EAST];
  assign south_tx_data = tx_data[cre_pkg::SOUTH];
  assign west_tx_data = tx_data[cre_pkg::WEST];

  // LOCAL OUTPUT QUEUE
  logic        lout_reduce;
  logic        lout_push;
  logic [63:0] lout_data;

  assign lout_reduce = src_q[cre_pkg::LOCAL] == cre_pkg::SRC_REDUCE;
  assign lout_push = lout_reduce ? result_valid : pass_local_valid;
  assign lout_data = lout_reduce ? result : pass_q[cre_pkg::LOCAL];

  cre_tile_out_queue #(
    .DEPTH(cre_pkg::LOUT_DEPTH),
    .WIDTH(64)
  ) u_lout_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (lout_push),
    .push_data(lout_data),
    .pop      (lout_pop),
    .head     (local_tx_data)
  );

endmodule
