module gse_reciprocal (
  input  logic        clk,
  input  logic [12:0] mantissa,
  output logic [12:0] reciprocal
);

  // Piecewise-linear fit of 2^13 / m over 32 intervals of the normalised
  // weight sum m in [1, 2), evaluated as offset - ceil(slope x delta / 512).
  // Every entry is rounded down over its whole interval, so the reciprocal
  // never exceeds 2^13 / m and the quotient estimate is never high. Its
  // relative error stays below 2^-10.9. The stored offset has 7937 added
  // (mod 2^13), which with the fixed low bits 255 completes the inverted
  // slope rows below.
  localparam logic [31:0][21:0] TABLE = {
    {13'd3905, 9'd129},
    {13'd3972, 9'd133},
    {13'd4042, 9'd140},
    {13'd4113, 9'd142},
    {13'd4187, 9'd147},
    {13'd4264, 9'd153},
    {13'd4343, 9'd158},
    {13'd4425, 9'd163},
    {13'd4510, 9'd169},
    {13'd4599, 9'd178},
    {13'd4690, 9'd183},
    {13'd4785, 9'd189},
    {13'd4884, 9'd197},
    {13'd4987, 9'd206},
    {13'd5094, 9'd215},
    {13'd5205, 9'd222},
    {13'd5321, 9'd231},
    {13'd5442, 9'd241},
    {13'd5569, 9'd253},
    {13'd5702, 9'd267},
    {13'd5840, 9'd277},
    {13'd5985, 9'd290},
    {13'd6137, 9'd304},
    {13'd6297, 9'd320},
    {13'd6465, 9'd337},
    {13'd6642, 9'd355},
    {13'd6828, 9'd373},
    {13'd7025, 9'd395},
    {13'd7232, 9'd414},
    {13'd7453, 9'd442},
    {13'd7686, 9'd467},
    {13'd7934, 9'd497}
  };

  // table lookup
  logic [12:0] offset;
  logic [8:0]  slope;
  logic [7:0]  delta;

  always_ff @(posedge clk) begin
    {offset, slope} <= TABLE[mantissa[12:8]];
    delta <= mantissa[7:0];
  end

  // slope product subtracted as eight inverted rows
  logic [8:0][21:0] rows;
  logic [21:0]      sum;
  logic [21:0]      carry;
  logic [21:0]      sum_s2;
  logic [21:0]      carry_s2;
  logic [21:9]      total;

  always_comb begin
    rows[8] = {offset, 9'd255};
    for (int b = 0; b < 8; b++) begin
      logic [8:0] inverted;
      inverted = ~(slope & {9{delta[b]}});
      rows[b] = 22'(inverted) << b;
    end
  end

  gse_carry_save #(
    .WIDTH (22)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge clk) begin
    sum_s2 <= sum;
    carry_s2 <= carry;
  end

  gse_prefix_add #(
    .WIDTH (22),
    .LOW   (9)
  ) u_add (
    .a   (sum_s2),
    .b   (carry_s2),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    reciprocal <= total;
  end

endmodule
