module gse_rules_summary;

  import gse_rules_pkg::*;

  final begin
    $display("RULES clock gates %0d, gated edges %0d", clock_gates, gated_edges);
    $display("RULES handshakes %0d, transfers %0d", handshakes, transfers);
    $display("RULES breaches %0d", breaches);
  end

endmodule

bind gse_tb gse_rules_summary u_rules_summary ();
