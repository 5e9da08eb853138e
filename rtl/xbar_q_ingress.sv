// Link ingress and buffer writer

module xbar_q_ingress
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        hold,
  input  logic        active,
  input  logic [1:0]  port_width,
  input  logic [15:0] dest_active,
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_last,
  input  logic [3:0]  rx_dest,
  input  logic [1:0]  rx_prio,
  input  logic [4:0]  free_pages,
  input  logic [3:0]  alloc_page,
  input  logic [3:0]  free_index,
  output logic        alloc,
  output logic        link,
  output logic [3:0]  link_from,
  output logic        write_enable,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        create,
  output logic [3:0]  create_dest,
  output logic [3:0]  writer_dest,
  output logic [1:0]  create_priority,
  output logic        desc_write,
  output logic [3:0]  desc_index,
  output logic [6:0]  desc_beats,
  output logic        desc_complete,
  output logic        packet_event,
  output logic        drop_event,
  output logic        error_event,
  output logic        quiet
);

  localparam logic [6:0] LAST_INDEX = 7'(MAX_BEATS - 1);
  localparam logic [6:0] CUT_INDEX = 7'(MAX_BEATS);

  logic        transfer;
  logic        open_q;
  logic [6:0]  count_q;
  logic [1:0]  gap_q;
  logic [1:0]  gap_width;
  logic [1:0]  gap_d;
  logic        pace_ok;
  logic        next_is_head;
  logic        look_back;
  logic        bus_drop;
  logic        rxr_needs_page;
  logic        bus_needs_page;
  logic [1:0]  pending_pages;
  logic [5:0]  need_low;
  logic [5:0]  need_high;
  logic        head_ok;

  logic        rxr_valid_q;
  logic        rxr_head_q;
  logic [6:0]  rxr_index_q;
  logic [31:0] rxr_data_q;
  logic        rxr_last_q;
  logic [3:0]  rxr_dest_q;
  logic [1:0]  rxr_prio_q;

  logic [3:0]  page_q;
  logic [3:0]  desc_q;
  logic        drop_q;
  logic        in_range;
  logic        store;
  logic        page_start;

  assign transfer = rx_valid & rx_ready;

  // Track the packet on the link
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      count_q <= 7'd0;
    end else if (transfer) begin
      open_q <= ~rx_last;
      if (rx_last) begin
        count_q <= 7'd0;
      end else if (count_q != CUT_INDEX) begin
        count_q <= count_q + 7'd1;
      end
    end
  end

  // Pace the link at the port width
  always_comb begin
    case (port_width)
      WIDTH_X1: gap_width = 2'd3;
      WIDTH_X2: gap_width = 2'd1;
      default: gap_width = 2'd0;
    endcase
  end

  always_comb begin
    if (transfer) begin
      pace_ok = gap_width == 2'd0;
      gap_d = (gap_width == 2'd0) ? 2'd0 : gap_width - 2'd1;
    end else begin
      pace_ok = gap_q == 2'd0;
      gap_d = (gap_q == 2'd0) ? 2'd0 : gap_q - 2'd1;
    end
  end

  // Decide a packet's drop at its head transfer
  // Admission and the store both use drop_q, so an enable that changes after the head cannot store
  // a packet whose pages admission did not count.
  assign bus_drop = open_q ? drop_q : ~dest_active[rx_dest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else if (transfer) begin
      drop_q <= bus_drop;
    end
  end

  // Count pages that accepted beats will still take
  assign rxr_needs_page = rxr_valid_q & ~drop_q & (rxr_index_q[3:0] == 4'd0) & (rxr_index_q <= LAST_INDEX);
  assign bus_needs_page = transfer & ~bus_drop & (count_q[3:0] == 4'd0) & (count_q <= LAST_INDEX);
  assign pending_pages = {1'b0, rxr_needs_page} + {1'b0, bus_needs_page};
  assign need_low = 6'(PAGES_PRIORITY_0) + {4'd0, pending_pages};
  assign need_high = 6'(PAGES_HIGH_PRIORITY) + {4'd0, pending_pages};

  // Admit a head
  // The priority look-back uses a head that was offered and not taken in this cycle, so
  // the sideband of a beat that is being transferred never admits the next packet.
  assign look_back = rx_valid & (rx_prio != 2'd0) & ~open_q & ~rx_ready;
  assign head_ok = active & ~hold & (({1'b0, free_pages} >= need_low) | (({1'b0, free_pages} >= need_high) & look_back));
  assign next_is_head = transfer ? rx_last : ~open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      gap_q <= 2'd0;
    end else begin
      rx_ready <= ~init & pace_ok & (~next_is_head | head_ok);
      gap_q <= gap_d;
    end
  end

  // Register the beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxr_valid_q <= 1'b0;
      rxr_head_q <= 1'b0;
      rxr_index_q <= 7'd0;
    end else begin
      rxr_valid_q <= transfer & ~init;
      rxr_head_q <= ~open_q;
      rxr_index_q <= count_q;
    end
  end

  always_ff @(posedge clk) begin
    rxr_data_q <= rx_data;
    rxr_last_q <= rx_last;
    rxr_dest_q <= rx_dest;
    rxr_prio_q <= rx_prio;
  end

  // Drop a packet to an inactive output, and cut one at 69 beats
  // drop_q still holds the decision for the registered beat, since a later head transfers one cycle
  // after it at the earliest.
  assign in_range = rxr_index_q <= LAST_INDEX;
  assign store = rxr_valid_q & ~drop_q & in_range;
  assign page_start = rxr_index_q[3:0] == 4'd0;

  // Write the beat, taking a new page at each page start
  assign write_enable = store;
  assign write_addr = {page_start ? alloc_page : page_q, rxr_index_q[3:0]};
  assign write_data = rxr_data_q;
  assign alloc = store & page_start;
  assign link = store & page_start & ~rxr_head_q;
  assign link_from = page_q;

  // Create or extend the descriptor
  // The page rule alone keeps a descriptor free: every stored packet holds a page, and
  // a head needs five free pages, so at most 12 packets are ever stored.
  assign create = store & rxr_head_q;
  assign create_dest = rxr_dest_q;
  assign create_priority = rxr_prio_q;
  assign desc_write = store;
  assign desc_index = rxr_head_q ? free_index : desc_q;
  assign desc_beats = rxr_index_q + 7'd1;
  assign desc_complete = rxr_last_q | (rxr_index_q == LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_q <= 4'd0;
      desc_q <= 4'd0;
      writer_dest <= 4'd0;
    end else begin
      if (alloc) begin
        page_q <= alloc_page;
      end
      if (create) begin
        desc_q <= free_index;
        writer_dest <= rxr_dest_q;
      end
    end
  end

  // Report packet events
  assign packet_event = rxr_valid_q & rxr_head_q;
  assign drop_event = rxr_valid_q & rxr_head_q & drop_q;
  assign error_event = rxr_valid_q & (rxr_index_q == LAST_INDEX) & ~rxr_last_q;

  assign quiet = ~open_q & ~rxr_valid_q;

endmodule
