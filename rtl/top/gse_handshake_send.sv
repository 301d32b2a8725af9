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

  // The receiver sits in the other clock domain and is not reset with the
  // sender, so the sender's own reset leaves the handshake alone: the
  // acknowledge synchroniser and the request have no reset, and a request
  // stays high, with its data, until its acknowledge is seen, in reset too.
  // The sender's state is then defined once its acknowledge is: with start
  // high, the request's next value is the inverse of the synchronised
  // acknowledge, whatever the request held at power-up. A request raised
  // before the receiver leaves reset is acknowledged there but not taken
  // (gse_handshake_receive).
  gse_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  // A new transfer waits until the previous acknowledge has fallen.
  assign launch = start && !req && !ack_sync;
  assign busy = req || ack_sync;

  always_ff @(posedge clk) begin
    req <= !ack_sync && (start || req);
  end

  // The data is held from the rise of req to the fall of ack.
  always_ff @(posedge clk) begin
    if (launch) begin
      data <= data_in;
    end
  end

  // rst_n names the reset of the sender's domain, through which the rules
  // above hold; the sender itself needs none.
  logic unused_rst_n;
  assign unused_rst_n = rst_n;

endmodule
