// APB to clk register bridge

module xbar_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        core_active_pclk,
  input  logic        apb_active_returned,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_active_clk,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_done,
  input  logic        reg_error,
  input  logic [31:0] reg_rdata
);

  logic        request;
  logic        acknowledge;
  logic        request_clk;
  logic        acknowledge_pclk;
  logic        access_waiting;
  logic        finish;
  logic        finish_error;
  logic        start;
  logic        armed;
  logic        perform;
  logic        refuse;
  logic        complete;
  logic        busy;
  logic        held_error;
  logic [31:0] held_rdata;

  // Hold the access for the clk half
  // These registers have no reset, because a reset in pclk must not change what clk may be sampling.
  always_ff @(posedge pclk) begin
    if (apb_psel && !apb_penable && !request) begin
      reg_addr <= apb_paddr;
      reg_write <= apb_pwrite;
      reg_wdata <= apb_pwdata;
    end
  end

  // Synchronize the acknowledge
  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_pclk)
  );

  // Decide the pclk step
  assign access_waiting = apb_psel && apb_penable && !apb_pready;
  assign start = access_waiting && !request && !acknowledge_pclk && core_active_pclk && apb_active_returned;
  assign finish = access_waiting && (!core_active_pclk || (request && acknowledge_pclk));
  assign finish_error = !core_active_pclk || held_error;

  // Run the pclk half
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish && finish_error;
      apb_prdata <= (finish && !finish_error) ? held_rdata : '0;
      if (start) begin
        request <= 1'b1;
      end else if (!core_active_pclk || acknowledge_pclk) begin
        request <= 1'b0;
      end
    end
  end

  // Synchronize the request
  // No reset here, so that after a reset the clk half sees the true request level at once.
  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(request),
    .sync_out(request_clk)
  );

  // Decide the clk step
  assign perform = apb_active_clk && request_clk && !busy && !acknowledge && armed;
  assign refuse = apb_active_clk && request_clk && !busy && !acknowledge && !armed;
  assign complete = busy && reg_done;

  // Run the clk half
  // A request seen high during a pclk clear disarms this half until the request is seen low. A
  // request still high from before a reset or clear is then acknowledged with an error and never
  // performed.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!request_clk) begin
      armed <= 1'b1;
    end else if (!apb_active_clk) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
    end else if (!apb_active_clk) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= perform;
      if (perform) begin
        busy <= 1'b1;
      end else if (complete) begin
        busy <= 1'b0;
      end
      if (complete || refuse) begin
        acknowledge <= 1'b1;
      end else if (!request_clk) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Hold the response for the pclk half
  always_ff @(posedge clk) begin
    if (complete) begin
      held_error <= reg_error;
      held_rdata <= reg_rdata;
    end else if (refuse) begin
      held_error <= 1'b1;
    end
  end

endmodule
