// Output request builder

module xbar_q_request
  import xbar_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init,
  input  logic [15:0]       eligible,
  input  logic [15:0][15:0] ahead,
  input  logic [15:0][3:0]  dest,
  input  logic [15:0][3:0]  first_page,
  input  logic              holding,
  input  logic              grant_seen,
  input  logic [3:0]        grant_port,
  output logic [15:0]       request,
  output logic              first_valid,
  output logic [3:0]        first_dest,
  output logic [3:0]        first_index,
  output logic [3:0]        first_start_page,
  output logic              second_valid,
  output logic [3:0]        second_dest,
  output logic [3:0]        second_index,
  output logic [3:0]        second_start_page,
  output logic              urgent
);

  logic [15:0][2:0]  rank;
  logic [15:0]       top_four;
  logic [15:0]       first;
  logic [15:0]       second;
  logic [15:0][15:0] dest_onehot;
  logic [15:0]       request_all;
  logic [15:0]       request_first;
  logic [15:0]       request_d;
  logic              first_valid_d;
  logic [3:0]        first_dest_d;
  logic [3:0]        first_index_d;
  logic [3:0]        first_page_d;
  logic              second_valid_d;
  logic [3:0]        second_dest_d;
  logic [3:0]        second_index_d;
  logic [3:0]        second_page_d;
  logic              first_changed;
  logic              granted_first;
  logic              granted_other;
  logic [1:0]        pass_q;
  logic [1:0]        pass_d;

  function automatic logic [2:0] saturated_sum(input logic [2:0] a, input logic [2:0] b);
    logic [3:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum > 4'd4) begin
      saturated_sum = 3'd4;
    end else begin
      saturated_sum = sum[2:0];
    end
  endfunction

  // Count set bits up to four in a balanced tree
  function automatic logic [2:0] count_to_four(input logic [15:0] bits);
    logic [7:0][2:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][2:0] halves;
    for (int k = 0; k < 8; k++) begin
      pairs[k] = {2'b00, bits[2 * k]} + {2'b00, bits[2 * k + 1]};
    end
    for (int k = 0; k < 4; k++) begin
      quads[k] = saturated_sum(pairs[2 * k], pairs[2 * k + 1]);
    end
    for (int k = 0; k < 2; k++) begin
      halves[k] = saturated_sum(quads[2 * k], quads[2 * k + 1]);
    end
    count_to_four = saturated_sum(halves[0], halves[1]);
  endfunction

  // Rank each eligible descriptor by the eligible ones ahead of it
  always_comb begin
    for (int d = 0; d < 16; d++) begin
      rank[d] = count_to_four(eligible & ahead[d]);
      top_four[d] = eligible[d] & (rank[d] < 3'd4);
      first[d] = eligible[d] & ~|(eligible & ahead[d]);
      second[d] = eligible[d] & (rank[d] == 3'd1);
    end
  end

  // Collect the requested outputs, the first choice and the one behind it
  always_comb begin
    request_all = 16'd0;
    first_dest_d = 4'd0;
    first_index_d = 4'd0;
    first_page_d = 4'd0;
    second_dest_d = 4'd0;
    second_index_d = 4'd0;
    second_page_d = 4'd0;
    for (int d = 0; d < 16; d++) begin
      dest_onehot[d] = 16'd1 << dest[d];
      request_all = request_all | ({16{top_four[d]}} & dest_onehot[d]);
      first_dest_d = first_dest_d | ({4{first[d]}} & dest[d]);
      first_index_d = first_index_d | ({4{first[d]}} & 4'(d));
      first_page_d = first_page_d | ({4{first[d]}} & first_page[d]);
      second_dest_d = second_dest_d | ({4{second[d]}} & dest[d]);
      second_index_d = second_index_d | ({4{second[d]}} & 4'(d));
      second_page_d = second_page_d | ({4{second[d]}} & first_page[d]);
    end
  end

  assign first_valid_d = |eligible;
  assign second_valid_d = |second;
  assign request_first = {16{first_valid_d}} & (16'd1 << first_dest_d);

  // Request only the first choice while it is urgent, and nothing while holding an output
  always_comb begin
    if (holding) begin
      request_d = 16'd0;
    end else if (urgent) begin
      request_d = request_first;
    end else begin
      request_d = request_all;
    end
  end

  // Count grants that pass over the first choice
  assign first_changed = (first_valid_d != first_valid) | (first_dest_d != first_dest);
  assign granted_first = grant_seen & first_valid & (grant_port == first_dest);
  assign granted_other = grant_seen & first_valid & (grant_port != first_dest);

  always_comb begin
    if (first_changed || granted_first) begin
      pass_d = 2'd0;
    end else if (granted_other && pass_q != 2'(PASS_LIMIT)) begin
      pass_d = pass_q + 2'd1;
    end else begin
      pass_d = pass_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 16'd0;
      first_valid <= 1'b0;
      first_dest <= 4'd0;
      first_index <= 4'd0;
      first_start_page <= 4'd0;
      second_valid <= 1'b0;
      second_dest <= 4'd0;
      second_index <= 4'd0;
      second_start_page <= 4'd0;
      pass_q <= 2'd0;
      urgent <= 1'b0;
    end else if (init) begin
      request <= 16'd0;
      first_valid <= 1'b0;
      first_dest <= 4'd0;
      first_index <= 4'd0;
      first_start_page <= 4'd0;
      second_valid <= 1'b0;
      second_dest <= 4'd0;
      second_index <= 4'd0;
      second_start_page <= 4'd0;
      pass_q <= 2'd0;
      urgent <= 1'b0;
    end else begin
      request <= request_d;
      first_valid <= first_valid_d;
      first_dest <= first_dest_d;
      first_index <= first_index_d;
      first_start_page <= first_page_d;
      second_valid <= second_valid_d;
      second_dest <= second_dest_d;
      second_index <= second_index_d;
      second_start_page <= second_page_d;
      pass_q <= pass_d;
      urgent <= pass_d == 2'(PASS_LIMIT);
    end
  end

endmodule
