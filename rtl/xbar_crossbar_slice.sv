// Crossbar bit slice

module xbar_crossbar_slice
  import xbar_pkg::*;
#(
  parameter int WIDTH = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [NUM_PORTS-1:0][WIDTH-1:0]     in_bits,
  input  logic [NUM_PORTS-1:0][PORT_BITS-1:0] select,
  input  logic [NUM_PORTS-1:0]                enable,
  output logic [NUM_PORTS-1:0][WIDTH-1:0]     out_bits
);

  // Select the source of each output and register it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_bits <= '0;
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        out_bits[o] <= enable[o] ? in_bits[select[o]] : '0;
      end
    end
  end

endmodule
