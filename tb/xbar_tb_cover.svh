// TAP pause paths and test-mode resets

  // One TAP cycle: TMS and TDI at the falling edge, TDO sampled at the rising edge
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // TAP cycles outside Shift-IR and Shift-DR, where TDO must stay 0
  task automatic tap_quiet_steps(input logic [15:0] tms_bits, input int length, input string state);
    bit tdo;
    /*verilator unroll_disable*/
    for (int k = 0; k < length; k++) begin
      tap_step(tms_bits[k], 1'b0, tdo);
      check(tdo == 1'b0, $sformatf("tap: tdo is 1 in %s", state));
    end
  endtask

  // Shift bits from Shift-IR or Shift-DR, leaving for Exit1 on the last one
  task automatic tap_shift_bits(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit tdo;
    data_out = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
  endtask

  // Load an instruction through Capture-IR to Exit1-IR, and Pause-IR on both sides of the shift
  task automatic tap_paused_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [31:0] data_out;

    // Select-DR, Select-IR, Capture-IR, Exit1-IR, Pause-IR twice, Exit2-IR, Shift-IR
    tap_quiet_steps(16'b0100_1011, 8, "the path from Run-Test/Idle to Shift-IR");

    // Shift-IR, then Exit1-IR, Pause-IR, Exit2-IR, Update-IR, Run-Test/Idle
    tap_shift_bits(4, {28'd0, code}, data_out);
    captured = data_out[3:0];
    tap_quiet_steps(16'b0_1100, 5, "the path from Exit1-IR to Run-Test/Idle");
  endtask

  // Read IDCODE in two halves through Capture-DR to Exit1-DR and Pause-DR
  task automatic tap_paused_idcode(output logic [31:0] value);
    logic [31:0] low_half;
    logic [31:0] high_half;

    // Select-DR, Capture-DR, Exit1-DR, Pause-DR twice, Exit2-DR, Shift-DR
    tap_quiet_steps(16'b010_0101, 7, "the path from Run-Test/Idle to Shift-DR");

    // Shift-DR for 16 bits, then Exit1-DR, Pause-DR twice, Exit2-DR and Shift-DR again
    tap_shift_bits(16, random_word(), low_half);
    tap_quiet_steps(16'b0100, 4, "the path from Exit1-DR back to Shift-DR");
    tap_shift_bits(16, random_word(), high_half);

    // Exit1-DR, Pause-DR twice, Exit2-DR, Update-DR, Run-Test/Idle
    tap_quiet_steps(16'b0_1100, 5, "the path from Exit1-DR to Run-Test/Idle");
    value = {high_half[15:0], low_half[15:0]};
  endtask

  // Pause states of both register paths, and Exit1 straight from Capture
  task automatic cover_tap_pauses();
    logic [3:0] captured;
    logic [31:0] value;
    logic [255:0] tap_out;
    tap_reset();

    // Leave BYPASS for IDCODE through the paused instruction path
    tap_select(IR_BYPASS);
    tap_paused_instruction(IR_IDCODE, captured);
    check(captured == 4'b0001, $sformatf("tap: Capture-IR gave %04b on the paused path", captured));
    tap_paused_idcode(value);
    check(value == IDCODE_VALUE, $sformatf("tap: IDCODE %08h read across Pause-DR", value));

    // The instruction loaded on the paused path is the one in effect
    tap_paused_instruction(IR_BYPASS, captured);
    tap_data(24, {232'd0, 24'hC3_5A96}, tap_out);
    check(tap_out[0] == 1'b0 && tap_out[23:1] == 23'h435A96,
          "tap: BYPASS loaded on the paused instruction path does not act as a one-bit bypass");
    tap_reset();
    note("tap: Pause-IR, Pause-DR and Capture to Exit1 checked");
  endtask

  // Raise test_mode while rst_n and trst_n are low, drop it before they rise
  task automatic cover_test_mode_reset();
    logic [255:0] tap_out;
    logic [31:0] data;
    int first;
    settle(4000, "test mode reset start");

    // Drop test_mode before the resets rise, because the bypass may raise rx_ready on the first edge after
    // rst_n, which the link checks refuse outside test mode
    fork
      pulse_rst(RST_MIN_NS);
      pulse_trst(TRST_MIN_NS);
      begin
        #10.0;
        test_mode = 1'b1;
        #150.0;
        check(tap_tdo === 1'b0, $sformatf("test mode: tdo is %b during trst_n", tap_tdo));
        test_mode = 1'b0;
      end
      begin
        #20.0;
        apb_expect_error(1'b0, REG_ID, "test mode: ID read during rst_n");
      end
    join
    note("test mode: rst_n and trst_n held the block in reset while test_mode was 1");

    // The block starts as after any reset
    tap_reset();
    tap_data(32, '0, tap_out);
    check(tap_out[31:0] == IDCODE_VALUE, $sformatf("test mode: IDCODE %08h after the resets", tap_out[31:0]));
    apb_expect(port_register(2, REG_RX_PACKETS), 32'h0, "test mode: RX_PACKETS after rst_n");
    first = packet_count;
    queue_stream(2, 13, 2, 9, 3);
    settle(2000, "test mode reset");
    check(packet_state[first] == PACKET_DELIVERED && packet_state[first + 2] == PACKET_DELIVERED,
          "test mode: packets after the resets were not delivered");
    apb_read(port_register(2, REG_RX_PACKETS), data);
    check(data == 32'd3, $sformatf("test mode: RX_PACKETS of port 2 is %0d after 3 packets", data));
  endtask
