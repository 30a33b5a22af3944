// Chunk buffer controller: load and read positions, SRAM request and local_rx_ready.
module cre_chunk_ctrl
  import cre_pkg::*;
#(
  parameter int POSITION_BITS = $clog2(CHUNK_WORDS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     local_rx_valid,
  output logic                     local_rx_ready,
  input  logic                     reduce_en,
  input  logic [POSITION_BITS-1:0] length_m1,
  input  logic                     hold,
  input  logic                     clear,
  input  logic                     read_go,
  output logic                     read_ready,
  output logic                     ram_ce,
  output logic                     ram_we,
  output logic [POSITION_BITS-1:0] ram_addr
);

  logic                     loading;
  logic                     loading_next;
  logic [POSITION_BITS-1:0] load_position;
  logic [POSITION_BITS-1:0] read_position;
  logic                     accept;
  logic                     load_last;
  logic                     read_last;

  assign accept = local_rx_valid && local_rx_ready;
  assign load_last = accept && load_position == length_m1;
  assign read_last = read_go && read_position == length_m1;
  assign read_ready = !loading;

  // PHASE
  // The buffer is single ported, so the next load starts only once the
  // last read of the chunk has been issued.
  always_comb begin
    loading_next = loading;
    if (clear || read_last) begin
      loading_next = 1'b1;
    end else if (load_last) begin
      loading_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b1;
      load_position <= '0;
      read_position <= '0;
      local_rx_ready <= 1'b0;
    end else begin
      loading <= loading_next;
      if (clear || load_last || read_last) begin
        load_position <= '0;
      end else if (accept) begin
        load_position <= load_position + 1'b1;
      end
      if (clear || load_last) begin
        read_position <= '0;
      end else if (read_go) begin
        read_position <= read_position + 1'b1;
      end
      local_rx_ready <= reduce_en && loading_next && !hold;
    end
  end

  // SRAM REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= accept || read_go;
      ram_we <= accept;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= loading ? load_position : read_position;
  end

endmodule
