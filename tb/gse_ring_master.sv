module gse_ring_master (
  input  logic       ring_clk,
  output logic [7:0] ring_in,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out,
  input  logic       ring_out_valid
);

  int errors = 0;
  int frames = 0;

  initial begin
    ring_in = '0;
    ring_in_valid = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t ring: %s", $time, message);
  endfunction

  // Bytes are driven and the echo is read at the falling edge, half a cycle away from the node's
  // rising edge. The node echoes each byte one ring cycle later.
  task automatic transfer(input logic [7:0] tx [4], input int length, output logic [7:0] rx [4],
                          output logic [3:0] rx_valid);
    rx_valid = '0;
    for (int k = 0; k < 4; k++) rx[k] = '0;
    for (int i = 0; i <= 4; i++) begin
      @(negedge ring_clk);
      if (i >= 1) begin
        rx_valid[i - 1] = ring_out_valid;
        rx[i - 1] = ring_out;
      end
      if (i < length) begin
        ring_in = tx[i];
        ring_in_valid = 1'b1;
      end else begin
        ring_in = '0;
        ring_in_valid = 1'b0;
      end
    end
    @(negedge ring_clk);
    frames++;
  endtask

  // full access that must be answered
  task automatic access(input bit write, input logic [6:0] address, input logic [7:0] data,
                        output logic [7:0] value, output logic [7:0] status);
    logic [7:0] tx [4];
    logic [7:0] rx [4];
    logic [3:0] rx_valid;
    tx[0] = gse_pkg::RING_NODE_ADDR;
    tx[1] = {write, address};
    tx[2] = data;
    tx[3] = 8'h00;
    transfer(tx, 4, rx, rx_valid);
    value = rx[2];
    status = rx[3];
    if (rx_valid != 4'hf)
      fail($sformatf("access %s 0x%02h: valid bytes %b", write ? "write" : "read", address, rx_valid));
    else if (rx[0] != tx[0] || rx[1] != tx[1])
      fail($sformatf("access 0x%02h: header came back as %02h %02h", address, rx[0], rx[1]));
    else if (!status[0])
      fail($sformatf("access 0x%02h: done bit not set, status 0x%02h", address, status));
    else if (write && rx[2] != data)
      fail($sformatf("write 0x%02h: data byte changed to 0x%02h", address, rx[2]));
  endtask

  task automatic read(input logic [6:0] address, output logic [7:0] value);
    logic [7:0] status;
    access(1'b0, address, 8'h00, value, status);
    if (status[1]) fail($sformatf("read 0x%02h: error bit set", address));
  endtask

  task automatic write(input logic [6:0] address, input logic [7:0] data);
    logic [7:0] value;
    logic [7:0] status;
    access(1'b1, address, data, value, status);
    if (status[1]) fail($sformatf("write 0x%02h: error bit set", address));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    read(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02h reads 0x%02h, expected 0x%02h", what, address, value, expected));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

endmodule
