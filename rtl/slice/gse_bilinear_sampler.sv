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

  // 4096 v = 64 (64 p00 + fx right) + fy (64 down + fx both), from the corner steps below
  logic                      corner_valid;
  logic [5:0][9:0]           corner;
  logic [5:0][10:0]          step_right;
  logic [5:0][10:0]          step_down;
  logic [5:0][11:0]          step_both;
  logic [5:0]                corner_frac_x;
  logic [5:0]                corner_frac_y;
  side_t                     corner_side;

  logic                      row_valid;
  logic [5:0][15:0]          row_top;
  logic [5:0][16:0]          row_step;
  logic [5:0]                row_frac_y;
  side_t                     row_side;

  logic [3:0][59:0]          tap;
  logic [5:0][15:0]          row_top_next;
  logic [5:0][16:0]          row_step_next;
  logic [5:0][9:0]           value_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      corner_valid <= 1'b0;
      row_valid <= 1'b0;
      value_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid;
      corner_valid <= read_valid;
      row_valid <= corner_valid;
      value_valid <= row_valid;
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
    assign tap[t] = bank_word[59:0];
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
      step_both[c] <= p11 - p01 - p10 + p00;
    end
  end

  always_ff @(posedge clk) begin
    corner_frac_x <= read_frac_x;
    corner_frac_y <= read_frac_y;
    corner_side <= read_side;
  end

  // horizontal step: top row 64 p00 + fx d0, row difference 64 da + fx dd
  for (genvar c = 0; c < 6; c++) begin : gen_row
    // the top row lies in 0..65472 and the row difference within +-65472
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] top;
    logic signed [17:0] step;
    /* verilator lint_on UNUSEDSIGNAL */
    assign top = signed'({2'd0, corner[c], 6'd0}) + signed'({12'd0, corner_frac_x}) * 18'(signed'(step_right[c]));
    assign step = 18'(signed'({step_down[c], 6'd0})) + signed'({12'd0, corner_frac_x}) * 18'(signed'(step_both[c]));
    assign row_top_next[c] = top[15:0];
    assign row_step_next[c] = step[16:0];
  end

  always_ff @(posedge clk) begin
    row_top <= row_top_next;
    row_step <= row_step_next;
    row_frac_y <= corner_frac_y;
    row_side <= corner_side;
  end

  // vertical step and rounding
  for (genvar c = 0; c < 6; c++) begin : gen_column
    // rounding drops the low twelve bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [23:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    assign sum = signed'({2'd0, row_top[c], 6'd0}) + signed'({18'd0, row_frac_y}) * 24'(signed'(row_step[c])) + 24'sd2048;
    assign value_next[c] = sum[21:12];
  end

  always_ff @(posedge clk) begin
    value <= value_next;
    value_hole <= row_side.hole;
    value_mask <= row_side.mask;
    value_out_x <= row_side.out_x;
    value_out_y <= row_side.out_y;
  end

  assign busy = read_valid || corner_valid || row_valid || value_valid;

endmodule
