module gse_mask_blend (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            value_valid,
  input  logic            value_hole,
  input  logic [5:0][9:0] value,
  input  logic [8:0]      value_mask,
  input  logic [3:0]      value_out_x,
  input  logic [3:0]      value_out_y,

  // blended pixel for the accumulation lanes
  output logic            blend_valid,
  output logic [2:0][9:0] blend_value,
  output logic [3:0]      blend_out_x,
  output logic [3:0]      blend_out_y,

  output logic            busy
);

  logic             split_valid;
  logic             split_hole;
  logic [8:0]       split_mask;
  logic [2:0][9:0]  split_second;
  logic [2:0][10:0] split_difference;
  logic [3:0]       split_out_x;
  logic [3:0]       split_out_y;

  // the product split by m = 16 high + low, added in the next stage
  logic             part_valid;
  logic             part_hole;
  logic [2:0][17:0] part_low;
  logic [2:0][13:0] part_high;
  logic [2:0][17:0] part_low_next;
  logic [2:0][13:0] part_high_next;
  logic [3:0]       part_out_x;
  logic [3:0]       part_out_y;

  logic [2:0][9:0]  blend_next;
  logic             blend_stage_valid;
  logic             blend_hole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      part_valid <= 1'b0;
      blend_stage_valid <= 1'b0;
    end else begin
      split_valid <= value_valid;
      part_valid <= split_valid;
      blend_stage_valid <= part_valid;
    end
  end

  // masks above 256 count as 256
  always_ff @(posedge clk) begin
    split_mask <= value_mask[8] ? 9'd256 : value_mask;
    split_hole <= value_hole;
    split_out_x <= value_out_x;
    split_out_y <= value_out_y;
  end

  for (genvar c = 0; c < 3; c++) begin : gen_split
    always_ff @(posedge clk) begin
      split_second[c] <= value[c + 3];
      split_difference[c] <= {1'b0, value[c]} - {1'b0, value[c + 3]};
    end
  end

  // m v0 + (256 - m) v1 = 256 v1 + m (v0 - v1).
  // each signed partial product enters with its sign bit inverted, a bias of 1024 per mask bit
  // that the constants take off again; the sum lies in 0..262016, so every word wraps at 18 bits
  for (genvar c = 0; c < 3; c++) begin : gen_channel
    logic [8:0][10:0] term;
    for (genvar i = 0; i < 9; i++) begin : gen_bit
      assign term[i] = {~(split_mask[i] & split_difference[c][10]), split_difference[c][9:0] & {10{split_mask[i]}}};
    end
    assign part_low_next[c] = {split_second[c], 8'd0}
                            + 18'(term[0]) + 18'({term[1], 1'b0}) + 18'({term[2], 2'b0}) + 18'({term[3], 3'b0})
                            - 18'(15360) + 18'(128);
    assign part_high_next[c] = 14'(term[4]) + 14'({term[5], 1'b0}) + 14'({term[6], 2'b0}) + 14'({term[7], 3'b0})
                             + 14'({term[8], 4'b0}) - 14'(31744);
  end

  always_ff @(posedge clk) begin
    part_low <= part_low_next;
    part_high <= part_high_next;
    part_hole <= split_hole;
    part_out_x <= split_out_x;
    part_out_y <= split_out_y;
  end

  // rounding drops the low eight bits
  for (genvar c = 0; c < 3; c++) begin : gen_sum
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sum = part_low[c] + {part_high[c], 4'd0};
    assign blend_next[c] = sum[17:8];
  end

  always_ff @(posedge clk) begin
    blend_value <= blend_next;
    blend_hole <= part_hole;
    blend_out_x <= part_out_x;
    blend_out_y <= part_out_y;
  end

  // a hole leaves its entry at zero
  assign blend_valid = blend_stage_valid && !blend_hole;
  assign busy = split_valid || part_valid || blend_stage_valid;

endmodule
