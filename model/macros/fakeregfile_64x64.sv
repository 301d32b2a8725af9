module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];
  logic        stuck_bit;

  // The dot-separated names of the text must appear in the path in order, so
  // that a netlist's flattened and escaped instance names still match.
  function automatic logic path_contains(string path, string part);
    int position;
    int start;
    logic found;
    position = 0;
    start = 0;
    for (int stop = 0; stop <= part.len(); stop++) begin
      if (stop == part.len() || part.substr(stop, stop) == ".") begin
        found = 1'b0;
        for (int i = position; i + (stop - start) <= path.len(); i++) begin
          if (!found && path.substr(i, i + stop - start - 1) == part.substr(start, stop - 1)) begin
            found = 1'b1;
            position = i + stop - start;
          end
        end
        if (!found) begin
          return 1'b0;
        end
        start = stop + 1;
      end
    end
    return 1'b1;
  endfunction

  // +mbist_fault=TEXT,TEXT,... makes bit 0 read as 1 in every instance whose path contains one of the texts
  initial begin
    string faults;
    int start;
    stuck_bit = 1'b0;
    if ($value$plusargs("mbist_fault=%s", faults)) begin
      start = 0;
      for (int i = 0; i <= faults.len(); i++) begin
        if (i == faults.len() || faults.getc(i) == ",") begin
          if (i > start && path_contains($sformatf("%m"), faults.substr(start, i - 1))) begin
            stuck_bit = 1'b1;
          end
          start = i + 1;
        end
      end
    end
  end

  // a read and a write of one address on one edge return the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'b0, stuck_bit};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
