// Local output queue with a registered head, so the tile's output leaves a register.
module cre_tile_out_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // POINTERS
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;

  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (pop) begin
        rd_ptr <= rd_ptr_next;
      end
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    cre_clock_gate u_gate (
      .clk        (clk),
      .enable     (push && (wr_ptr == PTR_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[i] = entry_q;
  end

  // HEAD REGISTER
  // The hub never pushes into a full queue, so a push to the read pointer
  // means the queue is empty and the new entry becomes the head. The late
  // pop only picks between two values prepared from registers.
  logic             push_to_head;
  logic             push_to_next;
  logic [WIDTH-1:0] head_stay;
  logic [WIDTH-1:0] head_advance;
  logic [WIDTH-1:0] head_q;

  assign push_to_head = push && (wr_ptr == rd_ptr);
  assign push_to_next = push && (wr_ptr == rd_ptr_next);
  assign head_stay = push_to_head ? push_data : head_q;
  assign head_advance = push_to_next ? push_data : entries[rd_ptr_next];

  always_ff @(posedge clk) begin
    head_q <= pop ? head_advance : head_stay;
  end

  assign head = head_q;

endmodule
