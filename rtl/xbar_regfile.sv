// Global registers and port register steering

module xbar_regfile
  import xbar_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [3:0]  cfg_port,
  output logic [2:0]  cfg_index,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic        cfg_error,
  input  logic [15:0] cfg_rdata,

  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [15:0] bist_fail
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_BIST_STATUS = 12'h004;
  localparam logic [11:0] ADDR_BIST_FAIL = 12'h008;

  logic        port_hit;
  logic        waiting;
  logic        local_done;
  logic [31:0] local_rdata;
  logic        local_error;

  // Decode the port window 0x100 to 0x2FF
  // Port p starts at 0x100 + 0x20 * p, so its number is address bit 9 above bits 7 to 5.
  assign port_hit = (reg_addr[11:10] == 2'b00) && (reg_addr[9] != reg_addr[8]) && (reg_addr[1:0] == 2'b00);

  // Read the global registers
  always_comb begin
    local_rdata = '0;
    local_error = 1'b0;
    case (reg_addr)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_BIST_STATUS: local_rdata[2:0] = {bist_running, bist_done && !(|bist_fail), bist_done};
      ADDR_BIST_FAIL: local_rdata[15:0] = bist_fail;
      default: local_error = 1'b1;
    endcase
  end

  // Send port accesses to the quads
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_port <= '0;
      cfg_index <= '0;
      cfg_wdata <= '0;
      waiting <= 1'b0;
    end else begin
      cfg_valid <= reg_valid && port_hit;
      if (reg_valid && port_hit) begin
        cfg_write <= reg_write;
        cfg_port <= {reg_addr[9], reg_addr[7:5]};
        cfg_index <= reg_addr[4:2];
        cfg_wdata <= reg_wdata;
        waiting <= 1'b1;
      end else if (cfg_ack) begin
        waiting <= 1'b0;
      end
    end
  end

  // Answer the bridge
  assign local_done = reg_valid && !port_hit;
  assign reg_done = local_done || (waiting && cfg_ack);
  assign reg_error = local_done ? local_error : cfg_error;
  assign reg_rdata = local_done ? local_rdata : {16'h0000, cfg_rdata};

endmodule
