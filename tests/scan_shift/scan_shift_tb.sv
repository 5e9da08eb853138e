// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 200;
  localparam int MAX_CYCLES = 4400;
  localparam real PERIOD_NS = 40.0;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic applied [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int length;
  int longest;
  int cycles;
  int passed;
  int failed;
  int found;
  bit match;
  string text;

  // Device under test, all clocks on the shift clock
  `include "dut.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // Step a chain's pattern generator
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      text = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(text, length)) begin
        $display("scan_shift: ERROR no length given for chain %0d", chain);
        $display("scan_shift: 0 passed, %0d failed", CHAINS);
        $finish;
      end
      lengths[chain] = length;
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      lfsr[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: ERROR chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $display("scan_shift: 0 passed, %0d failed", CHAINS);
      $finish;
    end
    $display("scan_shift: %0d chains, longest %0d, shifting %0d cycles of %0.0f ns", CHAINS, longest, cycles,
             PERIOD_NS);

    // Shift, applying each bit a quarter period after the edge and sampling just before the next change
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = next_state(lfsr[chain]);
        applied[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge shift_clock);
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle + 1 >= lengths[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== applied[chain][cycle + 1 - lengths[chain]]) begin
            errors[chain]++;
          end
        end
      end
      if ((cycle + 1) % 500 == 0) begin
        $display("scan_shift: shifted %0d of %0d cycles", cycle + 1, cycles);
        $fflush();
      end
    end

    // Report each chain, and for a failing one the shift count at which its pattern appears
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= PATTERN_BITS) begin
        passed++;
        $display("scan_shift: chain %0d length %0d: pass, %0d bits checked", chain, lengths[chain], checked[chain]);
      end else begin
        failed++;
        found = 0;
        for (int delay = 1; delay <= cycles - PATTERN_BITS && found == 0; delay++) begin
          match = 1'b1;
          for (int cycle = delay - 1; cycle < cycles && match; cycle++) begin
            if (observed[chain][cycle] !== applied[chain][cycle + 1 - delay]) begin
              match = 1'b0;
            end
          end
          if (match) begin
            found = delay;
          end
        end
        if (found != 0) begin
          $display("scan_shift: chain %0d length %0d: FAIL, %0d of %0d bits wrong, the pattern appears after %0d shifts",
                   chain, lengths[chain], errors[chain], checked[chain], found);
        end else begin
          $display("scan_shift: chain %0d length %0d: FAIL, %0d of %0d bits wrong, the pattern never appears",
                   chain, lengths[chain], errors[chain], checked[chain]);
        end
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
