// Leading-zero count of a 28-bit value as a balanced tree.
module cre_fp_lzc28 (
  input  logic [27:0] value,
  output logic [4:0]  count,
  output logic        zero
);

  // PADDING: four zeros below the value, the count of a nonzero value is at most 27
  logic [31:0] padded;

  assign padded = {value, 4'b0000};

  // LEVEL 1: pairs
  logic [15:0]     z1;
  logic [15:0]     c1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      z1[i] = !padded[2 * i + 1] & !padded[2 * i];
      c1[i] = !padded[2 * i + 1];
    end
  end

  // LEVEL 2: nibbles
  logic [7:0]      z2;
  logic [7:0][1:0] c2;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      z2[i] = z1[2 * i + 1] & z1[2 * i];
      c2[i] = z1[2 * i + 1] ? {1'b1, c1[2 * i]} : {1'b0, c1[2 * i + 1]};
    end
  end

  // LEVEL 3: bytes
  logic [3:0]      z3;
  logic [3:0][2:0] c3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      z3[i] = z2[2 * i + 1] & z2[2 * i];
      c3[i] = z2[2 * i + 1] ? {1'b1, c2[2 * i]} : {1'b0, c2[2 * i + 1]};
    end
  end

  // LEVEL 4: halves
  logic [1:0]      z4;
  logic [1:0][3:0] c4;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      z4[i] = z3[2 * i + 1] & z3[2 * i];
      c4[i] = z3[2 * i + 1] ? {1'b1, c3[2 * i]} : {1'b0, c3[2 * i + 1]};
    end
  end

  // LEVEL 5: word
  assign count = z4[1] ? {1'b1, c4[0]} : {1'b0, c4[1]};
  assign zero = z4[1] & z4[0];

endmodule
