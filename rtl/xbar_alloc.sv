// Separable round-robin allocator

module xbar_alloc
  import xbar_pkg::*;
#(
  parameter int ALLOC_ITERS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,
  input  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] request,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0] first_choice,
  input  logic [NUM_PORTS-1:0]                first_valid,
  input  logic [NUM_PORTS-1:0]                urgent,
  input  logic [NUM_PORTS-1:0]                input_release,
  output logic [NUM_PORTS-1:0]                grant,
  output logic [NUM_PORTS-1:0][PORT_BITS-1:0] held_output,
  output logic [NUM_PORTS-1:0]                input_busy,
  output logic [NUM_PORTS-1:0]                output_busy,
  output logic [SELECT_COPIES-1:0][NUM_PORTS-1:0][PORT_BITS-1:0] output_source,
  output logic [NUM_PORTS-1:0]                contended
);

  logic [NUM_PORTS-1:0][PORT_BITS-1:0] grant_pointer;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] accept_pointer;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] grant_mask;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] accept_mask;


  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] available;
  logic [NUM_PORTS-1:0]                contended_next;

  logic [NUM_PORTS-1:0]                stage_valid [ALLOC_ITERS+1];
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] stage_output [ALLOC_ITERS+1];
  logic [NUM_PORTS-1:0]                stage_first [ALLOC_ITERS+1];
  logic [NUM_PORTS-1:0]                stage_taken [ALLOC_ITERS+1];
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] stage_request [ALLOC_ITERS+1];
  logic                                unused_last_stage;

  logic [NUM_PORTS-1:0]                commit_input;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] commit_hit;
  logic [NUM_PORTS-1:0]                commit_output;
  logic [NUM_PORTS-1:0][PORT_BITS-1:0] commit_source;
  logic [NUM_PORTS-1:0]                commit_first;
  logic [NUM_PORTS-1:0]                output_release;

  // Decode pointers into masks of the ports at or after them
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        grant_mask[o][i] = PORT_BITS'(i) >= grant_pointer[o];
      end
    end
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        accept_mask[i][o] = PORT_BITS'(o) >= accept_pointer[i];
      end
    end
  end

  // Pair idle inputs with free outputs
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        available[i][o] = ~input_busy[i] & ~output_busy[o];
      end
    end
  end

  // Run one iteration per stage on the requests its allocation started with
  assign stage_request[0] = request;
  assign stage_valid[0] = '0;
  assign stage_output[0] = '0;
  assign stage_first[0] = '0;
  assign stage_taken[0] = '0;

  for (genvar k = 1; k <= ALLOC_ITERS; k++) begin : g_stage
    xbar_alloc_stage #(
      .FIRST_ITERATION (k == 1)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .clear         (clear),
      .request       (stage_request[k-1]),
      .available     (available),
      .grant_mask    (grant_mask),
      .accept_mask   (accept_mask),
      .prior_valid   (stage_valid[k-1]),
      .prior_output  (stage_output[k-1]),
      .prior_first   (stage_first[k-1]),
      .prior_taken   (stage_taken[k-1]),
      .match_valid   (stage_valid[k]),
      .match_output  (stage_output[k]),
      .match_first   (stage_first[k]),
      .match_taken   (stage_taken[k]),
      .match_request (stage_request[k])
    );
  end

  assign unused_last_stage = ^{stage_taken[ALLOC_ITERS], stage_request[ALLOC_ITERS]};

  // Commit matches whose input and output are still free
  // A match made from requests older than a grant can commit up to ALLOC_ITERS
  // cycles after that grant. The busy bits alone drop it, because the quad's
  // release comes back two edges after the grant at the earliest, which is
  // enough for ALLOC_ITERS up to 3.
  always_comb begin
    for (int i = 0; i < NUM_PORTS; i++) begin
      commit_input[i] = stage_valid[ALLOC_ITERS][i] & ~input_busy[i] & ~output_busy[stage_output[ALLOC_ITERS][i]];
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int i = 0; i < NUM_PORTS; i++) begin
        commit_hit[o][i] = commit_input[i] & (stage_output[ALLOC_ITERS][i] == PORT_BITS'(o));
      end
    end
  end

  // Find the committed source of each output
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      commit_output[o] = |commit_hit[o];
      commit_first[o] = |(commit_hit[o] & stage_first[ALLOC_ITERS]);
      commit_source[o] = '0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (commit_hit[o][i]) begin
          commit_source[o] = commit_source[o] | PORT_BITS'(i);
        end
      end
    end
  end

  // Free the output of a releasing input
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      output_release[o] = output_busy[o] & input_release[output_source[0][o]];
    end
  end

  // Update connections and pointers
  // The keep on this block holds the copies of output_source apart in synthesis.
  // Yosys merges equal flops unless the flop cell is kept, and read_slang marks a
  // flop from its always_ff, not from its variable, so every register here is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      held_output <= '0;
      input_busy <= '0;
      output_busy <= '0;
      output_source <= '0;
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else if (clear) begin
      grant <= '0;
      held_output <= '0;
      input_busy <= '0;
      output_busy <= '0;
      output_source <= '0;
      grant_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      grant <= commit_input;
      input_busy <= (input_busy & ~input_release) | commit_input;
      output_busy <= (output_busy & ~output_release) | commit_output;
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (commit_input[i]) begin
          held_output[i] <= stage_output[ALLOC_ITERS][i];
        end
        if (commit_input[i] & stage_first[ALLOC_ITERS][i]) begin
          accept_pointer[i] <= stage_output[ALLOC_ITERS][i] + 1'b1;
        end
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (commit_output[o]) begin
          for (int c = 0; c < SELECT_COPIES; c++) begin
            output_source[c][o] <= commit_source[o];
          end
        end
        if (commit_output[o] & commit_first[o]) begin
          grant_pointer[o] <= commit_source[o] + 1'b1;
        end
      end
    end
  end

  // Flag outputs wanted by an idle input or by an urgent first choice
  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      contended_next[o] = 1'b0;
      for (int i = 0; i < NUM_PORTS; i++) begin
        contended_next[o] = contended_next[o] | (request[i][o] & ~input_busy[i]) | (urgent[i] & first_valid[i] & (first_choice[i] == PORT_BITS'(o)));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contended <= '0;
    end else begin
      contended <= contended_next;
    end
  end

endmodule
