// Shadow of one link receive queue with registered head flags.
module cre_hub_queue
  import cre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  block_id,
  input  logic        rx_valid,
  input  logic [3:0]  rx_type,
  input  logic [23:0] rx_fields,
  input  logic        pop,
  input  logic        flush,
  output logic        push,
  output logic        head_data,
  output logic        head_us,
  output logic        head_other,
  output logic        head_kill,
  output logic [3:0]  head_type,
  output logic [16:0] head_fields
);

  localparam int ENTRY_BITS = 22;             // config fields [23:7], type, for us
  localparam logic [4:0] DEPTH = 5'(LINK_DEPTH);

  logic [4:0]            fill;                // entries and pushes in flight
  logic [4:0]            fill_next;
  logic [4:0]            count;               // entries written
  logic [4:0]            count_next;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0]            follow_pointer;

  logic                  incoming_us;
  logic [ENTRY_BITS-1:0] incoming_entry;
  logic                  kill_capture;

  logic                  stage_push;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic                  stage_kill;
  logic                  stage_data;
  logic                  write_kill;

  logic [ENTRY_BITS-1:0] entry [LINK_DEPTH];
  logic [LINK_DEPTH-1:0] entry_kill;
  logic [LINK_DEPTH-1:0] entry_data;
  logic [LINK_DEPTH-1:0] write_select;

  logic [ENTRY_BITS-1:0] head_entry;
  logic                  from_memory;
  logic [ENTRY_BITS-1:0] next_entry;
  logic                  next_valid;
  logic                  next_kill;
  logic                  next_config;
  logic                  head_us_next;

  // PUSH
  // The fill count includes pushes still on their way to the queue, so
  // that a flit beyond the sixteenth is dropped before it is written.
  assign push = rx_valid && fill != DEPTH;

  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = fill + 5'd1;
    end else if (pop && !push) begin
      fill_next = fill - 5'd1;
    end
  end

  assign incoming_us = rx_type == TYPE_CONFIG && rx_fields[6:0] == block_id;
  assign incoming_entry = {rx_fields[23:7], rx_type, incoming_us};

  // PUSH STAGE
  // A data flit that is on its way while a configuration flushes its port
  // is killed, as is the one captured at the pin on the apply edge, whose
  // payload was gated by the old role.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push <= 1'b0;
      kill_capture <= 1'b0;
    end else begin
      stage_push <= push;
      kill_capture <= flush;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= incoming_entry;
    stage_kill <= (kill_capture || flush) && rx_type != TYPE_CONFIG;
  end

  assign stage_data = stage_entry[4:1] != TYPE_CONFIG;
  assign write_kill = stage_kill || (flush && stage_data);

  // ENTRIES
  for (genvar i = 0; i < LINK_DEPTH; i++) begin : g_entry
    logic                  gated_clk;
    logic [ENTRY_BITS-1:0] value_q;
    logic                  kill_q;

    assign write_select[i] = stage_push && write_pointer == 4'(i);
    assign entry_data[i] = entry[i][4:1] != TYPE_CONFIG;

    cre_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_select[i]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value_q <= stage_entry;
    end

    always_ff @(posedge clk) begin
      if (write_select[i]) begin
        kill_q <= write_kill;
      end else if (flush && entry_data[i]) begin
        kill_q <= 1'b1;
      end
    end

    assign entry[i] = value_q;
    assign entry_kill[i] = kill_q;
  end

  // POINTERS
  always_comb begin
    count_next = count;
    if (stage_push && !pop) begin
      count_next = count + 5'd1;
    end else if (pop && !stage_push) begin
      count_next = count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fill <= fill_next;
      count <= count_next;
      if (stage_push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // HEAD
  // The head is kept in registers. On a pop the entry behind it, or the
  // one being written, takes its place.
  assign follow_pointer = read_pointer + 4'd1;

  always_comb begin
    if (pop) begin
      from_memory = count > 5'd1;
      next_entry = from_memory ? entry[follow_pointer] : stage_entry;
      next_kill = from_memory ? entry_kill[follow_pointer] : write_kill;
    end else begin
      from_memory = count != 5'd0;
      next_entry = from_memory ? head_entry : stage_entry;
      next_kill = from_memory ? head_kill : write_kill;
    end
    next_valid = from_memory || stage_push;
    next_config = next_entry[4:1] == TYPE_CONFIG;
    if (flush && !next_config) begin
      next_kill = 1'b1;
    end
  end

  assign head_us_next = next_valid && next_config && next_entry[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= 1'b0;
      head_us <= 1'b0;
      head_other <= 1'b0;
      head_kill <= 1'b0;
    end else begin
      head_data <= next_valid && !next_config && !next_kill;
      head_us <= head_us_next;
      head_other <= next_valid && next_config && !next_entry[0];
      head_kill <= next_valid && !next_config && next_kill;
    end
  end

  always_ff @(posedge clk) begin
    head_entry <= next_entry;
  end

  assign head_type = head_entry[4:1];
  assign head_fields = head_entry[21:5];

endmodule
