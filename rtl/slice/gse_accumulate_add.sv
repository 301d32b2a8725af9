module gse_accumulate_add
  import gse_pkg::*;
(
  input  logic [DRAIN_PIXEL_W-1:0] old_sum,
  input  logic [2:0][10:0]         term,
  input  logic [12:0]              weight,
  output logic [DRAIN_PIXEL_W-1:0] new_sum
);

  logic [WEIGHT_SUM_W:0] weight_total;

  // channel sums saturate at 2^21 - 1
  for (genvar c = 0; c < 3; c++) begin : gen_channel
    logic [CHANNEL_SUM_W:0] channel;
    assign channel = {1'b0, old_sum[CHANNEL_SUM_W * c +: CHANNEL_SUM_W]} + (CHANNEL_SUM_W + 1)'(term[c]);
    assign new_sum[CHANNEL_SUM_W * c +: CHANNEL_SUM_W] = channel[CHANNEL_SUM_W] ? '1 : channel[CHANNEL_SUM_W - 1:0];
  end

  // the weight sum saturates at 2^23 - 1
  assign weight_total = {1'b0, old_sum[DRAIN_PIXEL_W - 1:3 * CHANNEL_SUM_W]} + (WEIGHT_SUM_W + 1)'(weight);
  assign new_sum[DRAIN_PIXEL_W - 1:3 * CHANNEL_SUM_W] = weight_total[WEIGHT_SUM_W] ? '1 : weight_total[WEIGHT_SUM_W - 1:0];

endmodule
