// Two-port SRAM model with one stuck bit

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // Words written by the functional port with this key in their upper half arm the fault:
  // [15] stuck value, [14:10] bit, [7:0] address
  localparam [15:0] FAULT_KEY = 16'hFA17;

  reg [31:0] memory [0:255];
  reg [31:0] a_read;
  reg [31:0] b_read;
  reg        armed;
  reg [7:0]  fault_address;
  reg [4:0]  fault_bit;
  reg        fault_value;

  initial begin
    armed = 1'b0;
    fault_address = 8'd0;
    fault_bit = 5'd0;
    fault_value = 1'b0;
  end

  // BIST pins take over each port as in the macro
  wire        a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_read_enable = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  // The stuck cell shows in every read of its word
  function [31:0] with_fault(input [7:0] address, input [31:0] word);
    begin
      with_fault = word;
      if (armed && address == fault_address) begin
        with_fault[fault_bit] = fault_value;
      end
    end
  endfunction

  // Port A
  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
      if (a_read_enable) begin
        a_read <= with_fault(a_address, (memory[a_address] & ~a_mask) | (a_data & a_mask));
      end
    end else if (a_enable && a_read_enable) begin
      a_read <= with_fault(a_address, memory[a_address]);
    end
    if (!A_BIST_EN && A_MEN && A_WEN && A_DIN[31:16] == FAULT_KEY) begin
      armed <= 1'b1;
      fault_value <= A_DIN[15];
      fault_bit <= A_DIN[14:10];
      fault_address <= A_DIN[7:0];
    end
  end

  // Port B
  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= (memory[b_address] & ~b_mask) | (b_data & b_mask);
      if (b_read_enable) begin
        b_read <= with_fault(b_address, (memory[b_address] & ~b_mask) | (b_data & b_mask));
      end
    end else if (b_enable && b_read_enable) begin
      b_read <= with_fault(b_address, memory[b_address]);
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
