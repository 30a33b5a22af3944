// Hub: queue shadows, fire control, credits and the control pipe.
module cre_hub
  import cre_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [6:0]       block_id,

  // RECEIVE PORTS
  input  logic [3:0]       rx_valid,
  input  logic [3:0][3:0]  rx_type,
  input  logic [3:0][23:0] rx_fields,
  output logic [3:0]       rx_push,
  output logic [3:0]       rx_pop,

  // TRANSMIT PORTS
  input  logic [3:0]       tx_credit,
  output logic [3:0]       tx_valid_next,
  output logic [3:0][3:0]  tx_type_next,

  // CONFIGURATION
  input  logic [3:0]       parent,
  input  logic [3:0]       child,
  input  logic [3:0]       bypass,
  input  logic [3:0]       port_on,
  input  logic             reduce_en,
  input  logic [4:0]       reduce_out,
  input  logic             broadcast_en,
  input  logic             forward_en,
  input  logic [4:0]       pass_out,
  input  logic [3:0]       drop_data,
  input  logic [3:0]       drop_config,
  input  logic [3:0][1:0]  pass_source,
  input  logic             config_valid,
  input  logic [3:0]       config_flush,
  input  logic             config_resize,
  output logic             apply,
  output logic [16:0]      apply_fields,
  output logic             hold,

  // CHUNK BUFFER
  input  logic             read_ready,
  output logic             read_go,
  output logic             chunk_clear,

  // LOCAL OUTPUT
  input  logic             skid_room,
  output logic             lout_pending,

  // TILE CONTROL
  output logic             reduce_fire,
  output logic             local_pop,
  output logic [4:0]       pass_fire,
  output logic             lout_pop,
  output logic             local_push,
  output logic             local_clear
);

  localparam int REDUCE_STAGES = (LANES == 1) ? 8 : 7;
  localparam logic [2:0] LOCAL_FULL = 3'(LOCAL_DEPTH);

  logic [6:0]               block_id_q;

  logic [3:0]               head_data;
  logic [3:0]               head_us;
  logic [3:0]               head_other;
  logic [3:0]               head_kill;
  logic [3:0][3:0]          head_type;
  logic [3:0][16:0]         head_fields;
  logic [3:0]               flush;

  logic                     hold_seen;
  logic [3:0]               link_fault;         // sticky overrun per port, N E S W
  logic                     stop;
  logic [3:0]               apply_select;
  logic [3:0]               apply_pop;
  logic                     apply_ready;
  logic                     config_update;

  logic [4:0]               credit_ok;
  logic [4:0]               credit_take;
  logic [4:0]               credit_give;

  logic                     children_ready;
  logic                     parent_data;
  logic                     parent_other;
  logic                     reduce_credit_ok;
  logic                     broadcast_credit_ok;
  logic                     forward_credit_ok;
  logic                     lane_free;
  logic                     local_ready;
  logic                     broadcast_fire;
  logic                     forward_fire;
  logic [3:0]               bypass_fire;
  logic [3:0]               drop_fire;

  logic [REDUCE_STAGES-1:0] reduce_stage;
  logic                     reduce_done;
  logic [4:0]               pass_stage;
  logic [3:0][3:0]          pass_type;
  logic [2:0]               read_stage;
  logic                     pipes_busy;

  logic [4:0]               lout_count;
  logic [4:0]               lout_count_next;
  logic                     lout_written;

  logic [2:0]               local_count;
  logic [2:0]               local_count_next;
  logic                     local_full;
  logic [2:0]               local_entries;
  logic [2:0]               local_entries_next;

  always_ff @(posedge clk) begin
    block_id_q <= block_id;
  end

  // QUEUE SHADOWS
  for (genvar p = 0; p < 4; p++) begin : g_queue
    cre_hub_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .block_id    (block_id_q),
      .rx_valid    (rx_valid[p]),
      .rx_type     (rx_type[p]),
      .rx_fields   (rx_fields[p]),
      .pop         (rx_pop[p]),
      .flush       (flush[p]),
      .push        (rx_push[p]),
      .head_data   (head_data[p]),
      .head_us     (head_us[p]),
      .head_other  (head_other[p]),
      .head_kill   (head_kill[p]),
      .head_type   (head_type[p]),
      .head_fields (head_fields[p])
    );
  end

  // LINK FAULT
  // A flit that finds its queue full on a port with a role has been dropped
  // without a credit, so the port's stream is misaligned from then on. Its
  // bit stays set until reset. An off port drops its data anyway.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_fault <= '0;
    end else begin
      link_fault <= link_fault | (rx_valid & ~rx_push & port_on);
    end
  end

  assign stop = |link_fault;

  // HOLD
  // A config for us at any head stops every fire. Hold also covers the
  // cycle after an apply, in which the tiles take the new configuration.
  // It is taken from the head flags themselves rather than registered from
  // their next state, which kept the pop and the head mux off its path.
  // A link fault enters through apply_q's data input, so that the fire
  // path keeps its single cycle.
  logic apply_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
      hold_seen <= 1'b0;
    end else begin
      apply_q <= apply || stop;
      hold_seen <= hold;
    end
  end

  assign hold = |head_us || apply_q;

  // CREDITS
  assign credit_give = {lout_pop, tx_credit};

  for (genvar o = 0; o < 5; o++) begin : g_credit
    assign credit_take[o] = (reduce_fire && reduce_out[o]) || pass_fire[o];

    cre_credit #(
      .DEPTH(o == LOCAL ? LOUT_DEPTH : LINK_DEPTH)
    ) u_credit (
      .clk      (clk),
      .rst_n    (rst_n),
      .take     (credit_take[o]),
      .give     (credit_give[o]),
      .available(credit_ok[o])
    );
  end

  // FIRES
  assign children_ready = &(head_data | ~child);
  assign parent_data = |(head_data & parent);
  assign parent_other = |(head_other & parent);
  assign reduce_credit_ok = &(credit_ok | ~reduce_out);
  assign broadcast_credit_ok = &(credit_ok | ~pass_out);
  assign forward_credit_ok = &(credit_ok[3:0] | ~pass_out[3:0]);
  assign lane_free = LANES != 1 || !reduce_stage[0];

  assign reduce_fire = !hold && reduce_en && children_ready && local_ready && reduce_credit_ok && lane_free;
  assign broadcast_fire = !hold && broadcast_en && parent_data && broadcast_credit_ok;
  assign forward_fire = !hold && forward_en && parent_other && forward_credit_ok;

  for (genvar p = 0; p < 4; p++) begin : g_port_fire
    assign bypass_fire[p] = !hold && bypass[p] && (head_data[p] || head_other[p]) && credit_ok[p ^ 2];
    assign drop_fire[p] = !hold && (head_kill[p] || (head_data[p] && drop_data[p]) || (head_other[p] && drop_config[p]));
    assign rx_pop[p] = (reduce_fire && child[p]) || ((broadcast_fire || forward_fire) && parent[p]) || bypass_fire[p] || drop_fire[p] || apply_pop[p];
    assign pass_fire[p] = ((broadcast_fire || forward_fire) && pass_out[p]) || bypass_fire[p ^ 2];
  end

  assign pass_fire[LOCAL] = broadcast_fire && pass_out[LOCAL];
  assign local_pop = reduce_fire;

  // APPLY
  // Config heads are taken one at a time in port order, once every pipe
  // and chunk read has drained.
  always_comb begin
    apply_select = '0;
    apply_fields = '0;
    for (int p = 3; p >= 0; p--) begin
      if (head_us[p]) begin
        apply_select = 4'(1 << p);
        apply_fields = head_fields[p];
      end
    end
  end

  assign pipes_busy = |reduce_stage || |pass_stage || |read_stage;
  assign apply_ready = hold && hold_seen && !pipes_busy;
  assign apply_pop = {4{apply_ready}} & apply_select;
  assign apply = |apply_pop;
  assign config_update = apply && config_valid;
  assign flush = {4{config_update}} & config_flush;
  assign chunk_clear = config_update && config_resize;

  // CONTROL PIPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_stage <= '0;
      pass_stage <= '0;
    end else begin
      reduce_stage <= {reduce_stage[REDUCE_STAGES-2:0], reduce_fire};
      pass_stage <= pass_fire;
    end
  end

  assign reduce_done = reduce_stage[REDUCE_STAGES-1];

  for (genvar o = 0; o < 4; o++) begin : g_tx
    always_ff @(posedge clk) begin
      pass_type[o] <= head_type[pass_source[o]];
    end

    assign tx_valid_next[o] = pass_stage[o] || (reduce_done && reduce_out[o]);
    assign tx_type_next[o] = pass_stage[o] ? pass_type[o] : TYPE_DATA;
  end

  // LOCAL OUTPUT
  // Entries written in the tile queues are popped into the skid register
  // from registers only, so local_tx_ready never reaches the tiles.
  assign lout_written = pass_stage[LOCAL] || (reduce_done && reduce_out[LOCAL]);
  assign lout_pop = lout_pending && skid_room;

  always_comb begin
    lout_count_next = lout_count;
    if (lout_written && !lout_pop) begin
      lout_count_next = lout_count + 5'd1;
    end else if (lout_pop && !lout_written) begin
      lout_count_next = lout_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lout_count <= '0;
      lout_pending <= 1'b0;
    end else begin
      lout_count <= lout_count_next;
      lout_pending <= lout_count_next != 5'd0;
    end
  end

  // LOCAL INPUT
  // The local count holds reads in flight and entries in the tile queues.
  // A read is decided against the count less this cycle's pop.
  assign read_go = read_ready && !hold && (!local_full || reduce_fire);
  assign local_push = read_stage[1];

  always_comb begin
    local_count_next = local_count;
    if (read_go && !reduce_fire) begin
      local_count_next = local_count + 3'd1;
    end else if (reduce_fire && !read_go) begin
      local_count_next = local_count - 3'd1;
    end
    local_entries_next = local_entries;
    if (read_stage[2] && !reduce_fire) begin
      local_entries_next = local_entries + 3'd1;
    end else if (reduce_fire && !read_stage[2]) begin
      local_entries_next = local_entries - 3'd1;
    end
    if (chunk_clear) begin
      local_count_next = '0;
      local_entries_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
      local_count <= '0;
      local_full <= 1'b0;
      local_entries <= '0;
      local_ready <= 1'b0;
      local_clear <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], read_go};
      local_count <= local_count_next;
      local_full <= local_count_next == LOCAL_FULL;
      local_entries <= local_entries_next;
      local_ready <= local_entries_next != 3'd0;
      local_clear <= chunk_clear;
    end
  end

endmodule
