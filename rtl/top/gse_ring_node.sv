module gse_ring_node
  import gse_pkg::*;
#(
  parameter int CONFIG_W = MIN_WEIGHT_W + DEPTH_BIAS_W,
  parameter int STATUS_W = 18 + NUM_SLICES * MACROS_PER_SLICE
) (
  input  logic                ring_clk,
  input  logic                ring_rst_n,

  input  logic [7:0]          ring_in,
  input  logic                ring_in_valid,
  output logic [7:0]          ring_out,
  output logic                ring_out_valid,

  output logic                cfg_req,
  output logic [CONFIG_W-1:0] cfg_data,
  input  logic                cfg_ack,
  input  logic                cfg_missing,

  input  logic                stat_req,
  input  logic [STATUS_W-1:0] stat_data,
  output logic                stat_ack
);

  localparam int MAP_W = NUM_SLICES * MACROS_PER_SLICE;
  localparam logic [7:0] MAP_BASE = 8'h10;
  localparam int MAP_BYTES = 12;

  // frame position
  logic [1:0] position;
  logic       aligned;
  logic       addressed;
  logic [7:0] command;
  logic [7:0] write_data;
  logic [6:0] address;
  logic       write;

  assign address = command[6:0];
  assign write = command[7];

  // After a ring reset, decoding waits for a gap so that a cut frame passes
  // unchanged.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
      aligned <= 1'b0;
      addressed <= 1'b0;
    end else if (!ring_in_valid) begin
      position <= 2'd0;
      aligned <= 1'b1;
      addressed <= 1'b0;
    end else begin
      position <= position + 2'd1;
      if (position == 2'd0) begin
        addressed <= aligned && ring_in == RING_NODE_ADDR;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && position == 2'd1) begin
      command <= ring_in;
    end
    if (ring_in_valid && position == 2'd2) begin
      write_data <= ring_in;
    end
  end

  // registers
  logic [MIN_WEIGHT_W-1:0] staged_min_weight;
  logic [DEPTH_BIAS_W-1:0] staged_depth_bias;
  logic [CONFIG_W-1:0]     committed;
  logic                    pending;
  logic                    launch;
  logic                    sending;
  logic                    reload;
  logic [STATUS_W-1:0]     status;
  logic [7:0]              bad_tiles;
  logic [7:0]              dropped_beats;
  logic                    mbist_done;
  logic                    mbist_fail;
  logic [8*MAP_BYTES-1:0]  fail_map;
  logic                    known;
  logic                    writable;
  logic [7:0]              read_value;
  logic                    error;
  logic                    update;
  logic [7:0]              min_weight_low;
  logic [7:0]              min_weight_high;
  logic                    unused_status_strobe;

  assign bad_tiles = status[7:0];
  assign dropped_beats = status[15:8];
  assign mbist_done = status[16];
  assign mbist_fail = status[17];
  assign fail_map = (8*MAP_BYTES)'(status[18 +: MAP_W]);

  assign min_weight_low = staged_min_weight[7:0];
  assign min_weight_high = 8'(staged_min_weight[MIN_WEIGHT_W-1:8]);

  always_comb begin
    known = 1'b1;
    writable = 1'b0;
    read_value = 8'h00;
    case (address)
      7'h00: read_value = RING_ID_VALUE;
      7'h01: read_value = 8'(NUM_SLICES);
      7'h04: begin
        read_value = min_weight_low;
        writable = 1'b1;
      end
      7'h05: begin
        read_value = min_weight_high;
        writable = 1'b1;
      end
      7'h06: begin
        read_value = staged_depth_bias;
        writable = 1'b1;
      end
      7'h07: begin
        read_value = {7'd0, pending || sending};
        writable = 1'b1;
      end
      7'h08: read_value = bad_tiles;
      7'h09: read_value = dropped_beats;
      7'h0A: read_value = {6'd0, mbist_fail, mbist_done};
      default: begin
        if (address >= MAP_BASE[6:0] && address < MAP_BASE[6:0] + 7'(MAP_BYTES)) begin
          read_value = fail_map[8*(address - MAP_BASE[6:0]) +: 8];
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  assign error = !known || (write && !writable);
  assign update = ring_in_valid && position == 2'd3 && addressed && write && !error;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged_min_weight <= MIN_WEIGHT_DEFAULT;
      staged_depth_bias <= DEPTH_BIAS_DEFAULT;
    end else if (update) begin
      case (address)
        7'h04: staged_min_weight[7:0] <= write_data;
        7'h05: staged_min_weight[MIN_WEIGHT_W-1:8] <= write_data[MIN_WEIGHT_W-9:0];
        7'h06: staged_depth_bias <= write_data;
        default: staged_min_weight <= staged_min_weight;
      endcase
    end
  end

  // A commit copies the staged values and queues a transfer. Reset queues the
  // defaults.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      committed <= {MIN_WEIGHT_DEFAULT, DEPTH_BIAS_DEFAULT};
      pending <= 1'b1;
    end else if (update && address == 7'h07) begin
      committed <= {staged_min_weight, staged_depth_bias};
      pending <= 1'b1;
    end else if (launch) begin
      pending <= 1'b0;
    end
  end

  gse_sync #(
    .WIDTH (1)
  ) u_reload_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_missing),
    .q     (reload)
  );

  gse_handshake_send #(
    .WIDTH (CONFIG_W)
  ) u_config_send (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .start   (pending || reload),
    .data_in (committed),
    .launch  (launch),
    .busy    (sending),
    .req     (cfg_req),
    .data    (cfg_data),
    .ack     (cfg_ack)
  );

  gse_handshake_receive #(
    .WIDTH (STATUS_W)
  ) u_status_receive (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .enable  (1'b1),
    .req     (stat_req),
    .data_in (stat_data),
    .data    (status),
    .strobe  (unused_status_strobe),
    .ack     (stat_ack)
  );

  // ring output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (addressed && ring_in_valid && position == 2'd2 && !write) begin
      ring_out <= read_value;
    end else if (addressed && ring_in_valid && position == 2'd3) begin
      ring_out <= ring_in | {6'd0, error, 1'b1};
    end else begin
      ring_out <= ring_in;
    end
  end

endmodule
