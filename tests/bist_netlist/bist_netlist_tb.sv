// BIST through the TAP on the netlists

`timescale 1ns/1ps

module bist_netlist_tb;

  // Clock periods and minimum reset lengths
  localparam real CLK_PERIOD_NS = 8.0;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RST_MIN_NS = 200.0;
  localparam real PRESET_MIN_NS = 80.0;

  // TAP instructions and register lengths
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam int BIST_CTRL_BITS = 17;
  localparam int BIST_STATUS_BITS = 145;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A1_6001;

  // The test itself takes 5,120 clk cycles; a status read takes about 1,000
  localparam int BIST_WAIT_CYCLES = 5000;
  localparam int STATUS_READS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic trst_n = 1'b0;
  logic [15:0] rx_ready;
  logic [15:0] tx_valid;
  logic [511:0] tx_data;
  logic [15:0] tx_last;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic tap_tdo;
  logic [19:0] scan_out;

  // Idle links that accept every beat, idle APB, test pins low
  lagan_xbar dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .tck(tck),
    .trst_n(trst_n),
    .rx_valid(16'd0),
    .rx_ready(rx_ready),
    .rx_data(512'd0),
    .rx_last(16'd0),
    .rx_dest(64'd0),
    .rx_prio(32'd0),
    .tx_valid(tx_valid),
    .tx_ready(16'hFFFF),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // Asynchronous clocks
  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end
  initial begin
    #7.3;
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  int passed = 0;
  int failed = 0;
  int clk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("bist_netlist: PASS %s", what);
      $fflush();
    end else begin
      failed++;
      $display("bist_netlist: FAIL %s", what);
      $fflush();
    end
  endtask

  // Move the TAP by TMS alone, driven at the falling edge
  task automatic tap_moves(input int count, input logic [7:0] tms_bits);
    for (int k = 0; k < count; k++) begin
      @(negedge tck);
      tap_tms = tms_bits[k];
      tap_tdi = 1'b0;
    end
    @(posedge tck);
  endtask

  // Shift an instruction or data register from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int length, input logic [255:0] data_in,
                           output logic [255:0] data_out);
    data_out = '0;
    @(negedge tck) tap_tms = 1'b1;
    if (instruction) begin
      @(negedge tck) tap_tms = 1'b1;
    end
    @(negedge tck) tap_tms = 1'b0;
    @(negedge tck) tap_tms = 1'b0;
    for (int k = 0; k < length; k++) begin
      @(negedge tck);
      tap_tms = (k == length - 1);
      tap_tdi = data_in[k];
      @(posedge tck);
      data_out[k] = tap_tdo;
    end
    @(negedge tck);
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    @(negedge tck) tap_tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic tap_select(input logic [3:0] code);
    logic [255:0] data_out;
    tap_shift(1'b1, 4, {252'd0, code}, data_out);
    check(data_out[3:0] === 4'b0001, $sformatf("Capture-IR reads %b before instruction %b", data_out[3:0], code));
  endtask

  // Start a run on the macros in mask, then read BIST_STATUS until done
  task automatic run_bist(input logic [15:0] mask, output logic [BIST_STATUS_BITS-1:0] status);
    logic [255:0] data_out;
    int start;
    tap_select(IR_BIST_CTRL);
    tap_shift(1'b0, BIST_CTRL_BITS, {239'd0, 1'b1, mask}, data_out);
    start = clk_cycles;
    $display("bist_netlist: BIST started on mask %04h at %0t", mask, $time);
    $fflush();
    repeat (BIST_WAIT_CYCLES) @(posedge clk);
    tap_select(IR_BIST_STATUS);
    status = '0;
    for (int k = 0; k < STATUS_READS && status[0] !== 1'b1; k++) begin
      tap_shift(1'b0, BIST_STATUS_BITS, '0, data_out);
      status = data_out[BIST_STATUS_BITS-1:0];
    end
    check(status[0] === 1'b1, $sformatf("BIST_STATUS done within %0d clk cycles of the start (%0d)",
                                        BIST_WAIT_CYCLES + STATUS_READS * 1000, clk_cycles - start));
  endtask

  // Compare pass bits and first failing addresses with the planted faults
  task automatic check_results(input logic [BIST_STATUS_BITS-1:0] status, input logic [15:0] faulty,
                               input logic [127:0] address, input string run);
    for (int macro = 0; macro < 16; macro++) begin
      logic pass_bit;
      logic [7:0] first;
      logic [7:0] expected;
      pass_bit = status[1 + macro];
      first = status[17 + 8 * macro +: 8];
      expected = faulty[macro] ? address[8 * macro +: 8] : 8'd0;
      check(pass_bit === !faulty[macro] && first === expected,
            $sformatf("%s: macro %0d pass %b address %02h, expected %b and %02h", run, macro, pass_bit, first,
                      !faulty[macro], expected));
    end
  endtask

  // Arm one stuck bit in the faulty model of a macro. Macro m is the SRAM of port m, which is
  // local port m mod 4 of quad m / 4, counted from the other end in the flipped quads 1 and 3.
`ifdef PLANTED
  task automatic plant(input int macro, input logic [7:0] address, input logic [4:0] position, input logic value);
    case (macro)
      2: begin
        dut.u_quad0.\g_port[2].u_port.u_sram.u_macro .fault_address = address;
        dut.u_quad0.\g_port[2].u_port.u_sram.u_macro .fault_bit = position;
        dut.u_quad0.\g_port[2].u_port.u_sram.u_macro .fault_value = value;
        dut.u_quad0.\g_port[2].u_port.u_sram.u_macro .armed = 1'b1;
      end
      7: begin
        dut.u_quad1.\g_port[0].u_port.u_sram.u_macro .fault_address = address;
        dut.u_quad1.\g_port[0].u_port.u_sram.u_macro .fault_bit = position;
        dut.u_quad1.\g_port[0].u_port.u_sram.u_macro .fault_value = value;
        dut.u_quad1.\g_port[0].u_port.u_sram.u_macro .armed = 1'b1;
      end
      9: begin
        dut.u_quad2.\g_port[1].u_port.u_sram.u_macro .fault_address = address;
        dut.u_quad2.\g_port[1].u_port.u_sram.u_macro .fault_bit = position;
        dut.u_quad2.\g_port[1].u_port.u_sram.u_macro .fault_value = value;
        dut.u_quad2.\g_port[1].u_port.u_sram.u_macro .armed = 1'b1;
      end
      14: begin
        dut.u_quad3.\g_port[1].u_port.u_sram.u_macro .fault_address = address;
        dut.u_quad3.\g_port[1].u_port.u_sram.u_macro .fault_bit = position;
        dut.u_quad3.\g_port[1].u_port.u_sram.u_macro .fault_value = value;
        dut.u_quad3.\g_port[1].u_port.u_sram.u_macro .armed = 1'b1;
      end
      default: $fatal(1, "bist_netlist: no fault site in macro %0d", macro);
    endcase
    $display("bist_netlist: macro %0d bit %0d stuck at %b at address %02h", macro, position, value, address);
    $fflush();
  endtask
