module gse_carry_save #(
  parameter int WIDTH = 8
) (
  input  logic [8:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // nine rows to two in four levels of full adders
  logic [5:0][WIDTH-1:0] first;
  logic [3:0][WIDTH-1:0] second;
  logic [2:0][WIDTH-1:0] third;

  for (genvar g = 0; g < 3; g++) begin : g_first
    assign first[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign first[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_second
    assign second[2*g] = first[3*g] ^ first[3*g+1] ^ first[3*g+2];
    assign second[2*g+1] = ((first[3*g] & first[3*g+1]) | (first[3*g] & first[3*g+2]) | (first[3*g+1] & first[3*g+2])) << 1;
  end

  assign third[0] = second[0] ^ second[1] ^ second[2];
  assign third[1] = ((second[0] & second[1]) | (second[0] & second[2]) | (second[1] & second[2])) << 1;
  assign third[2] = second[3];
  assign sum = third[0] ^ third[1] ^ third[2];
  assign carry = ((third[0] & third[1]) | (third[0] & third[2]) | (third[1] & third[2])) << 1;

endmodule
