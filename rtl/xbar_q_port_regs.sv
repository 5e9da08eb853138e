// Port control and counters

module xbar_q_port_regs
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [2:0]  index,
  input  logic [15:0] wdata,
  input  logic        idle,
  input  logic        rx_packet_event,
  input  logic        tx_packet_event,
  input  logic [1:0]  rx_drop_events,
  input  logic        tx_drop_event,
  input  logic        error_event,
  output logic [1:0]  width,
  output logic        active,
  output logic [15:0] read_data
);

  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_RX_PACKETS = 3'd1;
  localparam logic [2:0] INDEX_TX_PACKETS = 3'd2;
  localparam logic [2:0] INDEX_RX_DROPS = 3'd3;
  localparam logic [2:0] INDEX_TX_DROPS = 3'd4;
  localparam logic [2:0] INDEX_ERRORS = 3'd5;

  logic        enable;
  logic        write_ctrl;
  logic        enable_d;
  logic        width_write;
  logic [15:0] rx_packets_q;
  logic [15:0] tx_packets_q;
  logic [15:0] rx_drops_q;
  logic [15:0] tx_drops_q;
  logic [15:0] errors_q;

  // Set a counter on a write and add the event of the same cycle on top
  function automatic logic [15:0] counter_next(
    input logic [15:0] value,
    input logic        load,
    input logic [15:0] load_value,
    input logic [1:0]  events
  );
    counter_next = (load ? load_value : value) + {14'd0, events};
  endfunction

  // Apply enable at once, but raise active and change width only while idle
  assign write_ctrl = access & write & (index == INDEX_CTRL);
  assign enable_d = write_ctrl ? wdata[0] : enable;
  assign width_write = write_ctrl & ~active & idle & (wdata[2:1] <= WIDTH_X4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      width <= WIDTH_X4;
      active <= 1'b1;
    end else begin
      enable <= enable_d;
      active <= enable_d & (active | idle);
      if (width_write) begin
        width <= wdata[2:1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_packets_q <= 16'd0;
      tx_packets_q <= 16'd0;
      rx_drops_q <= 16'd0;
      tx_drops_q <= 16'd0;
      errors_q <= 16'd0;
    end else begin
      rx_packets_q <= counter_next(rx_packets_q, access & write & (index == INDEX_RX_PACKETS), wdata, {1'b0, rx_packet_event});
      tx_packets_q <= counter_next(tx_packets_q, access & write & (index == INDEX_TX_PACKETS), wdata, {1'b0, tx_packet_event});
      rx_drops_q <= counter_next(rx_drops_q, access & write & (index == INDEX_RX_DROPS), wdata, rx_drop_events);
      tx_drops_q <= counter_next(tx_drops_q, access & write & (index == INDEX_TX_DROPS), wdata, {1'b0, tx_drop_event});
      errors_q <= counter_next(errors_q, access & write & (index == INDEX_ERRORS), wdata, {1'b0, error_event});
    end
  end

  // Read the value before this cycle's event
  always_comb begin
    case (index)
      INDEX_CTRL: read_data = {6'd0, idle, active, 5'd0, width, enable};
      INDEX_RX_PACKETS: read_data = rx_packets_q;
      INDEX_TX_PACKETS: read_data = tx_packets_q;
      INDEX_RX_DROPS: read_data = rx_drops_q;
      INDEX_TX_DROPS: read_data = tx_drops_q;
      INDEX_ERRORS: read_data = errors_q;
      default: read_data = 16'd0;
    endcase
  end

endmodule
