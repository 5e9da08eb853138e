// Switch port

module xbar_q_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             init,
  input  logic             hold,
  input  logic [15:0]      dest_active,
  input  logic [15:0][1:0] dest_width,
  input  logic [15:0]      contended,
  input  logic             rx_valid,
  output logic             rx_ready,
  input  logic [31:0]      rx_data,
  input  logic             rx_last,
  input  logic [3:0]       rx_dest,
  input  logic [1:0]       rx_prio,
  output logic             tx_valid,
  input  logic             tx_ready,
  output logic [31:0]      tx_data,
  output logic             tx_last,
  output logic [15:0]      al_req,
  output logic [3:0]       al_first,
  output logic             al_first_valid,
  output logic             al_urgent,
  output logic             al_release,
  input  logic             al_grant,
  input  logic [3:0]       al_grant_port,
  input  logic             al_out_busy,
  output logic             xb_in_valid,
  output logic             xb_in_last,
  output logic [31:0]      xb_in_data,
  input  logic             xb_in_stop,
  input  logic             xb_out_valid,
  input  logic             xb_out_last,
  input  logic [31:0]      xb_out_data,
  output logic             xb_out_stop,
  input  logic             cfg_access,
  input  logic             cfg_write,
  input  logic [2:0]       cfg_index,
  input  logic [15:0]      cfg_wdata,
  output logic [15:0]      cfg_read_data,
  output logic             port_active,
  output logic [1:0]       port_width,
  input  logic             bist_run,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic             bist_swap,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_expect,
  input  logic             bist_clear,
  input  logic             bist_enable,
  output logic             bist_fail,
  output logic [7:0]       bist_fail_addr,
  output logic             empty
);

  // Buffer and descriptors
  logic [4:0]        free_pages;
  logic [3:0]        alloc_page;
  logic [15:0][3:0]  next_page;
  logic              alloc;
  logic              link;
  logic [3:0]        link_from;
  logic              page_release_valid;
  logic [3:0]        page_release;
  logic [3:0]        free_index;
  logic              create;
  logic [3:0]        create_dest;
  logic [3:0]        writer_dest;
  logic [1:0]        create_priority;
  logic              desc_write;
  logic [3:0]        desc_index;
  logic [6:0]        desc_beats;
  logic              desc_complete;
  logic [15:0]       desc_valid;
  logic [15:0]       eligible;
  logic [15:0]       discard;
  logic [15:0][15:0] ahead;
  logic [15:0][3:0]  dest;
  logic [15:0][3:0]  first_page;
  logic [15:0][6:0]  beats;
  logic [15:0]       complete;

  // Reader and request
  logic              release_valid;
  logic [3:0]        release_index;
  logic [15:0]       service;
  logic [15:0]       start;
  logic              holding;
  logic              grant_seen;
  logic [3:0]        grant_port;
  logic              first_valid;
  logic [3:0]        first_dest;
  logic [3:0]        first_index;
  logic [3:0]        first_start_page;
  logic              second_valid;
  logic [3:0]        second_dest;
  logic [3:0]        second_index;
  logic [3:0]        second_start_page;
  logic              reader_idle;

  // SRAM
  logic              write_enable;
  logic [7:0]        write_addr;
  logic [31:0]       write_data;
  logic              read_enable;
  logic [7:0]        read_addr;
  logic [31:0]       bist_a_data;
  logic              sram_bist_enable;
  logic              sram_a_select;
  logic              sram_a_write;
  logic              sram_a_read;
  logic              sram_b_select;
  logic              sram_b_write;
  logic              sram_b_read;
  logic [7:0]        sram_bist_addr;
  logic [31:0]       sram_bist_data;

  // Status and events
  logic              rx_quiet;
  logic              egress_idle;
  logic              egress_empty;
  logic              idle_q;
  logic              rx_packet_event;
  logic              rx_drop_event;
  logic              discard_event;
  logic              error_event;
  logic              tx_packet_event;
  logic              tx_drop_event;
  logic              rx_packet_q;
  logic              tx_packet_q;
  logic [1:0]        rx_drops_q;
  logic              tx_drop_q;
  logic              error_q;

  xbar_q_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .hold(hold),
    .active(port_active),
    .port_width(port_width),
    .dest_active(dest_active),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_data(rx_data),
    .rx_last(rx_last),
    .rx_dest(rx_dest),
    .rx_prio(rx_prio),
    .free_pages(free_pages),
    .alloc_page(alloc_page),
    .free_index(free_index),
    .alloc(alloc),
    .link(link),
    .link_from(link_from),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .create(create),
    .create_dest(create_dest),
    .writer_dest(writer_dest),
    .create_priority(create_priority),
    .desc_write(desc_write),
    .desc_index(desc_index),
    .desc_beats(desc_beats),
    .desc_complete(desc_complete),
    .packet_event(rx_packet_event),
    .drop_event(rx_drop_event),
    .error_event(error_event),
    .quiet(rx_quiet)
  );

  xbar_q_page_table u_pages (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .alloc(alloc),
    .link(link),
    .link_from(link_from),
    .release_valid(page_release_valid),
    .release_page(page_release),
    .alloc_page(alloc_page),
    .free_count(free_pages),
    .next_page(next_page)
  );

  xbar_q_desc_table u_descriptors (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init(init),
    .port_width(port_width),
    .dest_active(dest_active),
    .dest_width(dest_width),
    .writer_dest(writer_dest),
    .create(create),
    .create_dest(create_dest),
    .create_priority(create_priority),
    .create_page(alloc_page),
    .write_valid(desc_write),
    .write_index(desc_index),
    .write_beats(desc_beats),
    .write_complete(desc_complete),
    .service(service),
    .start(start),
    .release_valid(release_valid),
    .release_index(release_index),
    .free_index(free_index),
    .valid(desc_valid),
    .eligible(eligible),
    .discard(discard),
    .ahead(ahead),
    .dest(dest),
    .first_page(first_page),
    .beats(beats),
    .complete(complete)
  );

  xbar_q_request u_request (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .eligible(eligible),
    .ahead(ahead),
    .dest(dest),
    .first_page(first_page),
    .holding(holding),
    .grant_seen(grant_seen),
    .grant_port(grant_port),
    .request(al_req),
    .first_valid(first_valid),
    .first_dest(first_dest),
    .first_index(first_index),
    .first_start_page(first_start_page),
    .second_valid(second_valid),
    .second_dest(second_dest),
    .second_index(second_index),
    .second_start_page(second_start_page),
    .urgent(al_urgent)
  );

  assign al_first = first_dest;
  assign al_first_valid = first_valid;

  xbar_q_reader u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .al_grant(al_grant),
    .al_grant_port(al_grant_port),
    .xb_in_stop(xb_in_stop),
    .contended(contended),
    .eligible(eligible),
    .discard(discard),
    .ahead(ahead),
    .dest(dest),
    .first_page(first_page),
    .beats(beats),
    .complete(complete),
    .next_page(next_page),
    .write_valid(desc_write),
    .write_index(desc_index),
    .write_beats(desc_beats),
    .write_complete(desc_complete),
    .first_valid(first_valid),
    .first_dest(first_dest),
    .first_index(first_index),
    .first_start_page(first_start_page),
    .second_valid(second_valid),
    .second_dest(second_dest),
    .second_index(second_index),
    .second_start_page(second_start_page),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .xb_in_valid(xb_in_valid),
    .xb_in_last(xb_in_last),
    .al_release(al_release),
    .release_valid(release_valid),
    .release_index(release_index),
    .page_release_valid(page_release_valid),
    .page_release(page_release),
    .service(service),
    .start(start),
    .holding(holding),
    .grant_seen(grant_seen),
    .grant_port(grant_port),
    .discard_event(discard_event),
    .idle(reader_idle)
  );

  xbar_sram u_sram (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(xb_in_data),
    .bist_enable(sram_bist_enable),
    .bist_a_select(sram_a_select),
    .bist_a_write(sram_a_write),
    .bist_a_read(sram_a_read),
    .bist_b_select(sram_b_select),
    .bist_b_write(sram_b_write),
    .bist_b_read(sram_b_read),
    .bist_addr(sram_bist_addr),
    .bist_data(sram_bist_data),
    .bist_a_data(bist_a_data)
  );

  xbar_q_bist_collar u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_run(bist_run),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_swap(bist_swap),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_enable(bist_enable),
    .sram_bist_enable(sram_bist_enable),
    .sram_a_select(sram_a_select),
    .sram_a_write(sram_a_write),
    .sram_a_read(sram_a_read),
    .sram_b_select(sram_b_select),
    .sram_b_write(sram_b_write),
    .sram_b_read(sram_b_read),
    .sram_addr(sram_bist_addr),
    .sram_data(sram_bist_data),
    .a_read_data(bist_a_data),
    .b_read_data(xb_in_data),
    .fail(bist_fail),
    .fail_addr(bist_fail_addr)
  );

  xbar_q_egress u_egress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .init(init),
    .active(port_active),
    .port_width(port_width),
    .xb_out_valid(xb_out_valid),
    .xb_out_last(xb_out_last),
    .xb_out_data(xb_out_data),
    .xb_out_stop(xb_out_stop),
    .al_out_busy(al_out_busy),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_last(tx_last),
    .packet_event(tx_packet_event),
    .drop_event(tx_drop_event),
    .idle(egress_idle),
    .empty(egress_empty)
  );

  // Hold width and re-enable until no packet is open on either side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= egress_idle & rx_quiet;
    end
  end

  // Register counter events
  // Counting one cycle late keeps event logic out of the counters' adders, and a write
  // still sees every event added once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_packet_q <= 1'b0;
      tx_packet_q <= 1'b0;
      rx_drops_q <= 2'd0;
      tx_drop_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      rx_packet_q <= rx_packet_event;
      tx_packet_q <= tx_packet_event;
      rx_drops_q <= {1'b0, rx_drop_event} + {1'b0, discard_event};
      tx_drop_q <= tx_drop_event;
      error_q <= error_event;
    end
  end

  xbar_q_port_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
    .access(cfg_access),
    .write(cfg_write),
    .index(cfg_index),
    .wdata(cfg_wdata),
    .idle(idle_q),
    .rx_packet_event(rx_packet_q),
    .tx_packet_event(tx_packet_q),
    .rx_drop_events(rx_drops_q),
    .tx_drop_event(tx_drop_q),
    .error_event(error_q),
    .width(port_width),
    .active(port_active),
    .read_data(cfg_read_data)
  );

  // Report an empty port for BIST
  assign empty = ~|desc_valid & reader_idle & rx_quiet & ~rx_ready & egress_empty;

endmodule
