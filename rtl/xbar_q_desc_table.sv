// Packet descriptor table

module xbar_q_desc_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init,
  input  logic [1:0]        port_width,
  input  logic [15:0]       dest_active,
  input  logic [15:0][1:0]  dest_width,
  input  logic [3:0]        writer_dest,
  input  logic              create,
  input  logic [3:0]        create_dest,
  input  logic [1:0]        create_priority,
  input  logic [3:0]        create_page,
  input  logic              write_valid,
  input  logic [3:0]        write_index,
  input  logic [6:0]        write_beats,
  input  logic              write_complete,
  input  logic [15:0]       service,
  input  logic [15:0]       start,
  input  logic              release_valid,
  input  logic [3:0]        release_index,
  output logic [3:0]        free_index,
  output logic [15:0]       valid,
  output logic [15:0]       eligible,
  output logic [15:0]       discard,
  output logic [15:0][15:0] ahead,
  output logic [15:0][3:0]  dest,
  output logic [15:0][3:0]  first_page,
  output logic [15:0][6:0]  beats,
  output logic [15:0]       complete
);

  logic [15:0]      cut_ok;
  logic [15:0]      create_here;
  logic [15:0]      write_here;
  logic [15:0]      release_here;
  logic [15:0][1:0] priority_q;
  logic [15:0]      priority_at_least;
  logic [15:0]      dest_is_active;
  logic             writer_cut;
  logic             create_eligible;
  logic [15:0]      waiting;
  logic [15:0]      eligible_d;
  logic [15:0]      discard_d;
  logic [119:0]     pair_q;

  // Cut-through needs an active output no wider than this input
  always_comb begin
    for (int o = 0; o < 16; o++) begin
      cut_ok[o] = dest_active[o] & (port_width >= dest_width[o]);
    end
  end

  // Pick the lowest free entry
  always_comb begin
    free_index = 4'd0;
    for (int d = 15; d >= 0; d--) begin
      if (!valid[d]) begin
        free_index = 4'(d);
      end
    end
  end

  // Decode the entry of each event
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      create_here[d] = create & (free_index == 4'(d));
      write_here[d] = write_valid & (write_index == 4'(d));
      release_here[d] = release_valid & (release_index == 4'(d));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 16'd0;
    end else if (init) begin
      valid <= 16'd0;
    end else begin
      valid <= create_here | (valid & ~release_here);
    end
  end

  // Store fields behind gated clocks
  for (genvar d = 0; d < 16; d++) begin : g_entry
    logic       static_clk;
    logic       progress_clk;
    logic [3:0] dest_q;
    logic [1:0] priority_entry_q;
    logic [3:0] page_q;
    logic [6:0] beats_q;
    logic       complete_q;

    xbar_clock_gate u_static_gate (
      .clk(clk),
      .enable(create_here[d]),
      .scan_en(scan_en),
      .gated_clk(static_clk)
    );

    xbar_clock_gate u_progress_gate (
      .clk(clk),
      .enable(write_here[d]),
      .scan_en(scan_en),
      .gated_clk(progress_clk)
    );

    always_ff @(posedge static_clk) begin
      dest_q <= create_dest;
      priority_entry_q <= create_priority;
      page_q <= create_page;
    end

    always_ff @(posedge progress_clk) begin
      beats_q <= write_beats;
      complete_q <= write_complete;
    end

    assign dest[d] = dest_q;
    assign priority_q[d] = priority_entry_q;
    assign first_page[d] = page_q;
    assign beats[d] = beats_q;
    assign complete[d] = complete_q;
  end

  // Order the entries by priority, then by age
  // Bit (i, j) with i < j is set when entry i goes ahead of entry j. It is written
  // only when either entry is created, because priorities never change afterwards.
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      priority_at_least[e] = priority_q[e] >= create_priority;
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_row
    for (genvar j = i + 1; j < 16; j++) begin : g_column
      localparam int PAIR = i * (31 - i) / 2 + j - i - 1;

      always_ff @(posedge clk) begin
        if (create_here[j]) begin
          pair_q[PAIR] <= priority_at_least[i];
        end else if (create_here[i]) begin
          pair_q[PAIR] <= ~priority_at_least[j];
        end
      end

      assign ahead[j][i] = pair_q[PAIR];
      assign ahead[i][j] = ~pair_q[PAIR];
    end
  end

  for (genvar d = 0; d < 16; d++) begin : g_diagonal
    assign ahead[d][d] = 1'b0;
  end

  // Look up the state of each destination
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      dest_is_active[d] = dest_active[dest[d]];
    end
  end

  // Check cut-through for the packet being written only
  // Every other stored packet is complete, so one lookup covers the whole table.
  assign writer_cut = cut_ok[writer_dest];

  assign create_eligible = write_complete ? dest_active[create_dest] : cut_ok[create_dest];

  // Register eligibility and discard candidates
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      waiting[d] = valid[d] & ~release_here[d] & ~service[d] & ~start[d];
      if (create_here[d]) begin
        eligible_d[d] = create_eligible;
      end else begin
        eligible_d[d] = waiting[d] & (complete[d] ? dest_is_active[d] : writer_cut);
      end
      discard_d[d] = waiting[d] & complete[d] & ~dest_is_active[d];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 16'd0;
      discard <= 16'd0;
    end else if (init) begin
      eligible <= 16'd0;
      discard <= 16'd0;
    end else begin
      eligible <= eligible_d;
      discard <= discard_d;
    end
  end

endmodule
