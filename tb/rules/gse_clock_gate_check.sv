module gse_clock_gate_check (
  input logic gated_clk
);

  import gse_rules_pkg::*;

  longint seen = 0;

  initial clock_gates++;

  // Every clock gate of the design is on clk. Its output may rise only while clk is high and fall
  // only while clk is low, and only the first breach of each gate is printed.
  always @(posedge gated_clk) begin
    gated_edges++;
    if (gse_tb.clk !== 1'b1) begin
      breaches++;
      if (seen++ == 0) $display("BENCH FAIL %0t %m: gated clock rose while clk was low", $realtime);
    end
  end

  always @(negedge gated_clk) begin
    if (gse_tb.clk !== 1'b0) begin
      breaches++;
      if (seen++ == 0) $display("BENCH FAIL %0t %m: gated clock fell while clk was high", $realtime);
    end
  end

endmodule

// bound to the cell, in each Vt that the hold ECO may swap in
bind ICGx1_ASAP7_75t_R gse_clock_gate_check u_clock_gate_check (.gated_clk (GCLK));
bind ICGx1_ASAP7_75t_L gse_clock_gate_check u_clock_gate_check (.gated_clk (GCLK));
bind ICGx1_ASAP7_75t_SL gse_clock_gate_check u_clock_gate_check (.gated_clk (GCLK));
