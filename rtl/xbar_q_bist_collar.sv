// SRAM BIST collar

module xbar_q_bist_collar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_run,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_swap,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  input  logic        bist_enable,
  output logic        sram_bist_enable,
  output logic        sram_a_select,
  output logic        sram_a_write,
  output logic        sram_a_read,
  output logic        sram_b_select,
  output logic        sram_b_write,
  output logic        sram_b_read,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_data,
  input  logic [31:0] a_read_data,
  input  logic [31:0] b_read_data,
  output logic        fail,
  output logic [7:0]  fail_addr
);

  logic       run_q;
  logic       write_q;
  logic       read_q;
  logic       swap_q;
  logic [7:0] addr_q;
  logic       data_q;
  logic       expect_q;
  logic       sample_valid_q;
  logic       sample_swap_q;
  logic       sample_expect_q;
  logic [7:0] sample_addr_q;
  logic       check_valid_q;
  logic       check_swap_q;
  logic       check_expect_q;
  logic [7:0] check_addr_q;
  logic [31:0] check_data;
  logic       mismatch;

  // Register the command beside the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      swap_q <= 1'b0;
    end else begin
      run_q <= bist_run;
      write_q <= bist_run & bist_enable & bist_write;
      read_q <= bist_run & bist_enable & bist_read;
      swap_q <= bist_swap;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= bist_addr;
    data_q <= bist_data;
    expect_q <= bist_expect;
  end

  // Drive the macro's BIST pins
  assign sram_bist_enable = run_q;
  assign sram_a_select = (write_q & ~swap_q) | (read_q & swap_q);
  assign sram_a_write = write_q & ~swap_q;
  assign sram_a_read = read_q & swap_q;
  assign sram_b_select = (write_q & swap_q) | (read_q & ~swap_q);
  assign sram_b_write = write_q & swap_q;
  assign sram_b_read = read_q & ~swap_q;
  assign sram_addr = addr_q;
  assign sram_data = {32{data_q}};

  // Carry each read along to its data flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      check_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= read_q;
      check_valid_q <= sample_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    sample_swap_q <= swap_q;
    sample_expect_q <= expect_q;
    sample_addr_q <= addr_q;
    check_swap_q <= sample_swap_q;
    check_expect_q <= sample_expect_q;
    check_addr_q <= sample_addr_q;
  end

  // Compare with the background
  assign check_data = check_swap_q ? a_read_data : b_read_data;
  assign mismatch = |(check_data ^ {32{check_expect_q}});

  // Keep the first failing address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
    end else if (bist_clear) begin
      fail <= 1'b0;
      fail_addr <= 8'd0;
    end else if (check_valid_q && mismatch && !fail) begin
      fail <= 1'b1;
      fail_addr <= check_addr_q;
    end
  end

endmodule
