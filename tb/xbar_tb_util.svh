// Random numbers and error reporting

  // Own generator, so a run repeats whatever $urandom was seeded with
  logic [63:0] random_state;

  function automatic void random_seed(input int unsigned value);
    random_state = {32'h9E37_79B9, value} ^ 64'h0123_4567_89AB_CDEF;
    if (random_state == '0) begin
      random_state = 64'h1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(input int permille);
    return random_below(1000) < permille;
  endfunction

  // Report a failed check, printing only the first ones in full
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR @%0d %s", edge_count, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask
