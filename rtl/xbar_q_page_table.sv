// Buffer page table and free list

module xbar_q_page_table (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init,
  input  logic             alloc,
  input  logic             link,
  input  logic [3:0]       link_from,
  input  logic             release_valid,
  input  logic [3:0]       release_page,
  output logic [3:0]       alloc_page,
  output logic [4:0]       free_count,
  output logic [15:0][3:0] next_page
);

  logic [15:0] free_q;
  logic [15:0] free_d;
  logic [15:0] alloc_mask;
  logic [15:0] release_mask;

  // Pick the lowest free page
  always_comb begin
    alloc_page = 4'd0;
    for (int p = 15; p >= 0; p--) begin
      if (free_q[p]) begin
        alloc_page = 4'(p);
      end
    end
  end

  // Update the free list
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      alloc_mask[p] = alloc & (alloc_page == 4'(p));
      release_mask[p] = release_valid & (release_page == 4'(p));
    end
  end

  assign free_d = (free_q & ~alloc_mask) | release_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= {16{1'b1}};
      free_count <= 5'd16;
    end else if (init) begin
      free_q <= {16{1'b1}};
      free_count <= 5'd16;
    end else begin
      free_q <= free_d;
      free_count <= free_count + {4'd0, release_valid} - {4'd0, alloc};
    end
  end

  // Chain the pages of a packet
  for (genvar p = 0; p < 16; p++) begin : g_link
    logic [3:0] next_q;

    always_ff @(posedge clk) begin
      if (link && link_from == 4'(p)) begin
        next_q <= alloc_page;
      end
    end

    assign next_page[p] = next_q;
  end

endmodule
