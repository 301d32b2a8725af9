package gse_rules_pkg;

  int clock_gates = 0;
  longint gated_edges = 0;
  int handshakes = 0;
  longint transfers = 0;
  longint breaches = 0;

endpackage
