// March C- BIST sequencer

module xbar_bist_ctrl (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         tap_active_clk,

  input  logic         start_request,
  input  logic [15:0]  start_mask,
  output logic         start_acknowledge,

  output logic         bist_hold,
  output logic         bist_run,
  output logic         bist_write,
  output logic         bist_read,
  output logic         bist_swap,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_expect,
  output logic         bist_clear,
  output logic         bist_init,
  output logic [15:0]  bist_enable,
  input  logic         bist_idle,

  output logic         done,
  output logic         running
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    CLEAR,
    MARCH,
    DRAIN,
    INIT
  } state_t;

  // Elements of March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [7:0] WAIT_CYCLES = 8'd15;

  state_t      state;
  logic        request_clk;
  logic        armed;
  logic        accept;
  logic        refuse;
  logic [7:0]  count;
  logic [2:0]  element;
  logic        second_op;
  logic        swapped;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        op_write;
  logic        read_value;
  logic        write_value;
  logic        address_done;
  logic        element_done;
  logic        march_done;

  // Synchronize the start request
  // No reset here, so that after a reset this half sees the true request level at once.
  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(start_request),
    .sync_out(request_clk)
  );

  // Accept a start only when idle
  // A request seen high during a TAP clear disarms this half until the request is seen low, and a
  // request still high from before a reset or clear is acknowledged without a run.
  assign accept = tap_active_clk && request_clk && armed && !start_acknowledge && (state == IDLE);
  assign refuse = tap_active_clk && request_clk && !armed && !start_acknowledge;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request_clk) begin
      armed <= 1'b1;
    end else if (!tap_active_clk) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_acknowledge <= 1'b0;
    end else if (!tap_active_clk) begin
      start_acknowledge <= 1'b0;
    end else if (accept || refuse) begin
      start_acknowledge <= 1'b1;
    end else if (!request_clk) begin
      start_acknowledge <= 1'b0;
    end
  end

  // Decode the current operation
  assign two_ops = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element == LAST_ELEMENT) || (two_ops && !second_op);
  assign op_write = (element == 3'd0) || (two_ops && second_op);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && (count == 8'hFF);
  assign march_done = element_done && (element == LAST_ELEMENT) && swapped;

  // Step the sequence
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      second_op <= 1'b0;
      swapped <= 1'b0;
      bist_enable <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= SETTLE;
            count <= '0;
            bist_enable <= start_mask;
            done <= 1'b0;
          end
        end

        // Wait for every port idle over 16 cycles in a row after the hold, which covers the
        // hold's own latency and a beat still between the crossbar register and its egress.
        SETTLE: begin
          if (!bist_idle) begin
            count <= '0;
          end else if (count == WAIT_CYCLES) begin
            state <= CLEAR;
          end else begin
            count <= count + 8'd1;
          end
        end

        CLEAR: begin
          state <= MARCH;
          count <= '0;
          element <= '0;
          second_op <= 1'b0;
          swapped <= 1'b0;
        end

        MARCH: begin
          second_op <= !address_done;
          if (address_done) begin
            count <= count + 8'd1;
          end
          if (march_done) begin
            state <= DRAIN;
          end else if (element_done && (element == LAST_ELEMENT)) begin
            element <= '0;
            swapped <= 1'b1;
          end else if (element_done) begin
            element <= element + 3'd1;
          end
        end

        // Let the last reads reach the collars' results
        DRAIN: begin
          if (count == WAIT_CYCLES) begin
            state <= INIT;
          end else begin
            count <= count + 8'd1;
          end
        end

        INIT: begin
          state <= IDLE;
          done <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Register the command bus
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_hold <= 1'b0;
      bist_run <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_swap <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
      bist_init <= 1'b0;
    end else begin
      bist_hold <= (state != IDLE);
      bist_run <= (state == CLEAR) || (state == MARCH) || (state == DRAIN);
      bist_write <= (state == MARCH) && op_write;
      bist_read <= (state == MARCH) && op_read;
      bist_swap <= swapped;
      bist_addr <= descending ? ~count : count;
      bist_data <= write_value;
      bist_expect <= read_value;
      bist_clear <= (state == CLEAR);
      bist_init <= (state == INIT);
    end
  end

  assign running = (state != IDLE);

endmodule
