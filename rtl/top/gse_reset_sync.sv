module gse_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n
);

  // The synchroniser has no reset of its own, so a falling reset input passes
  // through it at once.
  gse_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_n_async),
    .q     (reset_n)
  );

endmodule
