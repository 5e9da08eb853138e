// Buffer probes

  // Make outputs busy with a maximum-size packet that each port sends itself, stalled on tx after the head
  task automatic hold_outputs(input int ports [$]);
    int waited;
    bit all_held;
    /*verilator unroll_disable*/
    foreach (ports[k]) begin
      void'(new_packet(ports[k], ports[k], 1, MAX_BEATS));
    end
    waited = 0;
    all_held = 1'b0;
    while (!all_held && waited < 500) begin
      wait_cycles(1);
      waited++;
      all_held = 1'b1;
      /*verilator unroll_disable*/
      foreach (ports[k]) begin
        if (tx_in_packet[ports[k]] && tx_beat[ports[k]] >= 2) begin
          tx_hold[ports[k]] = 1'b1;
        end
        all_held &= tx_hold[ports[k]];
      end
    end
    check(all_held, "buffer: the packets that hold the outputs did not start");
  endtask

  task automatic release_outputs(input int ports [$]);
    /*verilator unroll_disable*/
    foreach (ports[k]) begin
      tx_hold[ports[k]] = 1'b0;
    end
  endtask

  // Wait until packets reach a state, up to a limit
  task automatic wait_state(input int ids [$], input int state, input int limit, input string what);
    int waited;
    bit reached;
    waited = 0;
    reached = 1'b0;
    while (!reached && waited < limit) begin
      wait_cycles(1);
      waited++;
      reached = 1'b1;
      /*verilator unroll_disable*/
      foreach (ids[k]) begin
        if (state == PACKET_ACCEPTED ? packet_state[ids[k]] == PACKET_NEW : packet_state[ids[k]] != state) begin
          reached = 1'b0;
        end
      end
    end
    /*verilator unroll_disable*/
    foreach (ids[k]) begin
      if (state == PACKET_ACCEPTED ? packet_state[ids[k]] == PACKET_NEW : packet_state[ids[k]] != state) begin
        fail($sformatf("%s: packet %0d from rx%0d to tx%0d in state %0d after %0d cycles", what, ids[k],
                       packet_input[ids[k]], packet_dest[ids[k]], packet_state[ids[k]], limit));
      end
    end
  endtask

  function automatic void set_pages_exact(input int ports [$], input bit value);
    foreach (ports[k]) begin
      pages_exact[ports[k]] = value;
    end
  endfunction

  // Check that packets which chain leave back to back at the output's pace
  function automatic void check_back_to_back(input int ids [$], input string what);
    int sorted [$];
    sorted = ids;
    sorted.sort() with (packet_tx_head_edge[item]);
    /*verilator unroll_disable*/
    for (int k = 1; k < sorted.size(); k++) begin
      int gap;
      gap = packet_tx_head_edge[sorted[k]] - packet_tx_last_edge[sorted[k - 1]] - 1;
      if (gap != pacing_gap(port_width[packet_dest[sorted[k]]])) begin
        fail($sformatf("%s: packet %0d began on tx%0d %0d cycles after packet %0d of the same input ended", what,
                       sorted[k], packet_dest[sorted[k]], gap, sorted[k - 1]));
      end
    end
  endfunction

  // Read one counter of several ports
  task automatic read_counters(input int ports [$], input int index, output int values [PORTS]);
    logic [31:0] data;
    /*verilator unroll_disable*/
    foreach (ports[k]) begin
      apb_read(port_register(ports[k], index), data);
      values[ports[k]] = int'(data);
    end
  endtask

  // Discard packets for a disabled output beside packets that stay, and count them exactly
  // The lower descriptor is discarded first. With the maximum-size packet first, its discard overlaps
  // grants for the free output; with the short one first, it frees the page just below kept packets.
  task automatic probe_discards(input int inputs [$], input int outputs [$], input bit long_first);
    int holders [$];
    int queued [$];
    int kept [$];
    int stream_ids [$];
    int drops_before [PORTS];
    int drops_after [PORTS];
    int tx_drops_before [PORTS];
    int tx_drops_after [PORTS];
    int disabled;
    int holder_of_disabled;
    holders = outputs[0:4];
    disabled = outputs[4];
    read_counters(inputs, REG_RX_DROPS, drops_before);
    read_counters({disabled}, REG_TX_DROPS, tx_drops_before);
    hold_outputs(holders);
    holder_of_disabled = packet_count - 1;

    // Store a short and a maximum-size packet for the output to be disabled, around packets for busy outputs
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      queued.push_back(new_packet(inputs[k], disabled, 1, long_first ? MAX_BEATS : 1));
      /*verilator unroll_disable*/
      for (int n = 0; n < 4; n++) begin
        kept.push_back(new_packet(inputs[k], outputs[k % 4], 1, 2));
      end
      queued.push_back(new_packet(inputs[k], disabled, 1, long_first ? 1 : MAX_BEATS));
    end
    wait_state({queued, kept}, PACKET_ACCEPTED, 600, "buffer discards");

    // Keep each input busy with a free output while it discards
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 24; n++) begin
        stream_ids.push_back(new_packet(inputs[k], inputs[(k + 1) % inputs.size()], 3, 1));
      end
    end
    configure_port(disabled, 1'b0, WIDTH_X4, 2000);
    note($sformatf("buffer: tx%0d disabled with packets stored for it at rx%0d to rx%0d", disabled, inputs[0],
                   inputs[inputs.size() - 1]));
    wait_state(stream_ids, PACKET_DELIVERED, 1000, "buffer discards, stream");

    // Reuse the freed pages while the kept packets still wait
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      kept.push_back(new_packet(inputs[k], outputs[k % 4], 1, 2));
      kept.push_back(new_packet(inputs[k], outputs[k % 4], 1, 2));
    end
    wait_cycles(60);
    release_outputs(holders);
    drain(3000, "buffer discards");
    check(packet_state[holder_of_disabled] == PACKET_DELIVERED,
          $sformatf("buffer: the packet begun on tx%0d before its disable was not finished", disabled));
    wait_cycles(20);

    // Count each packet stored for the disabled output once, at its input
    read_counters(inputs, REG_RX_DROPS, drops_after);
    read_counters({disabled}, REG_TX_DROPS, tx_drops_after);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(drops_after[inputs[k]] - drops_before[inputs[k]] == 2,
            $sformatf("buffer: RX_DROPS of port %0d rose by %0d for 2 packets stored for disabled tx%0d", inputs[k],
                      drops_after[inputs[k]] - drops_before[inputs[k]], disabled));
    end
    check(tx_drops_after[disabled] == tx_drops_before[disabled],
          $sformatf("buffer: TX_DROPS of port %0d rose by %0d, no packet reached it", disabled,
                    tx_drops_after[disabled] - tx_drops_before[disabled]));
    configure_port(disabled, 1'b1, WIDTH_X4, 2000);
    settle_drops();
  endtask

  // Store two maximum-size packets of priority 0, refuse a third, and take one of priority 2 beside them
  task automatic probe_maximum(input int inputs [$], input int outputs [$]);
    int low [$];
    int third [PORTS];
    int high [PORTS];
    int highs [$];
    hold_outputs(outputs);
    set_pages_exact(inputs, 1'b1);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      low.push_back(new_packet(inputs[k], outputs[k], 0, MAX_BEATS));
      low.push_back(new_packet(inputs[k], outputs[k], 0, MAX_BEATS));
      third[k] = new_packet(inputs[k], outputs[k], 0, MAX_BEATS);
    end
    wait_state(low, PACKET_ACCEPTED, 600, "buffer maximum-size");
    wait_cycles(40);

    // Withdraw the third and offer a priority-2 packet first
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_state[third[k]] == PACKET_NEW,
            $sformatf("buffer: rx%0d took a third maximum-size packet of priority 0", inputs[k]));
      high[k] = new_packet(inputs[k], outputs[k], 2, MAX_BEATS);
      highs.push_back(high[k]);
      rx_withdraw_now[inputs[k]] = 1'b1;
    end
    wait_state(highs, PACKET_ACCEPTED, 300, "buffer maximum-size, priority 2");
    wait_cycles(40);
    set_pages_exact(inputs, 1'b0);
    release_outputs(outputs);
    drain(4000, "buffer maximum-size");

    // Check that the highest priority leaves first
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_tx_head_edge[high[k]] >= 0 && packet_tx_head_edge[high[k]] < packet_tx_head_edge[low[2 * k]],
            $sformatf("buffer: rx%0d sent priority 0 before its stored priority-2 packet to tx%0d", inputs[k],
                      outputs[k]));
    end
  endtask

  // Fill one buffer with twelve packets at the exact admission limits, then release them
  task automatic probe_fill(input int inputs [$], input int outputs [$]);
    int lengths [5];
    int stored [PORTS][$];
    int late [PORTS];
    int all_stored [$];
    lengths = '{1, 2, 3, 2, 2};
    hold_outputs(outputs);
    set_pages_exact(inputs, 1'b1);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 7; n++) begin
        stored[k].push_back(new_packet(inputs[k], outputs[k], 0, (n < 5) ? 2 : 1));
      end
      /*verilator unroll_disable*/
      for (int n = 0; n < 5; n++) begin
        stored[k].push_back(new_packet(inputs[k], outputs[k], 1, lengths[n]));
      end
      late[k] = new_packet(inputs[k], outputs[k], 1, 2);
      all_stored = {all_stored, stored[k]};
    end
    wait_state(all_stored, PACKET_ACCEPTED, 600, "buffer fill");

    // Refuse the thirteenth head, with 4 free pages
    wait_cycles(60);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_state[late[k]] == PACKET_NEW,
            $sformatf("buffer: rx%0d took a head with 12 of 16 pages in use", inputs[k]));
    end
    set_pages_exact(inputs, 1'b0);
    release_outputs(outputs);
    drain(3000, "buffer fill");

    // Check that stored priority 1 leaves first and that every packet chains
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      int first_low;
      int last_high;
      first_low = packet_tx_head_edge[stored[k][0]];
      last_high = packet_tx_head_edge[stored[k][11]];
      check(last_high >= 0 && last_high < first_low,
            $sformatf("buffer: rx%0d sent stored priority-0 packets to tx%0d before priority 1", inputs[k],
                      outputs[k]));
      check_back_to_back({stored[k], late[k]}, "buffer fill");
    end
  endtask

  // Store twelve one-beat packets of one priority for a busy output, then release them
  // They must leave in their order and back to back, which needs the age order of every pair of descriptors
  // in use, and each descriptor to leave the first choice as soon as it starts. Two more packets are sent
  // behind them, so that the last stored one is followed by two one-beat packets as well.
  task automatic probe_age(input int inputs [$], input int outputs [$]);
    int stored [PORTS][$];
    int late [PORTS][$];
    int all_stored [$];
    hold_outputs(outputs);
    set_pages_exact(inputs, 1'b1);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 12; n++) begin
        stored[k].push_back(new_packet(inputs[k], outputs[k], 3, 1));
      end
      late[k].push_back(new_packet(inputs[k], outputs[k], 3, 1));
      late[k].push_back(new_packet(inputs[k], outputs[k], 3, 1));
      all_stored = {all_stored, stored[k]};
    end
    wait_state(all_stored, PACKET_ACCEPTED, 600, "buffer age");

    // Refuse the thirteenth head, with 4 free pages
    wait_cycles(60);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_state[late[k][0]] == PACKET_NEW,
            $sformatf("buffer: rx%0d took a thirteenth head with 12 of 16 pages in use", inputs[k]));
    end
    set_pages_exact(inputs, 1'b0);
    release_outputs(outputs);
    drain(3000, "buffer age");
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check_back_to_back({stored[k], late[k]}, "buffer age");
    end
  endtask

  // Free and reuse descriptors while older ones wait, with a higher priority on reuse
  task automatic probe_reuse(input int inputs [$], input int outputs [$]);
    int older [PORTS];
    int first_held [PORTS];
    int passing [PORTS];
    int group [$];
    int quick [$];
    hold_outputs(outputs);

    // Store the oldest packet for a second busy output, six for a third, one for the first, one for a free output
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      older[k] = new_packet(inputs[k], outputs[2 + k % 2], 1, 2);
      queue_stream(inputs[k], outputs[4 + k % 4], 1, 2, 6);
      first_held[k] = new_packet(inputs[k], outputs[k % 2], 1, 2);
      quick.push_back(new_packet(inputs[k], inputs[(k + 1) % inputs.size()], 3, 2));
    end
    wait_state(quick, PACKET_DELIVERED, 600, "buffer reuse, free output");

    // Send another packet for the free output into the place of that one
    quick.delete();
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      quick.push_back(new_packet(inputs[k], inputs[(k + 1) % inputs.size()], 3, 2));
    end
    wait_state(quick, PACKET_DELIVERED, 300, "buffer reuse, second packet for the free output");

    // Free the oldest packet, then fill its place with priority 3 for the first busy output
    release_outputs(outputs[2:3]);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      group.push_back(older[k]);
    end
    wait_state(group, PACKET_DELIVERED, 800, "buffer reuse, oldest packet");
    group.delete();
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      passing[k] = new_packet(inputs[k], outputs[k % 2], 3, 2);
      group.push_back(passing[k]);
    end
    wait_state(group, PACKET_ACCEPTED, 200, "buffer reuse, priority 3");
    wait_cycles(10);
    release_outputs(outputs[0:1]);
    wait_cycles(200);
    release_outputs(outputs[4:7]);
    drain(3000, "buffer reuse");
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_tx_head_edge[passing[k]] >= 0 &&
            packet_tx_head_edge[passing[k]] < packet_tx_head_edge[first_held[k]],
            $sformatf("buffer: rx%0d sent priority 1 to tx%0d before its stored priority-3 packet", inputs[k],
                      outputs[k % 2]));
    end
  endtask

  // Send a fourth packet for a free output past three that wait, but not a fifth
  task automatic probe_top_four(input int inputs [$], input int outputs [$]);
    int fourth [PORTS];
    int fifth [PORTS];
    int group [$];
    int waited;
    hold_outputs(outputs);
    set_pages_exact(inputs, 1'b1);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      queue_stream(inputs[k], outputs[k], 0, 2, 7);
      queue_stream(inputs[k], outputs[k], 2, 2, 3);
      void'(new_packet(inputs[k], outputs[k], 1, 2));
      fourth[k] = new_packet(inputs[k], inputs[(k + 1) % inputs.size()], 2, 2);
      group.push_back(fourth[k]);
    end
    wait_state(group, PACKET_ACCEPTED, 600, "buffer top four");
    waited = 0;
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      while (packet_state[fourth[k]] != PACKET_DELIVERED && waited < 150) begin
        wait_cycles(1);
        waited++;
      end
      check(packet_state[fourth[k]] == PACKET_DELIVERED,
            $sformatf("buffer: rx%0d did not send its fourth packet to free tx%0d while three waited for tx%0d",
                      inputs[k], packet_dest[fourth[k]], outputs[k]));
    end

    // Keep a new packet for the free output waiting behind four older eligible ones
    group.delete();
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      fifth[k] = new_packet(inputs[k], inputs[(k + 1) % inputs.size()], 1, 2);
      group.push_back(fifth[k]);
    end
    wait_state(group, PACKET_ACCEPTED, 200, "buffer top four, fifth");
    wait_cycles(100);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(packet_tx_head_edge[fifth[k]] < 0,
            $sformatf("buffer: rx%0d sent a packet that was fifth among its eligible ones", inputs[k]));
    end
    set_pages_exact(inputs, 1'b0);
    release_outputs(outputs);
    drain(3000, "buffer top four");
  endtask

  // Send a head right behind a packet dropped at ingress, with the buffer at an admission limit
  // The dropped packet takes no page, so the head must be taken as if the drop had not happened: with 10
  // free pages in its first cycle on the pins, with 5 free pages and priority 1 to 3 in its second.
  task automatic probe_drop_then_head(input int inputs [$], input int outputs [$]);
    int held_pages [8];
    int drop_lengths [8];
    int head_priorities [8];
    int drops [PORTS];
    int heads [PORTS];
    int all_heads [$];
    int holders [$];
    int drops_before [PORTS];
    int drops_after [PORTS];
    int disabled;
    string cycles;
    held_pages = '{6, 11, 6, 6, 6, 11, 6, 11};
    drop_lengths = '{1, 1, 2, 17, MAX_BEATS, 17, 1, 2};
    head_priorities = '{0, 1, 0, 0, 0, 3, 2, 2};
    holders = outputs[0:3];
    disabled = outputs[7];
    configure_port(disabled, 1'b0, WIDTH_X4, 2000);
    read_counters(inputs, REG_RX_DROPS, drops_before);
    hold_outputs(holders);
    set_pages_exact(inputs, 1'b1);

    // Fill 6 or 11 pages, then queue the dropped packet and the head behind it
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      void'(new_packet(inputs[k], holders[k % 4], 1, MAX_BEATS));
      if (held_pages[k] == 11) begin
        void'(new_packet(inputs[k], holders[k % 4], 1, MAX_BEATS));
      end
      void'(new_packet(inputs[k], holders[k % 4], 1, 1));
      drops[k] = new_packet(inputs[k], disabled, 1, drop_lengths[k]);
      heads[k] = new_packet(inputs[k], holders[k % 4], head_priorities[k], 2);
      all_heads.push_back(heads[k]);
    end
    wait_state(all_heads, PACKET_ACCEPTED, 800, "buffer drop then head");

    // Check the cycle on the pins in which each head was taken
    cycles = "";
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      int cycle;
      int allowed;
      cycle = packet_accept_edge[heads[k]] - packet_complete_edge[drops[k]];
      allowed = (held_pages[k] <= 6) ? 1 : 2;
      cycles = {cycles, $sformatf(" %0d", cycle)};
      check(packet_state[drops[k]] == PACKET_DROPPED,
            $sformatf("buffer: packet %0d for disabled tx%0d was not dropped at rx%0d", drops[k], disabled,
                      inputs[k]));
      check(pages_held[inputs[k]] == held_pages[k] + 1,
            $sformatf("buffer: rx%0d holds %0d pages with the head, expected %0d", inputs[k], pages_held[inputs[k]],
                      held_pages[k] + 1));
      check(cycle >= 1 && cycle <= allowed,
            $sformatf("buffer: rx%0d took the priority-%0d head behind a dropped %0d-beat packet in its cycle %0d with %0d free pages, by cycle %0d expected",
                      inputs[k], head_priorities[k], drop_lengths[k], cycle, 16 - held_pages[k], allowed));
    end
    note($sformatf("buffer: heads behind dropped packets at rx%0d to rx%0d taken in cycles%s", inputs[0],
                   inputs[inputs.size() - 1], cycles));
    wait_cycles(20);
    set_pages_exact(inputs, 1'b0);
    release_outputs(holders);
    drain(3000, "buffer drop then head");
    configure_port(disabled, 1'b1, WIDTH_X4, 2000);

    // Count each dropped packet once
    read_counters(inputs, REG_RX_DROPS, drops_after);
    /*verilator unroll_disable*/
    foreach (inputs[k]) begin
      check(drops_after[inputs[k]] - drops_before[inputs[k]] == 1,
            $sformatf("buffer: RX_DROPS of port %0d rose by %0d for 1 packet dropped at ingress", inputs[k],
                      drops_after[inputs[k]] - drops_before[inputs[k]]));
    end
  endtask

  // Fill the buffers of each half of the ports in turn against the other half
  task automatic buffer_probes();
    int low_half [$];
    int high_half [$];
    low_half = '{0, 1, 2, 3, 4, 5, 6, 7};
    high_half = '{8, 9, 10, 11, 12, 13, 14, 15};
    link_quiet();
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      int inputs [$];
      int outputs [$];
      inputs = (round == 0) ? low_half : high_half;
      outputs = (round == 0) ? high_half : low_half;
      probe_discards(inputs, outputs, round == 1);
      probe_maximum(inputs, outputs);
      probe_fill(inputs, outputs);
      probe_age(inputs, outputs);
      probe_reuse(inputs, outputs);
      probe_top_four(inputs, outputs);
      probe_drop_then_head(inputs, outputs);
      note($sformatf("limits: buffer probes of rx%0d to rx%0d done", inputs[0], inputs[7]));
    end
  endtask
