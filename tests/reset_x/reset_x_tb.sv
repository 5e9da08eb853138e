// Reset X check of lagan_xbar

`timescale 1ns/10ps

module reset_x_tb;

  localparam realtime RESET_AT = 102ns;
  localparam realtime RST_LENGTH = 200ns;
  localparam realtime PRESET_LENGTH = 80ns;
  localparam realtime TRST_LENGTH = 200ns;
  localparam int RUN_CYCLES = 60;

  localparam int CONTROL_CHECKS = 7;
  localparam int RESET_CHECKS = 2;
  localparam int DATA_CHECKS = 2;
  localparam int CHECKS = CONTROL_CHECKS + RESET_CHECKS + DATA_CHECKS;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trst_n = 1'b1;

  logic [15:0]  rx_valid = '0;
  logic [511:0] rx_data = '0;
  logic [15:0]  rx_last = '0;
  logic [63:0]  rx_dest = '0;
  logic [31:0]  rx_prio = '0;
  logic [15:0]  tx_ready = '1;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  wire  [15:0]  rx_ready;
  wire  [15:0]  tx_valid;
  wire  [511:0] tx_data;
  wire  [15:0]  tx_last;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          tap_tdo;
  wire  [19:0]  scan_out;

  lagan_xbar dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .tck         (tck),
    .trst_n      (trst_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_last     (rx_last),
    .rx_dest     (rx_dest),
    .rx_prio     (rx_prio),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .tx_last     (tx_last),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  always #4ns clk = ~clk;
  always #10ns pclk = ~pclk;
  always #25ns tck = ~tck;

  // Check bookkeeping
  string    check_name [CHECKS];
  int       samples [CHECKS];
  int       failures [CHECKS];
  realtime  first_time [CHECKS];
  string    first_value [CHECKS];
  bit       strict_data;
  bit       checking = 1'b0;
  bit       in_reset = 1'b0;

  initial begin
    check_name[0] = "rx_ready known";
    check_name[1] = "tx_valid known";
    check_name[2] = "tx_last known";
    check_name[3] = "apb_pready known";
    check_name[4] = "apb_pslverr known";
    check_name[5] = "tap_tdo known";
    check_name[6] = "scan_out known";
    check_name[7] = "rx_ready 0 during rst_n";
    check_name[8] = "tx_valid 0 during rst_n";
    check_name[9] = "tx_data known while tx_valid 0";
    check_name[10] = "apb_prdata known while apb_pready 0";
    for (int k = 0; k < CHECKS; k++) begin
      samples[k] = 0;
      failures[k] = 0;
    end
  end

  function automatic bit unknown(input logic [511:0] value);
    return ^value === 1'bx;
  endfunction

  task automatic record(input int k, input bit bad, input string value);
    samples[k]++;
    if (bad) begin
      if (failures[k] == 0) begin
        first_time[k] = $realtime;
        first_value[k] = value;
      end
      failures[k]++;
    end
  endtask

  // Sample every output once it has settled after a clk edge
  task automatic sample_outputs();
    logic [15:0] data_checked;
    logic [15:0] data_unknown;
    record(0, unknown(rx_ready), $sformatf("%b", rx_ready));
    record(1, unknown(tx_valid), $sformatf("%b", tx_valid));
    record(2, unknown(tx_last), $sformatf("%b", tx_last));
    record(3, unknown(apb_pready), $sformatf("%b", apb_pready));
    record(4, unknown(apb_pslverr), $sformatf("%b", apb_pslverr));
    record(5, unknown(tap_tdo), $sformatf("%b", tap_tdo));
    record(6, unknown(scan_out), $sformatf("%b", scan_out));
    if (in_reset) begin
      record(7, rx_ready !== '0, $sformatf("%b", rx_ready));
      record(8, tx_valid !== '0, $sformatf("%b", tx_valid));
    end
    for (int p = 0; p < 16; p++) begin
      data_checked[p] = tx_valid[p] === 1'b0;
      data_unknown[p] = data_checked[p] && unknown(tx_data[32*p +: 32]);
    end
    if (data_checked != '0) begin
      record(9, data_unknown != '0, $sformatf("ports %b", data_unknown));
    end
    if (apb_pready === 1'b0) begin
      record(10, unknown(apb_prdata), $sformatf("%h", apb_prdata));
    end
  endtask

  always @(clk) begin
    if (checking) begin
      #1ns;
      sample_outputs();
    end
  end

  // Report one check and count it
  task automatic report(input int k, input bit counted, inout int passed, inout int failed);
    string verdict;
    if (samples[k] == 0) begin
      verdict = counted ? "FAIL" : "NOTE";
      $display("reset_x: %s %s: never sampled", verdict, check_name[k]);
    end else if (failures[k] != 0) begin
      verdict = counted ? "FAIL" : "NOTE";
      $display("reset_x: %s %s: %0d of %0d samples, first at %0t value %s", verdict, check_name[k],
               failures[k], samples[k], first_time[k], first_value[k]);
    end else begin
      verdict = "PASS";
      $display("reset_x: PASS %s (%0d samples)", check_name[k], samples[k]);
    end
    if (counted) begin
      if (verdict == "PASS") begin
        passed++;
      end else begin
        failed++;
      end
    end
  endtask

  // Stimulus and checks
  initial begin
    int passed;
    int failed;

    $timeformat(-9, 0, " ns", 0);
    strict_data = $test$plusargs("strict_data");
    $display("reset_x: clocks running (clk 8 ns, pclk 20 ns, tck 50 ns), link, APB and TAP inputs idle");

    #(RESET_AT);
    $display("reset_x: %0t before reset rx_ready %b tx_valid %b apb_pready %b tap_tdo %b", $realtime,
             rx_ready, tx_valid, apb_pready, tap_tdo);
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    in_reset = 1'b1;
    $display("reset_x: %0t assert rst_n, presetn and trst_n", $realtime);

    // Check right after the assertion, before any clock edge
    #1ns;
    checking = 1'b1;
    sample_outputs();

    #(PRESET_LENGTH - 1ns);
    presetn = 1'b1;
    $display("reset_x: %0t release presetn", $realtime);

    #(RST_LENGTH - PRESET_LENGTH);
    rst_n = 1'b1;
    trst_n = 1'b1;
    in_reset = 1'b0;
    $display("reset_x: %0t release rst_n and trst_n", $realtime);

    repeat (RUN_CYCLES) @(posedge clk);
    #2ns;
    checking = 1'b0;
    $display("reset_x: %0t stop after %0d clk cycles, rx_ready %b tx_valid %b apb_pready %b tap_tdo %b",
             $realtime, RUN_CYCLES, rx_ready, tx_valid, apb_pready, tap_tdo);

    passed = 0;
    failed = 0;
    for (int k = 0; k < CONTROL_CHECKS + RESET_CHECKS; k++) begin
      report(k, 1'b1, passed, failed);
    end
    if (strict_data) begin
      $display("reset_x: data outputs, counted (+strict_data)");
    end else begin
      $display("reset_x: data outputs, not counted because the interface leaves them open while invalid");
    end
    for (int k = CONTROL_CHECKS + RESET_CHECKS; k < CHECKS; k++) begin
      report(k, strict_data, passed, failed);
    end

    $display("reset_x: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "reset_x: unknown or wrong outputs after reset");
    end
    $finish;
  end

endmodule
