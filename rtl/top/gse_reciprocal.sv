module gse_reciprocal
  import gse_pkg::*;
(
  input  logic                    clk,
  input  logic [WEIGHT_SUM_W-1:0] weight,
  output logic [4:0]              shift,
  output logic [12:0]             reciprocal
);

  // The table is a piecewise-linear fit of 1/m over 32 intervals of m in [1, 2)
  // with 13 fraction bits, evaluated as (512 offset - slope delta) >> 9. Its
  // relative error stays below 2^-11.9, which keeps the quotient estimate within
  // one of the exact value.
  localparam logic [31:0][21:0] TABLE = {
    {13'd4161, 9'd129},
    {13'd4228, 9'd133},
    {13'd4298, 9'd139},
    {13'd4369, 9'd142},
    {13'd4443, 9'd147},
    {13'd4520, 9'd153},
    {13'd4599, 9'd158},
    {13'd4681, 9'd163},
    {13'd4766, 9'd169},
    {13'd4855, 9'd178},
    {13'd4946, 9'd182},
    {13'd5041, 9'd189},
    {13'd5140, 9'd197},
    {13'd5243, 9'd206},
    {13'd5350, 9'd214},
    {13'd5461, 9'd222},
    {13'd5578, 9'd234},
    {13'd5699, 9'd243},
    {13'd5825, 9'd252},
    {13'd5958, 9'd266},
    {13'd6096, 9'd276},
    {13'd6241, 9'd289},
    {13'd6394, 9'd306},
    {13'd6553, 9'd319},
    {13'd6721, 9'd335},
    {13'd6898, 9'd354},
    {13'd7085, 9'd374},
    {13'd7281, 9'd393},
    {13'd7489, 9'd416},
    {13'd7709, 9'd439},
    {13'd7943, 9'd467},
    {13'd8191, 9'd497}
  };

  // leading zeros and normalization
  logic [4:0]  zeros;
  logic [12:0] fraction;
  logic [12:0] mantissa;

  always_comb begin
    zeros = 5'd0;
    for (int b = 0; b < WEIGHT_SUM_W; b++) begin
      if (weight[b]) begin
        zeros = 5'(WEIGHT_SUM_W - 1 - b);
      end
    end
  end

  // the 13 bits below the leading one
  assign fraction = 13'((weight << zeros) >> 9);

  always_ff @(posedge clk) begin
    shift <= zeros;
    mantissa <= fraction;
  end

  // The lookup is registered on its own, so that synthesis cannot merge the
  // mantissa register into the table and pull the lookup into normalization.
  logic [12:0] offset;
  logic [8:0]  slope;
  logic [7:0]  delta;

  always_ff @(posedge clk) begin
    {offset, slope} <= TABLE[mantissa[12:8]];
    delta <= mantissa[7:0];
  end

  // The slope product is subtracted as eight inverted rows, whose eight missing
  // ones ride in the low bits of the offset row, so everything reduces in one
  // carry-save tree.
  logic [8:0][21:0] rows;
  logic [21:0]      sum;
  logic [21:0]      carry;
  logic [21:0]      sum_s3;
  logic [21:0]      carry_s3;
  logic [21:9]      total;

  always_comb begin
    rows[8] = {offset, 9'd8};
    for (int b = 0; b < 8; b++) begin
      rows[b] = ~(22'(slope & {9{delta[b]}}) << b);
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
    sum_s3 <= sum;
    carry_s3 <= carry;
  end

  gse_prefix_add #(
    .WIDTH (22),
    .LOW   (9)
  ) u_add (
    .a   (sum_s3),
    .b   (carry_s3),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    reciprocal <= total;
  end

endmodule
