// Top-level control: resets, APB, TAP and BIST

module xbar_control (
  input  logic         clk,
  input  logic         pclk,
  input  logic         tck,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         trst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // No register uses write data above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  output logic         core_rst_n,
  output logic         quad_rst_n,

  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [3:0]   cfg_port,
  output logic [2:0]   cfg_index,
  output logic [15:0]  cfg_wdata,
  input  logic         cfg_ack,
  input  logic         cfg_error,
  input  logic [15:0]  cfg_rdata,

  output logic         bist_hold,
  output logic         bist_run,
  output logic         bist_write,
  output logic         bist_read,
  output logic         bist_swap,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_expect,
  output logic         bist_clear,
  output logic         bist_init,
  output logic [15:0]  bist_enable,
  input  logic         bist_idle,
  input  logic [15:0]  bist_fail,
  input  logic [127:0] bist_fail_addr
);

  logic         apb_rst_n;
  logic         tap_rst_n;
  logic         core_active_pclk;
  logic         core_active_tck;
  logic         apb_active_clk;
  logic         apb_active_returned;
  logic         tap_active_clk;
  logic         reg_valid;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [15:0]  reg_wdata;
  logic         reg_done;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         start_request;
  logic [15:0]  start_mask;
  logic         start_acknowledge;
  logic         bist_done;
  logic         bist_running;

  // Resets
  xbar_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .pclk(pclk),
    .tck(tck),
    .rst_n(rst_n),
    .presetn(presetn),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .quad_rst_n(quad_rst_n),
    .apb_rst_n(apb_rst_n),
    .tap_rst_n(tap_rst_n),
    .core_active_pclk(core_active_pclk),
    .core_active_tck(core_active_tck),
    .apb_active_clk(apb_active_clk),
    .apb_active_returned(apb_active_returned),
    .tap_active_clk(tap_active_clk)
  );

  // APB bridge and registers
  xbar_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .core_active_pclk(core_active_pclk),
    .apb_active_returned(apb_active_returned),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata[15:0]),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .apb_active_clk(apb_active_clk),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  xbar_regfile u_regfile (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_port(cfg_port),
    .cfg_index(cfg_index),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .bist_done(bist_done),
    .bist_running(bist_running),
    .bist_fail(bist_fail)
  );

  // TAP
  xbar_tap u_tap (
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .core_active_tck(core_active_tck),
    .scan_en(scan_en),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .start_request(start_request),
    .start_mask(start_mask),
    .start_acknowledge(start_acknowledge),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_addr(bist_fail_addr)
  );

  // BIST sequencer
  // A collar records nothing while its macro is not enabled, so the results need no mask here.
  xbar_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .tap_active_clk(tap_active_clk),
    .start_request(start_request),
    .start_mask(start_mask),
    .start_acknowledge(start_acknowledge),
    .bist_hold(bist_hold),
    .bist_run(bist_run),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_swap(bist_swap),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_init(bist_init),
    .bist_enable(bist_enable),
    .bist_idle(bist_idle),
    .done(bist_done),
    .running(bist_running)
  );

endmodule
