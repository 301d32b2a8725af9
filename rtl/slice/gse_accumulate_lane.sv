module gse_accumulate_lane
  import gse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // tap, read from the banks in this cycle
  input  logic                    tap_valid,
  input  logic [5:0]              tap_addr,
  input  logic [2:0][10:0]        tap_term,
  input  logic [12:0]             tap_weight,

  // entry read one cycle later
  input  logic [62:0]             ab_read_data,
  input  logic [45:0]             nb_read_data,

  // write-back, committed at the end of this cycle
  output logic                    write_valid,
  output logic [5:0]              write_addr,
  output logic [DRAIN_PIXEL_W-1:0] write_sum,

  output logic                    busy
);

  logic                     read_valid;
  logic [5:0]               read_addr;
  logic [2:0][10:0]         read_term;
  logic [12:0]              read_weight;
  logic [DRAIN_PIXEL_W-1:0] stored;
  logic [DRAIN_PIXEL_W-1:0] base_next;

  logic                     add_valid;
  logic [5:0]               add_addr;
  logic [2:0][10:0]         add_term;
  logic [12:0]              add_weight;
  logic [DRAIN_PIXEL_W-1:0] add_base;
  logic                     add_forward;
  logic [DRAIN_PIXEL_W-1:0] base_sum;
  logic [DRAIN_PIXEL_W-1:0] forward_sum;
  logic [DRAIN_PIXEL_W-1:0] add_sum;

  logic                     hold_valid;
  logic [5:0]               hold_addr;
  logic [DRAIN_PIXEL_W-1:0] hold_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_valid <= tap_valid;
      add_valid <= read_valid;
      write_valid <= add_valid;
      hold_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= tap_addr;
    read_term <= tap_term;
    read_weight <= tap_weight;
  end

  // stored entry, with the weight sum from its half of the normalization word
  assign stored[3 * CHANNEL_SUM_W - 1:0] = ab_read_data[3 * CHANNEL_SUM_W - 1:0];
  assign stored[DRAIN_PIXEL_W - 1:3 * CHANNEL_SUM_W] = read_addr[0] ? nb_read_data[2 * WEIGHT_SUM_W - 1:WEIGHT_SUM_W] : nb_read_data[WEIGHT_SUM_W - 1:0];

  // writes two and three taps ahead have not committed when this read was captured
  always_comb begin
    if (write_valid && write_addr == read_addr) begin
      base_next = write_sum;
    end else if (hold_valid && hold_addr == read_addr) begin
      base_next = hold_sum;
    end else begin
      base_next = stored;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= read_addr;
    add_term <= read_term;
    add_weight <= read_weight;
    add_base <= base_next;
    add_forward <= add_valid && add_addr == read_addr;
  end

  // single-cycle loop: the sum of the tap just ahead, an add, a saturation and a select.
  // both candidate sums are formed so that the select, with its wide fanout, comes last
  gse_accumulate_add u_base_add (
    .old_sum (add_base),
    .term    (add_term),
    .weight  (add_weight),
    .new_sum (base_sum)
  );

  gse_accumulate_add u_forward_add (
    .old_sum (write_sum),
    .term    (add_term),
    .weight  (add_weight),
    .new_sum (forward_sum)
  );

  assign add_sum = add_forward ? forward_sum : base_sum;

  always_ff @(posedge clk) begin
    write_addr <= add_addr;
    write_sum <= add_sum;
  end

  always_ff @(posedge clk) begin
    hold_addr <= write_addr;
    hold_sum <= write_sum;
  end

  assign busy = read_valid || add_valid || write_valid;

endmodule
