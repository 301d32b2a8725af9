module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] mem [32];
  logic        stuck_bit;

  function automatic logic path_contains(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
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
      rdata_out <= mem[raddr_in] | {45'b0, stuck_bit};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
