// Packet reader and crossbar source

module xbar_q_reader (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,
  input  logic              al_grant,
  input  logic [3:0]        al_grant_port,
  input  logic              xb_in_stop,
  input  logic [15:0]       contended,
  input  logic [15:0]       eligible,
  input  logic [15:0]       discard,
  input  logic [15:0][15:0] ahead,
  input  logic [15:0][3:0]  dest,
  input  logic [15:0][3:0]  first_page,
  input  logic [15:0][6:0]  beats,
  input  logic [15:0]       complete,
  input  logic [15:0][3:0]  next_page,
  input  logic              write_valid,
  input  logic [3:0]        write_index,
  input  logic [6:0]        write_beats,
  input  logic              write_complete,
  input  logic              first_valid,
  input  logic [3:0]        first_dest,
  input  logic [3:0]        first_index,
  input  logic [3:0]        first_start_page,
  input  logic              second_valid,
  input  logic [3:0]        second_dest,
  input  logic [3:0]        second_index,
  input  logic [3:0]        second_start_page,
  output logic              read_enable,
  output logic [7:0]        read_addr,
  output logic              xb_in_valid,
  output logic              xb_in_last,
  output logic              al_release,
  output logic              release_valid,
  output logic [3:0]        release_index,
  output logic              page_release_valid,
  output logic [3:0]        page_release,
  output logic [15:0]       service,
  output logic [15:0]       start,
  output logic              holding,
  output logic              grant_seen,
  output logic [3:0]        grant_port,
  output logic              discard_event,
  output logic              idle
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SEND = 2'd1;
  localparam logic [1:0] MODE_DISCARD = 2'd2;

  logic [1:0]  mode_q;
  logic        grant_pending_q;
  logic        stop_q;
  logic [3:0]  current_q;
  logic [3:0]  output_q;
  logic [6:0]  index_q;
  logic [3:0]  page_q;
  logic        issued_q;
  logic        unchecked_q;

  logic [15:0] match;
  logic [15:0] winner;
  logic        found;
  logic [3:0]  winner_index;
  logic [3:0]  winner_page;
  logic [15:0] discard_pick;
  logic [3:0]  discard_index;
  logic [3:0]  discard_page;
  logic [6:0]  current_beats;
  logic        current_complete;
  logic [6:0]  start_beats;
  logic        start_complete;
  logic        start_any;
  logic        write_start;
  logic        write_current;
  logic [3:0]  linked_page;
  logic        sending;
  logic        waiting;
  logic        discarding;
  logic        recall;
  logic        read_valid;
  logic        last_now;
  logic        skip_first;
  logic        chain_first;
  logic        chain_second;
  logic        chain_ok;
  logic [3:0]  chain_index;
  logic [3:0]  chain_page;
  logic        chaining;
  logic        finishing;
  logic        grant_start;
  logic        grant_go;
  logic        grant_none;
  logic        discard_start;
  logic        discard_done;
  logic        start_now;
  logic [3:0]  start_page;
  logic        crossing;
  logic [3:0]  continue_page;
  logic        available;
  logic        issue_start;
  logic        issue_continue;
  logic [7:0]  discard_reach;

  // Capture the grant and the stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_seen <= 1'b0;
      grant_port <= 4'd0;
      stop_q <= 1'b0;
    end else begin
      grant_seen <= al_grant;
      stop_q <= xb_in_stop;
      if (al_grant) begin
        grant_port <= al_grant_port;
      end
    end
  end

  assign sending = mode_q == MODE_SEND;
  assign waiting = mode_q == MODE_IDLE;
  assign discarding = mode_q == MODE_DISCARD;

  // Find the descriptor for a granted output
  // The oldest eligible descriptor of the highest priority for that output is the
  // one that no other matching descriptor goes ahead of.
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      match[d] = eligible[d] & (dest[d] == grant_port);
    end
    for (int d = 0; d < 16; d++) begin
      winner[d] = match[d] & ~|(match & ahead[d]);
    end
  end

  assign found = |match;

  always_comb begin
    winner_index = 4'd0;
    winner_page = 4'd0;
    for (int d = 0; d < 16; d++) begin
      winner_index = winner_index | ({4{winner[d]}} & 4'(d));
      winner_page = winner_page | ({4{winner[d]}} & first_page[d]);
    end
  end

  // Pick the lowest descriptor to discard
  always_comb begin
    discard_pick = discard & ~(discard - 16'd1);
    discard_index = 4'd0;
    discard_page = 4'd0;
    for (int d = 0; d < 16; d++) begin
      discard_index = discard_index | ({4{discard_pick[d]}} & 4'(d));
      discard_page = discard_page | ({4{discard_pick[d]}} & first_page[d]);
    end
  end

  assign linked_page = next_page[page_q];

  // Withdraw the first word of a new connection when its stop arrives set
  // In the grant cycle the stop flop still holds the idle value, so that read goes out
  // unchecked. Each new connection to a stalled output would otherwise add one word to
  // its egress FIFO, and single-beat packets overflow it.
  assign recall = unchecked_q & stop_q;
  assign read_valid = issued_q & ~recall;

  // Detect the end of a packet in the cycle after its last read
  // A word that was read is already written, so a complete flag and length seen now
  // are final whenever that word was the last one.
  assign last_now = sending & read_valid & current_complete & (current_beats == index_q);

  // Take the runner-up while the first choice still names the packet in flight
  // The first choice trails the table by two registers, so at the end of a one-beat
  // packet it still names that packet, and the runner-up is the next first choice.
  assign skip_first = first_index == current_q;
  assign chain_index = skip_first ? second_index : first_index;
  assign chain_page = skip_first ? second_start_page : first_start_page;

  // Chain the next packet when it is the first choice for the same, uncontended output
  assign chain_first = first_valid & (first_dest == output_q) & eligible[first_index];
  assign chain_second = second_valid & (second_dest == output_q) & eligible[second_index];
  assign chain_ok = ~contended[output_q] & (skip_first ? chain_second : chain_first);
  assign finishing = last_now;
  assign chaining = finishing & chain_ok;

  // Start on a grant once no discard is running
  assign grant_start = waiting & grant_pending_q;
  assign grant_go = grant_start & found;
  assign grant_none = grant_start & ~found;
  assign discard_start = waiting & ~grant_pending_q & (|discard);

  // Discard one page per cycle
  assign discard_reach = {1'b0, index_q} + 8'd16;
  assign discard_done = discarding & (discard_reach >= {1'b0, current_beats});

  // Choose the read address
  assign start_now = grant_go | chaining;
  assign start_page = grant_go ? winner_page : chain_page;
  assign crossing = (index_q[3:0] == 4'd0) & (index_q != 7'd0);
  assign continue_page = crossing ? linked_page : page_q;
  assign available = index_q < current_beats;
  assign issue_start = start_now & ~stop_q;
  assign issue_continue = sending & ~last_now & ~stop_q & available;

  assign read_enable = issue_start | issue_continue;

  always_comb begin
    if (start_now) begin
      read_addr = {start_page, 4'd0};
    end else begin
      read_addr = {continue_page, index_q[3:0]};
    end
  end

  // Advance the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= MODE_IDLE;
      grant_pending_q <= 1'b0;
      current_q <= 4'd0;
      output_q <= 4'd0;
      index_q <= 7'd0;
      page_q <= 4'd0;
      issued_q <= 1'b0;
      unchecked_q <= 1'b0;
    end else if (init) begin
      mode_q <= MODE_IDLE;
      grant_pending_q <= 1'b0;
      index_q <= 7'd0;
      issued_q <= 1'b0;
      unchecked_q <= 1'b0;
    end else begin
      issued_q <= issue_start | issue_continue;
      unchecked_q <= grant_go & issue_start;
      grant_pending_q <= al_grant | (grant_pending_q & ~grant_start);
      if (grant_go) begin
        mode_q <= MODE_SEND;
        current_q <= winner_index;
        output_q <= grant_port;
      end else if (chaining) begin
        current_q <= chain_index;
      end else if (finishing) begin
        mode_q <= MODE_IDLE;
      end else if (discard_start) begin
        mode_q <= MODE_DISCARD;
        current_q <= discard_index;
      end else if (discard_done) begin
        mode_q <= MODE_IDLE;
      end
      if (start_now) begin
        page_q <= start_page;
        index_q <= issue_start ? 7'd1 : 7'd0;
      end else if (issue_continue) begin
        page_q <= continue_page;
        index_q <= index_q + 7'd1;
      end else if (recall) begin
        index_q <= 7'd0;
      end else if (discard_start) begin
        page_q <= discard_page;
        index_q <= 7'd0;
      end else if (discarding) begin
        page_q <= linked_page;
        index_q <= index_q + 7'd16;
      end
    end
  end

  // Free a page when the reader leaves it, and the descriptor with its last page
  assign page_release_valid = (issue_continue & crossing) | finishing | discarding;
  assign page_release = page_q;
  assign release_valid = finishing | discard_done;
  assign release_index = current_q;
  assign discard_event = discard_done;

  // Keep a copy of the current descriptor's length
  // The copy follows the writer, so the issue decision needs no lookup by descriptor.
  always_comb begin
    start_beats = 7'd0;
    start_complete = 1'b0;
    for (int d = 0; d < 16; d++) begin
      start_beats = start_beats | ({7{start[d]}} & beats[d]);
      start_complete = start_complete | (start[d] & complete[d]);
    end
  end

  assign start_any = |start;
  assign write_start = write_valid & start[write_index];
  assign write_current = write_valid & (write_index == current_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_beats <= 7'd0;
      current_complete <= 1'b0;
    end else if (start_any) begin
      current_beats <= write_start ? write_beats : start_beats;
      current_complete <= write_start ? write_complete : start_complete;
    end else if (write_current) begin
      current_beats <= write_beats;
      current_complete <= write_complete;
    end
  end

  // Drive the crossbar source and the release pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xb_in_valid <= 1'b0;
      xb_in_last <= 1'b0;
      al_release <= 1'b0;
    end else begin
      xb_in_valid <= read_valid;
      xb_in_last <= last_now;
      al_release <= (finishing & ~chain_ok) | grant_none;
    end
  end

  // Report the descriptor in service and the one starting
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      service[d] = ~waiting & (current_q == 4'(d));
    end
    if (grant_go) begin
      start = winner;
    end else if (chaining) begin
      start = 16'd1 << chain_index;
    end else if (discard_start) begin
      start = discard_pick;
    end else begin
      start = 16'd0;
    end
  end

  assign holding = sending | grant_pending_q;
  assign idle = waiting & ~grant_pending_q & ~issued_q & ~xb_in_valid;

endmodule
