module gse_handshake_receive #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data,
  output logic             strobe,
  output logic             ack
);

  logic req_sync;
  logic fresh;

  // The request synchroniser has no reset, so it shows the real request as
  // soon as reset ends.
  gse_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // While enable is low no request is acknowledged. A request that is
  // already high after reset, or when enable rises, is acknowledged but not
  // taken.
  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      fresh <= 1'b0;
    end else if (!req_sync) begin
      fresh <= 1'b1;
    end
  end

  assign strobe = req_sync && !ack && fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync && enable;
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
