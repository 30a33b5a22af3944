// Two-entry skid register in front of local_tx_data.
module cre_local_skid
  import cre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 pending,
  input  logic                 pop,
  input  logic [FLIT_BITS-1:0] data,
  output logic                 room,
  output logic [FLIT_BITS-1:0] local_tx_data,
  output logic                 local_tx_valid,
  input  logic                 local_tx_ready
);

  logic                 spare_valid;
  logic [FLIT_BITS-1:0] spare_data;
  logic                 out_free;
  logic                 out_load;
  logic                 spare_load;
  logic                 out_clk;
  logic                 spare_clk;

  // OCCUPANCY
  // The hub pops only while an entry is free, so local_tx_ready stays
  // inside this block and never reaches the tiles.
  assign room = !(local_tx_valid && spare_valid);
  assign out_free = !local_tx_valid || local_tx_ready;
  assign out_load = out_free && (spare_valid || pop);
  assign spare_load = pop && (spare_valid == out_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_tx_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        local_tx_valid <= spare_valid || pop;
      end
      spare_valid <= spare_valid ? !out_free || pop : pop && !out_free;
    end
  end

  // DATA
  cre_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pending || spare_valid),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_load) begin
      local_tx_data <= spare_valid ? spare_data : data;
    end
  end

  cre_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (pending),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    if (spare_load) begin
      spare_data <= data;
    end
  end

endmodule
