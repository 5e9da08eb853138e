// Reset synchronizers and cross-domain reset views

module xbar_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic tck,
  input  logic rst_n,
  input  logic presetn,
  input  logic trst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic quad_rst_n,
  output logic apb_rst_n,
  output logic tap_rst_n,
  output logic core_active_pclk,
  output logic core_active_tck,
  output logic apb_active_clk,
  output logic apb_active_returned,
  output logic tap_active_clk
);

  logic core_active;
  logic apb_active;
  logic tap_active;

  // Synchronize each domain's own reset
  xbar_reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  xbar_reset_sync u_apb_reset (
    .clk(pclk),
    .rst_in_n(presetn),
    .test_mode(test_mode),
    .rst_out_n(apb_rst_n)
  );

  xbar_reset_sync u_tap_reset (
    .clk(tck),
    .rst_in_n(trst_n),
    .test_mode(test_mode),
    .rst_out_n(tap_rst_n)
  );

  // Flag each domain out of reset
  // core_active is also the quads' reset distribution flop.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active <= 1'b0;
    end else begin
      core_active <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_active <= 1'b0;
    end else begin
      apb_active <= 1'b1;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_active <= 1'b0;
    end else begin
      tap_active <= 1'b1;
    end
  end

  // Bypass after the distribution flop, which sits on a scan chain
  assign quad_rst_n = test_mode ? rst_n : core_active;

  // Pass each flag to the other domains as a synchronous clear
  // A synchronizer in reset reads active, so that an access just after the own reset is not refused.
  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_in_pclk (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .async_in(core_active),
    .sync_out(core_active_pclk)
  );

  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_core_in_tck (
    .clk(tck),
    .rst_n(tap_rst_n),
    .async_in(core_active),
    .sync_out(core_active_tck)
  );

  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_apb_in_clk (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(apb_active),
    .sync_out(apb_active_clk)
  );

  // Return the clk view of apb_active to pclk
  // The APB bridge raises a request only once this is 1, so clk can never see the request before it
  // sees the APB domain active. Separate crossings of two levels raised on one pclk edge may reorder.
  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b0)
  ) u_apb_return (
    .clk(pclk),
    .rst_n(apb_rst_n),
    .async_in(apb_active_clk),
    .sync_out(apb_active_returned)
  );

  xbar_sync #(
    .WIDTH(1),
    .RESET_VALUE(1'b1)
  ) u_tap_in_clk (
    .clk(clk),
    .rst_n(core_rst_n),
    .async_in(tap_active),
    .sync_out(tap_active_clk)
  );

endmodule
