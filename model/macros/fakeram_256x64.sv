module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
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

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] | {63'b0, stuck_bit};
    end
  end

endmodule
