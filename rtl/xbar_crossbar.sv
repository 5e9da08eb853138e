// Crossbar and stop return

module xbar_crossbar
  import xbar_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0]                in_valid,
  input  logic [NUM_PORTS-1:0]                in_last,
  input  logic [NUM_PORTS-1:0][DATA_BITS-1:0] in_data,
  output logic [NUM_PORTS-1:0]                in_stop,
  input  logic [NUM_PORTS-1:0]                input_busy,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0] held_output,
  input  logic [NUM_PORTS-1:0]                output_busy,
  input  logic [SELECT_COPIES-1:0][NUM_PORTS-1:0][PORT_BITS-1:0] output_source,
  output logic [NUM_PORTS-1:0]                out_valid,
  output logic [NUM_PORTS-1:0]                out_last,
  output logic [NUM_PORTS-1:0][DATA_BITS-1:0] out_data,
  input  logic [NUM_PORTS-1:0]                out_stop
);

  localparam int SLICE_BITS = 4;
  localparam int DATA_SLICES = DATA_BITS / SLICE_BITS;

  // Select copy of each slice
  // Slices take the copies of output_source in bit order, the frame slice after
  // the last data slice, because the quads' crossbar pins lie in bit order along
  // the spine.
  localparam int SLICES = DATA_SLICES + 1;
  localparam int FRAME_COPY = DATA_SLICES * SELECT_COPIES / SLICES;

  logic [NUM_PORTS-1:0][1:0] in_frame;
  logic [NUM_PORTS-1:0][1:0] out_frame;

  // Gate framing with the connection so an idle output never sees valid
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      in_frame[p] = {in_last[p], in_valid[p]};
      out_valid[p] = out_frame[p][0];
      out_last[p] = out_frame[p][1];
    end
  end

  xbar_crossbar_slice #(
    .WIDTH (2)
  ) u_slice_frame (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_bits  (in_frame),
    .select   (output_source[FRAME_COPY]),
    .enable   (output_busy),
    .out_bits (out_frame)
  );

  // Data in slices of four bits
  for (genvar s = 0; s < DATA_SLICES; s++) begin : g_data
    logic [NUM_PORTS-1:0][SLICE_BITS-1:0] slice_in;
    logic [NUM_PORTS-1:0][SLICE_BITS-1:0] slice_out;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign slice_in[p] = in_data[p][SLICE_BITS*s +: SLICE_BITS];
      assign out_data[p][SLICE_BITS*s +: SLICE_BITS] = slice_out[p];
    end

    xbar_crossbar_slice #(
      .WIDTH (SLICE_BITS)
    ) u_slice (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_bits  (slice_in),
      .select   (output_source[s * SELECT_COPIES / SLICES]),
      .enable   ({NUM_PORTS{1'b1}}),
      .out_bits (slice_out)
    );
  end

  // Return the stop of the held output to its source
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_stop <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        in_stop[p] <= input_busy[p] & out_stop[held_output[p]];
      end
    end
  end

endmodule
