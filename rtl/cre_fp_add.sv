// Three-stage binary32 adder with flush to zero, canonical NaN and operand-present flags.
module cre_fp_add (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        x_present,
  input  logic        y_present,
  input  logic [31:0] x,
  input  logic [31:0] y,
  output logic        out_valid,
  output logic        out_present,
  output logic [31:0] out_sum
);

  // VALID CHAIN
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  assign out_valid = s3_valid;

  // CLOCK GATES
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  cre_clock_gate u_s1_gate (.clk(clk), .enable(in_valid), .test_enable(scan_en), .gated_clk(s1_clk));
  cre_clock_gate u_s2_gate (.clk(clk), .enable(s1_valid), .test_enable(scan_en), .gated_clk(s2_clk));
  cre_clock_gate u_s3_gate (.clk(clk), .enable(s2_valid), .test_enable(scan_en), .gated_clk(s3_clk));

  // STAGE 1 ALIGN: absent operand is -0, the identity of round-to-nearest addition
  logic [31:0] xa;
  logic [31:0] ya;

  assign xa = x_present ? x : 32'h8000_0000;
  assign ya = y_present ? y : 32'h8000_0000;

  logic       x_zero;
  logic       y_zero;
  logic       x_max;
  logic       y_max;
  logic       x_frac_nz;
  logic       y_frac_nz;
  logic       x_nan;
  logic       y_nan;
  logic       x_inf;
  logic       y_inf;

  assign x_zero = xa[30:23] == 8'd0;
  assign y_zero = ya[30:23] == 8'd0;
  assign x_max = xa[30:23] == 8'hFF;
  assign y_max = ya[30:23] == 8'hFF;
  assign x_frac_nz = xa[22:0] != 23'd0;
  assign y_frac_nz = ya[22:0] != 23'd0;
  assign x_nan = x_max & x_frac_nz;
  assign y_nan = y_max & y_frac_nz;
  assign x_inf = x_max & !x_frac_nz;
  assign y_inf = y_max & !y_frac_nz;

  // ORDER BY EXPONENT, equal exponents reorder by fraction after the shifter
  logic [8:0] diff_xy;
  logic [7:0] diff_yx;
  logic       swap;
  logic       exp_eq;
  logic       frac_y_gt;
  logic       eq_swap;

  assign diff_xy = {1'b0, xa[30:23]} - {1'b0, ya[30:23]};
  assign diff_yx = ya[30:23] - xa[30:23];
  assign swap = diff_xy[8];
  assign exp_eq = xa[30:23] == ya[30:23];
  assign frac_y_gt = ya[22:0] > xa[22:0];
  assign eq_swap = exp_eq & frac_y_gt;

  logic        big_sign;
  logic        small_sign;
  logic [7:0]  big_exp;
  logic [22:0] big_frac;
  logic        big_zero;
  logic [22:0] small_frac;
  logic        small_zero;
  logic [7:0]  shift;

  assign big_sign = swap ? ya[31] : xa[31];
  assign small_sign = swap ? xa[31] : ya[31];
  assign big_exp = swap ? ya[30:23] : xa[30:23];
  assign big_frac = swap ? ya[22:0] : xa[22:0];
  assign big_zero = swap ? y_zero : x_zero;
  assign small_frac = swap ? xa[22:0] : ya[22:0];
  assign small_zero = swap ? x_zero : y_zero;
  assign shift = swap ? diff_yx : diff_xy[7:0];

  logic [23:0] big_mant;
  logic [23:0] small_mant;

  assign big_mant = big_zero ? 24'd0 : {1'b1, big_frac};
  assign small_mant = small_zero ? 24'd0 : {1'b1, small_frac};

  // ALIGN: 24 bits, guard, round, sticky
  logic [25:0] small_field;
  logic [25:0] small_shifted;
  logic [25:0] lost_mask;
  logic        small_sticky;
  logic        shift_out;

  assign small_field = {small_mant, 2'b00};
  assign shift_out = shift[7:5] != 3'd0;
  assign small_shifted = shift_out ? 26'd0 : small_field >> shift[4:0];
  assign lost_mask = shift_out ? {26{1'b1}} : ~({26{1'b1}} << shift[4:0]);
  assign small_sticky = (small_field & lost_mask) != 26'd0;

  // equal exponents: no shift, so the swap is a plain exchange
  logic        ord_sign;
  logic [23:0] ord_big;
  logic [26:0] ord_small;

  assign ord_sign = eq_swap ? small_sign : big_sign;
  assign ord_big = eq_swap ? small_mant : big_mant;
  assign ord_small = eq_swap ? {big_mant, 3'b000} : {small_shifted, small_sticky};

  logic s1_present_d;
  logic s1_nan_d;
  logic s1_inf_d;
  logic s1_inf_sign_d;

  assign s1_present_d = x_present | y_present;
  assign s1_nan_d = x_nan | y_nan | (x_inf & y_inf & (xa[31] ^ ya[31]));
  assign s1_inf_d = x_inf | y_inf;
  assign s1_inf_sign_d = x_inf ? xa[31] : ya[31];

  logic        s1_present;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;
  logic        s1_sub;
  logic        s1_sign;
  logic [7:0]  s1_exp;
  logic [23:0] s1_big;
  logic [26:0] s1_small;

  always_ff @(posedge s1_clk) begin
    s1_present <= s1_present_d;
    s1_nan <= s1_nan_d;
    s1_inf <= s1_inf_d;
    s1_inf_sign <= s1_inf_sign_d;
    s1_zero_sign <= xa[31] & ya[31];
    s1_sub <= xa[31] ^ ya[31];
    s1_sign <= ord_sign;
    s1_exp <= big_exp;
    s1_big <= ord_big;
    s1_small <= ord_small;
  end

  // STAGE 2 ADD AND LEADING ZERO COUNT: subtraction as inverted addend and carry in
  logic [27:0] big_ext;
  logic [27:0] small_ext;
  logic [27:0] sum;

  assign big_ext = {1'b0, s1_big, 3'b000};
  assign small_ext = {1'b0, s1_small} ^ {28{s1_sub}};
  assign sum = 28'(({big_ext, 1'b1} + {small_ext, s1_sub}) >> 1);

  logic [4:0] lzc;
  logic       sum_zero;

  cre_fp_lzc28 u_lzc (.value(sum), .count(lzc), .zero(sum_zero));

  // exponent candidates and overflow flags, off the sum path
  logic [7:0] exp_p1;
  logic [7:0] exp_p2;

  assign exp_p1 = s1_exp + 8'd1;
  assign exp_p2 = s1_exp + 8'd2;

  logic        s2_present;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;
  logic        s2_sum_zero;
  logic        s2_sign;
  logic [7:0]  s2_exp_p1;
  logic [7:0]  s2_exp_p2;
  logic        s2_exp_253;
  logic        s2_exp_254;
  logic [27:0] s2_sum;
  logic [4:0]  s2_lzc;

  always_ff @(posedge s2_clk) begin
    s2_present <= s1_present;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_sum_zero <= sum_zero;
    s2_sign <= s1_sign;
    s2_exp_p1 <= exp_p1;
    s2_exp_p2 <= exp_p2;
    s2_exp_253 <= s1_exp == 8'd253;
    s2_exp_254 <= s1_exp == 8'd254;
    s2_sum <= sum;
    s2_lzc <= lzc;
  end

  // STAGE 3 NORMALIZE AND ROUND
  // round path: leading one at bit 27, 26 or 25, at most one place from the big operand
  logic        top27;
  logic        top26;
  logic        round_sel;
  logic [22:0] rsig;
  logic        rguard;
  logic        rsticky;
  logic        round_up;

  assign top27 = s2_sum[27];
  assign top26 = s2_sum[26];
  assign round_sel = s2_sum[27] | s2_sum[26] | s2_sum[25];

  always_comb begin
    if (top27) begin
      rsig = s2_sum[26:4];
      rguard = s2_sum[3];
      rsticky = s2_sum[2:0] != 3'd0;
    end else if (top26) begin
      rsig = s2_sum[25:3];
      rguard = s2_sum[2];
      rsticky = s2_sum[1:0] != 2'd0;
    end else begin
      rsig = s2_sum[24:2];
      rguard = s2_sum[1];
      rsticky = s2_sum[0];
    end
  end

  assign round_up = rguard & (rsticky | rsig[0]);

  logic [22:0] frac_inc;
  logic        frac_ones;
  logic        mant_ovf;
  logic [22:0] frac_round;

  assign frac_inc = rsig + 23'd1;
  assign frac_ones = rsig == {23{1'b1}};
  assign mant_ovf = round_up & frac_ones;
  assign frac_round = round_up ? frac_inc : rsig;

  // shift path: cancellation of two or more places, exact
  logic [22:0] frac_shift;

  assign frac_shift = 23'((s2_sum[26:0] << s2_lzc) >> 4);

  // exponent: big exponent + 1 - leading zeros, + 1 on a rounding carry
  logic [7:0] exp_pre;
  logic [7:0] exp_inc;
  logic       underflow;
  logic       overflow;

  assign exp_pre = s2_exp_p1 - {3'd0, s2_lzc};
  assign exp_inc = s2_exp_p2 - {3'd0, s2_lzc};
  assign underflow = (s2_exp_p1[7:5] == 3'd0) & (s2_lzc >= s2_exp_p1[4:0]);
  assign overflow = top27 ? (s2_exp_254 | (s2_exp_253 & mant_ovf)) : (top26 & s2_exp_254 & mant_ovf);

  logic [7:0]  exp_fin;
  logic [22:0] frac_fin;

  assign exp_fin = mant_ovf ? exp_inc : exp_pre;
  assign frac_fin = round_sel ? frac_round : frac_shift;

  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = cre_pkg::CANONICAL_NAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (s2_sum_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if (underflow) begin
      result = {s2_sign, 31'd0};
    end else if (overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exp_fin, frac_fin};
    end
  end

  logic        s3_present;
  logic [31:0] s3_sum;

  always_ff @(posedge s3_clk) begin
    s3_present <= s2_present;
    s3_sum <= result;
  end

  assign out_present = s3_present;
  assign out_sum = s3_sum;

endmodule
