// Packet buffer SRAM

module xbar_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_a_select,
  input  logic        bist_a_write,
  input  logic        bist_a_read,
  input  logic        bist_b_select,
  input  logic        bist_b_write,
  input  logic        bist_b_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data,
  output logic [31:0] bist_a_data
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_select;
  logic        b_select;
  logic        a_bist_select;
  logic        b_bist_select;

  // Block every access while shifting, because scan flops drive the enables with random values
  assign a_select = write_enable & ~scan_en;
  assign b_select = read_enable & ~scan_en;
  assign a_bist_select = bist_a_select & ~scan_en;
  assign b_bist_select = bist_b_select & ~scan_en;

  // Write on port A and read on port B, with the BIST clocks on the functional clock net
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_select),
    .A_WEN(a_select),
    .A_REN(1'b0),
    .A_ADDR(write_addr),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(a_bist_select),
    .A_BIST_WEN(bist_a_write),
    .A_BIST_REN(bist_a_read),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_select),
    .B_WEN(1'b0),
    .B_REN(b_select),
    .B_ADDR(read_addr),
    .B_DIN({32{1'b0}}),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(b_bist_select),
    .B_BIST_WEN(bist_b_write),
    .B_BIST_REN(bist_b_read),
    .B_BIST_ADDR(bist_addr),
    .B_BIST_DIN(bist_data),
    .B_BIST_BM({32{1'b1}})
  );

  // Capture read data beside the macro
  // Both outputs go straight into flops without an enable, because the access
  // takes 5.3 ns of the cycle at the slow corner and DOUT holds between reads.
  always_ff @(posedge clk) begin
    read_data <= b_dout;
    bist_a_data <= a_dout;
  end

endmodule
