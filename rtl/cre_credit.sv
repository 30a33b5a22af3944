// Transmit credit counter with a registered nonzero flag.
module cre_credit #(
  parameter int DEPTH = cre_pkg::LINK_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic take,
  input  logic give,
  output logic available
);

  localparam logic [4:0] FULL = 5'(DEPTH);

  logic [4:0] count;
  logic [4:0] count_next;

  // COUNT
  // A returned credit that would pass the full count is ignored.
  always_comb begin
    count_next = count;
    if (take && !give) begin
      count_next = count - 5'd1;
    end else if (give && !take && count != FULL) begin
      count_next = count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= FULL;
      available <= 1'b1;
    end else begin
      count <= count_next;
      available <= count_next != 5'd0;
    end
  end

endmodule
