// Test sequences

  // Loops here carry the unroll_disable pragma: Verilator would otherwise unroll them with every task and
  // function inlined, and the generated code would take many minutes to compile

  // Release the resets after their minimum lengths, asserted from time zero
  task automatic start_up();
    fork
      begin
        #(RST_MIN_NS);
        rst_n = 1'b1;
      end
      begin
        #(PRESET_MIN_NS);
        presetn = 1'b1;
      end
      begin
        #(TRST_MIN_NS);
        trst_n = 1'b1;
      end
    join
    wait_cycles(8);
    tap_moves(3, '0);
    note("resets released");
  endtask

  // Pulse one reset asynchronously
  int rst_rise_edge;

  task automatic pulse_rst(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    rst_rise_edge = edge_count;
  endtask

  task automatic pulse_preset(input real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  task automatic pulse_trst(input real length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // Queue a run of equal packets
  task automatic queue_stream(input int source, input int dest, input int prio, input int length, input int count);
    /*verilator unroll_disable*/
    for (int k = 0; k < count; k++) begin
      void'(new_packet(source, dest, prio, length));
    end
  endtask

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 30) begin
      return random_range(1, 4);
    end
    if (pick < 75) begin
      return random_range(5, 40);
    end
    if (pick < 90) begin
      return random_range(41, 68);
    end
    return MAX_BEATS;
  endfunction

  // Change a port's width the only way that takes effect: disabled and idle
  task automatic set_width(input int port, input logic [1:0] width);
    configure_port(port, 1'b0, port_width[port], 2000);
    configure_port(port, 1'b1, width, 2000);
    if (port_width[port] != width) begin
      fail($sformatf("port %0d: width code %0d after writing %0d to a disabled idle port", port,
                     port_width[port], width));
    end
  endtask

  // Finish a traffic phase, and compare the counters where a test is about them
  task automatic settle(input int limit, input string what);
    drain(limit, what);
    wait_cycles(50);
    settle_drops();
  endtask

  task automatic settle_and_check(input int limit, input string what);
    drain(limit, what);
    wait_cycles(200);
    settle_drops();
    check_counters(what);
  endtask

  task automatic print_figure(input string name, input real value);
    $display("FIGURE %s %0.6f", name, value);
  endtask

  `include "xbar_tb_test_buffer.svh"
  `include "xbar_tb_test_traffic.svh"
  `include "xbar_tb_test_control.svh"
  `include "xbar_tb_test_model.svh"

  // Each test in its own process keeps the generated code of each small
  task automatic end_test();
    note($sformatf("%0d packets delivered, %0d heads held to the admission rule", delivered_packets,
                   admission_checks));
    $display("FIGURE cycles %0d", edge_count);
    finish_run();
  endtask

  initial begin
    #0.01;
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "latency") begin
      test_latency();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "random") begin
      test_random();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "contention") begin
      test_contention();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "limits") begin
      test_limits();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "disable") begin
      test_disable();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "apb") begin
      test_apb();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "tap_bist") begin
      test_tap_bist();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "bist_traffic") begin
      test_bist_traffic();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "model_cases") begin
      test_model_cases();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "uniform") begin
      test_uniform();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (test_name == "bist_fault") begin
      test_bist_fault();
      end_test();
    end
  end

  initial begin
    #0.01;
    if (!(test_name inside {"workload", "latency", "random", "contention", "limits", "disable", "resets", "apb", "tap_bist", "bist_traffic", "model_cases", "uniform", "bist_fault"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end
