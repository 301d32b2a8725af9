module gse_prefix_add #(
  parameter int WIDTH = 8,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  function automatic int levels_for(int width);
    int count;
    count = 0;
    while ((1 << count) < width) begin
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // Kogge-Stone carry network
  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = a ^ b;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_merge
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][i - (1 << l)]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][i - (1 << l)];
      end else begin : g_pass
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  // only the bits from LOW up are kept
  logic [WIDTH-1:0] carries;
  logic             unused_bits;

  assign carries = {generate_bits[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = propagate_bits[0][WIDTH-1:LOW] ^ carries[WIDTH-1:LOW];

  if (LOW > 0) begin : g_low
    assign unused_bits = ^{propagate_bits[LEVELS], carries[LOW-1:0]};
  end else begin : g_full
    assign unused_bits = ^propagate_bits[LEVELS];
  end

endmodule
