// Lagan-XBAR top-level testbench

`timescale 1ns/1ps

module lagan_xbar_tb;

  // Switch geometry
  localparam int PORTS = 16;
  localparam int MAX_BEATS = 69;
  localparam int MAX_PACKETS = 16384;
  localparam int ORDER_QUEUES = PORTS * PORTS * 4;

  // Width codes
  localparam logic [1:0] WIDTH_X1 = 2'd0;
  localparam logic [1:0] WIDTH_X2 = 2'd1;
  localparam logic [1:0] WIDTH_X4 = 2'd2;

  // Minimum reset lengths
  localparam real RST_MIN_NS = 200.0;
  localparam real PRESET_MIN_NS = 80.0;
  localparam real TRST_MIN_NS = 200.0;

  // Other clock periods
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // Clocks and resets
  real clk_period_ns;
  real pclk_phase_ns;
  real tck_phase_ns;

  // Start the clocks low
  // A clock that powered up at 1 would fall at time 0, stepping the link models and the pclk count once
  // more, and the stimulus would then depend on the simulator's random start.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;

  logic rst_n;
  logic presetn;
  logic trst_n;

  // Link ingress
  logic [15:0] rx_valid;
  logic [15:0] rx_ready;
  logic [511:0] rx_data;
  logic [15:0] rx_last;
  logic [63:0] rx_dest;
  logic [31:0] rx_prio;

  // Link egress
  logic [15:0] tx_valid;
  logic [15:0] tx_ready;
  logic [511:0] tx_data;
  logic [15:0] tx_last;

  // APB
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // TAP and scan
  logic tap_tms;
  logic tap_tdi;
  logic tap_tdo;
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // The iteration builds set ALLOC_ITERS through a define, because -G reaches only the bench's own
  // parameters. Sign-off builds without it and keeps the design's default.
`ifdef XBAR_ALLOC_ITERS
  lagan_xbar #(.ALLOC_ITERS(`XBAR_ALLOC_ITERS)) dut (
`else
  lagan_xbar dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_dest(rx_dest),
    .rx_prio(rx_prio),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int unsigned seed;
  int error_count;
  int edge_count;
  int watchdog_cycles;

  `include "xbar_tb_util.svh"
  `include "xbar_tb_link.svh"
  `include "xbar_tb_apb.svh"
  `include "xbar_tb_tap.svh"
  `include "xbar_tb_tests.svh"
  `include "xbar_tb_cover.svh"

  // Read run options before any clock starts
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_seed(seed);
    pclk_phase_ns = 1.3 + real'(random_below(170)) / 10.0;
    tck_phase_ns = 2.1 + real'(random_below(450)) / 10.0;
    rst_n = (test_name == "resets");
    presetn = (test_name == "resets");
    trst_n = (test_name == "resets");
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    error_count = 0;
    edge_count = 0;
    watchdog_cycles = 200000;
    tap_updates = 0;
    tap_last_bit = 1'b0;
    link_init();
    apb_init();
  end

  // Core clock from the run's period
  initial begin
    #0.001;
    forever begin
      #(clk_period_ns / 2.0) clk = ~clk;
    end
  end

  // APB and TAP clocks, asynchronous to clk
  initial begin
    #(pclk_phase_ns);
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  end

  initial begin
    #(tck_phase_ns);
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    end
  end

  // Count core clock edges
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Stop a run that hangs
  always @(posedge clk) begin
    if (edge_count > watchdog_cycles) begin
      $display("ERROR watchdog: no end after %0d cycles in test %s", watchdog_cycles, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #0.005;
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
`ifdef XBAR_ALLOC_ITERS
    $display("allocator iterations %0d (build define)", `XBAR_ALLOC_ITERS);
`else
    $display("allocator iterations: design default");
`endif
  end

endmodule
