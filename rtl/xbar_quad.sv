// Four-port quad partition

module xbar_quad
  import xbar_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Link ingress
  input  logic [3:0]   rx_valid,
  output logic [3:0]   rx_ready,
  input  logic [127:0] rx_data,
  input  logic [3:0]   rx_last,
  input  logic [15:0]  rx_dest,
  input  logic [7:0]   rx_prio,

  // Link egress
  output logic [3:0]   tx_valid,
  input  logic [3:0]   tx_ready,
  output logic [127:0] tx_data,
  output logic [3:0]   tx_last,

  // Allocator
  output logic [63:0]  al_req,
  output logic [15:0]  al_first,
  output logic [3:0]   al_first_valid,
  output logic [3:0]   al_urgent,
  output logic [3:0]   al_release,
  input  logic [3:0]   al_grant,
  input  logic [15:0]  al_grant_port,
  input  logic [15:0]  al_contended,
  input  logic [3:0]   al_out_busy,

  // Crossbar
  output logic [3:0]   xb_in_valid,
  output logic [3:0]   xb_in_last,
  output logic [127:0] xb_in_data,
  input  logic [3:0]   xb_in_stop,
  input  logic [3:0]   xb_out_valid,
  input  logic [3:0]   xb_out_last,
  input  logic [127:0] xb_out_data,
  output logic [3:0]   xb_out_stop,

  // Register bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_error,
  output logic [15:0]  cfg_rdata,
  output logic [3:0]   cfg_port_active,
  output logic [7:0]   cfg_port_width,
  input  logic [15:0]  cfg_all_active,
  input  logic [31:0]  cfg_all_width,

  // BIST
  input  logic         bist_hold,
  input  logic         bist_run,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_swap,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  input  logic         bist_init,
  input  logic [3:0]   bist_enable,
  output logic         bist_idle,
  output logic [3:0]   bist_fail,
  output logic [31:0]  bist_fail_addr
);

  logic              cfg_valid_q;
  logic [3:0]        cfg_access_q;
  logic              cfg_write_q;
  logic [4:0]        cfg_addr_q;
  logic [15:0]       cfg_wdata_q;
  logic [15:0]       dest_active_q;
  logic [15:0][1:0]  dest_width_q;
  logic [15:0]       contended_q;
  logic              hold_q;
  logic              run_q;
  logic              write_q;
  logic              read_q;
  logic              swap_q;
  logic [7:0]        addr_q;
  logic              data_q;
  logic              expect_q;
  logic              clear_q;
  logic              init_q;
  logic [3:0]        enable_q;
  logic [3:0][15:0]  port_read_data;
  logic [3:0]        port_empty;
  logic              unused_test;

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;
  assign unused_test = test_mode | (|scan_in);

  // Capture the register bus and the broadcast port state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_access_q <= 4'd0;
      dest_active_q <= {16{1'b1}};
      dest_width_q <= {16{WIDTH_X4}};
      contended_q <= 16'd0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_access_q <= {4{cfg_valid}} & (4'd1 << cfg_addr[4:3]);
      dest_active_q <= cfg_all_active;
      dest_width_q <= cfg_all_width;
      contended_q <= al_contended;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Capture the BIST command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      run_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      swap_q <= 1'b0;
      clear_q <= 1'b0;
      init_q <= 1'b0;
      enable_q <= 4'd0;
    end else begin
      hold_q <= bist_hold;
      run_q <= bist_run;
      write_q <= bist_write;
      read_q <= bist_read;
      swap_q <= bist_swap;
      clear_q <= bist_clear;
      init_q <= bist_init;
      enable_q <= bist_enable;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= bist_expect;
  end

  // Ports
  for (genvar i = 0; i < 4; i++) begin : g_port
    xbar_q_port u_port (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .init(init_q),
      .hold(hold_q),
      .dest_active(dest_active_q),
      .dest_width(dest_width_q),
      .contended(contended_q),
      .rx_valid(rx_valid[i]),
      .rx_ready(rx_ready[i]),
      .rx_data(rx_data[32 * i +: 32]),
      .rx_last(rx_last[i]),
      .rx_dest(rx_dest[4 * i +: 4]),
      .rx_prio(rx_prio[2 * i +: 2]),
      .tx_valid(tx_valid[i]),
      .tx_ready(tx_ready[i]),
      .tx_data(tx_data[32 * i +: 32]),
      .tx_last(tx_last[i]),
      .al_req(al_req[16 * i +: 16]),
      .al_first(al_first[4 * i +: 4]),
      .al_first_valid(al_first_valid[i]),
      .al_urgent(al_urgent[i]),
      .al_release(al_release[i]),
      .al_grant(al_grant[i]),
      .al_grant_port(al_grant_port[4 * i +: 4]),
      .al_out_busy(al_out_busy[i]),
      .xb_in_valid(xb_in_valid[i]),
      .xb_in_last(xb_in_last[i]),
      .xb_in_data(xb_in_data[32 * i +: 32]),
      .xb_in_stop(xb_in_stop[i]),
      .xb_out_valid(xb_out_valid[i]),
      .xb_out_last(xb_out_last[i]),
      .xb_out_data(xb_out_data[32 * i +: 32]),
      .xb_out_stop(xb_out_stop[i]),
      .cfg_access(cfg_access_q[i]),
      .cfg_write(cfg_write_q),
      .cfg_index(cfg_addr_q[2:0]),
      .cfg_wdata(cfg_wdata_q),
      .cfg_read_data(port_read_data[i]),
      .port_active(cfg_port_active[i]),
      .port_width(cfg_port_width[2 * i +: 2]),
      .bist_run(run_q),
      .bist_write(write_q),
      .bist_read(read_q),
      .bist_swap(swap_q),
      .bist_addr(addr_q),
      .bist_data(data_q),
      .bist_expect(expect_q),
      .bist_clear(clear_q),
      .bist_enable(enable_q[i]),
      .bist_fail(bist_fail[i]),
      .bist_fail_addr(bist_fail_addr[8 * i +: 8]),
      .empty(port_empty[i])
    );
  end

  // Answer the register access two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= 16'd0;
      bist_idle <= 1'b0;
    end else begin
      cfg_ack <= cfg_valid_q;
      cfg_error <= cfg_valid_q & (cfg_addr_q[2:1] == 2'b11);
      cfg_rdata <= cfg_valid_q ? port_read_data[cfg_addr_q[4:3]] : 16'd0;
      bist_idle <= &port_empty;
    end
  end

endmodule
