module gse_handshake_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] data_in,
  output logic             launch,
  output logic             busy,
  output logic             req,
  output logic [WIDTH-1:0] data,
  input  logic             ack
);

  logic ack_sync;

  gse_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // A new transfer waits until the previous acknowledge has fallen.
  assign launch = start && !req && !ack_sync;
  assign busy = req || ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // The data is held from the rise of req to the fall of ack.
  always_ff @(posedge clk) begin
    if (launch) begin
      data <= data_in;
    end
  end

endmodule
