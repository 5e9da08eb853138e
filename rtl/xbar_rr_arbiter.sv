// Round-robin arbiter

module xbar_rr_arbiter #(
  parameter int LEVELS = 4,
  parameter int WIDTH = 1 << LEVELS
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_seen [LEVELS+1];
  logic [WIDTH-1:0] request_seen [LEVELS+1];
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] request_grant;
  logic             masked_any;

  // Keep requests at or after the pointer
  assign masked_request = request & priority_mask;
  assign masked_any = |masked_request;

  // Find the first request with a parallel prefix OR of the lower bits
  assign masked_seen[0] = {masked_request[WIDTH-2:0], 1'b0};
  assign request_seen[0] = {request[WIDTH-2:0], 1'b0};

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    assign masked_seen[level+1] = masked_seen[level] | {masked_seen[level][WIDTH-1-SPAN:0], {SPAN{1'b0}}};
    assign request_seen[level+1] = request_seen[level] | {request_seen[level][WIDTH-1-SPAN:0], {SPAN{1'b0}}};
  end

  assign masked_grant = masked_request & ~masked_seen[LEVELS];
  assign request_grant = request & ~request_seen[LEVELS];

  // Wrap around when nothing waits at or after the pointer
  assign grant = masked_any ? masked_grant : request_grant;

endmodule
