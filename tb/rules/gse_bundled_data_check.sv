module gse_bundled_data_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             req,
  input logic             ack,
  input logic [WIDTH-1:0] data
);

  import gse_rules_pkg::*;

  longint           seen [3] = '{0, 0, 0};
  logic             armed = 1'b0;
  logic             waiting = 1'b0;
  logic             req_before = 1'b0;
  logic             ack_before = 1'b0;
  logic [WIDTH-1:0] held;

  initial handshakes++;

  // The four-phase rules of the sender, with the acknowledge as it arrives from the receiver. A
  // request rises only while the acknowledge is low, then stays high and holds its data until the
  // acknowledge is seen, because the receiver samples the data after synchronising the request. A
  // change in that window can be captured torn in silicon although a zero-delay simulation shows
  // nothing. The receiver sits in the other clock domain and is not reset with the sender, so the
  // rules hold through the sender's own reset; only the power-up state before the first release
  // is left out.
  always @(posedge clk) begin
    if (armed && req && !req_before && ack_before) begin
      breaches++;
      if (seen[0]++ == 0) $display("BENCH FAIL %0t %m: request rose while the acknowledge of an earlier transfer was high", $realtime);
    end
    if (armed && waiting && !req && !ack) begin
      breaches++;
      if (seen[1]++ == 0) $display("BENCH FAIL %0t %m: request fell before its acknowledge", $realtime);
    end
    if (armed && waiting && data !== held) begin
      breaches++;
      if (seen[2]++ == 0) $display("BENCH FAIL %0t %m: data changed while the request waited for its acknowledge", $realtime);
    end
    if (armed && req && !req_before) transfers++;
    if (armed && req && !req_before) begin
      waiting <= !ack;
    end else if (ack) begin
      waiting <= 1'b0;
    end
    armed <= armed || rst_n;
    req_before <= req;
    ack_before <= ack;
    held <= data;
  end

endmodule

bind gse_handshake_send gse_bundled_data_check #(.WIDTH (WIDTH)) u_bundled_data_check (
  .clk  (clk),
  .rst_n (rst_n),
  .req  (req),
  .ack  (ack),
  .data (data)
);
