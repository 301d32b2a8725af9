module gse_norm_pixel
  import gse_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0][CHANNEL_SUM_W-1:0] sum,
  input  logic [WEIGHT_SUM_W-1:0]       weight,
  input  logic                          sample_s5,
  input  logic                          sample_s7,
  input  logic                          bad_s7,
  output logic [30:0]                   pixel
);

  localparam int ROW_W = 27;
  localparam int REMAINDER_W = 25;

  // Radix-4 Booth digits of an unsigned multiplier as one, two and negative
  // flags per digit, negated when subtract is set.
  function automatic logic [6:0][2:0] booth_code(logic [12:0] multiplier, logic subtract);
    logic [15:0]     bits;
    logic [6:0][2:0] digits;
    bits = {2'b00, multiplier, 1'b0};
    for (int d = 0; d < 7; d++) begin
      logic [2:0] code;
      logic       one;
      logic       two;
      code = bits[2*d +: 3];
      one = code[0] ^ code[1];
      two = (code == 3'b011) || (code == 3'b100);
      digits[d] = {one, two, (one || two) && (code[2] ^ subtract)};
    end
    return digits;
  endfunction

  // Partial product rows of coded digits. A negative row is inverted above its
  // shift, and row 7 holds the ones that complete it. Row 8 is left free.
  function automatic logic [8:0][ROW_W-1:0] booth_rows(logic [6:0][2:0] digits, logic [22:0] multiplicand);
    logic [8:0][ROW_W-1:0] rows;
    rows = '0;
    for (int d = 0; d < 7; d++) begin
      logic [ROW_W-1:0] term;
      term = digits[d][2] ? ROW_W'(multiplicand) : digits[d][1] ? (ROW_W'(multiplicand) << 1) : '0;
      rows[d] = (term ^ {ROW_W{digits[d][0]}}) << (2 * d);
      rows[7][2*d] = digits[d][0];
    end
    return rows;
  endfunction

  logic [4:0]  shift;
  logic [12:0] reciprocal;

  gse_reciprocal u_reciprocal (
    .clk        (clk),
    .weight     (weight),
    .shift      (shift),
    .reciprocal (reciprocal)
  );

  // weight sum and hole flag along the pipeline
  logic [2:0][CHANNEL_SUM_W-1:0] sum_s1;
  logic [WEIGHT_SUM_W-1:0]       weight_s [1:7];
  logic                          hole_s [1:7];
  logic [CHANNEL_SUM_W-1:0]      above;
  logic [2:0][9:0]               value;

  always_ff @(posedge clk) begin
    sum_s1 <= sum;
    weight_s[1] <= weight;
    hole_s[1] <= weight == '0;
    for (int s = 2; s <= 7; s++) begin
      weight_s[s] <= weight_s[s-1];
      hole_s[s] <= hole_s[s-1];
    end
  end

  // With the weight sum's leading one at bit 22 - shift, a sum at or above
  // 2^(21 - shift) gives a quotient above 1023.
  always_comb begin
    for (int b = 0; b < CHANNEL_SUM_W; b++) begin
      above[b] = 6'(b) + 6'(shift) >= 6'd21;
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [12:0]                  scaled_s2;
    logic [12:0]                  scaled_s3;
    logic [6:0][2:0]              digits_s4;
    logic [6:0][2:0]              check_digits_s6;
    logic                         over_s [2:7];
    logic [12:0]                  low_s [2:6];
    logic [8:0][ROW_W-1:0]        estimate_rows;
    logic [ROW_W-1:0]             estimate_sum;
    logic [ROW_W-1:0]             estimate_carry;
    logic [ROW_W-1:0]             estimate_sum_s5;
    logic [ROW_W-1:0]             estimate_carry_s5;
    logic [11:0]                  estimate;
    logic [9:0]                   quotient_s6;
    logic [9:0]                   quotient_s7;
    logic [9:0]                   raised_s7;
    logic [9:0]                   lowered_s7;
    logic [8:0][ROW_W-1:0]        check_rows;
    logic [8:0][REMAINDER_W-1:0]  remainder_rows;
    logic [REMAINDER_W-1:0]       remainder_sum;
    logic [REMAINDER_W-1:0]       remainder_carry;
    logic [REMAINDER_W-1:0]       remainder_sum_s7;
    logic [REMAINDER_W-1:0]       remainder_carry_s7;
    logic [REMAINDER_W-1:0]       remainder;
    logic [REMAINDER_W-1:0]       excess_sum;
    logic [REMAINDER_W-1:0]       excess_carry;
    logic [REMAINDER_W-1:0]       excess;
    logic                         below;
    logic                         beyond;

    // Sum aligned to the weight sum, then held for the reciprocal. Its Booth
    // digits are coded a stage ahead, off the multiplier's critical path.
    always_ff @(posedge clk) begin
      scaled_s2 <= 13'((sum_s1[c] << shift) >> 8);
      over_s[2] <= |(sum_s1[c] & above);
      low_s[2] <= sum_s1[c][12:0];
      scaled_s3 <= scaled_s2;
      digits_s4 <= booth_code(scaled_s3, 1'b0);
      for (int s = 3; s <= 5; s++) begin
        over_s[s] <= over_s[s-1];
        low_s[s] <= low_s[s-1];
      end
    end

    // quotient estimate, kept in carry-save form for a cycle
    always_comb begin
      estimate_rows = booth_rows(digits_s4, 23'(reciprocal));
      estimate_rows[7][14] = 1'b1;
    end

    gse_carry_save #(
      .WIDTH (ROW_W)
    ) u_estimate_tree (
      .rows  (estimate_rows),
      .sum   (estimate_sum),
      .carry (estimate_carry)
    );

    always_ff @(posedge clk) begin
      estimate_sum_s5 <= estimate_sum;
      estimate_carry_s5 <= estimate_carry;
    end

    // The estimate is within one of the exact quotient, and the remainder below
    // decides the correction.
    gse_prefix_add #(
      .WIDTH (ROW_W),
      .LOW   (15)
    ) u_estimate_add (
      .a   (estimate_sum_s5),
      .b   (estimate_carry_s5),
      .sum (estimate)
    );

    always_ff @(posedge clk) begin
      quotient_s6 <= sample_s5 ? low_s[5][9:0] : estimate[9:0];
      check_digits_s6 <= booth_code(13'(sample_s5 ? low_s[5][9:0] : estimate[9:0]), 1'b1);
      over_s[6] <= over_s[5] || estimate[11:10] != 2'd0;
      low_s[6] <= low_s[5];
    end

    // remainder 4096 C + W / 2 - q W, modulo 2^25, in carry-save form
    always_comb begin
      check_rows = booth_rows(check_digits_s6, weight_s[6]);
      check_rows[6] = ROW_W'({low_s[6], 12'd0});
      check_rows[8] = ROW_W'(weight_s[6] >> 1);
    end

    for (genvar r = 0; r < 9; r++) begin : g_row
      assign remainder_rows[r] = check_rows[r][REMAINDER_W-1:0];
    end

    gse_carry_save #(
      .WIDTH (REMAINDER_W)
    ) u_remainder_tree (
      .rows  (remainder_rows),
      .sum   (remainder_sum),
      .carry (remainder_carry)
    );

    always_ff @(posedge clk) begin
      remainder_sum_s7 <= remainder_sum;
      remainder_carry_s7 <= remainder_carry;
      quotient_s7 <= quotient_s6;
      raised_s7 <= (quotient_s6 == 10'd1023) ? 10'd1023 : quotient_s6 + 10'd1;
      lowered_s7 <= quotient_s6 - 10'd1;
      over_s[7] <= over_s[6];
    end

    // The remainder less W is formed beside the remainder. The carry row's free
    // low bit supplies the one of the two's complement.
    assign excess_sum = remainder_sum_s7 ^ remainder_carry_s7 ^ ~REMAINDER_W'(weight_s[7]);
    assign excess_carry = (((remainder_sum_s7 & remainder_carry_s7) | (remainder_sum_s7 & ~REMAINDER_W'(weight_s[7])) | (remainder_carry_s7 & ~REMAINDER_W'(weight_s[7]))) << 1) | REMAINDER_W'(1);

    gse_prefix_add #(
      .WIDTH (REMAINDER_W)
    ) u_remainder_add (
      .a   (remainder_sum_s7),
      .b   (remainder_carry_s7),
      .sum (remainder)
    );

    gse_prefix_add #(
      .WIDTH (REMAINDER_W)
    ) u_excess_add (
      .a   (excess_sum),
      .b   (excess_carry),
      .sum (excess)
    );

    assign below = remainder[REMAINDER_W-1];
    assign beyond = !excess[REMAINDER_W-1];

    // correction and saturation
    always_comb begin
      if (sample_s7) begin
        value[c] = quotient_s7;
      end else if (over_s[7]) begin
        value[c] = 10'd1023;
      end else if (below) begin
        value[c] = lowered_s7;
      end else if (beyond) begin
        value[c] = raised_s7;
      end else begin
        value[c] = quotient_s7;
      end
    end
  end

  assign pixel = (hole_s[7] || bad_s7) ? {1'b1, 30'd0} : {1'b0, value[2], value[1], value[0]};

endmodule
