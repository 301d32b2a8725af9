module gse_norm_pixel
  import gse_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0][CHANNEL_SUM_W-1:0] sum,
  input  logic [WEIGHT_SUM_W-1:0]       weight,
  input  logic                          sample,
  input  logic                          sample_s4,
  input  logic                          sample_s6,
  input  logic                          bad_s6,
  output logic [30:0]                   pixel
);

  localparam int ROW_W = 27;
  localparam int DROPPED = 9;
  localparam int ESTIMATE_W = ROW_W - DROPPED;
  localparam int CHECK_W = 25;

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

  // Rows of a 13-bit multiplicand without sign extension. Each row carries the
  // inverse of its sign one place above the product, and row 8 holds the
  // constant that completes those signs together with the 0.5 that rounds
  // the estimate.
  localparam logic [ROW_W-1:0] ESTIMATE_CONSTANT = 27'h2AB0000;

  function automatic logic [8:0][ROW_W-1:0] estimate_rows_of(logic [6:0][2:0] digits, logic [12:0] multiplicand);
    logic [8:0][ROW_W-1:0] rows;
    rows = '0;
    for (int d = 0; d < 7; d++) begin
      logic [13:0] term;
      term = digits[d][2] ? 14'(multiplicand) : digits[d][1] ? (14'(multiplicand) << 1) : '0;
      rows[d] = ROW_W'({!digits[d][0], term ^ {14{digits[d][0]}}}) << (2 * d);
      rows[7][2*d] = digits[d][0];
    end
    rows[8] = ESTIMATE_CONSTANT;
    return rows;
  endfunction

  // normalization
  logic [4:0]                    zeros;
  logic [4:0]                    shift;
  logic [CHANNEL_SUM_W-1:0]      above;
  logic [21:0]                   mantissa_s [1:5];
  logic                          hole_s [1:6];

  always_comb begin
    zeros = 5'd0;
    for (int b = 0; b < WEIGHT_SUM_W; b++) begin
      if (weight[b]) begin
        zeros = 5'(WEIGHT_SUM_W - 1 - b);
      end
    end
  end

  // A sample pixel is not shifted, so its value reaches the end as the low
  // bits of the channel sum.
  assign shift = sample ? 5'd0 : zeros;

  // With the weight sum's leading one at bit 22 - shift, a sum at or above
  // 2^(21 - shift) gives a quotient above 1023.
  always_comb begin
    for (int b = 0; b < CHANNEL_SUM_W; b++) begin
      above[b] = 6'(b) + 6'(shift) >= 6'd21;
    end
  end

  logic [21:0] mantissa;

  assign mantissa = 22'(weight << shift);

  always_ff @(posedge clk) begin
    mantissa_s[1] <= mantissa;
    hole_s[1] <= weight == '0;
    for (int s = 2; s <= 5; s++) begin
      mantissa_s[s] <= mantissa_s[s-1];
    end
    for (int s = 2; s <= 6; s++) begin
      hole_s[s] <= hole_s[s-1];
    end
  end

  // The table lookup sits in the first stage, beside the alignment.
  logic [12:0] reciprocal;

  gse_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa[21:9]),
    .reciprocal (reciprocal)
  );

  logic [2:0][9:0] value;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [CHANNEL_SUM_W-1:0] scaled_s [1:3];
    logic [11:0]              low_s [4:5];
    logic                     over_s [1:6];
    logic [8:0][ROW_W-1:0]    estimate_rows;
    logic [8:0][ESTIMATE_W-1:0] kept_rows;
    logic [ESTIMATE_W-1:0]    estimate_sum;
    logic [ESTIMATE_W-1:0]    estimate_carry;
    logic [ESTIMATE_W-1:0]    estimate_sum_s4;
    logic [ESTIMATE_W-1:0]    estimate_carry_s4;
    logic [ESTIMATE_W-1:6]    estimate;
    logic [9:0]               quotient_s5;
    logic [9:0]               quotient_s6;
    logic [6:0][2:0]          check_digits_s5;
    logic [8:0][ROW_W-1:0]    check_rows;
    logic [8:0][CHECK_W-1:0]  remainder_rows;
    logic [CHECK_W-1:0]       remainder_sum;
    logic [CHECK_W-1:0]       remainder_carry;
    logic [CHECK_W-1:0]       remainder_sum_s6;
    logic [CHECK_W-1:0]       remainder_carry_s6;
    logic [CHECK_W-1:CHECK_W-1] remainder_sign;

    // channel sum aligned to the weight sum
    always_ff @(posedge clk) begin
      scaled_s[1] <= CHANNEL_SUM_W'(sum[c] << shift);
      over_s[1] <= |(sum[c] & above);
      for (int s = 2; s <= 3; s++) begin
        scaled_s[s] <= scaled_s[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        over_s[s] <= over_s[s-1];
      end
    end

    // Quotient estimate from the top 13 bits of the aligned sum. The columns
    // below bit 9 are left out, which can only lower the estimate, so the
    // quotient is the estimate or one more.
    assign estimate_rows = estimate_rows_of(booth_code(scaled_s[3][20:8], 1'b0), reciprocal);

    for (genvar r = 0; r < 9; r++) begin : g_estimate_row
      assign kept_rows[r] = estimate_rows[r][ROW_W-1:DROPPED];
    end

    gse_carry_save #(
      .WIDTH (ESTIMATE_W)
    ) u_estimate_tree (
      .rows  (kept_rows),
      .sum   (estimate_sum),
      .carry (estimate_carry)
    );

    always_ff @(posedge clk) begin
      estimate_sum_s4 <= estimate_sum;
      estimate_carry_s4 <= estimate_carry;
      low_s[4] <= scaled_s[3][11:0];
    end

    gse_prefix_add #(
      .WIDTH (ESTIMATE_W),
      .LOW   (6)
    ) u_estimate_add (
      .a   (estimate_sum_s4),
      .b   (estimate_carry_s4),
      .sum (estimate)
    );

    // A sample pixel replaces the estimate with its own value. An estimate of
    // 1023 or more needs no check.
    always_ff @(posedge clk) begin
      quotient_s5 <= sample_s4 ? low_s[4][9:0] : estimate[15:6];
      check_digits_s5 <= booth_code({2'b00, estimate[15:6], 1'b1}, 1'b1);
      over_s[5] <= over_s[4] || estimate[17:16] != 2'd0 || &estimate[15:6];
      low_s[5] <= low_s[4];
    end

    // The quotient is q + 1 when 4096 C + W / 2 - (q + 1) W is not negative.
    // Scaled by 2^(shift + 1) that is 8192 (C << shift) - (2 q + 1) x mantissa,
    // plus 2^shift for an odd W, which cannot change its sign. It lies within
    // twice the mantissa, so 25 bits give the sign.
    always_comb begin
      check_rows = booth_rows(check_digits_s5, {1'b1, mantissa_s[5]});
      check_rows[6] = ROW_W'({low_s[5], 13'd0});
    end

    for (genvar r = 0; r < 9; r++) begin : g_check_row
      assign remainder_rows[r] = check_rows[r][CHECK_W-1:0];
    end

    gse_carry_save #(
      .WIDTH (CHECK_W)
    ) u_remainder_tree (
      .rows  (remainder_rows),
      .sum   (remainder_sum),
      .carry (remainder_carry)
    );

    always_ff @(posedge clk) begin
      remainder_sum_s6 <= remainder_sum;
      remainder_carry_s6 <= remainder_carry;
      quotient_s6 <= quotient_s5;
      over_s[6] <= over_s[5];
    end

    gse_prefix_add #(
      .WIDTH (CHECK_W),
      .LOW   (CHECK_W - 1)
    ) u_remainder_add (
      .a   (remainder_sum_s6),
      .b   (remainder_carry_s6),
      .sum (remainder_sign)
    );

    // A remainder that is not negative takes the estimate up by one.
    always_comb begin
      if (sample_s6) begin
        value[c] = quotient_s6;
      end else if (over_s[6]) begin
        value[c] = 10'd1023;
      end else begin
        value[c] = quotient_s6 + 10'(!remainder_sign);
      end
    end
  end

  assign pixel = (hole_s[6] || bad_s6) ? {1'b1, 30'd0} : {1'b0, value[2], value[1], value[0]};

endmodule
