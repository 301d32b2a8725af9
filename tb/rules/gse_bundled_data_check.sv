module gse_bundled_data_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             req,
  input logic             ack_seen,
  input logic [WIDTH-1:0] data
);

  import gse_rules_pkg::*;

  longint           seen = 0;
  logic             waiting = 1'b0;
  logic             req_before = 1'b0;
  logic [WIDTH-1:0] held;

  initial handshakes++;

  // The sender must hold its data from raising the request until it sees the acknowledge,
  // because the receiver samples the data after synchronising the request. A change in that
  // window can be captured torn in silicon although a zero-delay simulation shows nothing.
  always @(posedge clk) begin
    if (waiting && data !== held) begin
      breaches++;
      if (seen++ == 0) $display("BENCH FAIL %0t %m: data changed while the request waited for its acknowledge", $realtime);
    end
    if (rst_n && req && !req_before) transfers++;
    waiting <= rst_n && req && !ack_seen;
    req_before <= req;
    held <= data;
  end

endmodule

bind gse_handshake_send gse_bundled_data_check #(.WIDTH (WIDTH)) u_bundled_data_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .req      (req),
  .ack_seen (ack_sync),
  .data     (data)
);