`endif

  initial begin
    logic [255:0] data_out;
    logic [BIST_STATUS_BITS-1:0] status;
    logic [127:0] address;
    logic [15:0] faulty;
    int seed;
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    address = '0;

    // Release the resets after their minimum lengths
    #(PRESET_MIN_NS) presetn = 1'b1;
    #(RST_MIN_NS - PRESET_MIN_NS);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Reach Run-Test/Idle and read IDCODE
    tap_moves(6, 8'b01_1111);
    tap_select(IR_IDCODE);
    tap_shift(1'b0, 32, '0, data_out);
    check(data_out[31:0] === IDCODE_VALUE, $sformatf("IDCODE %08h", data_out[31:0]));

`ifndef PLANTED
    // Run every macro on fault-free models
    faulty = '0;
    run_bist(16'hFFFF, status);
    check_results(status, faulty, address, "fault-free");
`else
    // Plant faults in four macros and leave the last one out of the mask
    faulty = '0;
    for (int macro = 0; macro < 16; macro++) begin
      if (macro == 2 || macro == 7 || macro == 9 || macro == 14) begin
        address[8 * macro +: 8] = $unsigned($random(seed)) % 255 + 1;
        plant(macro, address[8 * macro +: 8], $unsigned($random(seed)) % 32, $random(seed) & 1);
        faulty[macro] = (macro != 14);
      end
    end
    run_bist(16'hFFFF & ~(16'h1 << 14), status);
    check_results(status, faulty, address, "planted");
`endif

    $display("bist_netlist: %0d passed, %0d failed", passed, failed);
    $fflush();
    $finish;
  end

endmodule
