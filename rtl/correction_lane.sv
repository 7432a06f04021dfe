module correction_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_s1,
  input  logic [6:0]  in_s2,
  input  logic [4:0]  in_p,
  input  logic [71:0] coefficients,
  output logic [7:0]  sample,
  output logic        sample_valid
);

  // Every booth row and the c0 row carry their sign bit inverted, which adds
  // 2^(offset + 12) for each booth row and 2^17 for the c0 row. This constant
  // takes those terms back out, so no row needs sign extension.
  localparam logic [25:0] SIGN_OFFSET = 26'(-(3 * 2**12 + 4 * 2**14 + 4 * 2**16 + 2**17
                                              + 5 * 2**18 + 2**20 + 2**22));

  // radix-4 booth digit as {negate, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    logic one;
    logic two;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    return {bits[2], two, one};
  endfunction

  // digit times coefficient with the sign bit inverted, negate still to be added at the lsb
  function automatic logic [12:0] booth_row(
    input logic [11:0] coefficient,
    input logic        one,
    input logic        two,
    input logic        negate
  );
    logic [12:0] magnitude;
    logic [12:0] product;
    magnitude = ({13{one}} & {coefficient[11], coefficient}) | ({13{two}} & {coefficient, 1'b0});
    product = magnitude ^ {13{negate}};
    return {~product[12], product[11:0]};
  endfunction

  function automatic logic [25:0] place(input logic [12:0] row, input int offset);
    return 26'(row) << offset;
  endfunction

  // carry-save adder returning {carry, sum}
  function automatic logic [51:0] compress(
    input logic [25:0] a,
    input logic [25:0] b,
    input logic [25:0] c
  );
    logic [25:0] sum;
    logic [25:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // regressors
  // r2 and r3 depend only on the seven bits of s2, so they are read from a
  // table of all 128 codes, which synthesizes shallower than a square and a cube.
  typedef logic [15:0] power_table_t [128];

  function automatic power_table_t power_table();
    logic signed [6:0]  code;
    logic signed [13:0] square;
    logic signed [18:0] cube;
    for (int index = 0; index < 128; index++) begin
      code = 7'(index);
      square = 14'(code) * 14'(code);
      cube = 19'(square) * 19'(code);
      power_table[index] = {8'(cube >>> 11), 8'(square >> 5)};
    end
  endfunction

  localparam power_table_t POWERS = power_table();

  logic [7:0] r2;
  logic [7:0] r3;

  assign {r3, r2} = POWERS[in_s2];

  // booth digits
  logic [6:0] s1_extended;
  logic [8:0] s2_extended;
  logic [6:0] p_extended;
  logic [8:0] r2_extended;
  logic [8:0] r3_extended;
  logic [2:0] s1_digit [3];
  logic [2:0] s2_digit [4];
  logic [2:0] p_digit [3];
  logic [2:0] r2_digit [4];
  logic [2:0] r3_digit [4];

  assign s1_extended = {in_s1[4], in_s1, 1'b0};
  assign s2_extended = {in_s2[6], in_s2, 1'b0};
  assign p_extended = {in_p[4], in_p, 1'b0};
  assign r2_extended = {r2, 1'b0};
  assign r3_extended = {r3, 1'b0};

  // r2 reaches 128 only for s2 = -64, where r2[6:5] is zero, so the top digit
  // takes r2[7] as +2 instead of a fifth digit. The top digits of s1, s2 and p
  // have no two, and their negate is the sign of the code.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      s1_digit[j] = booth_digit(s1_extended[2*j +: 3]);
      p_digit[j] = booth_digit(p_extended[2*j +: 3]);
      r2_digit[j] = booth_digit(r2_extended[2*j +: 3]);
    end
    for (int j = 0; j < 4; j++) begin
      s2_digit[j] = booth_digit(s2_extended[2*j +: 3]);
      r3_digit[j] = booth_digit(r3_extended[2*j +: 3]);
    end
    r2_digit[3] = booth_digit({1'b0, r2[6:5]}) | {1'b0, r2[7], 1'b0};
  end

  // regressor register
  logic       regressor_clk;
  logic       regressor_valid;
  logic [2:0] s1_one;
  logic [1:0] s1_two;
  logic [1:0] s1_negate;
  logic       s1_sign;
  logic [3:0] s2_one;
  logic [2:0] s2_two;
  logic [2:0] s2_negate;
  logic       s2_sign;
  logic [2:0] p_one;
  logic [1:0] p_two;
  logic [1:0] p_negate;
  logic       p_sign;
  logic [3:0] r2_one;
  logic [3:0] r2_two;
  logic [2:0] r2_negate;
  logic [3:0] r3_one;
  logic [3:0] r3_two;
  logic [2:0] r3_negate;

  clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (in_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (regressor_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      regressor_valid <= 1'b0;
    else
      regressor_valid <= in_valid;
  end

  always_ff @(posedge regressor_clk) begin
    if (core_reset) begin
      s1_one <= '0;
      s1_two <= '0;
      s1_negate <= '0;
      s1_sign <= 1'b0;
      s2_one <= '0;
      s2_two <= '0;
      s2_negate <= '0;
      s2_sign <= 1'b0;
      p_one <= '0;
      p_two <= '0;
      p_negate <= '0;
      p_sign <= 1'b0;
      r2_one <= '0;
      r2_two <= '0;
      r2_negate <= '0;
      r3_one <= '0;
      r3_two <= '0;
      r3_negate <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        s2_one[j] <= s2_digit[j][0];
        r2_one[j] <= r2_digit[j][0];
        r2_two[j] <= r2_digit[j][1];
        r3_one[j] <= r3_digit[j][0];
        r3_two[j] <= r3_digit[j][1];
      end
      for (int j = 0; j < 3; j++) begin
        s1_one[j] <= s1_digit[j][0];
        s2_two[j] <= s2_digit[j][1];
        s2_negate[j] <= s2_digit[j][2];
        p_one[j] <= p_digit[j][0];
        r2_negate[j] <= r2_digit[j][2];
        r3_negate[j] <= r3_digit[j][2];
      end
      for (int j = 0; j < 2; j++) begin
        s1_two[j] <= s1_digit[j][1];
        s1_negate[j] <= s1_digit[j][2];
        p_two[j] <= p_digit[j][1];
        p_negate[j] <= p_digit[j][2];
      end
      s1_sign <= in_s1[4];
      s2_sign <= in_s2[6];
      p_sign <= in_p[4];
    end
  end

  // partial products
  logic [11:0] coefficient [6];
  logic [25:0] rows [20];

  for (genvar term = 0; term < 6; term++) begin : g_coefficient
    assign coefficient[term] = coefficients[12*term +: 12];
  end

  // Rows are grouped in threes for the first compressor level. The negate of
  // each digit sits in the free column below the next digit's row. The last
  // digit's negate is the sign of its code, gathered in row 18, where r3 counts
  // as s2 because the two always have the same sign.
  always_comb begin
    rows[0] = place(booth_row(coefficient[2], s2_one[0], s2_two[0], s2_negate[0]), 0);
    rows[1] = place(booth_row(coefficient[4], r2_one[0], r2_two[0], r2_negate[0]), 0);
    rows[2] = place(booth_row(coefficient[5], r3_one[0], r3_two[0], r3_negate[0]), 0);
    rows[3] = place(booth_row(coefficient[2], s2_one[1], s2_two[1], s2_negate[1]), 2) | 26'(s2_negate[0]);
    rows[4] = place(booth_row(coefficient[4], r2_one[1], r2_two[1], r2_negate[1]), 2) | 26'(r2_negate[0]);
    rows[5] = place(booth_row(coefficient[5], r3_one[1], r3_two[1], r3_negate[1]), 2) | 26'(r3_negate[0]);
    rows[6] = place(booth_row(coefficient[2], s2_one[2], s2_two[2], s2_negate[2]), 4) | (26'(s2_negate[1]) << 2);
    rows[7] = place(booth_row(coefficient[4], r2_one[2], r2_two[2], r2_negate[2]), 4) | (26'(r2_negate[1]) << 2);
    rows[8] = place(booth_row(coefficient[5], r3_one[2], r3_two[2], r3_negate[2]), 4) | (26'(r3_negate[1]) << 2);
    rows[9] = place(booth_row(coefficient[3], p_one[0], p_two[0], p_negate[0]), 2);
    rows[10] = place(booth_row(coefficient[3], p_one[1], p_two[1], p_negate[1]), 4) | (26'(p_negate[0]) << 2);
    rows[11] = place(booth_row(coefficient[3], p_one[2], 1'b0, p_sign), 6) | (26'(p_negate[1]) << 4);
    rows[12] = place(booth_row(coefficient[1], s1_one[0], s1_two[0], s1_negate[0]), 6);
    rows[13] = place(booth_row(coefficient[1], s1_one[1], s1_two[1], s1_negate[1]), 8) | (26'(s1_negate[0]) << 6);
    rows[14] = place(booth_row(coefficient[1], s1_one[2], 1'b0, s1_sign), 10) | (26'(s1_negate[1]) << 8);
    rows[15] = place(booth_row(coefficient[2], s2_one[3], 1'b0, s2_sign), 6) | (26'(s2_negate[2]) << 4);
    rows[16] = place(booth_row(coefficient[4], r2_one[3], r2_two[3], 1'b0), 6) | (26'(r2_negate[2]) << 4);
    rows[17] = place(booth_row(coefficient[5], r3_one[3], r3_two[3], s2_sign), 6) | (26'(r3_negate[2]) << 4);
    rows[18] = (26'(s1_sign) << 10) | (26'(s2_sign) << 7) | (26'(p_sign) << 6);
    rows[19] = 26'({~coefficient[0][11], coefficient[0][10:0]}) << 6;
  end

  // compressor levels 1 to 3
  logic [25:0] level1 [14];
  logic [25:0] level2 [10];
  logic [25:0] level3 [7];

  always_comb begin
    for (int group = 0; group < 6; group++)
      {level1[2*group+1], level1[2*group]} = compress(rows[3*group], rows[3*group+1], rows[3*group+2]);
    level1[12] = rows[18];
    level1[13] = rows[19];

    for (int group = 0; group < 4; group++)
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    level2[8] = level1[12];
    level2[9] = level1[13];

    for (int group = 0; group < 3; group++)
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    level3[6] = level2[9];
  end

  // partial register, holding only the columns each row can reach
  // The coefficients cross the SRAM group to reach this stage, so it ends
  // after three compressor levels and the fourth moves to the next stage.
  logic        partial_clk;
  logic        partial_valid;
  logic [17:0] partial_row0;
  logic [15:2] partial_row1;
  logic [22:2] partial_row2;
  logic [20:5] partial_row3;
  logic [21:4] partial_row4;
  logic [21:7] partial_row5;
  logic [17:6] partial_row6;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (regressor_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= regressor_valid;
  end

  always_ff @(posedge partial_clk) begin
    if (core_reset) begin
      partial_row0 <= '0;
      partial_row1 <= '0;
      partial_row2 <= '0;
      partial_row3 <= '0;
      partial_row4 <= '0;
      partial_row5 <= '0;
      partial_row6 <= '0;
    end else begin
      partial_row0 <= level3[0][17:0];
      partial_row1 <= level3[1][15:2];
      partial_row2 <= level3[2][22:2];
      partial_row3 <= level3[3][20:5];
      partial_row4 <= level3[4][21:4];
      partial_row5 <= level3[5][21:7];
      partial_row6 <= level3[6][17:6];
    end
  end

  // compressor levels 4 to 7
  logic [25:0] partial [7];
  logic [25:0] level4 [5];
  logic [25:0] level5 [4];
  logic [25:0] level6 [3];
  logic [25:0] level7 [2];

  always_comb begin
    partial[0] = 26'(partial_row0);
    partial[1] = 26'(partial_row1) << 2;
    partial[2] = 26'(partial_row2) << 2;
    partial[3] = 26'(partial_row3) << 5;
    partial[4] = 26'(partial_row4) << 4;
    partial[5] = 26'(partial_row5) << 7;
    partial[6] = 26'(partial_row6) << 6;

    for (int group = 0; group < 2; group++)
      {level4[2*group+1], level4[2*group]} = compress(partial[3*group], partial[3*group+1], partial[3*group+2]);
    level4[4] = partial[6];

    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level5[3] = level4[4];

    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];

    {level7[1], level7[0]} = compress(level6[0], level6[1], level6[2]);
  end

  // reduced register
  logic        reduced_clk;
  logic        reduced_valid;
  logic [23:0] reduced_sum;
  logic [23:6] reduced_carry;

  clock_gate u_reduced_gate (
    .clk         (clk),
    .enable      (partial_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (reduced_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      reduced_valid <= 1'b0;
    else
      reduced_valid <= partial_valid;
  end

  always_ff @(posedge reduced_clk) begin
    if (core_reset) begin
      reduced_sum <= '0;
      reduced_carry <= '0;
    end else begin
      reduced_sum <= level7[0][23:0];
      reduced_carry <= level7[1][23:6];
    end
  end

  // carry-propagate add
  logic               total_clk;
  logic               total_valid;
  logic signed [25:0] total;

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (reduced_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      total_valid <= 1'b0;
    else
      total_valid <= reduced_valid;
  end

  always_ff @(posedge total_clk) begin
    if (core_reset)
      total <= '0;
    else
      total <= 26'(reduced_sum) + (26'(reduced_carry) << 6) + SIGN_OFFSET;
  end

  // round half away from zero and saturate
  logic signed [25:0] rounded;
  logic signed [12:0] quotient;
  logic [7:0]         saturated;
  logic               sample_clk;

  assign rounded = total + (total[25] ? 26'sd4095 : 26'sd4096);
  assign quotient = 13'(rounded >>> 13);

  always_comb begin
    if (quotient > 13'sd127)
      saturated = 8'h7f;
    else if (quotient < -13'sd128)
      saturated = 8'h80;
    else
      saturated = quotient[7:0];
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (total_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= total_valid;
  end

  always_ff @(posedge sample_clk) begin
    if (core_reset)
      sample <= '0;
    else
      sample <= saturated;
  end

endmodule
