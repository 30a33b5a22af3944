// Collective reduction engine: port registers, hub, chunk buffer and twelve datapath tiles.
module cre_engine
  import cre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [6:0]             block_id,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // NORTH
  input  logic [FLIT_BITS-1:0]   north_rx_data,
  input  logic [3:0]             north_rx_type,
  input  logic                   north_rx_valid,
  output logic                   north_rx_credit,
  output logic [FLIT_BITS-1:0]   north_tx_data,
  output logic [3:0]             north_tx_type,
  output logic                   north_tx_valid,
  input  logic                   north_tx_credit,

  // EAST
  input  logic [FLIT_BITS-1:0]   east_rx_data,
  input  logic [3:0]             east_rx_type,
  input  logic                   east_rx_valid,
  output logic                   east_rx_credit,
  output logic [FLIT_BITS-1:0]   east_tx_data,
  output logic [3:0]             east_tx_type,
  output logic                   east_tx_valid,
  input  logic                   east_tx_credit,

  // SOUTH
  input  logic [FLIT_BITS-1:0]   south_rx_data,
  input  logic [3:0]             south_rx_type,
  input  logic                   south_rx_valid,
  output logic                   south_rx_credit,
  output logic [FLIT_BITS-1:0]   south_tx_data,
  output logic [3:0]             south_tx_type,
  output logic                   south_tx_valid,
  input  logic                   south_tx_credit,

  // WEST
  input  logic [FLIT_BITS-1:0]   west_rx_data,
  input  logic [3:0]             west_rx_type,
  input  logic                   west_rx_valid,
  output logic                   west_rx_credit,
  output logic [FLIT_BITS-1:0]   west_tx_data,
  output logic [3:0]             west_tx_type,
  output logic                   west_tx_valid,
  input  logic                   west_tx_credit,

  // LOCAL
  input  logic [FLIT_BITS-1:0]   local_rx_data,
  input  logic                   local_rx_valid,
  output logic                   local_rx_ready,
  output logic [FLIT_BITS-1:0]   local_tx_data,
  output logic                   local_tx_valid,
  input  logic                   local_tx_ready
);

  localparam int RESET_HUB = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_CHUNK = 2;
  localparam int RESET_LOCAL = 3;
  localparam int RESET_LINK = 4;
  localparam int RESET_TILE = 8;
  localparam int RESETS = RESET_TILE + TILES;

  logic [RESETS-1:0]                reset_n;

  // Link bundles in port order
  logic [3:0][FLIT_BITS-1:0]        link_rx_data;
  logic [3:0][3:0]                  link_rx_type;
  logic [3:0]                       link_rx_valid;
  logic [3:0]                       link_rx_credit;
  logic [3:0][FLIT_BITS-1:0]        link_tx_data;
  logic [3:0][3:0]                  link_tx_type;
  logic [3:0]                       link_tx_valid;
  logic [3:0]                       link_tx_credit;

  // Port registers
  logic [3:0]                       rx_valid;
  logic [3:0][3:0]                  rx_type;
  logic [3:0][FLIT_BITS-1:0]        rx_data;
  logic [3:0][23:0]                 rx_fields;
  logic [3:0]                       tx_credit;
  logic [3:0]                       tx_valid_next;
  logic [3:0][3:0]                  tx_type_next;
  logic [3:0][FLIT_BITS-1:0]        tile_tx_data;

  // Configuration
  logic                             hold;
  logic                             apply;
  logic [16:0]                      apply_fields;
  logic                             config_valid;
  logic [3:0]                       config_flush;
  logic                             config_resize;
  logic [7:0]                       length_m1;
  logic [3:0]                       port_on;
  logic [3:0]                       parent;
  logic [3:0]                       child;
  logic [3:0]                       bypass;
  logic                             reduce_en;
  logic [4:0]                       reduce_out;
  logic                             broadcast_en;
  logic                             forward_en;
  logic [4:0]                       pass_out;
  logic [3:0]                       drop_data;
  logic [3:0]                       drop_config;
  logic [1:0]                       opa_port;
  logic [1:0]                       opb_port;
  logic [1:0]                       opc_port;
  logic [2:0]                       operand_en;
  logic [4:0][2:0]                  source;
  logic [3:0][1:0]                  pass_source;

  // Tile control
  logic [3:0]                       rx_push;
  logic [3:0]                       rx_pop;
  logic                             reduce_fire;
  logic                             local_pop;
  logic [4:0]                       pass_fire;
  logic                             lout_pop;
  logic                             lout_pending;
  logic                             local_push;
  logic                             local_clear;

  // Chunk buffer
  logic                             read_ready;
  logic                             read_go;
  logic                             chunk_clear;
  logic                             ram_ce;
  logic                             ram_we;
  logic [7:0]                       ram_addr;
  logic [FLIT_BITS-1:0]             local_data;
  logic [FLIT_BITS-1:0]             local_rd_data;

  // Local output
  logic                             skid_room;
  logic [FLIT_BITS-1:0]             tile_local_data;

  // RESET
  cre_reset #(
    .DESTINATIONS(RESETS)
  ) u_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_n_out(reset_n)
  );

  // LINK PORTS
  assign link_rx_data = {west_rx_data, south_rx_data, east_rx_data, north_rx_data};
  assign link_rx_type = {west_rx_type, south_rx_type, east_rx_type, north_rx_type};
  assign link_rx_valid = {west_rx_valid, south_rx_valid, east_rx_valid, north_rx_valid};
  assign link_tx_credit = {west_tx_credit, south_tx_credit, east_tx_credit, north_tx_credit};

  assign {west_rx_credit, south_rx_credit, east_rx_credit, north_rx_credit} = link_rx_credit;
  assign {west_tx_data, south_tx_data, east_tx_data, north_tx_data} = link_tx_data;
  assign {west_tx_type, south_tx_type, east_tx_type, north_tx_type} = link_tx_type;
  assign {west_tx_valid, south_tx_valid, east_tx_valid, north_tx_valid} = link_tx_valid;

  for (genvar p = 0; p < 4; p++) begin : g_link
    cre_rx_port u_rx (
      .clk      (clk),
      .rst_n    (reset_n[RESET_LINK + p]),
      .rx_data  (link_rx_data[p]),
      .rx_type  (link_rx_type[p]),
      .rx_valid (link_rx_valid[p]),
      .rx_credit(link_rx_credit[p]),
      .pop      (rx_pop[p]),
      .valid    (rx_valid[p]),
      .flit_type(rx_type[p]),
      .data     (rx_data[p])
    );

    cre_tx_port u_tx (
      .clk       (clk),
      .rst_n     (reset_n[RESET_LINK + p]),
      .scan_en   (scan_en),
      .port_on   (port_on[p]),
      .valid_next(tx_valid_next[p]),
      .type_next (tx_type_next[p]),
      .data_next (tile_tx_data[p]),
      .tx_data   (link_tx_data[p]),
      .tx_type   (link_tx_type[p]),
      .tx_valid  (link_tx_valid[p]),
      .tx_credit (link_tx_credit[p]),
      .credit    (tx_credit[p])
    );

    assign rx_fields[p] = rx_data[p][23:0];
    assign pass_source[p] = source[p][1:0];
  end

  // HUB
  cre_hub u_hub (
    .clk          (clk),
    .rst_n        (reset_n[RESET_HUB]),
    .scan_en      (scan_en),
    .block_id     (block_id),
    .rx_valid     (rx_valid),
    .rx_type      (rx_type),
    .rx_fields    (rx_fields),
    .rx_push      (rx_push),
    .rx_pop       (rx_pop),
    .tx_credit    (tx_credit),
    .tx_valid_next(tx_valid_next),
    .tx_type_next (tx_type_next),
    .parent       (parent),
    .child        (child),
    .bypass       (bypass),
    .port_on      (port_on),
    .reduce_en    (reduce_en),
    .reduce_out   (reduce_out),
    .broadcast_en (broadcast_en),
    .forward_en   (forward_en),
    .pass_out     (pass_out),
    .drop_data    (drop_data),
    .drop_config  (drop_config),
    .pass_source  (pass_source),
    .config_valid (config_valid),
    .config_flush (config_flush),
    .config_resize(config_resize),
    .apply        (apply),
    .apply_fields (apply_fields),
    .hold         (hold),
    .read_ready   (read_ready),
    .read_go      (read_go),
    .chunk_clear  (chunk_clear),
    .skid_room    (skid_room),
    .lout_pending (lout_pending),
    .reduce_fire  (reduce_fire),
    .local_pop    (local_pop),
    .pass_fire    (pass_fire),
    .lout_pop     (lout_pop),
    .local_push   (local_push),
    .local_clear  (local_clear)
  );

  // CONFIGURATION
  cre_config u_config (
    .clk         (clk),
    .rst_n       (reset_n[RESET_CONFIG]),
    .scan_en     (scan_en),
    .hold        (hold),
    .apply       (apply),
    .apply_fields(apply_fields),
    .valid       (config_valid),
    .flush       (config_flush),
    .resize      (config_resize),
    .length_m1   (length_m1),
    .port_on     (port_on),
    .parent      (parent),
    .child       (child),
    .bypass      (bypass),
    .reduce_en   (reduce_en),
    .reduce_out  (reduce_out),
    .broadcast_en(broadcast_en),
    .forward_en  (forward_en),
    .pass_out    (pass_out),
    .drop_data   (drop_data),
    .drop_config (drop_config),
    .opa_port    (opa_port),
    .opb_port    (opb_port),
    .opc_port    (opc_port),
    .operand_en  (operand_en),
    .source      (source)
  );

  // CHUNK BUFFER
  cre_local_rx u_local_rx (
    .clk           (clk),
    .scan_en       (scan_en),
    .local_rx_ready(local_rx_ready),
    .local_rx_data (local_rx_data),
    .data          (local_data)
  );

  cre_chunk_ctrl u_chunk (
    .clk           (clk),
    .rst_n         (reset_n[RESET_CHUNK]),
    .local_rx_valid(local_rx_valid),
    .local_rx_ready(local_rx_ready),
    .reduce_en     (reduce_en),
    .length_m1     (length_m1),
    .hold          (hold),
    .clear         (chunk_clear),
    .read_go       (read_go),
    .read_ready    (read_ready),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr)
  );

  for (genvar j = 0; j < RAMS; j++) begin : g_ram
    cre_chunk_ram u_ram (
      .clk  (clk),
      .ce   (ram_ce),
      .we   (ram_we),
      .addr (ram_addr),
      .wdata(local_data[RAM_BITS*j +: RAM_BITS]),
      .rdata(local_rd_data[RAM_BITS*j +: RAM_BITS])
    );
  end

  // LOCAL OUTPUT
  cre_local_skid u_skid (
    .clk           (clk),
    .rst_n         (reset_n[RESET_LOCAL]),
    .scan_en       (scan_en),
    .pending       (lout_pending),
    .pop           (lout_pop),
    .data          (tile_local_data),
    .room          (skid_room),
    .local_tx_data (local_tx_data),
    .local_tx_valid(local_tx_valid),
    .local_tx_ready(local_tx_ready)
  );

  // SCAN INPUT REGISTERS
  // Each tile chain's scan input is registered once at the top, beside the
  // scan pins, so that no path runs from a pin straight across the die to a
  // far tile: engine run 06 read -167.7 ps at g_tile[11].u_tile/scan_in[0],
  // fed from scan_in[26]. Layout ties each register's scan input to its
  // data input, so that it stays the first flop of its tile's chain in
  // shift mode too.
  logic [TILES*TILE_SCAN_CHAINS-1:0] tile_scan_in_q;

  always_ff @(posedge clk) begin
    tile_scan_in_q <= scan_in[SCAN_CHAINS-1:TOP_SCAN_CHAINS];
  end

  // TILES
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    localparam int LOW = SLICE_BITS * k;

    cre_tile u_tile (
      .clk          (clk),
      .rst_n        (reset_n[RESET_TILE + k]),
      .scan_en      (scan_en),
      .scan_in      (tile_scan_in_q[TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS]),
      .scan_out     (scan_out[TOP_SCAN_CHAINS + TILE_SCAN_CHAINS*k +: TILE_SCAN_CHAINS]),
      .north_rx_data(rx_data[NORTH][LOW +: SLICE_BITS]),
      .east_rx_data (rx_data[EAST][LOW +: SLICE_BITS]),
      .south_rx_data(rx_data[SOUTH][LOW +: SLICE_BITS]),
      .west_rx_data (rx_data[WEST][LOW +: SLICE_BITS]),
      .rx_push      (rx_push),
      .local_rd_data(local_rd_data[LOW +: SLICE_BITS]),
      .local_push   (local_push),
      .rx_pop       (rx_pop),
      .local_pop    (local_pop),
      .reduce_fire  (reduce_fire),
      .pass_fire    (pass_fire),
      .lout_pop     (lout_pop),
      .local_clear  (local_clear),
      .opa_port     (opa_port),
      .opb_port     (opb_port),
      .opc_port     (opc_port),
      .operand_en   (operand_en),
      .north_src    (source[NORTH]),
      .east_src     (source[EAST]),
      .south_src    (source[SOUTH]),
      .west_src     (source[WEST]),
      .local_src    (source[LOCAL]),
      .north_tx_data(tile_tx_data[NORTH][LOW +: SLICE_BITS]),
      .east_tx_data (tile_tx_data[EAST][LOW +: SLICE_BITS]),
      .south_tx_data(tile_tx_data[SOUTH][LOW +: SLICE_BITS]),
      .west_tx_data (tile_tx_data[WEST][LOW +: SLICE_BITS]),
      .local_tx_data(tile_local_data[LOW +: SLICE_BITS])
    );
  end

  // SCAN
  // The top's own chains are stitched in layout, so their pins are left
  // open or tied low here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:0];
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
