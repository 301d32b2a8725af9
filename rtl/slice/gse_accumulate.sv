module gse_accumulate
  import gse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // splat taps, one per lane
  input  logic [3:0]              splat_valid,
  input  logic [3:0][5:0]         splat_addr,
  input  logic [3:0][2:0][10:0]   splat_term,
  input  logic [3:0][12:0]        splat_weight,

  // sampled pixel, unit weight
  input  logic                    sample_valid,
  input  logic [2:0][9:0]         sample_value,
  input  logic [3:0]              sample_out_x,
  input  logic [3:0]              sample_out_y,

  // clear after reset and drain
  input  logic                    clear_active,
  input  logic [5:0]              clear_addr,
  input  logic                    drain_active,
  input  logic                    drain_read,
  input  logic                    drain_pair,
  input  logic [5:0]              drain_addr,

  // accumulation banks
  output logic [3:0]              ab_read,
  output logic [3:0][5:0]         ab_read_addr,
  output logic [3:0]              ab_write,
  output logic [3:0][5:0]         ab_write_addr,
  output logic [3:0][63:0]        ab_write_data,
  output logic [3:0][63:0]        ab_write_mask,
  input  logic [3:0][63:0]        ab_read_data,

  // normalization banks
  output logic [3:0]              nb_read,
  output logic [3:0][4:0]         nb_read_addr,
  output logic [3:0]              nb_write,
  output logic [3:0][4:0]         nb_write_addr,
  output logic [3:0][45:0]        nb_write_data,
  output logic [3:0][45:0]        nb_write_mask,
  input  logic [3:0][45:0]        nb_read_data,

  output logic                    busy
);

  logic [2:0][10:0]                sample_term;
  logic [3:0]                      lane_valid;
  logic [3:0][5:0]                 lane_addr;
  logic [3:0][2:0][10:0]           lane_term;
  logic [3:0][12:0]                lane_weight;
  logic [3:0]                      lane_busy;
  logic [3:0]                      write_valid;
  logic [3:0][5:0]                 write_addr;
  logic [3:0][DRAIN_PIXEL_W-1:0]   write_sum;

  // lane inputs: a sampled pixel goes to the lane of its parity
  assign sample_term = {1'b0, sample_value[2], 1'b0, sample_value[1], 1'b0, sample_value[0]};

  for (genvar l = 0; l < 4; l++) begin : gen_input
    assign lane_valid[l] = splat_valid[l] || (sample_valid && {sample_out_y[0], sample_out_x[0]} == 2'(l));
    assign lane_addr[l] = splat_valid[l] ? splat_addr[l] : {sample_out_y[3:1], sample_out_x[3:1]};
    assign lane_term[l] = splat_valid[l] ? splat_term[l] : sample_term;
    assign lane_weight[l] = splat_valid[l] ? splat_weight[l] : 13'd1;
  end

  for (genvar l = 0; l < 4; l++) begin : gen_lane
    gse_accumulate_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .tap_valid    (lane_valid[l]),
      .tap_addr     (lane_addr[l]),
      .tap_term     (lane_term[l]),
      .tap_weight   (lane_weight[l]),
      .ab_read_data (ab_read_data[l][62:0]),
      .nb_read_data (nb_read_data[l]),
      .write_valid  (write_valid[l]),
      .write_addr   (write_addr[l]),
      .write_sum    (write_sum[l]),
      .busy         (lane_busy[l])
    );
  end

  // bank ports; clear, drain and accumulation never overlap. Addresses, data and masks follow the
  // drain for its whole tile rather than for each read, so that only the enables wait for credits
  for (genvar l = 0; l < 4; l++) begin : gen_port
    logic       drain_lane;
    logic       zero;
    logic [5:0] write_entry;
    logic [DRAIN_PIXEL_W-1:0] sum;
    assign drain_lane = drain_read && drain_pair == (l / 2 == 1);
    assign zero = clear_active || drain_active;
    assign sum = write_sum[l];

    assign ab_read[l] = drain_lane || lane_valid[l];
    assign ab_read_addr[l] = drain_active ? drain_addr : lane_addr[l];
    assign nb_read[l] = ab_read[l];
    assign nb_read_addr[l] = ab_read_addr[l][5:1];

    assign write_entry = clear_active ? clear_addr : drain_active ? drain_addr : write_addr[l];
    assign ab_write[l] = clear_active || drain_lane || write_valid[l];
    assign ab_write_addr[l] = write_entry;
    assign nb_write[l] = ab_write[l];
    assign nb_write_addr[l] = write_entry[5:1];
    assign ab_write_mask[l] = '1;

    // the drain reads each entry and clears it on the same edge
    assign ab_write_data[l] = zero ? '0 : {1'b0, sum[3 * CHANNEL_SUM_W - 1:0]};
    assign nb_write_data[l] = zero ? '0 : {2{sum[DRAIN_PIXEL_W - 1:3 * CHANNEL_SUM_W]}};
    assign nb_write_mask[l] = clear_active ? '1 : write_entry[0] ? {{WEIGHT_SUM_W{1'b1}}, {WEIGHT_SUM_W{1'b0}}} : {{WEIGHT_SUM_W{1'b0}}, {WEIGHT_SUM_W{1'b1}}};
  end

  assign busy = |lane_busy;

endmodule
