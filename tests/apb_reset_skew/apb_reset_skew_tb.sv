// APB access held across presetn

`timescale 1ns/1ps

module apb_reset_skew_tb;

  localparam real CLK_PERIOD_NS = 8.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RST_LENGTH_NS = 200.0;
  localparam real PRESET_LENGTH_NS = 100.0;

  // Bounds from the interface specification
  localparam int APB_LIMIT_CYCLES = 20;
  localparam int PREADY_LOW_EDGES = 2;
  localparam int WAIT_LIMIT_CYCLES = 60;

  // Each trial writes RX_PACKETS of port 3
  localparam logic [11:0] TARGET_ADDRESS = 12'h164;
  localparam int TARGET_PORT = 3;
  localparam int TARGET_INDEX = 1;

  // Skews within the 8 ns bound of the constraints, and clk phases in 1 ns steps
  localparam int SKEW_CASES = 10;
  localparam int PHASES = 8;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         trst_n = 1'b0;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  wire          tap_tdo;
  wire          core_rst_n;
  wire          quad_rst_n;

  wire          cfg_valid;
  wire          cfg_write;
  wire  [3:0]   cfg_port;
  wire  [2:0]   cfg_index;
  wire  [15:0]  cfg_wdata;
  logic         cfg_ack = 1'b0;
  logic         cfg_error = 1'b0;
  logic [15:0]  cfg_rdata = '0;

  wire          bist_hold;
  wire          bist_run;
  wire          bist_write;
  wire          bist_read;
  wire          bist_swap;
  wire  [7:0]   bist_addr;
  wire          bist_data;
  wire          bist_expect;
  wire          bist_clear;
  wire          bist_init;
  wire  [15:0]  bist_enable;

  xbar_control dut (
    .clk            (clk),
    .pclk           (pclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .trst_n         (trst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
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
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_init      (bist_init),
    .bist_enable    (bist_enable),
    .bist_idle      (1'b1),
    .bist_fail      (16'd0),
    .bist_fail_addr (128'd0)
  );

  // Clocks
  // clk can be moved to a chosen phase. Its generator waits for clk_rise_at_ns after a falling edge,
  // which only lengthens that low phase, and runs freely once the time has passed.
  real clk_rise_at_ns = 0.0;

  initial begin
    forever begin
      if (clk_rise_at_ns > $realtime) begin
        #(clk_rise_at_ns - $realtime);
      end else begin
        #(CLK_PERIOD_NS / 2.0);
      end
      clk = 1'b1;
      #(CLK_PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  always #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // Port registers as plain storage
  // They answer two clk edges after a request, as the quads do. Nothing counts into them, since
  // there is no traffic.
  logic [15:0] port_registers [16][8];
  logic        cfg_valid_q = 1'b0;
  int          cfg_writes = 0;

  initial begin
    for (int port = 0; port < 16; port++) begin
      for (int index = 0; index < 8; index++) begin
        port_registers[port][index] = '0;
      end
    end
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_ack <= cfg_valid_q;
      cfg_rdata <= cfg_valid_q ? port_registers[cfg_port][cfg_index] : '0;
      if (cfg_valid) begin
        if (cfg_write) begin
          port_registers[cfg_port][cfg_index] <= cfg_wdata;
          cfg_writes <= cfg_writes + 1;
        end
      end
    end
  end

  // Skew of one crossing to clk
  // A force on the synchronizer's input port would also force the net that drives it, since the
  // simulator merges the two. The first flop of each synchronizer is therefore replaced by a copy that
  // samples a delayed input, and the real source is left free.
  real apb_active_skew_ns = 0.0;
  real request_skew_ns = 0.0;
  logic apb_active_late = 1'b0;
  logic request_late = 1'b0;
  logic apb_active_meta;
  logic request_meta;

  always @(dut.u_reset_ctrl.apb_active) begin
    apb_active_late <= #(apb_active_skew_ns) dut.u_reset_ctrl.apb_active;
  end

  always @(dut.u_apb_bridge.request) begin
    request_late <= #(request_skew_ns) dut.u_apb_bridge.request;
  end

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      apb_active_meta <= 1'b1;
    end else begin
      apb_active_meta <= apb_active_late;
    end
  end

  always @(posedge clk) begin
    request_meta <= request_late;
  end

  task automatic replace_first_flops();
    force dut.u_reset_ctrl.u_apb_in_clk.meta = apb_active_meta;
    force dut.u_apb_bridge.u_request_sync.meta = request_meta;
  endtask

  // Time from apb_active to the next clk edge, measured on the real flag
  real apb_active_rise_ns = 0.0;
  real measured_phase_ns = -1.0;

  always @(posedge dut.u_reset_ctrl.apb_active) begin
    apb_active_rise_ns = $realtime;
    measured_phase_ns = -1.0;
  end

  always @(posedge clk) begin
    if (measured_phase_ns < 0.0 && apb_active_rise_ns > 0.0) begin
      measured_phase_ns = $realtime - apb_active_rise_ns;
    end
  end

  // Results
  int passed = 0;
  int failed = 0;
  int errors = 0;
  int held_cycles_min = 1000;
  int held_cycles_max = 0;
  int first_ready_min = 1000;
  string failing_phases;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("apb_reset_skew: ERROR %s", message);
    end
  endfunction

  // Run one APB access, with presetn high, and return the pclk cycles from its setup phase
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int cycles);
    int waited;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (!apb_pready && waited < WAIT_LIMIT_CYCLES) begin
      @(negedge pclk);
      waited++;
    end
    cycles = waited + 2;
    rdata = apb_prdata;
    error = apb_pslverr;
    if (!apb_pready) begin
      fail($sformatf("no pready in %0d cycles at %03h", WAIT_LIMIT_CYCLES, address));
      cycles = -1;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // One trial: a write set up while presetn is low and held across its release
  task automatic trial(input string label, input real phase_ns, input int trial_number, output bit trial_failed);
    int errors_before;
    int writes_before;
    int edges;
    int first_ready;
    int cycles;
    real release_ns;
    real target_ns;
    logic [15:0] value;
    logic [31:0] rdata;
    bit error;

    errors_before = errors;
    value = 16'h5A00 + 16'(trial_number);

    // Assert presetn and move clk to the trial's phase
    // The APB domain flag rises at the third pclk edge after presetn is released, and clk is placed
    // to rise phase_ns after that edge.
    @(negedge pclk);
    presetn = 1'b0;
    release_ns = $realtime + PRESET_LENGTH_NS;
    target_ns = release_ns + 2.5 * PCLK_PERIOD_NS + phase_ns;
    while (target_ns - CLK_PERIOD_NS >= $realtime + 2.0 * CLK_PERIOD_NS) begin
      target_ns -= CLK_PERIOD_NS;
    end
    clk_rise_at_ns = target_ns;

    // Set up the write while presetn is low, and hold it
    @(negedge pclk);
    check_pready_low("presetn low");
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = TARGET_ADDRESS;
    apb_pwdata = {16'hA5A5, value};
    @(negedge pclk);
    check_pready_low("presetn low");
    apb_penable = 1'b1;
    while ($realtime < release_ns - 1.0) begin
      @(negedge pclk);
      check_pready_low("presetn low");
    end
    writes_before = cfg_writes;
    presetn = 1'b1;

    // Wait for pready, counting pclk edges from the release
    edges = 0;
    first_ready = -1;
    while (first_ready < 0 && edges < WAIT_LIMIT_CYCLES) begin
      @(negedge pclk);
      edges++;
      if (apb_pready) begin
        first_ready = edges;
      end
    end
    if (first_ready < 0) begin
      fail($sformatf("%s phase %0.1f ns: the held write got no pready in %0d cycles", label, phase_ns,
                     WAIT_LIMIT_CYCLES));
    end else begin
      cycles = first_ready + 1;
      if (first_ready <= PREADY_LOW_EDGES) begin
        fail($sformatf("%s phase %0.1f ns: pready 1 after pclk edge %0d following presetn", label, phase_ns,
                       first_ready));
      end
      if (cycles > APB_LIMIT_CYCLES) begin
        fail($sformatf("%s phase %0.1f ns: the held write completed at pclk edge %0d after presetn, limit %0d",
                       label, phase_ns, cycles, APB_LIMIT_CYCLES));
      end
      if (apb_pslverr) begin
        fail($sformatf("%s phase %0.1f ns: the held write ended with pslverr", label, phase_ns));
      end
      held_cycles_min = (cycles < held_cycles_min) ? cycles : held_cycles_min;
      held_cycles_max = (cycles > held_cycles_max) ? cycles : held_cycles_max;
      first_ready_min = (first_ready < first_ready_min) ? first_ready : first_ready_min;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    // Check the clk phase that the trial was meant to have
    if (measured_phase_ns < phase_ns - 0.01 || measured_phase_ns > phase_ns + 0.01) begin
      fail($sformatf("%s phase %0.1f ns: clk rose %0.2f ns after the APB domain flag", label, phase_ns,
                     measured_phase_ns));
    end

    // Read the register back
    repeat (2) @(negedge pclk);
    if (cfg_writes != writes_before + 1) begin
      fail($sformatf("%s phase %0.1f ns: %0d writes reached the port registers, expected 1", label, phase_ns,
                     cfg_writes - writes_before));
    end
    if (port_registers[TARGET_PORT][TARGET_INDEX] !== value) begin
      fail($sformatf("%s phase %0.1f ns: port %0d register %0d holds %04h, expected %04h", label, phase_ns,
                     TARGET_PORT, TARGET_INDEX, port_registers[TARGET_PORT][TARGET_INDEX], value));
    end
    apb_access(1'b0, TARGET_ADDRESS, '0, rdata, error, cycles);
    if (error || rdata !== {16'h0000, value}) begin
      fail($sformatf("%s phase %0.1f ns: read back %08h with pslverr %0b, expected %08h", label, phase_ns, rdata,
                     error, {16'h0000, value}));
    end
    if (cycles > APB_LIMIT_CYCLES) begin
      fail($sformatf("%s phase %0.1f ns: the read back took %0d pclk cycles, limit %0d", label, phase_ns, cycles,
                     APB_LIMIT_CYCLES));
    end
    trial_failed = errors != errors_before;
  endtask

  task automatic check_pready_low(input string what);
    if (apb_pready !== 1'b0) begin
      fail($sformatf("pready %b while %s", apb_pready, what));
    end
  endtask

  // Sweep the skew cases and the clk phases
  initial begin
    string labels [SKEW_CASES];
    real apb_active_skews [SKEW_CASES];
    real request_skews [SKEW_CASES];
    int trial_number;
    bit trial_failed;
    int case_failures;

    labels = '{"no skew, flops in place", "no skew", "apb_active +1 ns", "apb_active +2 ns", "apb_active +4 ns",
               "apb_active +7 ns", "request +1 ns", "request +2 ns", "request +4 ns", "request +7 ns"};
    apb_active_skews = '{0.0, 0.0, 1.0, 2.0, 4.0, 7.0, 0.0, 0.0, 0.0, 0.0};
    request_skews = '{0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 1.0, 2.0, 4.0, 7.0};

    // Release the resets after their minimum lengths
    #(RST_LENGTH_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge pclk);

    trial_number = 0;
    for (int skew_case = 0; skew_case < SKEW_CASES; skew_case++) begin
      if (skew_case == 1) begin
        replace_first_flops();
      end
      apb_active_skew_ns = apb_active_skews[skew_case];
      request_skew_ns = request_skews[skew_case];
      case_failures = 0;
      failing_phases = "";
      for (int phase = 0; phase < PHASES; phase++) begin
        trial(labels[skew_case], real'(phase) + 0.5, trial_number, trial_failed);
        trial_number++;
        if (trial_failed) begin
          failed++;
          case_failures++;
          failing_phases = {failing_phases, $sformatf(" %0.1f", real'(phase) + 0.5)};
        end else begin
          passed++;
        end
      end
      if (case_failures == 0) begin
        $display("apb_reset_skew: %s: pass at all %0d phases", labels[skew_case], PHASES);
      end else begin
        $display("apb_reset_skew: %s: FAIL at %0d of %0d phases (clk%s ns after the APB domain flag)",
                 labels[skew_case], case_failures, PHASES, failing_phases);
      end
    end

    $display("apb_reset_skew: held write completed %0d to %0d pclk edges after presetn rose (limit %0d)",
             held_cycles_min, held_cycles_max, APB_LIMIT_CYCLES);
    $display("apb_reset_skew: pready first 1 after pclk edge %0d following presetn (must be above %0d)",
             first_ready_min, PREADY_LOW_EDGES);
    $display("apb_reset_skew: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
