// IEEE 1149.1 test access port

module xbar_tap
  import xbar_pkg::*;
  import xbar_scan_info_pkg::*;
(
  input  logic         tck,
  input  logic         tap_rst_n,
  input  logic         core_active_tck,
  input  logic         scan_en,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  output logic         start_request,
  output logic [15:0]  start_mask,
  input  logic         start_acknowledge,
  input  logic         bist_done,
  input  logic [15:0]  bist_fail,
  input  logic [127:0] bist_fail_addr
);

  // Controller states in the standard's own encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_SCAN_INFO = 4'b0110;

  // Data register lengths
  localparam int IDCODE_BITS = 32;
  localparam int CTRL_BITS = 17;
  localparam int RESULT_BITS = 1 + 16 + 128;
  localparam int STATUS_BITS = RESULT_BITS;
  localparam int SCAN_INFO_BITS = 8 + LENGTH_BITS * SCAN_CHAINS;
  localparam int DR_BITS = SCAN_INFO_BITS;

  logic [3:0]                state;
  logic [3:0]                next_state;
  logic [3:0]                ir_shift;
  logic [3:0]                instruction;
  logic                      select_idcode;
  logic                      select_ctrl;
  logic                      select_status;
  logic                      select_scan;
  logic                      select_bypass;
  logic                      dr_clk;
  logic [DR_BITS-1:0]        data_register;
  logic [DR_BITS-1:0]        capture_value;
  logic [DR_BITS-1:0]        shift_value;
  logic [SCAN_INFO_BITS-1:0] scan_info;
  logic                      acknowledge_tck;
  logic                      done_tck;
  logic                      start_raise;

  // Follow TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tap_tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE: next_state = tap_tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: next_state = tap_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tap_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tap_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tap_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tap_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tap_tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: next_state = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tap_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tap_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tap_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tap_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tap_tms ? SELECT_DR : RUN_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Shift the instruction
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tap_tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Decode the instruction, unused codes select BYPASS
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_BIST_CTRL);
  assign select_status = (instruction == IR_BIST_STATUS);
  assign select_scan = (instruction == IR_SCAN_INFO);
  assign select_bypass = !(select_idcode || select_ctrl || select_status || select_scan);

  // Synchronize the BIST acknowledge and done
  xbar_sync #(
    .WIDTH(2),
    .RESET_VALUE(2'b00)
  ) u_bist_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .async_in({start_acknowledge, bist_done}),
    .sync_out({acknowledge_tck, done_tck})
  );

  // Build the scan information word
  assign scan_info = {CHAIN_LENGTHS, 8'(SCAN_CHAINS)};

  // Choose what Capture-DR loads
  // BIST results come from clk flops that are static once done, so they are taken only
  // while the synchronized done flag is set.
  always_comb begin
    capture_value = '0;
    if (select_idcode) begin
      capture_value[IDCODE_BITS-1:0] = IDCODE_VALUE;
    end
    if (select_status && done_tck) begin
      capture_value[RESULT_BITS-1:0] = {bist_fail_addr, ~bist_fail, 1'b1};
    end
    if (select_scan) begin
      capture_value = scan_info;
    end
  end

  // Enter TDI at the end of the selected register
  always_comb begin
    shift_value = {tap_tdi, data_register[DR_BITS-1:1]};
    if (select_status) begin
      shift_value[STATUS_BITS-1] = tap_tdi;
    end
    if (select_idcode) begin
      shift_value[IDCODE_BITS-1] = tap_tdi;
    end
    if (select_ctrl) begin
      shift_value[CTRL_BITS-1] = tap_tdi;
    end
    if (select_bypass) begin
      shift_value[0] = tap_tdi;
    end
  end

  // Clock the data register only in Capture-DR and Shift-DR
  xbar_clock_gate u_dr_gate (
    .clk(tck),
    .enable((state == CAPTURE_DR) || (state == SHIFT_DR)),
    .scan_en(scan_en),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk) begin
    if (state == CAPTURE_DR) begin
      data_register <= capture_value;
    end else begin
      data_register <= shift_value;
    end
  end

  // Request a BIST run on Update-DR with the start bit set
  assign start_raise = (state == UPDATE_DR) && select_ctrl && data_register[CTRL_BITS-1] && !start_request && !acknowledge_tck && core_active_tck;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_request <= 1'b0;
    end else if (start_raise) begin
      start_request <= 1'b1;
    end else if (!core_active_tck || acknowledge_tck) begin
      start_request <= 1'b0;
    end
  end

  // Hold the mask for the clk half
  // It has no reset, so that a TAP reset cannot change it while clk samples it.
  always_ff @(posedge tck) begin
    if (start_raise) begin
      start_mask <= data_register[15:0];
    end
  end

  // Drive TDO from the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tap_tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tap_tdo <= data_register[0];
    end else if (state == SHIFT_IR) begin
      tap_tdo <= ir_shift[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
