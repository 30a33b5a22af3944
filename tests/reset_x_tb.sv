module reset_x_tb;

  import cre_pkg::*;

  localparam int RESET_CYCLES = 16;     // minimum low time of rst_n
  localparam int LINKS = 4;
  localparam int CONTROLS = LINKS + LINKS + 4 * LINKS + 2;

  logic clk = 0;
  logic rst_n = 0;
  logic [6:0] block_id = 7'd5;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // LINK AND LOCAL PINS
  logic [FLIT_BITS-1:0] rx_data [LINKS];
  logic [3:0] rx_type [LINKS];
  logic [LINKS-1:0] rx_valid = '0;
  logic [LINKS-1:0] rx_credit;
  logic [FLIT_BITS-1:0] tx_data [LINKS];
  logic [3:0] tx_type [LINKS];
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_credit = '0;
  logic [FLIT_BITS-1:0] local_rx_data;
  logic local_rx_valid = 0;
  logic local_rx_ready;
  logic [FLIT_BITS-1:0] local_tx_data;
  logic local_tx_valid;
  logic local_tx_ready = 1;

  cre_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .block_id       (block_id),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .north_rx_data  (rx_data[NORTH]),
    .north_rx_type  (rx_type[NORTH]),
    .north_rx_valid (rx_valid[NORTH]),
    .north_rx_credit(rx_credit[NORTH]),
    .north_tx_data  (tx_data[NORTH]),
    .north_tx_type  (tx_type[NORTH]),
    .north_tx_valid (tx_valid[NORTH]),
    .north_tx_credit(tx_credit[NORTH]),
    .east_rx_data   (rx_data[EAST]),
    .east_rx_type   (rx_type[EAST]),
    .east_rx_valid  (rx_valid[EAST]),
    .east_rx_credit (rx_credit[EAST]),
    .east_tx_data   (tx_data[EAST]),
    .east_tx_type   (tx_type[EAST]),
    .east_tx_valid  (tx_valid[EAST]),
    .east_tx_credit (tx_credit[EAST]),
    .south_rx_data  (rx_data[SOUTH]),
    .south_rx_type  (rx_type[SOUTH]),
    .south_rx_valid (rx_valid[SOUTH]),
    .south_rx_credit(rx_credit[SOUTH]),
    .south_tx_data  (tx_data[SOUTH]),
    .south_tx_type  (tx_type[SOUTH]),
    .south_tx_valid (tx_valid[SOUTH]),
    .south_tx_credit(tx_credit[SOUTH]),
    .west_rx_data   (rx_data[WEST]),
    .west_rx_type   (rx_type[WEST]),
    .west_rx_valid  (rx_valid[WEST]),
    .west_rx_credit (rx_credit[WEST]),
    .west_tx_data   (tx_data[WEST]),
    .west_tx_type   (tx_type[WEST]),
    .west_tx_valid  (tx_valid[WEST]),
    .west_tx_credit (tx_credit[WEST]),
    .local_rx_data  (local_rx_data),
    .local_rx_valid (local_rx_valid),
    .local_rx_ready (local_rx_ready),
    .local_tx_data  (local_tx_data),
    .local_tx_valid (local_tx_valid),
    .local_tx_ready (local_tx_ready)
  );

  // CONTROL OUTPUTS
  // Every bit must be 0 or 1 after reset; those marked idle must also be 0 while no port has a role.
  logic [CONTROLS-1:0] control;
  string name [CONTROLS];
  bit idle [CONTROLS];

  assign control = {local_tx_valid, local_rx_ready, tx_type[WEST], tx_type[SOUTH], tx_type[EAST],
                    tx_type[NORTH], tx_valid, rx_credit};

  initial begin
    static string links [LINKS] = '{"north", "east", "south", "west"};
    for (int link = 0; link < LINKS; link++) begin
      name[link] = {links[link], "_rx_credit"};
      name[LINKS + link] = {links[link], "_tx_valid"};
      idle[link] = 1;
      idle[LINKS + link] = 1;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        name[2 * LINKS + 4 * link + bit_index] = $sformatf("%s_tx_type[%0d]", links[link], bit_index);
    end
    name[CONTROLS - 2] = "local_rx_ready";
    name[CONTROLS - 1] = "local_tx_valid";
    idle[CONTROLS - 2] = 1;
    idle[CONTROLS - 1] = 1;
  end

  // INPUTS
  // Data pins carry random values from the first cycle, and the fabric offers flits and stalls at random.
  task automatic drive_inputs();
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 0; word < FLIT_BITS / 32; word++) rx_data[link][32 * word +: 32] = $urandom;
      rx_type[link] = 4'($urandom);
    end
    for (int word = 0; word < FLIT_BITS / 32; word++) local_rx_data[32 * word +: 32] = $urandom;
    local_rx_valid = 1'($urandom);
    local_tx_ready = 1'($urandom);
  endtask

  // RUN
  // Inputs change and outputs are sampled with the clock low; rst_n is low at edges 0 to 15.
  initial begin
    automatic int check_cycles = 64;
    int unknown [CONTROLS];
    int active [CONTROLS];
    automatic int errors = 0;
    int x_at_start;

    void'($value$plusargs("check_cycles=%d", check_cycles));

    // The design's assertions are held off until the reset pipeline has reached them, because their
    // disable condition is unknown before that and they would fire on the X start.
    $assertoff(0, dut);
    foreach (unknown[index]) begin
      unknown[index] = 0;
      active[index] = 0;
    end
    drive_inputs();
    #1;
    x_at_start = $countbits(control, 1'bx, 1'bz);
    $display("reset_x: %0d of %0d control bits unknown before the first edge", x_at_start, CONTROLS);
    if (x_at_start == 0) begin
      $error("RESET X FAIL: the simulation did not start from X, so reset is not tested");
      errors++;
    end

    for (int cycle = 0; cycle < RESET_CYCLES + check_cycles; cycle++) begin
      rst_n = cycle >= RESET_CYCLES;
      #4 clk = 1;
      #5 clk = 0;
      #1;
      drive_inputs();
      if (cycle == 3) $asserton(0, dut);
      if (cycle >= RESET_CYCLES) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(control[index])) begin
            if (unknown[index] == 0)
              $display("reset_x: cycle %0d: %s is %b", cycle, name[index], control[index]);
            unknown[index]++;
          end else if (idle[index] && control[index]) begin
            if (active[index] == 0)
              $display("reset_x: cycle %0d: %s is 1 in an engine that is not configured", cycle, name[index]);
            active[index]++;
          end
        end
      end
    end

    // RESULTS
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] > 0 || active[index] > 0) begin
        $display("reset_x: %s unknown in %0d and high in %0d of %0d cycles", name[index], unknown[index],
                 active[index], check_cycles);
        errors++;
      end
    end
    if (errors > 0) begin
      $error("RESET X FAIL: %0d control outputs wrong after reset", errors);
      $display("RESET X FAIL");
    end else begin
      $display("reset_x: %0d control bits known for %0d cycles after %0d cycles of reset, and idle", CONTROLS,
               check_cycles, RESET_CYCLES);
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
