// Protocol model cases

  // Packets of 8 beats, so that a stale al_contended costs at most one packet
  localparam int MODEL_BEATS = 8;

  // Count packets that pass a waiting one from 7 edges after its head's rx transfer
  // A packet that begins on tx earlier was read out before the waiting request was registered (edge 3 of
  // the head latency table), because a read reaches a tx transfer 5 edges later.
  localparam int MODEL_COUNT_DELAY = 7;

  function automatic int count_from(input int id);
    return packet_accept_edge[id] + MODEL_COUNT_DELAY;
  endfunction

  // Starts of one input on one output with the head strictly between two edges
  function automatic int starts_between(input int source, input int output_port, input int from, input int to);
    int count;
    count = 0;
    foreach (tx_start_log[output_port][k]) begin
      int id;
      id = tx_start_log[output_port][k];
      if (packet_input[id] == source && packet_tx_head_edge[id] > from && packet_tx_head_edge[id] < to) begin
        count++;
      end
    end
    return count;
  endfunction

  // An input counts as busy from the head of each of its packets on tx to its last beat
  function automatic bit input_busy_at(input int source, input int now);
    for (int id = 0; id < packet_count; id++) begin
      if (packet_input[id] == source && packet_tx_head_edge[id] >= 0 && packet_tx_head_edge[id] <= now &&
          (packet_tx_last_edge[id] < 0 || packet_tx_last_edge[id] >= now)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_starts(input int output_port, input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while (tx_start_log[output_port].size() < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    check(tx_start_log[output_port].size() >= count,
          $sformatf("%s: tx%0d started %0d packets in %0d cycles, expected %0d", what, output_port,
                    tx_start_log[output_port].size(), limit, count));
  endtask

  function automatic bit delivered(input int id, input string what);
    if (packet_state[id] != PACKET_DELIVERED) begin
      fail($sformatf("%s: packet %0d from rx%0d to tx%0d in state %0d", what, id, packet_input[id], packet_dest[id],
                     packet_state[id]));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Case 1: a priority-2 packet for an idle output ends a chain of priority 0
  // A packet of rx10 holds tx9 first, so that rx2 chains from a backlog as in the model rather than from
  // packets that arrive just in time.
  task automatic model_chained_first();
    int high;
    int more;
    void'(new_packet(10, 9, 0, MODEL_BEATS));
    rx_wait[2] = 2;
    queue_stream(2, 9, 0, MODEL_BEATS, 3);
    high = new_packet(2, 12, 2, MODEL_BEATS);
    queue_stream(2, 9, 0, MODEL_BEATS, 9);
    drain(2000, "model case 1");
    if (delivered(high, "model case 1")) begin
      more = starts_between(2, 9, count_from(high), packet_tx_head_edge[high]);
      note($sformatf("model case 1: rx2 began %0d packets on tx9 while its priority-2 packet waited", more));
      check(more <= 1, $sformatf("model case 1: rx2 began %0d packets on tx9 before its priority-2 packet for tx12",
                                 more));
    end
  endtask

  // Case 2: a priority-1 packet for a streamed output, its input fed with priority 0 for another
  task automatic model_pass_over();
    int first_stream;
    int urgent;
    int own;
    int other;
    first_stream = tx_start_log[0].size();
    queue_stream(0, 0, 0, MODEL_BEATS, 24);
    wait_starts(0, first_stream + 2, 200, "model case 2");
    urgent = new_packet(1, 0, 1, MODEL_BEATS);
    queue_stream(1, 1, 0, MODEL_BEATS, 8);
    drain(2000, "model case 2");
    if (delivered(urgent, "model case 2")) begin
      own = starts_between(1, 1, count_from(urgent), packet_tx_head_edge[urgent]);

      // Count the holder's starts while rx1 sends nothing, which covers the model's idle time and more
      other = 0;
      foreach (tx_start_log[0][k]) begin
        int id;
        id = tx_start_log[0][k];
        if (packet_input[id] == 0 && packet_tx_head_edge[id] > count_from(urgent) &&
            packet_tx_head_edge[id] < packet_tx_head_edge[urgent] && !input_busy_at(1, packet_tx_head_edge[id])) begin
          other++;
        end
      end
      note($sformatf("model case 2: priority-1 packet of rx1 left after %0d of its packets to tx1 and %0d of rx0",
                     own, other));
      check(own + other <= 5, $sformatf("model case 2: priority-1 packet of rx1 passed over %0d times, bound 5",
                                        own + other));
    end
  endtask

  // Case 3: two priority-0 packets and a priority-2 packet of one input wait for a held output
  task automatic model_flow_order();
    int holder;
    int first;
    int second;
    int high;
    holder = new_packet(5, 4, 1, MAX_BEATS);
    while (!tx_in_packet[4]) begin
      wait_cycles(1);
    end
    first = new_packet(3, 4, 0, MODEL_BEATS);
    second = new_packet(3, 4, 0, MODEL_BEATS);
    high = new_packet(3, 4, 2, MODEL_BEATS);
    drain(1000, "model case 3");
    check(packet_accept_edge[high] >= 0 && packet_accept_edge[high] < packet_tx_last_edge[holder],
          "model case 3: the packets of rx3 were not all stored while rx5 held tx4");
    if (delivered(first, "model case 3") && delivered(second, "model case 3") && delivered(high, "model case 3")) begin
      note($sformatf("model case 3: tx4 began the packets of rx3 at edges %0d, %0d and %0d (priority 2)",
                     packet_tx_head_edge[first], packet_tx_head_edge[second], packet_tx_head_edge[high]));
      check(packet_tx_head_edge[first] < packet_tx_head_edge[second],
            "model case 3: the second priority-0 packet of rx3 left before the first");
    end
  endtask

  // Case 4: one packet of a third input against two inputs that keep both outputs busy
  task automatic model_reservation();
    int late;
    int others;
    int waited;
    bit seen;
    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      void'(new_packet(0, k % 2, 1, MODEL_BEATS));
      void'(new_packet(1, k % 2, 1, (k % 2 == 0) ? 4 * MODEL_BEATS : MODEL_BEATS));
    end

    // Send rx2's packet as rx1 begins a long packet on tx0, as rx0 begins one, and right after the last one left
    /*verilator unroll_disable*/
    for (int trial = 0; trial < 3; trial++) begin
      seen = (trial == 2);
      waited = 0;
      while (!seen && waited < 500) begin
        wait_cycles(1);
        waited++;
        seen = tx_in_packet[0] && tx_beat[0] == 1 && tx_packet[0] >= 0 && packet_input[tx_packet[0]] == 1 - trial;
      end
      check(seen, $sformatf("model case 4: rx%0d did not begin a packet on tx0", 1 - trial));
      late = new_packet(2, 0, 1, MODEL_BEATS);
      wait_state({late}, PACKET_DELIVERED, 1000, "model case 4");
      if (packet_state[late] == PACKET_DELIVERED) begin
        others = starts_between(0, 0, count_from(late), packet_tx_head_edge[late]) +
                 starts_between(1, 0, count_from(late), packet_tx_head_edge[late]);
        note($sformatf("model case 4: tx0 began %0d packets of rx0 and rx1 while rx2 waited (trial %0d)", others,
                       trial));
        check(others < 8, $sformatf("model case 4: tx0 began %0d packets of other inputs before the one of rx2",
                                    others));
      end
    end
    drain(3000, "model case 4");
  endtask

  // Case 5: one packet against a stream of one-beat packets for the same output
  task automatic model_later_iteration();
    int late;
    int ahead_count;
    int first_stream;
    first_stream = tx_start_log[1].size();
    queue_stream(0, 1, 1, 1, 40);
    wait_starts(1, first_stream + 4, 200, "model case 5");
    late = new_packet(2, 1, 1, MODEL_BEATS);
    drain(2000, "model case 5");
    if (delivered(late, "model case 5")) begin
      ahead_count = starts_between(0, 1, count_from(late), packet_tx_head_edge[late]);
      note($sformatf("model case 5: tx1 began %0d one-beat packets of rx0 while rx2 waited", ahead_count));
      check(ahead_count <= 8, $sformatf("model case 5: tx1 began %0d packets of rx0 before the one of rx2",
                                        ahead_count));
    end
  endtask

  // Case 6: three heads for one idle output on the same cycle, then one to three cycles apart
  task automatic model_commit_conflict();
    int inputs [3];
    int rx_before [PORTS];
    int rx_after [PORTS];
    int tx_before [PORTS];
    int tx_after [PORTS];
    int ids [$];
    inputs = '{5, 6, 7};
    read_counters({5, 6, 7}, REG_RX_PACKETS, rx_before);
    read_counters({10}, REG_TX_PACKETS, tx_before);
    /*verilator unroll_disable*/
    for (int spacing = 0; spacing < 4; spacing++) begin
      int round [3];

      // Hold the heads back, then let them out spacing cycles apart
      /*verilator unroll_disable*/
      foreach (inputs[k]) begin
        rx_hold[inputs[k]] = 1'b1;
        round[k] = new_packet(inputs[k], 10, 1, MODEL_BEATS);
        ids.push_back(round[k]);
      end
      wait_cycles(2);
      /*verilator unroll_disable*/
      foreach (inputs[k]) begin
        rx_wait[inputs[k]] = k * spacing;
        rx_hold[inputs[k]] = 1'b0;
      end
      drain(1000, "model case 6");
      /*verilator unroll_disable*/
      for (int k = 1; k < 3; k++) begin
        check(packet_accept_edge[round[k]] - packet_accept_edge[round[0]] == k * spacing,
              $sformatf("model case 6: head of rx%0d accepted %0d cycles after rx5, expected %0d", inputs[k],
                        packet_accept_edge[round[k]] - packet_accept_edge[round[0]], k * spacing));
      end
    end

    // Check whole packets one after the other on tx10
    ids.sort() with (packet_tx_head_edge[item]);
    /*verilator unroll_disable*/
    foreach (ids[k]) begin
      if (!delivered(ids[k], "model case 6")) begin
        continue;
      end
      check(packet_tx_last_edge[ids[k]] - packet_tx_head_edge[ids[k]] == MODEL_BEATS - 1,
            $sformatf("model case 6: packet %0d of rx%0d took %0d cycles on tx10", ids[k], packet_input[ids[k]],
                      packet_tx_last_edge[ids[k]] - packet_tx_head_edge[ids[k]] + 1));
      if (k > 0) begin
        check(packet_tx_head_edge[ids[k]] > packet_tx_last_edge[ids[k - 1]],
              $sformatf("model case 6: packet %0d began on tx10 before packet %0d ended", ids[k], ids[k - 1]));
      end
    end

    // Count four packets at each input and twelve at the output
    wait_cycles(20);
    read_counters({5, 6, 7}, REG_RX_PACKETS, rx_after);
    read_counters({10}, REG_TX_PACKETS, tx_after);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(rx_after[inputs[k]] - rx_before[inputs[k]] == 4,
            $sformatf("model case 6: RX_PACKETS of port %0d rose by %0d for 4 packets", inputs[k],
                      rx_after[inputs[k]] - rx_before[inputs[k]]));
    end
    check(tx_after[10] - tx_before[10] == 12,
          $sformatf("model case 6: TX_PACKETS of port 10 rose by %0d for 12 packets", tx_after[10] - tx_before[10]));
    note("model case 6: twelve packets counted once at rx5 to rx7 and at tx10");
  endtask

  // Case 7: three streams for one output share it evenly
  task automatic model_round_robin();
    int inputs [3];
    int share [PORTS];
    int first;
    inputs = '{8, 9, 10};
    first = tx_start_log[11].size();
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      queue_stream(inputs[k], 11, 1, MODEL_BEATS, 22);
      share[inputs[k]] = 0;
    end
    drain(2000, "model case 7");
    check(tx_start_log[11].size() - first >= 60, "model case 7: fewer than 60 packets on tx11");
    /*verilator unroll_disable*/
    for (int k = first; k < first + 60 && k < tx_start_log[11].size(); k++) begin
      share[packet_input[tx_start_log[11][k]]]++;
    end
    note($sformatf("model case 7: of the first 60 packets on tx11, %0d from rx8, %0d from rx9, %0d from rx10",
                   share[8], share[9], share[10]));
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(share[inputs[k]] >= 18 && share[inputs[k]] <= 22,
            $sformatf("model case 7: rx%0d has %0d of the first 60 packets on tx11", inputs[k], share[inputs[k]]));
    end
  endtask

  // Case 8: every input fills its buffer with a mix for two outputs, then stops, and all of it drains
  task automatic model_drain();
    bit stopped [PORTS];
    int refused [PORTS];
    int running;
    int waited;
    int first;
    int accepted;
    first = packet_count;
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      stopped[port] = 1'b0;
      refused[port] = 0;
      /*verilator unroll_disable*/
      for (int k = 0; k < 24; k++) begin
        void'(new_packet(port, random_below(2), random_below(4), MODEL_BEATS));
      end
    end

    // Stop an input once a head has been refused for 40 cycles
    running = PORTS;
    waited = 0;
    while (running > 0 && waited < 3000) begin
      wait_cycles(1);
      waited++;
      /*verilator unroll_disable*/
      for (int port = 0; port < PORTS; port++) begin
        if (stopped[port]) begin
          continue;
        end
        if (rx_packet[port] >= 0 && rx_beat[port] == 0 && rx_head_shown[port]) begin
          refused[port]++;
        end else begin
          refused[port] = 0;
        end
        if (refused[port] >= 40 || (rx_packet[port] < 0 && rx_queue[port].size() == 0)) begin
          rx_hold[port] = 1'b1;
          rx_withdraw_now[port] = 1'b1;
          stopped[port] = 1'b1;
          running--;
        end
      end
    end
    check(running == 0, $sformatf("model case 8: %0d inputs still took heads after %0d cycles", running, waited));
    wait_cycles(2);
    /*verilator unroll_disable*/
    for (int port = 0; port < PORTS; port++) begin
      rx_queue[port].delete();
      rx_withdraw_now[port] = 1'b0;
      rx_hold[port] = 1'b0;
    end
    accepted = 0;
    /*verilator unroll_disable*/
    for (int id = first; id < packet_count; id++) begin
      accepted += (packet_state[id] != PACKET_NEW);
    end
    note($sformatf("model case 8: %0d packets accepted before every input stopped", accepted));
    drain(3000, "model case 8");
    settle(100, "model case 8");
  endtask

  // The eight cases from the counterexamples of the protocol models, on an x4 switch
  task automatic test_model_cases();
    watchdog_cycles = 20000;
    start_up();
    link_quiet();
    model_chained_first();
    note("model_cases: case 1, chained first choice, done");
    model_pass_over();
    note("model_cases: case 2, pass-over and urgent, done");
    model_flow_order();
    note("model_cases: case 3, flow order, done");
    model_reservation();
    note("model_cases: case 4, reservation cycle, done");
    model_later_iteration();
    note("model_cases: case 5, later-iteration race, done");
    model_commit_conflict();
    note("model_cases: case 6, commit conflict, done");
    model_round_robin();
    note("model_cases: case 7, round-robin fairness, done");
    model_drain();
    note("model_cases: case 8, drain, done");
    settle_and_check(500, "model_cases");
  endtask
