// One lane's adder tree: (A + B) + (C + D) over two three-stage levels.
module cre_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [2:0]  operand_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic [31:0] d,
  output logic        out_valid,
  output logic [31:0] out_sum
);

  // LEVEL 1
  logic        ab_valid;
  logic        ab_present;
  logic [31:0] ab_sum;
  logic        cd_valid;
  logic        cd_present;
  logic [31:0] cd_sum;

  cre_fp_add u_add_ab (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .x_present  (operand_en[0]),
    .y_present  (operand_en[1]),
    .x          (a),
    .y          (b),
    .out_valid  (ab_valid),
    .out_present(ab_present),
    .out_sum    (ab_sum)
  );

  cre_fp_add u_add_cd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .x_present  (operand_en[2]),
    .y_present  (1'b1),
    .x          (c),
    .y          (d),
    .out_valid  (cd_valid),
    .out_present(cd_present),
    .out_sum    (cd_sum)
  );

  // LEVEL 2
  /* verilator lint_off UNUSEDSIGNAL */
  logic        root_present;   // D is always present, so the root sum always is
  /* verilator lint_on UNUSEDSIGNAL */

  cre_fp_add u_add_root (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (ab_valid & cd_valid),
    .x_present  (ab_present),
    .y_present  (cd_present),
    .x          (ab_sum),
    .y          (cd_sum),
    .out_valid  (out_valid),
    .out_present(root_present),
    .out_sum    (out_sum)
  );

endmodule
