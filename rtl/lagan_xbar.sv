// Lagan-XBAR switch core

module lagan_xbar
  import xbar_pkg::*;
#(
  parameter int ALLOC_ITERS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  input  logic [15:0]  rx_valid,
  output logic [15:0]  rx_ready,
  input  logic [511:0] rx_data,
  input  logic [15:0]  rx_last,
  input  logic [63:0]  rx_dest,
  input  logic [31:0]  rx_prio,

  output logic [15:0]  tx_valid,
  input  logic [15:0]  tx_ready,
  output logic [511:0] tx_data,
  output logic [15:0]  tx_last,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int NUM_QUADS = NUM_PORTS / QUAD_PORTS;

  // Control block
  logic         core_rst_n;
  logic         quad_rst_n;
  logic         cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_port;
  logic [2:0]   cfg_index;
  logic [15:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_error;
  logic [15:0]  cfg_rdata;
  logic         bist_hold;
  logic         bist_run;
  logic         bist_write;
  logic         bist_read;
  logic         bist_swap;
  logic         bist_data;
  logic         bist_expect;
  logic         bist_clear;
  logic         bist_init;
  logic [7:0]   bist_addr;
  logic [15:0]  bist_enable;
  logic         bist_idle;
  logic [15:0]  bist_fail;
  logic [127:0] bist_fail_addr;

  // Quad pins, local port order
  logic [3:0]   quad_rx_valid [NUM_QUADS];
  logic [3:0]   quad_rx_ready [NUM_QUADS];
  logic [127:0] quad_rx_data [NUM_QUADS];
  logic [3:0]   quad_rx_last [NUM_QUADS];
  logic [15:0]  quad_rx_dest [NUM_QUADS];
  logic [7:0]   quad_rx_prio [NUM_QUADS];
  logic [3:0]   quad_tx_valid [NUM_QUADS];
  logic [3:0]   quad_tx_ready [NUM_QUADS];
  logic [127:0] quad_tx_data [NUM_QUADS];
  logic [3:0]   quad_tx_last [NUM_QUADS];
  logic [63:0]  quad_al_req [NUM_QUADS];
  logic [15:0]  quad_al_first [NUM_QUADS];
  logic [3:0]   quad_al_first_valid [NUM_QUADS];
  logic [3:0]   quad_al_urgent [NUM_QUADS];
  logic [3:0]   quad_al_release [NUM_QUADS];
  logic [3:0]   quad_al_grant [NUM_QUADS];
  logic [15:0]  quad_al_grant_port [NUM_QUADS];
  logic [3:0]   quad_al_out_busy [NUM_QUADS];
  logic [3:0]   quad_xb_in_valid [NUM_QUADS];
  logic [3:0]   quad_xb_in_last [NUM_QUADS];
  logic [127:0] quad_xb_in_data [NUM_QUADS];
  logic [3:0]   quad_xb_in_stop [NUM_QUADS];
  logic [3:0]   quad_xb_out_valid [NUM_QUADS];
  logic [3:0]   quad_xb_out_last [NUM_QUADS];
  logic [127:0] quad_xb_out_data [NUM_QUADS];
  logic [3:0]   quad_xb_out_stop [NUM_QUADS];
  logic         quad_cfg_valid [NUM_QUADS];
  logic [4:0]   quad_cfg_addr [NUM_QUADS];
  logic         quad_cfg_ack [NUM_QUADS];
  logic         quad_cfg_error [NUM_QUADS];
  logic [15:0]  quad_cfg_rdata [NUM_QUADS];
  logic [3:0]   quad_cfg_port_active [NUM_QUADS];
  logic [7:0]   quad_cfg_port_width [NUM_QUADS];
  logic [3:0]   quad_bist_enable [NUM_QUADS];
  logic         quad_bist_idle [NUM_QUADS];
  logic [3:0]   quad_bist_fail [NUM_QUADS];
  logic [31:0]  quad_bist_fail_addr [NUM_QUADS];

  // Allocator and crossbar, global port order
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] al_request;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] al_first;
  logic [NUM_PORTS-1:0]                al_first_valid;
  logic [NUM_PORTS-1:0]                al_urgent;
  logic [NUM_PORTS-1:0]                al_release;
  logic [NUM_PORTS-1:0]                al_grant;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] al_held_output;
  logic [NUM_PORTS-1:0]                al_input_busy;
  logic [NUM_PORTS-1:0]                al_output_busy;
  logic [SELECT_COPIES-1:0][NUM_PORTS-1:0][PORT_BITS-1:0] al_output_source;
  logic [NUM_PORTS-1:0]                al_contended;
  logic [NUM_PORTS-1:0]                xb_in_valid;
  logic [NUM_PORTS-1:0]                xb_in_last;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0] xb_in_data;
  logic [NUM_PORTS-1:0]                xb_in_stop;
  logic [NUM_PORTS-1:0]                xb_out_valid;
  logic [NUM_PORTS-1:0]                xb_out_last;
  logic [NUM_PORTS-1:0][DATA_BITS-1:0] xb_out_data;
  logic [NUM_PORTS-1:0]                xb_out_stop;

  // Port state broadcast
  logic [15:0]  port_active;
  logic [31:0]  port_width;
  logic [15:0]  cfg_all_active;
  logic [31:0]  cfg_all_width;
  logic         unused_top_scan;

  xbar_control u_control (
    .clk            (clk),
    .pclk           (pclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .core_rst_n     (core_rst_n),
    .quad_rst_n     (quad_rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_port       (cfg_port),
    .cfg_index      (cfg_index),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_error      (cfg_error),
    .cfg_rdata      (cfg_rdata),
    .bist_hold      (bist_hold),
    .bist_run       (bist_run),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_swap      (bist_swap),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_init      (bist_init),
    .bist_addr      (bist_addr),
    .bist_enable    (bist_enable),
    .bist_idle      (bist_idle),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // Map local ports to global ports
  // Quads 1 and 3 are placed flipped north to south, so their local port i is
  // global port 4q+3-i and the link pins stay in port order down each side.
  for (genvar q = 0; q < NUM_QUADS; q++) begin : g_map
    for (genvar i = 0; i < QUAD_PORTS; i++) begin : g_port
      localparam int P = (q % 2 == 0) ? QUAD_PORTS * q + i : QUAD_PORTS * q + QUAD_PORTS - 1 - i;

      // Link streams
      assign quad_rx_valid[q][i] = rx_valid[P];
      assign rx_ready[P] = quad_rx_ready[q][i];
      assign quad_rx_data[q][32*i +: 32] = rx_data[32*P +: 32];
      assign quad_rx_last[q][i] = rx_last[P];
      assign quad_rx_dest[q][4*i +: 4] = rx_dest[4*P +: 4];
      assign quad_rx_prio[q][2*i +: 2] = rx_prio[2*P +: 2];
      assign tx_valid[P] = quad_tx_valid[q][i];
      assign quad_tx_ready[q][i] = tx_ready[P];
      assign tx_data[32*P +: 32] = quad_tx_data[q][32*i +: 32];
      assign tx_last[P] = quad_tx_last[q][i];

      // Allocator
      assign al_request[P] = quad_al_req[q][16*i +: 16];
      assign al_first[P] = quad_al_first[q][4*i +: 4];
      assign al_first_valid[P] = quad_al_first_valid[q][i];
      assign al_urgent[P] = quad_al_urgent[q][i];
      assign al_release[P] = quad_al_release[q][i];
      assign quad_al_grant[q][i] = al_grant[P];
      assign quad_al_grant_port[q][4*i +: 4] = al_held_output[P];
      assign quad_al_out_busy[q][i] = al_output_busy[P];

      // Crossbar
      assign xb_in_valid[P] = quad_xb_in_valid[q][i];
      assign xb_in_last[P] = quad_xb_in_last[q][i];
      assign xb_in_data[P] = quad_xb_in_data[q][32*i +: 32];
      assign quad_xb_in_stop[q][i] = xb_in_stop[P];
      assign quad_xb_out_valid[q][i] = xb_out_valid[P];
      assign quad_xb_out_last[q][i] = xb_out_last[P];
      assign quad_xb_out_data[q][32*i +: 32] = xb_out_data[P];
      assign xb_out_stop[P] = quad_xb_out_stop[q][i];

      // Port state and BIST
      assign port_active[P] = quad_cfg_port_active[q][i];
      assign port_width[2*P +: 2] = quad_cfg_port_width[q][2*i +: 2];
      assign quad_bist_enable[q][i] = bist_enable[P];
      assign bist_fail[P] = quad_bist_fail[q][i];
      assign bist_fail_addr[8*P +: 8] = quad_bist_fail_addr[q][8*i +: 8];
    end

    // Steer register requests to the quad of the port
    assign quad_cfg_valid[q] = cfg_valid & (cfg_port[3:2] == 2'(q));
    if (q % 2 == 0) begin : g_cfg_forward
      assign quad_cfg_addr[q] = {cfg_port[1:0], cfg_index};
    end else begin : g_cfg_reverse
      assign quad_cfg_addr[q] = {~cfg_port[1:0], cfg_index};
    end
  end

  // Merge register responses
  // Only the addressed quad acknowledges, so the others are masked off.
  always_comb begin
    cfg_ack = 1'b0;
    cfg_error = 1'b0;
    cfg_rdata = '0;
    for (int q = 0; q < NUM_QUADS; q++) begin
      cfg_ack = cfg_ack | quad_cfg_ack[q];
      cfg_error = cfg_error | (quad_cfg_ack[q] & quad_cfg_error[q]);
      cfg_rdata = cfg_rdata | (quad_cfg_rdata[q] & {16{quad_cfg_ack[q]}});
    end
  end

  // Broadcast port state to every quad
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_all_active <= '1;
      cfg_all_width <= {NUM_PORTS{WIDTH_X4}};
    end else begin
      cfg_all_active <= port_active;
      cfg_all_width <= port_width;
    end
  end

  // Gather BIST idle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_idle <= 1'b0;
    end else begin
      bist_idle <= quad_bist_idle[0] & quad_bist_idle[1] & quad_bist_idle[2] & quad_bist_idle[3];
    end
  end

  xbar_alloc #(
    .ALLOC_ITERS (ALLOC_ITERS)
  ) u_alloc (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .clear         (bist_init),
    .request       (al_request),
    .first_choice  (al_first),
    .first_valid   (al_first_valid),
    .urgent        (al_urgent),
    .input_release (al_release),
    .grant         (al_grant),
    .held_output   (al_held_output),
    .input_busy    (al_input_busy),
    .output_busy   (al_output_busy),
    .output_source (al_output_source),
    .contended     (al_contended)
  );

  xbar_crossbar u_crossbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (xb_in_valid),
    .in_last       (xb_in_last),
    .in_data       (xb_in_data),
    .in_stop       (xb_in_stop),
    .input_busy    (al_input_busy),
    .held_output   (al_held_output),
    .output_busy   (al_output_busy),
    .output_source (al_output_source),
    .out_valid     (xb_out_valid),
    .out_last      (xb_out_last),
    .out_data      (xb_out_data),
    .out_stop      (xb_out_stop)
  );

  // Tie off the top's own chains until scan insertion stitches them
  assign scan_out[19:16] = '0;
  assign unused_top_scan = ^scan_in[19:16];

  // Quad 0, ports 0 to 3
  xbar_quad u_quad0 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .rx_valid        (quad_rx_valid[0]),
    .rx_ready        (quad_rx_ready[0]),
    .rx_data         (quad_rx_data[0]),
    .rx_last         (quad_rx_last[0]),
    .rx_dest         (quad_rx_dest[0]),
    .rx_prio         (quad_rx_prio[0]),
    .tx_valid        (quad_tx_valid[0]),
    .tx_ready        (quad_tx_ready[0]),
    .tx_data         (quad_tx_data[0]),
    .tx_last         (quad_tx_last[0]),
    .al_req          (quad_al_req[0]),
    .al_first        (quad_al_first[0]),
    .al_first_valid  (quad_al_first_valid[0]),
    .al_urgent       (quad_al_urgent[0]),
    .al_release      (quad_al_release[0]),
    .al_grant        (quad_al_grant[0]),
    .al_grant_port   (quad_al_grant_port[0]),
    .al_contended    (al_contended),
    .al_out_busy     (quad_al_out_busy[0]),
    .xb_in_valid     (quad_xb_in_valid[0]),
    .xb_in_last      (quad_xb_in_last[0]),
    .xb_in_data      (quad_xb_in_data[0]),
    .xb_in_stop      (quad_xb_in_stop[0]),
    .xb_out_valid    (quad_xb_out_valid[0]),
    .xb_out_last     (quad_xb_out_last[0]),
    .xb_out_data     (quad_xb_out_data[0]),
    .xb_out_stop     (quad_xb_out_stop[0]),
    .cfg_valid       (quad_cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (quad_cfg_addr[0]),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (quad_cfg_ack[0]),
    .cfg_error       (quad_cfg_error[0]),
    .cfg_rdata       (quad_cfg_rdata[0]),
    .cfg_port_active (quad_cfg_port_active[0]),
    .cfg_port_width  (quad_cfg_port_width[0]),
    .cfg_all_active  (cfg_all_active),
    .cfg_all_width   (cfg_all_width),
    .bist_hold       (bist_hold),
    .bist_run        (bist_run),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_swap       (bist_swap),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_init       (bist_init),
    .bist_enable     (quad_bist_enable[0]),
    .bist_idle       (quad_bist_idle[0]),
    .bist_fail       (quad_bist_fail[0]),
    .bist_fail_addr  (quad_bist_fail_addr[0])
  );

  // Quad 1, ports 4 to 7
  xbar_quad u_quad1 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .rx_valid        (quad_rx_valid[1]),
    .rx_ready        (quad_rx_ready[1]),
    .rx_data         (quad_rx_data[1]),
    .rx_last         (quad_rx_last[1]),
    .rx_dest         (quad_rx_dest[1]),
    .rx_prio         (quad_rx_prio[1]),
    .tx_valid        (quad_tx_valid[1]),
    .tx_ready        (quad_tx_ready[1]),
    .tx_data         (quad_tx_data[1]),
    .tx_last         (quad_tx_last[1]),
    .al_req          (quad_al_req[1]),
    .al_first        (quad_al_first[1]),
    .al_first_valid  (quad_al_first_valid[1]),
    .al_urgent       (quad_al_urgent[1]),
    .al_release      (quad_al_release[1]),
    .al_grant        (quad_al_grant[1]),
    .al_grant_port   (quad_al_grant_port[1]),
    .al_contended    (al_contended),
    .al_out_busy     (quad_al_out_busy[1]),
    .xb_in_valid     (quad_xb_in_valid[1]),
    .xb_in_last      (quad_xb_in_last[1]),
    .xb_in_data      (quad_xb_in_data[1]),
    .xb_in_stop      (quad_xb_in_stop[1]),
    .xb_out_valid    (quad_xb_out_valid[1]),
    .xb_out_last     (quad_xb_out_last[1]),
    .xb_out_data     (quad_xb_out_data[1]),
    .xb_out_stop     (quad_xb_out_stop[1]),
    .cfg_valid       (quad_cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (quad_cfg_addr[1]),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (quad_cfg_ack[1]),
    .cfg_error       (quad_cfg_error[1]),
    .cfg_rdata       (quad_cfg_rdata[1]),
    .cfg_port_active (quad_cfg_port_active[1]),
    .cfg_port_width  (quad_cfg_port_width[1]),
    .cfg_all_active  (cfg_all_active),
    .cfg_all_width   (cfg_all_width),
    .bist_hold       (bist_hold),
    .bist_run        (bist_run),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_swap       (bist_swap),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_init       (bist_init),
    .bist_enable     (quad_bist_enable[1]),
    .bist_idle       (quad_bist_idle[1]),
    .bist_fail       (quad_bist_fail[1]),
    .bist_fail_addr  (quad_bist_fail_addr[1])
  );

  // Quad 2, ports 8 to 11
  xbar_quad u_quad2 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .rx_valid        (quad_rx_valid[2]),
    .rx_ready        (quad_rx_ready[2]),
    .rx_data         (quad_rx_data[2]),
    .rx_last         (quad_rx_last[2]),
    .rx_dest         (quad_rx_dest[2]),
    .rx_prio         (quad_rx_prio[2]),
    .tx_valid        (quad_tx_valid[2]),
    .tx_ready        (quad_tx_ready[2]),
    .tx_data         (quad_tx_data[2]),
    .tx_last         (quad_tx_last[2]),
    .al_req          (quad_al_req[2]),
    .al_first        (quad_al_first[2]),
    .al_first_valid  (quad_al_first_valid[2]),
    .al_urgent       (quad_al_urgent[2]),
    .al_release      (quad_al_release[2]),
    .al_grant        (quad_al_grant[2]),
    .al_grant_port   (quad_al_grant_port[2]),
    .al_contended    (al_contended),
    .al_out_busy     (quad_al_out_busy[2]),
    .xb_in_valid     (quad_xb_in_valid[2]),
    .xb_in_last      (quad_xb_in_last[2]),
    .xb_in_data      (quad_xb_in_data[2]),
    .xb_in_stop      (quad_xb_in_stop[2]),
    .xb_out_valid    (quad_xb_out_valid[2]),
    .xb_out_last     (quad_xb_out_last[2]),
    .xb_out_data     (quad_xb_out_data[2]),
    .xb_out_stop     (quad_xb_out_stop[2]),
    .cfg_valid       (quad_cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (quad_cfg_addr[2]),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (quad_cfg_ack[2]),
    .cfg_error       (quad_cfg_error[2]),
    .cfg_rdata       (quad_cfg_rdata[2]),
    .cfg_port_active (quad_cfg_port_active[2]),
    .cfg_port_width  (quad_cfg_port_width[2]),
    .cfg_all_active  (cfg_all_active),
    .cfg_all_width   (cfg_all_width),
    .bist_hold       (bist_hold),
    .bist_run        (bist_run),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_swap       (bist_swap),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_init       (bist_init),
    .bist_enable     (quad_bist_enable[2]),
    .bist_idle       (quad_bist_idle[2]),
    .bist_fail       (quad_bist_fail[2]),
    .bist_fail_addr  (quad_bist_fail_addr[2])
  );

  // Quad 3, ports 12 to 15
  xbar_quad u_quad3 (
    .clk             (clk),
    .rst_n           (quad_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .rx_valid        (quad_rx_valid[3]),
    .rx_ready        (quad_rx_ready[3]),
    .rx_data         (quad_rx_data[3]),
    .rx_last         (quad_rx_last[3]),
    .rx_dest         (quad_rx_dest[3]),
    .rx_prio         (quad_rx_prio[3]),
    .tx_valid        (quad_tx_valid[3]),
    .tx_ready        (quad_tx_ready[3]),
    .tx_data         (quad_tx_data[3]),
    .tx_last         (quad_tx_last[3]),
    .al_req          (quad_al_req[3]),
    .al_first        (quad_al_first[3]),
    .al_first_valid  (quad_al_first_valid[3]),
    .al_urgent       (quad_al_urgent[3]),
    .al_release      (quad_al_release[3]),
    .al_grant        (quad_al_grant[3]),
    .al_grant_port   (quad_al_grant_port[3]),
    .al_contended    (al_contended),
    .al_out_busy     (quad_al_out_busy[3]),
    .xb_in_valid     (quad_xb_in_valid[3]),
    .xb_in_last      (quad_xb_in_last[3]),
    .xb_in_data      (quad_xb_in_data[3]),
    .xb_in_stop      (quad_xb_in_stop[3]),
    .xb_out_valid    (quad_xb_out_valid[3]),
    .xb_out_last     (quad_xb_out_last[3]),
    .xb_out_data     (quad_xb_out_data[3]),
    .xb_out_stop     (quad_xb_out_stop[3]),
    .cfg_valid       (quad_cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (quad_cfg_addr[3]),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (quad_cfg_ack[3]),
    .cfg_error       (quad_cfg_error[3]),
    .cfg_rdata       (quad_cfg_rdata[3]),
    .cfg_port_active (quad_cfg_port_active[3]),
    .cfg_port_width  (quad_cfg_port_width[3]),
    .cfg_all_active  (cfg_all_active),
    .cfg_all_width   (cfg_all_width),
    .bist_hold       (bist_hold),
    .bist_run        (bist_run),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_swap       (bist_swap),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_init       (bist_init),
    .bist_enable     (quad_bist_enable[3]),
    .bist_idle       (quad_bist_idle[3]),
    .bist_fail       (quad_bist_fail[3]),
    .bist_fail_addr  (quad_bist_fail_addr[3])
  );
endmodule
