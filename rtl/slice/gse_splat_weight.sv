module gse_splat_weight
  import gse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     splat_valid,
  input  logic [3:0]               splat_in_tile,
  input  logic [3:0][5:0]          splat_addr,
  input  logic [7:0]               splat_depth,
  input  logic [29:0]              splat_color,
  input  logic [1:0]               tap_parity,
  input  logic [5:0]               tap_frac_x,
  input  logic [5:0]               tap_frac_y,
  input  logic [MIN_WEIGHT_W-1:0]  min_weight,

  // kept taps, one per lane
  output logic [3:0]               tap_valid,
  output logic [3:0][5:0]          tap_addr,
  output logic [3:0][2:0][10:0]    tap_term,
  output logic [3:0][12:0]         tap_weight,

  output logic                     busy
);

  typedef struct packed {
    logic [3:0]      in_tile;
    logic [3:0][5:0] addr;
    logic [29:0]     color;
    logic [1:0]      parity;
  } side_t;

  logic [3:0]        exp_index;
  logic [9:0]        exp_mantissa;

  logic              depth_valid;
  logic [9:0]        depth_weight;
  logic [5:0]        depth_frac_x;
  logic [5:0]        depth_frac_y;
  side_t             depth_side;

  logic [15:0]       column_right;
  logic              column_valid;
  logic [15:0]       column_weight_left;
  logic [15:0]       column_weight_right;
  logic [5:0]        column_frac_y;
  side_t             column_side;

  logic [3:0][21:0]  tap_product;
  logic              weight_valid;
  logic [3:0][12:0]  tap_weight_by_tap;
  logic [1:0]        weight_parity;
  logic [3:0][12:0]  weight;
  logic [3:0]        weight_in_tile;
  logic [3:0][5:0]   weight_addr;
  logic [29:0]       weight_color;

  logic              term_valid;
  logic [3:0]        term_keep;

  // 1023 x 2^(-k/16), rounded
  assign exp_index = splat_depth[3:0];

  always_comb begin
    case (exp_index)
      4'd0: exp_mantissa = 10'd1023;
      4'd1: exp_mantissa = 10'd980;
      4'd2: exp_mantissa = 10'd938;
      4'd3: exp_mantissa = 10'd898;
      4'd4: exp_mantissa = 10'd860;
      4'd5: exp_mantissa = 10'd824;
      4'd6: exp_mantissa = 10'd789;
      4'd7: exp_mantissa = 10'd755;
      4'd8: exp_mantissa = 10'd723;
      4'd9: exp_mantissa = 10'd693;
      4'd10: exp_mantissa = 10'd663;
      4'd11: exp_mantissa = 10'd635;
      4'd12: exp_mantissa = 10'd608;
      4'd13: exp_mantissa = 10'd582;
      4'd14: exp_mantissa = 10'd558;
      default: exp_mantissa = 10'd534;
    endcase
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depth_valid <= 1'b0;
      column_valid <= 1'b0;
      weight_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      depth_valid <= splat_valid;
      column_valid <= depth_valid;
      weight_valid <= column_valid;
      term_valid <= weight_valid;
    end
  end

  // depth weight e
  always_ff @(posedge clk) begin
    depth_weight <= exp_mantissa >> splat_depth[7:4];
    depth_frac_x <= tap_frac_x;
    depth_frac_y <= tap_frac_y;
    depth_side <= {splat_in_tile, splat_addr, splat_color, tap_parity};
  end

  // e (64 - fx) and e fx
  assign column_right = {6'd0, depth_weight} * {10'd0, depth_frac_x};

  always_ff @(posedge clk) begin
    column_weight_left <= {depth_weight, 6'd0} - column_right;
    column_weight_right <= column_right;
    column_frac_y <= depth_frac_y;
    column_side <= depth_side;
  end

  // e b for taps 0 to 3, using c (64 - fy) = 64 c - c fy
  for (genvar t = 0; t < 4; t++) begin : gen_tap
    logic [15:0] column;
    logic [21:0] lower;
    assign column = (t % 2 == 1) ? column_weight_right : column_weight_left;
    assign lower = {6'd0, column} * {16'd0, column_frac_y};
    assign tap_product[t] = (t / 2 == 1) ? lower : {column, 6'd0} - lower;
  end

  // tap weights
  for (genvar t = 0; t < 4; t++) begin : gen_weight
    // rounding drops the low nine bits
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    assign rounded = tap_product[t] + 22'd256;
    always_ff @(posedge clk) begin
      tap_weight_by_tap[t] <= rounded[21:9];
    end
  end

  always_ff @(posedge clk) begin
    weight_in_tile <= column_side.in_tile;
    weight_addr <= column_side.addr;
    weight_color <= column_side.color;
    weight_parity <= column_side.parity;
  end

  // lane l takes tap l ^ parity
  for (genvar l = 0; l < 4; l++) begin : gen_lane
    assign weight[l] = tap_weight_by_tap[2'(l) ^ weight_parity];
  end

  // minimum weight and channel terms
  for (genvar l = 0; l < 4; l++) begin : gen_term
    always_ff @(posedge clk) begin
      term_keep[l] <= weight_in_tile[l] && (weight[l] >= min_weight);
    end
    for (genvar c = 0; c < 3; c++) begin : gen_channel
      // rounding drops the low twelve bits
      /* verilator lint_off UNUSEDSIGNAL */
      logic [22:0] product;
      /* verilator lint_on UNUSEDSIGNAL */
      assign product = {10'd0, weight[l]} * {13'd0, weight_color[10 * c +: 10]} + 23'd2048;
      always_ff @(posedge clk) begin
        tap_term[l][c] <= product[22:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_addr <= weight_addr;
    tap_weight <= weight;
  end

  assign tap_valid = {4{term_valid}} & term_keep;
  assign busy = depth_valid || column_valid || weight_valid || term_valid;

endmodule
