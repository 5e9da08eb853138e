// Allocator iteration stage

module xbar_alloc_stage
  import xbar_pkg::*;
#(
  parameter bit FIRST_ITERATION = 1'b1
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 clear,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  request,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  available,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  grant_mask,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  accept_mask,
  input  logic [NUM_PORTS-1:0]                 prior_valid,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0]  prior_output,
  input  logic [NUM_PORTS-1:0]                 prior_first,
  input  logic [NUM_PORTS-1:0]                 prior_taken,
  output logic [NUM_PORTS-1:0]                 match_valid,
  output logic [NUM_PORTS-1:0][PORT_BITS-1:0]  match_output,
  output logic [NUM_PORTS-1:0]                 match_first,
  output logic [NUM_PORTS-1:0]                 match_taken,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0]  match_request
);

  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] live_by_output;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_by_output;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_by_input;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] accept_by_input;
  logic [NUM_PORTS-1:0]                accepted;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] accepted_output;
  logic [NUM_PORTS-1:0]                taken_now;

  // Keep free pairs that earlier iterations left unmatched
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        live_by_output[o][i] = request[i][o] & available[i][o] & ~prior_valid[i] & ~prior_taken[o];
      end
    end
  end

  // Grant one requesting input per output
  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_grant
    xbar_rr_arbiter u_arbiter (
      .request       (live_by_output[o]),
      .priority_mask (grant_mask[o]),
      .grant         (grant_by_output[o])
    );
  end

  // Turn grants around to the inputs
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        grant_by_input[i][o] = grant_by_output[o][i];
      end
    end
  end

  // Accept one granting output per input
  for (genvar i = 0; i < NUM_PORTS; i++) begin : g_accept
    xbar_rr_arbiter u_arbiter (
      .request       (grant_by_input[i]),
      .priority_mask (accept_mask[i]),
      .grant         (accept_by_input[i])
    );
  end

  // Encode the accepted output of each input
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      accepted[i] = |accept_by_input[i];
      accepted_output[i] = '0;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (accept_by_input[i][o]) begin
          accepted_output[i] = accepted_output[i] | PORT_BITS'(o);
        end
      end
    end
  end

  // Mark outputs taken in this iteration
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      taken_now[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        taken_now[o] = taken_now[o] | accept_by_input[i][o];
      end
    end
  end

  // Register the matches so far and the pairs still free
  // A later iteration must not take an output or input freed after the first
  // iteration of its allocation, because its match would not move the pointers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= '0;
      match_output <= '0;
      match_first <= '0;
      match_taken <= '0;
      match_request <= '0;
    end else if (clear) begin
      match_valid <= '0;
      match_output <= '0;
      match_first <= '0;
      match_taken <= '0;
      match_request <= '0;
    end else begin
      match_request <= request & available;
      match_valid <= prior_valid | accepted;
      match_taken <= prior_taken | taken_now;
      for (int i = 0; i < NUM_PORTS; i++) begin
        match_output[i] <= accepted[i] ? accepted_output[i] : prior_output[i];
      end
      match_first <= prior_first | (FIRST_ITERATION ? accepted : '0);
    end
  end

endmodule
