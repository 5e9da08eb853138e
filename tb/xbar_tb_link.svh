// Link-layer models and scoreboard

  // Packet states
  localparam int PACKET_NEW = 0;
  localparam int PACKET_ACCEPTED = 1;
  localparam int PACKET_DELIVERED = 2;
  localparam int PACKET_DROPPED = 3;
  localparam int PACKET_LOST = 4;

  // Port states as the bench knows them
  localparam int PORT_INACTIVE = 0;
  localparam int PORT_ACTIVE = 1;
  localparam int PORT_CHANGING = 2;

  // Packet table
  int packet_count;
  int packet_input [MAX_PACKETS];
  int packet_dest [MAX_PACKETS];
  int packet_prio [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  bit packet_may_drop [MAX_PACKETS];
  bit packet_special [MAX_PACKETS];
  bit packet_holds [MAX_PACKETS];
  logic [31:0] packet_special_word [MAX_PACKETS];
  int packet_accept_edge [MAX_PACKETS];
  int packet_complete_edge [MAX_PACKETS];
  int packet_tx_head_edge [MAX_PACKETS];
  int packet_tx_last_edge [MAX_PACKETS];
  int open_packets;
  int open_may_drop;
  int delivered_packets;

  // Upper bound of buffer use per input, for the admission rule
  int pages_held [PORTS];
  int packets_held [PORTS];
  int rx_head_cycles [PORTS];
  int admission_checks;

  // Set while nothing of an input can be read, so that its page count is exact
  bit pages_exact [PORTS];

  // Expected order per input, output and priority
  int order_queue [ORDER_QUEUES][$];

  // Configuration as the bench knows it
  int port_state [PORTS];
  logic [1:0] port_width [PORTS];
  bit width_known [PORTS];
  bit bist_running_known;
  bit bist_requested;
  int edges_since_reset;

  // Expected counters
  int expect_rx_packets [PORTS];
  int expect_tx_packets [PORTS];
  int expect_errors [PORTS];
  int expect_head_drops [PORTS];
  int dropped_from [PORTS];
  int dropped_to [PORTS];

  // Ingress driver state and knobs
  int rx_queue [PORTS][$];
  int rx_packet [PORTS];
  int rx_beat [PORTS];
  int rx_wait [PORTS];
  bit rx_head_shown [PORTS];
  int rx_last_fire_edge [PORTS];
  int rx_gap_max [PORTS];
  int rx_pause_permille [PORTS];
  int rx_pause_max [PORTS];
  int rx_withdraw_permille [PORTS];
  bit rx_withdraw_now [PORTS];
  int rx_break_beat [PORTS];
  int rx_break_cycles [PORTS];
  bit rx_break_done [PORTS];
  bit rx_hold [PORTS];
  bit sideband_noise;
  int sideband_noise_prio;
  bit rx_noise_in_reset;
  int rx_heads_accepted [PORTS];

  // Egress monitor state and knobs
  int tx_packet [PORTS];
  int tx_beat [PORTS];
  bit tx_in_packet [PORTS];
  int tx_last_fire_edge [PORTS];
  bit tx_pending [PORTS];
  logic [31:0] tx_pending_data [PORTS];
  logic tx_pending_last [PORTS];
  int tx_stall_permille [PORTS];
  bit tx_hold [PORTS];
  int tx_beats_total [PORTS];
  int tx_heads_total [PORTS];
  int tx_valid_gap_cycles [PORTS];
  int tx_start_log [PORTS][$];
  int window_start_edge;
  int window_end_edge;
  int window_beats;
  bit score_data;

  // Check enables
  bit verbose;
  bit link_checks_on;
  bit link_in_reset;
  bit link_noise;
  bit rst_low_at_edge;
  bit pacing_checks_on;

  function automatic int pacing_gap(input logic [1:0] width);
    case (width)
      WIDTH_X1: return 3;
      WIDTH_X2: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int delivered_length(input int id);
    return (packet_length[id] > MAX_BEATS) ? MAX_BEATS : packet_length[id];
  endfunction

  function automatic int order_index(input int source, input int dest, input int prio);
    return (source * PORTS + dest) * 4 + prio;
  endfunction

  // Mix packet number and beat into a data word
  function automatic logic [31:0] mix_word(input int id, input int beat);
    logic [31:0] x;
    x = 32'(id) * 32'h9E37_79B1 + 32'(beat) * 32'h85EB_CA77 + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  // Head word: priority, destination, source, packet number and a check byte
  function automatic logic [31:0] packet_word(input int id, input int beat);
    logic [31:0] check_bits;
    if (beat == 0) begin
      check_bits = mix_word(id, 1000);
      return {2'(packet_prio[id]), 4'(packet_dest[id]), 4'(packet_input[id]), 14'(id), check_bits[7:0]};
    end
    if (beat == 1 && packet_special[id]) begin
      return packet_special_word[id];
    end
    return mix_word(id, beat);
  endfunction

  function automatic int decode_head(input logic [31:0] word);
    int id;
    id = int'(word[21:8]);
    if (id >= packet_count) begin
      return -1;
    end
    if (packet_word(id, 0) != word) begin
      return -1;
    end
    return id;
  endfunction

  // Create a packet and queue it at its input
  function automatic int new_packet(input int source, input int dest, input int prio, input int length);
    int id;
    id = packet_count;
    if (id >= MAX_PACKETS) begin
      fail("packet table full");
      return 0;
    end
    packet_count++;
    packet_input[id] = source;
    packet_dest[id] = dest;
    packet_prio[id] = prio;
    packet_length[id] = length;
    packet_state[id] = PACKET_NEW;
    packet_may_drop[id] = 1'b0;
    packet_special[id] = 1'b0;
    packet_holds[id] = 1'b0;
    packet_special_word[id] = '0;
    packet_accept_edge[id] = -1;
    packet_complete_edge[id] = -1;
    packet_tx_head_edge[id] = -1;
    packet_tx_last_edge[id] = -1;
    rx_queue[source].push_back(id);
    return id;
  endfunction

  function automatic void mark_may_drop(input int id);
    if (packet_state[id] == PACKET_ACCEPTED && !packet_may_drop[id]) begin
      open_may_drop++;
    end
    packet_may_drop[id] = 1'b1;
  endfunction

  function automatic void close_packet(input int id, input int state);
    if (packet_holds[id]) begin
      pages_held[packet_input[id]] -= (delivered_length(id) + 15) / 16;
      packets_held[packet_input[id]]--;
      packet_holds[id] = 1'b0;
    end
    if (packet_state[id] == PACKET_ACCEPTED) begin
      open_packets--;
      if (packet_may_drop[id]) begin
        open_may_drop--;
      end
    end
    packet_state[id] = state;
  endfunction

  // Mark what may vanish when an output is being disabled
  function automatic void output_disabling(input int port);
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == PACKET_ACCEPTED && packet_dest[id] == port) begin
        mark_may_drop(id);
      end
    end
    port_state[port] = PORT_CHANGING;
  endfunction

  // Record an accepted head
  function automatic void accept_head(input int port, input int id, input int now);
    int dest;
    dest = packet_dest[id];
    if (packet_state[id] != PACKET_NEW) begin
      fail($sformatf("rx%0d: packet %0d accepted twice", port, id));
    end
    if (port_state[port] == PORT_INACTIVE) begin
      fail($sformatf("rx%0d: head of packet %0d accepted while the port is disabled", port, id));
    end
    if (bist_running_known) begin
      fail($sformatf("rx%0d: head of packet %0d accepted while BIST runs", port, id));
    end
    packet_state[id] = PACKET_ACCEPTED;
    packet_accept_edge[id] = now;
    if (verbose) begin
      note($sformatf("rx%0d: head of packet %0d for tx%0d, priority %0d, %0d beats", port, id, dest, packet_prio[id],
                     packet_length[id]));
    end
    open_packets++;
    rx_heads_accepted[port]++;
    expect_rx_packets[port]++;
    if (packet_length[id] > MAX_BEATS) begin
      expect_errors[port]++;
    end
    case (port_state[dest])
      PORT_INACTIVE: begin
        close_packet(id, PACKET_DROPPED);
        expect_head_drops[port]++;
      end
      PORT_CHANGING: begin
        mark_may_drop(id);
        order_queue[order_index(port, dest, packet_prio[id])].push_back(id);
      end
      default: begin
        order_queue[order_index(port, dest, packet_prio[id])].push_back(id);
      end
    endcase
    if (packet_state[id] == PACKET_ACCEPTED) begin
      packet_holds[id] = 1'b1;
      pages_held[port] += (delivered_length(id) + 15) / 16;
      packets_held[port]++;
    end
  endfunction

  // Conditions under which the admission rule leaves no choice
  function automatic bit admission_sure(input int port, input int prio, input int cycles, input int now);
    if (port_state[port] != PORT_ACTIVE || !width_known[port] || bist_requested || edges_since_reset < 9) begin
      return 1'b0;
    end
    if (now - rx_last_fire_edge[port] <= pacing_gap(port_width[port]) || packets_held[port] >= 16) begin
      return 1'b0;
    end
    if (prio == 0) begin
      return pages_held[port] <= 6;
    end
    return pages_held[port] <= 11 && cycles >= 2;
  endfunction

  // With the page count exact, a head needs 10 free pages, or 5 and its second cycle on the pins
  function automatic void check_exact_admission(input int port, input int id, input int cycles);
    int free_pages;
    free_pages = 16 - pages_held[port];
    if (packet_prio[id] == 0 && free_pages < 10) begin
      fail($sformatf("rx%0d: priority-0 head of packet %0d accepted with %0d free pages", port, id, free_pages));
    end
    if (packet_prio[id] != 0 && free_pages < 5) begin
      fail($sformatf("rx%0d: head of packet %0d accepted with %0d free pages", port, id, free_pages));
    end
    if (packet_prio[id] != 0 && free_pages < 10 && cycles < 2) begin
      fail($sformatf("rx%0d: priority-%0d head of packet %0d accepted in its first cycle with %0d free pages", port,
                     packet_prio[id], id, free_pages));
    end
  endfunction

  // Drive one ingress port for the coming edge
  task automatic rx_step(input int port, input int now);
    int id;
    int position;
    bit pause;
    bit valid;
    logic [31:0] noise;

    // Check pacing of rx_ready
    if (pacing_checks_on && link_checks_on && width_known[port] && rx_ready[port]) begin
      if (now - rx_last_fire_edge[port] <= pacing_gap(port_width[port])) begin
        fail($sformatf("rx%0d: rx_ready high %0d cycles after a beat at width code %0d",
                       port, now - rx_last_fire_edge[port], port_width[port]));
      end
    end

    // Check rx_ready inside a packet, where only pacing may hold it low
    if (link_checks_on && width_known[port] && rx_packet[port] >= 0 && rx_beat[port] > 0 && !rx_ready[port] &&
        now - rx_last_fire_edge[port] > pacing_gap(port_width[port])) begin
      fail($sformatf("rx%0d: rx_ready low inside packet %0d after beat %0d", port, rx_packet[port], rx_beat[port]));
    end

    // Choose what to present
    pause = 1'b0;
    id = rx_packet[port];
    if (id < 0) begin
      if (rx_wait[port] > 0) begin
        rx_wait[port]--;
      end else if (!rx_hold[port] && rx_queue[port].size() > 0) begin
        id = rx_queue[port].pop_front();
        rx_packet[port] = id;
        rx_beat[port] = 0;
        rx_head_shown[port] = 1'b0;
        rx_break_done[port] = 1'b0;
      end
    end else if (rx_beat[port] == 0) begin
      if (rx_head_shown[port] && rx_withdraw_now[port]) begin
        position = (rx_queue[port].size() > 0) ? 1 : 0;
        rx_queue[port].insert(position, id);
        rx_packet[port] = -1;
        rx_withdraw_now[port] = 1'b0;
        id = -1;
      end else if (rx_head_shown[port] && random_chance(rx_withdraw_permille[port])) begin
        position = (rx_queue[port].size() > 0 && random_chance(500)) ? 1 : 0;
        rx_queue[port].insert(position, id);
        rx_packet[port] = -1;
        id = -1;
      end
    end else begin
      if (rx_wait[port] > 0) begin
        rx_wait[port]--;
        pause = 1'b1;
      end else if (rx_beat[port] == rx_break_beat[port] && !rx_break_done[port]) begin
        rx_break_done[port] = 1'b1;
        rx_wait[port] = rx_break_cycles[port] - 1;
        pause = 1'b1;
      end else if (random_chance(rx_pause_permille[port])) begin
        rx_wait[port] = random_below(rx_pause_max[port]);
        pause = 1'b1;
      end
    end
    valid = (id >= 0) && !pause;

    // A head must get in once the buffer surely has room
    if (valid && rx_beat[port] == 0) begin
      rx_head_cycles[port] = rx_head_shown[port] ? rx_head_cycles[port] + 1 : 1;
      if (link_checks_on && admission_sure(port, packet_prio[id], rx_head_cycles[port], now)) begin
        admission_checks++;
      end
      if (link_checks_on && !rx_ready[port] && admission_sure(port, packet_prio[id], rx_head_cycles[port], now)) begin
        fail($sformatf("rx%0d: head of packet %0d (priority %0d) refused in its cycle %0d with at most %0d pages and %0d packets held",
                       port, id, packet_prio[id], rx_head_cycles[port], pages_held[port], packets_held[port]));
      end
    end

    // Drive the beat and its sideband
    noise = random_word();
    if (valid) begin
      rx_valid[port] = 1'b1;
      rx_data[32*port +: 32] = packet_word(id, rx_beat[port]);
      rx_last[port] = (rx_beat[port] == packet_length[id] - 1);
      if (rx_beat[port] == 0 || !sideband_noise) begin
        rx_dest[4*port +: 4] = 4'(packet_dest[id]);
        rx_prio[2*port +: 2] = 2'(packet_prio[id]);
      end else begin
        rx_dest[4*port +: 4] = noise[3:0];
        rx_prio[2*port +: 2] = (sideband_noise_prio >= 0) ? 2'(sideband_noise_prio) : noise[5:4];
      end
    end else begin
      rx_valid[port] = 1'b0;
      rx_data[32*port +: 32] = mix_word(int'(noise[15:0]), 7);
      rx_last[port] = noise[8];
      rx_dest[4*port +: 4] = noise[3:0];
      rx_prio[2*port +: 2] = noise[5:4];
    end

    // Account for a transfer at the coming edge
    if (valid && rx_ready[port] && rst_n) begin
      if (rx_beat[port] == 0) begin
        if (link_checks_on && pages_exact[port]) begin
          check_exact_admission(port, id, rx_head_cycles[port]);
        end
        accept_head(port, id, now);
      end
      rx_last_fire_edge[port] = now;
      rx_beat[port]++;
      if (rx_beat[port] == MAX_BEATS || rx_beat[port] == packet_length[id]) begin
        packet_complete_edge[id] = now;
      end
      if (rx_beat[port] == packet_length[id]) begin
        rx_packet[port] = -1;
        rx_wait[port] = random_below(rx_gap_max[port] + 1);
      end
    end
    rx_head_shown[port] = valid && (rx_beat[port] == 0);
  endtask

  // Check a head against the expected order
  function automatic void check_order(input int port, input int id);
    int index;
    int position;
    index = order_index(packet_input[id], port, packet_prio[id]);
    position = -1;
    for (int k = 0; k < order_queue[index].size(); k++) begin
      if (order_queue[index][k] == id) begin
        position = k;
        break;
      end
    end
    if (position < 0) begin
      fail($sformatf("tx%0d: packet %0d from rx%0d is not expected here", port, id, packet_input[id]));
      return;
    end
    for (int k = 0; k < position; k++) begin
      int older;
      older = order_queue[index][0];
      // Packets already written off as lost were reported when that happened
      if (packet_may_drop[older] && packet_state[older] == PACKET_ACCEPTED) begin
        dropped_from[packet_input[older]]++;
        dropped_to[port]++;
        close_packet(older, PACKET_DROPPED);
      end else if (packet_state[older] != PACKET_LOST) begin
        fail($sformatf("tx%0d: packet %0d overtook packet %0d (rx%0d, priority %0d)",
                       port, id, older, packet_input[id], packet_prio[id]));
      end
      void'(order_queue[index].pop_front());
    end
    void'(order_queue[index].pop_front());
  endfunction

  // Take one beat from an egress port
  function automatic void tx_take(input int port, input logic [31:0] data, input logic last, input int now);
    int id;
    if (!tx_in_packet[port]) begin
      id = decode_head(data);
      tx_heads_total[port]++;
      if (id < 0) begin
        fail($sformatf("tx%0d: head word %08h belongs to no packet", port, data));
        id = -2;
      end else if (packet_state[id] != PACKET_ACCEPTED) begin
        fail($sformatf("tx%0d: packet %0d delivered in state %0d (0 new, 2 delivered, 3 dropped, 4 lost)",
                       port, id, packet_state[id]));
        id = -2;
      end else if (packet_dest[id] != port) begin
        fail($sformatf("tx%0d: packet %0d was sent to port %0d", port, id, packet_dest[id]));
        id = -2;
      end else begin
        check_order(port, id);
        if (width_known[port] && width_known[packet_input[id]] && port_width[packet_input[id]] < port_width[port] &&
            !(packet_complete_edge[id] >= 0 && packet_complete_edge[id] < now)) begin
          fail($sformatf("tx%0d: packet %0d from the narrower rx%0d began before its last beat was received", port,
                         id, packet_input[id]));
        end
        packet_tx_head_edge[id] = now;
        if (verbose) begin
          note($sformatf("tx%0d: head of packet %0d from rx%0d", port, id, packet_input[id]));
        end
        tx_start_log[port].push_back(id);
      end
      tx_packet[port] = id;
      tx_beat[port] = 0;
      tx_in_packet[port] = 1'b1;
    end

    // Compare the beat
    id = tx_packet[port];
    if (id >= 0) begin
      if (tx_beat[port] >= delivered_length(id)) begin
        fail($sformatf("tx%0d: packet %0d runs past its %0d beats", port, id, delivered_length(id)));
        tx_packet[port] = -2;
      end else if (score_data && data != packet_word(id, tx_beat[port])) begin
        fail($sformatf("tx%0d: packet %0d beat %0d is %08h, expected %08h",
                       port, id, tx_beat[port], data, packet_word(id, tx_beat[port])));
        tx_packet[port] = -2;
      end else if (last != (tx_beat[port] == delivered_length(id) - 1)) begin
        fail($sformatf("tx%0d: packet %0d beat %0d of %0d has tx_last %0b",
                       port, id, tx_beat[port], delivered_length(id), last));
        tx_packet[port] = -2;
      end
    end
    tx_beat[port]++;
    tx_beats_total[port]++;
    if (now >= window_start_edge && now < window_end_edge) begin
      window_beats++;
    end

    // Close the packet at its last beat
    if (last) begin
      expect_tx_packets[port]++;
      if (tx_packet[port] >= 0) begin
        packet_tx_last_edge[id] = now;
        delivered_packets++;
        close_packet(id, PACKET_DELIVERED);
      end
      tx_in_packet[port] = 1'b0;
    end
  endfunction

  // Observe one egress port and drive its tx_ready for the coming edge
  task automatic tx_step(input int port, input int now);
    logic valid;
    logic [31:0] data;
    logic last;
    bit ready;
    valid = tx_valid[port];
    data = tx_data[32*port +: 32];
    last = tx_last[port];

    // Check a stalled beat is held
    if (link_checks_on && tx_pending[port]) begin
      if (!valid || data != tx_pending_data[port] || last != tx_pending_last[port]) begin
        fail($sformatf("tx%0d: a stalled beat was changed or withdrawn", port));
      end
    end

    // Check pacing of tx_valid
    if (pacing_checks_on && link_checks_on && valid && width_known[port]) begin
      if (now - tx_last_fire_edge[port] <= pacing_gap(port_width[port])) begin
        fail($sformatf("tx%0d: tx_valid %0d cycles after a beat at width code %0d",
                       port, now - tx_last_fire_edge[port], port_width[port]));
      end
    end

    // Count gaps inside packets
    if (link_checks_on && tx_in_packet[port] && !valid && now - tx_last_fire_edge[port] > pacing_gap(port_width[port])) begin
      tx_valid_gap_cycles[port]++;
    end

    ready = !tx_hold[port] && !random_chance(tx_stall_permille[port]);
    tx_ready[port] = ready;
    if (link_checks_on && valid && ready && rst_n) begin
      tx_take(port, data, last, now);
      tx_last_fire_edge[port] = now;
    end
    tx_pending[port] = valid && !ready;
    tx_pending_data[port] = data;
    tx_pending_last[port] = last;
  endtask

  // Forget everything in flight when rst_n is asserted
  function automatic void link_reset();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_packet[port] >= 0) begin
        if (rx_beat[port] == 0) begin
          rx_queue[port].push_front(rx_packet[port]);
        end else if (packet_state[rx_packet[port]] == PACKET_ACCEPTED) begin
          close_packet(rx_packet[port], PACKET_LOST);
        end else begin
          packet_state[rx_packet[port]] = PACKET_LOST;
        end
      end
      rx_packet[port] = -1;
      rx_beat[port] = 0;
      rx_wait[port] = 0;
      rx_head_shown[port] = 1'b0;
      rx_last_fire_edge[port] = -100;
      tx_in_packet[port] = 1'b0;
      tx_pending[port] = 1'b0;
      tx_last_fire_edge[port] = -100;
      pages_exact[port] = 1'b0;
      port_state[port] = PORT_ACTIVE;
      port_width[port] = WIDTH_X4;
      width_known[port] = 1'b1;
      expect_rx_packets[port] = 0;
      expect_tx_packets[port] = 0;
      expect_errors[port] = 0;
      expect_head_drops[port] = 0;
      dropped_from[port] = 0;
      dropped_to[port] = 0;
    end
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == PACKET_ACCEPTED) begin
        close_packet(id, PACKET_LOST);
      end
    end
    for (int index = 0; index < ORDER_QUEUES; index++) begin
      order_queue[index].delete();
    end
    bist_running_known = 1'b0;
    bist_requested = 1'b0;
  endfunction

  // Step every port at the falling edge, half a cycle before the edge it drives
  task automatic link_step();
    int now;
    now = edge_count + 1;
    if (!rst_n || link_noise) begin
      if (!link_in_reset) begin
        link_reset();
      end
      link_in_reset = 1'b1;
      if (rst_low_at_edge && !rst_n) begin
        link_checks_on = 1'b1;
        for (int port = 0; port < PORTS; port++) begin
          if (rx_ready[port] !== 1'b0) begin
            fail($sformatf("rx%0d: rx_ready not low during rst_n", port));
          end
          if (tx_valid[port] !== 1'b0) begin
            fail($sformatf("tx%0d: tx_valid not low during rst_n", port));
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        logic [31:0] noise;
        noise = random_word();
        rx_valid[port] = (rx_noise_in_reset || link_noise) ? noise[0] : 1'b0;
        rx_data[32*port +: 32] = random_word();
        rx_last[port] = noise[1];
        rx_dest[4*port +: 4] = noise[7:4];
        rx_prio[2*port +: 2] = noise[9:8];
        tx_ready[port] = noise[2];
      end
      return;
    end
    link_in_reset = 1'b0;

    // rx_ready stays low one edge more after rst_n, and is up by the eighth edge
    if (link_checks_on && (edges_since_reset == 1 || edges_since_reset == 8)) begin
      for (int port = 0; port < PORTS; port++) begin
        if (rx_ready[port] != (edges_since_reset == 8)) begin
          fail($sformatf("rx%0d: rx_ready %0b after edge %0d following rst_n", port, rx_ready[port],
                         edges_since_reset));
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      rx_step(port, now);
      tx_step(port, now);
    end
  endtask

  always @(posedge clk) begin
    rst_low_at_edge <= !rst_n;
    edges_since_reset <= rst_n ? edges_since_reset + 1 : 0;
  end

  always @(negedge clk) begin
    link_step();
  end

  // Start from a quiet link
  function automatic void link_init();
    packet_count = 0;
    open_packets = 0;
    open_may_drop = 0;
    delivered_packets = 0;
    window_start_edge = 0;
    window_end_edge = 0;
    window_beats = 0;
    sideband_noise = 1'b1;
    sideband_noise_prio = -1;
    rx_noise_in_reset = 1'b0;
    score_data = 1'b1;
    verbose = $test$plusargs("verbose");
    link_checks_on = 1'b0;
    link_in_reset = 1'b0;
    link_noise = 1'b0;
    rst_low_at_edge = 1'b0;
    pacing_checks_on = 1'b1;
    bist_running_known = 1'b0;
    bist_requested = 1'b0;
    edges_since_reset = 0;
    admission_checks = 0;
    rx_valid = '0;
    rx_data = '0;
    rx_last = '0;
    rx_dest = '0;
    rx_prio = '0;
    tx_ready = '0;
    for (int port = 0; port < PORTS; port++) begin
      rx_queue[port].delete();
      rx_packet[port] = -1;
      rx_beat[port] = 0;
      rx_wait[port] = 0;
      rx_head_shown[port] = 1'b0;
      rx_last_fire_edge[port] = -100;
      rx_gap_max[port] = 0;
      rx_pause_permille[port] = 0;
      rx_pause_max[port] = 1;
      rx_withdraw_permille[port] = 0;
      rx_withdraw_now[port] = 1'b0;
      rx_break_beat[port] = -1;
      rx_break_cycles[port] = 0;
      rx_break_done[port] = 1'b0;
      rx_hold[port] = 1'b0;
      rx_heads_accepted[port] = 0;
      rx_head_cycles[port] = 0;
      pages_held[port] = 0;
      packets_held[port] = 0;
      pages_exact[port] = 1'b0;
      tx_packet[port] = -1;
      tx_beat[port] = 0;
      tx_in_packet[port] = 1'b0;
      tx_last_fire_edge[port] = -100;
      tx_pending[port] = 1'b0;
      tx_pending_data[port] = '0;
      tx_pending_last[port] = 1'b0;
      tx_stall_permille[port] = 0;
      tx_hold[port] = 1'b0;
      tx_beats_total[port] = 0;
      tx_heads_total[port] = 0;
      tx_valid_gap_cycles[port] = 0;
      tx_start_log[port].delete();
      port_state[port] = PORT_ACTIVE;
      port_width[port] = WIDTH_X4;
      width_known[port] = 1'b1;
      expect_rx_packets[port] = 0;
      expect_tx_packets[port] = 0;
      expect_errors[port] = 0;
      expect_head_drops[port] = 0;
      dropped_from[port] = 0;
      dropped_to[port] = 0;
    end
  endfunction

  // Idle knobs on every port
  function automatic void link_quiet();
    for (int port = 0; port < PORTS; port++) begin
      rx_gap_max[port] = 0;
      rx_pause_permille[port] = 0;
      rx_pause_max[port] = 1;
      rx_withdraw_permille[port] = 0;
      rx_break_beat[port] = -1;
      rx_hold[port] = 1'b0;
      tx_stall_permille[port] = 0;
      tx_hold[port] = 1'b0;
    end
  endfunction

  function automatic bit rx_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (rx_packet[port] >= 0 || (rx_queue[port].size() > 0 && !rx_hold[port])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit tx_idle();
    for (int port = 0; port < PORTS; port++) begin
      if (tx_in_packet[port] || tx_valid[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Wait until every packet that must arrive has arrived
  task automatic drain(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(rx_idle() && open_packets == open_may_drop && tx_idle()) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d packets open, rx idle %0b, tx idle %0b)",
                     what, limit, open_packets - open_may_drop, rx_idle(), tx_idle()));
      // Report the oldest and write the rest off, so that later phases are judged on their own
      for (int id = 0; id < packet_count; id++) begin
        if (packet_state[id] == PACKET_ACCEPTED && !packet_may_drop[id]) begin
          if (waited >= 0) begin
            note($sformatf("open: packet %0d rx%0d to tx%0d priority %0d length %0d accepted at %0d",
                           id, packet_input[id], packet_dest[id], packet_prio[id], packet_length[id],
                           packet_accept_edge[id]));
            waited = -1;
          end
          close_packet(id, PACKET_LOST);
        end
      end
    end
  endtask

  // Close packets that were allowed to vanish
  function automatic void settle_drops();
    for (int id = 0; id < packet_count; id++) begin
      if (packet_state[id] == PACKET_ACCEPTED) begin
        if (packet_may_drop[id]) begin
          dropped_from[packet_input[id]]++;
          dropped_to[packet_dest[id]]++;
          close_packet(id, PACKET_DROPPED);
        end else begin
          fail($sformatf("packet %0d from rx%0d to tx%0d was accepted and never delivered",
                         id, packet_input[id], packet_dest[id]));
          close_packet(id, PACKET_LOST);
        end
      end
    end
    for (int index = 0; index < ORDER_QUEUES; index++) begin
      order_queue[index].delete();
    end
  endfunction

  // Bench-side sum of beats sent on all egress ports
  function automatic int tx_beats_sum();
    int sum;
    sum = 0;
    for (int port = 0; port < PORTS; port++) begin
      sum += tx_beats_total[port];
    end
    return sum;
  endfunction
