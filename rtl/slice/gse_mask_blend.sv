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

  logic [2:0][9:0]  blend_next;
  logic             blend_stage_valid;
  logic             blend_hole;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      blend_stage_valid <= 1'b0;
    end else begin
      split_valid <= value_valid;
      blend_stage_valid <= split_valid;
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

  // m v0 + (256 - m) v1 = 256 v1 + m (v0 - v1)
  for (genvar c = 0; c < 3; c++) begin : gen_channel
    // rounding drops the low eight bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [20:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sum = signed'({3'd0, split_second[c], 8'd0}) + signed'({12'd0, split_mask}) * 21'(signed'(split_difference[c])) + 21'sd128;
    assign blend_next[c] = sum[17:8];
  end

  always_ff @(posedge clk) begin
    blend_value <= blend_next;
    blend_hole <= split_hole;
    blend_out_x <= split_out_x;
    blend_out_y <= split_out_y;
  end

  // a hole leaves its entry at zero
  assign blend_valid = blend_stage_valid && !blend_hole;
  assign busy = split_valid || blend_stage_valid;

endmodule
