// APB master and register helpers

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_BIST_STATUS = 12'h004;
  localparam logic [11:0] REG_BIST_FAIL = 12'h008;
  localparam int REG_PORT_CTRL = 0;
  localparam int REG_RX_PACKETS = 1;
  localparam int REG_TX_PACKETS = 2;
  localparam int REG_RX_DROPS = 3;
  localparam int REG_TX_DROPS = 4;
  localparam int REG_ERRORS = 5;
  localparam logic [31:0] ID_VALUE = 32'h4C58_0001;

  // PORT_CTRL fields
  localparam int CTRL_ACTIVE = 8;
  localparam int CTRL_IDLE = 9;

  // Every access ends within 20 pclk cycles of its setup phase
  localparam int APB_LIMIT_CYCLES = 20;

  int apb_timeout_cycles;
  bit apb_checks_on;
  int apb_transfers;
  int apb_last_cycles;
  int apb_start_edge;
  int apb_end_edge;
  int pclk_falls;

  function automatic logic [11:0] port_register(input int port, input int index);
    return 12'h100 + 12'(32 * port) + 12'(4 * index);
  endfunction

  function automatic void apb_init();
    apb_timeout_cycles = 200;
    apb_checks_on = 1'b0;
    apb_transfers = 0;
    apb_request = 1'b0;
    configure_request = 1'b0;
    counters_request = 1'b0;
    apb_last_cycles = 0;
    foreach (rx_drops_base[port]) begin
      rx_drops_base[port] = 0;
      tx_drops_base[port] = 0;
    end
    apb_start_edge = 0;
    apb_end_edge = 0;
    pclk_falls = 0;
  endfunction

  // Check pready outside transfers once presetn has acted
  always @(negedge pclk) begin
    if (!presetn) begin
      apb_checks_on <= 1'b1;
    end
    if (apb_checks_on && presetn && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb: pready high outside an access phase");
    end
    pclk_falls <= pclk_falls + 1;
  end

  // Transfers run in one process, so that the many call sites stay small
  bit apb_request = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_reply_rdata;
  bit apb_reply_error;
  bit apb_reply_done;

  always begin
    int waited;
    wait (apb_request);
    apb_reply_rdata = '0;
    apb_reply_error = 1'b0;
    apb_reply_done = 1'b0;

    // Setup phase
    @(negedge pclk);
    apb_start_edge = edge_count;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_write ? apb_request_wdata : random_word();

    // Access phase until pready
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    while (presetn && !apb_pready && waited < apb_timeout_cycles) begin
      @(negedge pclk);
      waited++;
    end
    apb_last_cycles = waited + 2;
    apb_end_edge = edge_count;
    if (presetn && apb_pready && apb_last_cycles > APB_LIMIT_CYCLES) begin
      fail($sformatf("apb: access to %03h took %0d pclk cycles, limit %0d", apb_request_address, apb_last_cycles,
                     APB_LIMIT_CYCLES));
    end
    if (presetn && apb_pready) begin
      apb_reply_rdata = apb_prdata;
      apb_reply_error = apb_pslverr;
      apb_reply_done = 1'b1;
      apb_transfers++;
      if (apb_pslverr && apb_prdata !== '0) begin
        fail($sformatf("apb: prdata %08h with pslverr at %03h", apb_prdata, apb_request_address));
      end
    end else if (presetn) begin
      fail($sformatf("apb: no pready in %0d cycles at %03h", apb_timeout_cycles, apb_request_address));
    end

    // Leave the bus idle after the completing edge, at once when presetn abandons the transfer
    if (presetn) begin
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_request = 1'b0;
  end

  // One transfer; done is 0 when presetn abandoned it or it never ended
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request = 1'b1;
    wait (!apb_request);
    rdata = apb_reply_rdata;
    error = apb_reply_error;
    done = apb_reply_done;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, data, rdata, error, done);
    if (done && error) begin
      fail($sformatf("apb: write to %03h ended with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, data, error, done);
    if (done && error) begin
      fail($sformatf("apb: read of %03h ended with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== value) begin
      fail($sformatf("apb: %s at %03h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    bit done;
    apb_access(write, address, 32'hFFFF_FFFF, data, error, done);
    if (!done || !error) begin
      fail($sformatf("apb: %s at %03h ended without pslverr", what, address));
    end
  endtask

  // Write PORT_CTRL and wait until the port follows it
  bit configure_request = 1'b0;
  int configure_port_number;
  bit configure_enable;
  logic [1:0] configure_width;
  int configure_limit;

  task automatic configure_port(input int port, input bit enable, input logic [1:0] width, input int limit);
    configure_port_number = port;
    configure_enable = enable;
    configure_width = width;
    configure_limit = limit;
    configure_request = 1'b1;
    wait (!configure_request);
  endtask

  always begin
    logic [31:0] data;
    int waited;
    int port;
    bit enable;
    logic [1:0] width;
    int limit;
    wait (configure_request);
    port = configure_port_number;
    enable = configure_enable;
    width = configure_width;
    limit = configure_limit;
    if (!enable && port_state[port] != PORT_INACTIVE) begin
      output_disabling(port);
    end else begin
      port_state[port] = PORT_CHANGING;
    end
    width_known[port] = 1'b0;
    apb_write(port_register(port, REG_PORT_CTRL), {29'd0, width, enable});
    waited = 0;
    apb_read(port_register(port, REG_PORT_CTRL), data);
    while (data[CTRL_ACTIVE] != enable && waited < limit) begin
      wait_cycles(8);
      waited += 8;
      apb_read(port_register(port, REG_PORT_CTRL), data);
    end
    if (data[CTRL_ACTIVE] != enable) begin
      fail($sformatf("port %0d: active did not follow enable %0b in %0d cycles (PORT_CTRL %08h)",
                     port, enable, limit, data));
    end
    port_state[port] = enable ? PORT_ACTIVE : PORT_INACTIVE;
    port_width[port] = data[2:1];
    width_known[port] = enable || data[CTRL_IDLE];
    configure_request = 1'b0;
  end

  // Values written into the drop counters before a check
  int rx_drops_base [PORTS];
  int tx_drops_base [PORTS];

  // Compare every port's counters with the scoreboard
  bit counters_request = 1'b0;
  string counters_what;

  task automatic check_counters(input string what);
    counters_what = what;
    counters_request = 1'b1;
    wait (!counters_request);
  endtask

  always begin
    string what;
    logic [31:0] value;
    int drops_counted;
    int drops_expected;
    int rx_drops [PORTS];
    int tx_drops [PORTS];
    wait (counters_request);
    what = counters_what;
    drops_counted = 0;
    drops_expected = 0;
    for (int port = 0; port < PORTS; port++) begin
      apb_read(port_register(port, REG_RX_PACKETS), value);
      check(value == 32'(expect_rx_packets[port] % 65536),
            $sformatf("%s: RX_PACKETS of port %0d is %0d, expected %0d", what, port, value, expect_rx_packets[port]));
      apb_read(port_register(port, REG_TX_PACKETS), value);
      check(value == 32'(expect_tx_packets[port] % 65536),
            $sformatf("%s: TX_PACKETS of port %0d is %0d, expected %0d", what, port, value, expect_tx_packets[port]));
      apb_read(port_register(port, REG_ERRORS), value);
      check(value == 32'(expect_errors[port] % 65536),
            $sformatf("%s: ERRORS of port %0d is %0d, expected %0d", what, port, value, expect_errors[port]));
      apb_read(port_register(port, REG_RX_DROPS), value);
      rx_drops[port] = int'(value) - rx_drops_base[port];
      apb_read(port_register(port, REG_TX_DROPS), value);
      tx_drops[port] = int'(value) - tx_drops_base[port];
    end

    // Each vanished packet is counted once, at its input or at its output
    for (int port = 0; port < PORTS; port++) begin
      check(rx_drops[port] >= expect_head_drops[port] && rx_drops[port] <= expect_head_drops[port] + dropped_from[port],
            $sformatf("%s: RX_DROPS of port %0d is %0d, expected %0d to %0d", what, port, rx_drops[port],
                      expect_head_drops[port], expect_head_drops[port] + dropped_from[port]));
      check(tx_drops[port] <= dropped_to[port],
            $sformatf("%s: TX_DROPS of port %0d is %0d, at most %0d packets for it vanished", what, port,
                      tx_drops[port], dropped_to[port]));
      drops_counted += rx_drops[port] + tx_drops[port];
      drops_expected += expect_head_drops[port] + dropped_from[port];
    end
    check(drops_counted == drops_expected,
          $sformatf("%s: RX_DROPS and TX_DROPS add up to %0d, %0d packets were dropped", what, drops_counted,
                    drops_expected));
    note($sformatf("%s: counters of all ports checked", what));
    counters_request = 1'b0;
  end
