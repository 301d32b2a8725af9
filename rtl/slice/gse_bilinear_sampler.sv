module gse_bilinear_sampler (
  input  logic             clk,
  input  logic             rst_n,

  // taps from decode, read in this cycle
  input  logic             sample_valid,
  input  logic             sample_hole,
  input  logic [1:0]       sample_parity,
  input  logic [5:0]       sample_frac_x,
  input  logic [5:0]       sample_frac_y,
  input  logic [8:0]       sample_mask,
  input  logic [3:0]       sample_out_x,
  input  logic [3:0]       sample_out_y,
  input  logic [3:0][63:0] sb_read_data,

  // bilinear values, frame 0 in 0..2 and frame 1 in 3..5
  output logic             value_valid,
  output logic             value_hole,
  output logic [5:0][9:0]  value,
  output logic [8:0]       value_mask,
  output logic [3:0]       value_out_x,
  output logic [3:0]       value_out_y,

  output logic             busy
);

  typedef struct packed {
    logic       hole;
    logic [8:0] mask;
    logic [3:0] out_x;
    logic [3:0] out_y;
  } side_t;

  logic                      read_valid;
  logic [1:0]                read_parity;
  logic [5:0]                read_frac_x;
  logic [5:0]                read_frac_y;
  side_t                     read_side;

  logic                      tap_valid;
  logic [3:0][59:0]          tap;
  logic [5:0]                tap_frac_x;
  logic [5:0]                tap_frac_y;
  side_t                     tap_side;

  // 4096 v = 64 (64 p00 + fx right) + fy (64 down + fx both), from the corner steps below
  logic                      corner_valid;
  logic [5:0][9:0]           corner;
  logic [5:0][10:0]          step_right;
  logic [5:0][10:0]          step_down;
  logic [5:0][11:0]          step_both;
  logic [5:0][5:0]           corner_frac_right;
  logic [5:0][5:0]           corner_frac_both;
  logic [5:0]                corner_frac_y;
  side_t                     corner_side;

  // both horizontal products split by fx = 8 high + low, added in the next stage
  logic                      part_valid;
  logic [5:0][15:0]          part_top_low;
  logic [5:0][12:0]          part_top_high;
  logic [5:0][16:0]          part_step_low;
  logic [5:0][13:0]          part_step_high;
  logic [5:0]                part_frac_y;
  side_t                     part_side;

  logic                      row_valid;
  logic [5:0][15:0]          row_top;
  logic [5:0][16:0]          row_step;
  logic [5:0][5:0]           row_frac_y;
  side_t                     row_side;

  // the vertical step split by fy = 8 high + low, added in the next stage
  logic                      column_valid;
  logic [5:0][21:0]          column_low;
  logic [5:0][18:0]          column_high;
  side_t                     column_side;

  logic [3:0][59:0]          tap_next;
  logic [5:0][15:0]          part_top_low_next;
  logic [5:0][12:0]          part_top_high_next;
  logic [5:0][16:0]          part_step_low_next;
  logic [5:0][13:0]          part_step_high_next;
  logic [5:0][21:0]          column_low_next;
  logic [5:0][18:0]          column_high_next;
  logic [5:0][9:0]           value_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      tap_valid <= 1'b0;
      corner_valid <= 1'b0;
      part_valid <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid;
      tap_valid <= read_valid;
      corner_valid <= tap_valid;
      part_valid <= corner_valid;
      row_valid <= part_valid;
      column_valid <= row_valid;
      value_valid <= column_valid;
    end
  end

  // the banks capture the tap addresses on this edge
  always_ff @(posedge clk) begin
    read_parity <= sample_parity;
    read_frac_x <= sample_frac_x;
    read_frac_y <= sample_frac_y;
    read_side <= {sample_hole, sample_mask, sample_out_x, sample_out_y};
  end

  // tap crossbar: tap t sits in bank t ^ parity
  for (genvar t = 0; t < 4; t++) begin : gen_tap
    // bits 63:60 of a window word are unused
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] bank_word;
    /* verilator lint_on UNUSEDSIGNAL */
    assign bank_word = sb_read_data[2'(t) ^ read_parity];
    assign tap_next[t] = bank_word[59:0];
  end

  // the macro outputs go straight to registers
  always_ff @(posedge clk) begin
    tap <= tap_next;
    tap_frac_x <= read_frac_x;
    tap_frac_y <= read_frac_y;
    tap_side <= read_side;
  end

  // corner and differences
  for (genvar c = 0; c < 6; c++) begin : gen_difference
    logic signed [11:0] p00;
    logic signed [11:0] p10;
    logic signed [11:0] p01;
    logic signed [11:0] p11;
    assign p00 = signed'({2'd0, tap[0][10 * c +: 10]});
    assign p10 = signed'({2'd0, tap[1][10 * c +: 10]});
    assign p01 = signed'({2'd0, tap[2][10 * c +: 10]});
    assign p11 = signed'({2'd0, tap[3][10 * c +: 10]});
    always_ff @(posedge clk) begin
      corner[c] <= tap[0][10 * c +: 10];
      step_right[c] <= 11'(p10 - p00);
      step_down[c] <= 11'(p01 - p00);
      step_both[c] <= (p11 - p10) - (p01 - p00);
    end
  end

  // one copy of fx for each product, kept apart so that synthesis does not merge the copies
  for (genvar c = 0; c < 6; c++) begin : gen_frac_x
    (* keep *) always_ff @(posedge clk) begin
      corner_frac_right[c] <= tap_frac_x;
      corner_frac_both[c] <= tap_frac_x;
    end
  end

  always_ff @(posedge clk) begin
    corner_frac_y <= tap_frac_y;
    corner_side <= tap_side;
  end

  // horizontal step: top row 64 p00 + fx d0, row difference 64 da + fx dd, low and high three bits
  // of fx apart. Each signed partial product enters as an unsigned word with its sign bit inverted,
  // which adds 2^(n-1) per fraction bit, and the constants take that bias off again
  for (genvar c = 0; c < 6; c++) begin : gen_part
    logic [5:0][10:0] right_term;
    logic [5:0][11:0] both_term;
    for (genvar i = 0; i < 6; i++) begin : gen_bit
      assign right_term[i] = {~(corner_frac_right[c][i] & step_right[c][10]), step_right[c][9:0] & {10{corner_frac_right[c][i]}}};
      assign both_term[i] = {~(corner_frac_both[c][i] & step_both[c][11]), step_both[c][10:0] & {11{corner_frac_both[c][i]}}};
    end
    assign part_top_low_next[c] = {corner[c], 6'd0}
                                + 16'(right_term[0]) + 16'({right_term[1], 1'b0}) + 16'({right_term[2], 2'b0})
                                - 16'(7168);
    assign part_top_high_next[c] = 13'(right_term[3]) + 13'({right_term[4], 1'b0}) + 13'({right_term[5], 2'b0})
                                 - 13'(7168);
    assign part_step_low_next[c] = {step_down[c], 6'd0}
                                 + 17'(both_term[0]) + 17'({both_term[1], 1'b0}) + 17'({both_term[2], 2'b0})
                                 - 17'(14336);
    assign part_step_high_next[c] = 14'(both_term[3]) + 14'({both_term[4], 1'b0}) + 14'({both_term[5], 2'b0})
                                  - 14'(14336);
  end

  always_ff @(posedge clk) begin
    part_top_low <= part_top_low_next;
    part_top_high <= part_top_high_next;
    part_step_low <= part_step_low_next;
    part_step_high <= part_step_high_next;
    part_frac_y <= corner_frac_y;
    part_side <= corner_side;
  end

  // the top row lies in 0..65472 and the row difference within +-65472, so both wrap safely
  for (genvar c = 0; c < 6; c++) begin : gen_row
    always_ff @(posedge clk) begin
      row_top[c] <= part_top_low[c] + {part_top_high[c], 3'd0};
      row_step[c] <= part_step_low[c] + {part_step_high[c], 3'd0};
    end
  end

  // one copy of fy for each channel
  for (genvar c = 0; c < 6; c++) begin : gen_frac_y
    (* keep *) always_ff @(posedge clk) begin
      row_frac_y[c] <= part_frac_y;
    end
  end

  always_ff @(posedge clk) begin
    row_side <= part_side;
  end

  // vertical step, low and high three bits of fy apart, the rounding constant with the low part.
  // only bits 21:12 of the sum are kept, so every word wraps at 22 bits
  for (genvar c = 0; c < 6; c++) begin : gen_column
    logic [5:0][16:0] step_term;
    for (genvar i = 0; i < 6; i++) begin : gen_bit
      assign step_term[i] = {~(row_frac_y[c][i] & row_step[c][16]), row_step[c][15:0] & {16{row_frac_y[c][i]}}};
    end
    assign column_low_next[c] = {row_top[c], 6'd0}
                              + 22'(step_term[0]) + 22'({step_term[1], 1'b0}) + 22'({step_term[2], 2'b0})
                              - 22'(458752) + 22'(2048);
    assign column_high_next[c] = 19'(step_term[3]) + 19'({step_term[4], 1'b0}) + 19'({step_term[5], 2'b0})
                               - 19'(458752);
  end

  always_ff @(posedge clk) begin
    column_low <= column_low_next;
    column_high <= column_high_next;
    column_side <= row_side;
  end

  // rounding drops the low twelve bits
  for (genvar c = 0; c < 6; c++) begin : gen_value
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sum = column_low[c] + {column_high[c], 3'd0};
    assign value_next[c] = sum[21:12];
  end

  always_ff @(posedge clk) begin
    value <= value_next;
    value_hole <= column_side.hole;
    value_mask <= column_side.mask;
    value_out_x <= column_side.out_x;
    value_out_y <= column_side.out_y;
  end

  assign busy = read_valid || tap_valid || corner_valid || part_valid || row_valid || column_valid || value_valid;

endmodule
