// Link egress adapter

module xbar_q_egress
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init,
  input  logic        active,
  input  logic [1:0]  port_width,
  input  logic        xb_out_valid,
  input  logic        xb_out_last,
  input  logic [31:0] xb_out_data,
  output logic        xb_out_stop,
  input  logic        al_out_busy,
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [31:0] tx_data,
  output logic        tx_last,
  output logic        packet_event,
  output logic        drop_event,
  output logic        idle,
  output logic        empty
);

  // Stop round trip, counted from the cycle in which the level reaches the threshold:
  // stop flop, top stop register, quad stop flop, then the reads already started,
  // which land six words later. A new connection adds nothing, because its reader
  // withdraws a first word that it read before the stop arrived. 8 + 6 stays within
  // 16, and eight stored words cover the eight cycles a restart takes, so an x4
  // output sees no gap after a stall.
  localparam int DEPTH = 16;
  localparam logic [4:0] STOP_LEVEL = 5'd8;
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  logic                  in_valid_q;
  logic                  in_last_q;
  logic [31:0]           in_data_q;
  logic [DEPTH-1:0][32:0] word_q;
  logic [3:0]            write_q;
  logic [3:0]            read_q;
  logic [4:0]            count_q;
  logic [4:0]            count_d;
  logic                  fifo_empty;
  logic                  source_valid;
  logic [32:0]           source_word;
  logic                  transfer;
  logic                  tx_free;
  logic [1:0]            gap_width;
  logic [1:0]            gap_q;
  logic [1:0]            gap_d;
  logic                  load_ok;
  logic                  head_q;
  logic                  dropping_q;
  logic                  dropping;
  logic                  load;
  logic                  pop;
  logic                  push;
  logic                  busy_q;
  logic [3:0]            quiet_q;

  // Capture the crossbar output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      busy_q <= 1'b1;
    end else begin
      in_valid_q <= xb_out_valid;
      busy_q <= al_out_busy;
    end
  end

  always_ff @(posedge clk) begin
    in_last_q <= xb_out_last;
    in_data_q <= xb_out_data;
  end

  // Take the next word from the FIFO, or straight from the input register when it is empty
  assign fifo_empty = count_q == 5'd0;
  assign source_valid = ~fifo_empty | in_valid_q;
  assign source_word = fifo_empty ? {in_last_q, in_data_q} : word_q[read_q];

  // Pace tx_valid at the port width
  always_comb begin
    case (port_width)
      WIDTH_X1: gap_width = 2'd3;
      WIDTH_X2: gap_width = 2'd1;
      default: gap_width = 2'd0;
    endcase
  end

  assign transfer = tx_valid & tx_ready;
  assign tx_free = ~tx_valid | transfer;
  assign load_ok = tx_free & (transfer ? (gap_width == 2'd0) : (gap_q == 2'd0));

  always_comb begin
    if (transfer) begin
      gap_d = (gap_width == 2'd0) ? 2'd0 : gap_width - 2'd1;
    end else begin
      gap_d = (gap_q == 2'd0) ? 2'd0 : gap_q - 2'd1;
    end
  end

  // Drop packets not begun on tx while the port is inactive
  assign dropping = dropping_q | (head_q & ~active);
  assign load = source_valid & ~dropping & load_ok;
  assign pop = source_valid & (dropping | load_ok);
  assign push = in_valid_q & ~(fifo_empty & pop);

  always_comb begin
    count_d = count_q;
    if (push && !(pop && !fifo_empty)) begin
      count_d = count_q + 5'd1;
    end else if (!push && pop && !fifo_empty) begin
      count_d = count_q - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 5'd0;
      head_q <= 1'b1;
      dropping_q <= 1'b0;
      gap_q <= 2'd0;
      xb_out_stop <= 1'b0;
    end else if (init) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      count_q <= 5'd0;
      head_q <= 1'b1;
      dropping_q <= 1'b0;
      gap_q <= 2'd0;
      xb_out_stop <= 1'b0;
    end else begin
      if (push) begin
        write_q <= write_q + 4'd1;
      end
      if (pop && !fifo_empty) begin
        read_q <= read_q + 4'd1;
      end
      count_q <= count_d;
      if (pop) begin
        head_q <= source_word[32];
        dropping_q <= dropping & ~source_word[32];
      end
      gap_q <= gap_d;
      xb_out_stop <= count_d >= STOP_LEVEL;
    end
  end

  // Store words behind gated clocks
  // Each input word is written at write_q even when it bypasses an empty FIFO, where write_q does
  // not advance and the entry stays free. The gate enable then leaves out tx_ready, whose path to the
  // early clock of the gate was the quad's worst.
  for (genvar k = 0; k < DEPTH; k++) begin : g_word
    logic word_clk;
    logic [32:0] entry_q;

    xbar_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid_q & (write_q == 4'(k))),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      entry_q <= {in_last_q, in_data_q};
    end

    assign word_q[k] = entry_q;
  end

  // Drive tx
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end else if (init) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
    end else if (load) begin
      tx_valid <= 1'b1;
      tx_last <= source_word[32];
    end else if (transfer) begin
      tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      tx_data <= source_word[31:0];
    end
  end

  // Wait for eight quiet cycles of the output's busy bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_q <= 4'd0;
    end else if (busy_q) begin
      quiet_q <= 4'd0;
    end else if (quiet_q != QUIET_CYCLES) begin
      quiet_q <= quiet_q + 4'd1;
    end
  end

  assign packet_event = transfer & tx_last;
  assign drop_event = pop & dropping & source_word[32];
  assign empty = ~in_valid_q & fifo_empty & ~tx_valid & head_q;
  assign idle = empty & (quiet_q == QUIET_CYCLES);

endmodule
