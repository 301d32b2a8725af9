module gse_handshake_receive #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data,
  output logic             strobe,
  output logic             ack
);

  logic req_sync;

  gse_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign strobe = req_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
    end else if (strobe) begin
      data <= data_in;
    end
  end

endmodule
