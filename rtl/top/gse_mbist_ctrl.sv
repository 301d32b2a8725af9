module gse_mbist_ctrl
  import gse_pkg::*;
#(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   mbist_en,
  input  logic [NUM_SLICES*MACROS_PER_SLICE-1:0] fail_bits,
  output logic [1:0]                             bist_op,
  output logic [7:0]                             bist_addr,
  output logic                                   bist_data,
  output logic                                   mbist_done,
  output logic                                   mbist_fail,
  output logic [NUM_SLICES*MACROS_PER_SLICE-1:0] fail_map
);

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TAIL,
    FINISHED,
    OFF
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic       phase;
  logic [7:0] index;
  logic [4:0] wait_count;
  logic       final_phase;
  logic       descending;
  logic       writing;
  logic       value;

  // march element decode
  assign final_phase = (element == 3'd0 || element == 3'd5) ? 1'b1 : phase;
  assign descending = element == 3'd3 || element == 3'd4;
  assign writing = element == 3'd0 || (element != 3'd5 && phase);

  always_comb begin
    case (element)
      3'd1: value = phase;
      3'd2: value = !phase;
      3'd3: value = phase;
      3'd4: value = !phase;
      default: value = 1'b0;
    endcase
  end

  // The test starts only when mbist_en is high as the core reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      index <= 8'd0;
      wait_count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_en) begin
            state <= LEAD;
          end else begin
            state <= OFF;
          end
        end
        LEAD: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
            state <= MARCH;
            wait_count <= 5'd0;
          end
        end
        MARCH: begin
          phase <= !final_phase;
          if (final_phase) begin
            index <= index + 8'd1;
            if (index == 8'd255) begin
              element <= element + 3'd1;
              if (element == 3'd5) begin
                state <= TAIL;
              end
            end
          end
        end
        TAIL: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == 5'(SETTLE_CYCLES - 1)) begin
            state <= FINISHED;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // operation to every slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_op <= BIST_IDLE;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
    end else begin
      bist_op <= (state == MARCH) ? (writing ? BIST_WRITE : BIST_READ) : BIST_IDLE;
      bist_addr <= descending ? ~index : index;
      bist_data <= value;
    end
  end

  // The tail covers the spine both ways and the slices' compare latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (state == TAIL && wait_count == 5'(SETTLE_CYCLES - 1)) begin
      mbist_done <= 1'b1;
      mbist_fail <= |fail_bits;
    end
  end

  // The slices' sticky bits are stable once the test has finished.
  assign fail_map = mbist_done ? fail_bits : '0;

endmodule
