// PN generator unit testbench

`timescale 1ns/1ps

module tb_pn_gen;

  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  logic [1:0] mode = '0;
  logic load = 1'b0;
  logic [9:0] seed = '0;
  logic step = 1'b0;
  logic reverse = 1'b0;
  logic symbol;
  logic [9:0] state;

  fde_pn_gen dut (
    .clk(clk),
    .mode(mode),
    .load(load),
    .seed(seed),
    .step(step),
    .reverse(reverse),
    .symbol(symbol),
    .state(state)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  int forward_wrong = 0;
  int back_wrong = 0;
  logic [9:0] expect_state;

  // Generator length and tapped bits of each PN mode, from the specification's table
  int length [3] = '{8, 10, 9};
  int tapped [3][$] = '{'{0, 2, 3, 7}, '{0, 7}, '{0, 1, 2, 7}};

  // First symbols of each mode's sequence, most significant bit the earliest, and the
  // state they start from: the first D symbols of the PN420 and PN945 headers, and for
  // PN595 the state whose first nine symbols are 0 and tenth is 1
  logic [63:0] header_bytes [3] = '{64'hB0A5_E9FE_A1CF_0D9A, 64'h0049_34D7_CC7C_8EFC, 64'hFB94_6DFF_3259_AD7E};

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  function automatic logic [9:0] own_bits(int m, logic [9:0] value);
    return value & 10'((1 << length[m]) - 1);
  endfunction

  // Step forward: output s[0], shift right and put the XOR of the tapped bits on top
  function automatic logic [9:0] forward(int m, logic [9:0] value);
    logic feedback;
    feedback = 1'b0;
    foreach (tapped[m][index]) begin
      feedback ^= value[tapped[m][index]];
    end
    return own_bits(m, (value >> 1) | (10'(feedback) << (length[m] - 1)));
  endfunction

  // Step back: the one state whose forward step gives value, found by search
  function automatic logic [9:0] backward(int m, logic [9:0] value);
    int found;
    found = -1;
    for (int candidate = 0; candidate < (1 << length[m]); candidate++) begin
      if (forward(m, 10'(candidate)) == value) begin
        if (found >= 0) begin
          fail($sformatf("mode %0d has two states before %03x", m, value));
        end
        found = candidate;
      end
    end
    return 10'(found);
  endfunction

  function automatic logic [9:0] first_state(int m);
    logic [9:0] value;
    value = '0;
    for (int i = 0; i < length[m]; i++) begin
      value[i] = header_bytes[m][63 - i];
    end
    return value;
  endfunction

  // Drive one cycle, check the symbol before the edge and the state after it
  task automatic cycle(int m, bit do_load, logic [9:0] new_seed, bit do_step, bit back, string what);
    logic [9:0] current;
    mode = 2'(m);
    load = do_load;
    seed = new_seed;
    step = do_step;
    reverse = back;
    current = do_load ? own_bits(m, new_seed) : expect_state;
    #1;
    if (symbol !== current[0]) begin
      fail($sformatf("mode %0d %s: symbol %b, expected %b of state %03x", m, what, symbol, current[0], current));
    end
    @(negedge clk);
    if (do_step) begin
      expect_state = back ? backward(m, current) : forward(m, current);
    end else if (do_load) begin
      expect_state = own_bits(m, new_seed);
    end
    if (state !== expect_state) begin
      fail($sformatf("mode %0d %s from %03x: state %03x, expected %03x", m, what, current, state, expect_state));
      forward_wrong += int'(do_step && !back);
      back_wrong += int'(do_step && back);

      // Judge the next step from the generator's own state
      expect_state = state;
    end
    checked++;
  endtask

  initial begin
    logic [9:0] start;
    logic [63:0] sequence_bits;
    int steps;
    int choice;
    int m;
    @(negedge clk);

    // Repeat the first 64 symbols of each sequence from its first state
    for (int mode_code = 0; mode_code < 3; mode_code++) begin
      start = first_state(mode_code);
      cycle(mode_code, 1'b1, start, 1'b0, 1'b0, "load");
      sequence_bits = '0;
      for (int i = 0; i < 64; i++) begin
        sequence_bits[63 - i] = symbol;
        cycle(mode_code, 1'b0, '0, 1'b1, 1'b0, "forward");
      end
      if (sequence_bits !== header_bytes[mode_code]) begin
        fail($sformatf("mode %0d gives %016x, expected %016x", mode_code, sequence_bits, header_bytes[mode_code]));
      end
      $display("mode %0d: first 64 symbols %016x", mode_code, sequence_bits);

      // Return to the start after exactly 2**D - 1 steps, forward and then back
      steps = 64;
      while (steps < (1 << length[mode_code]) - 1) begin
        if (state == start) begin
          fail($sformatf("mode %0d repeats after %0d steps", mode_code, steps));
        end
        cycle(mode_code, 1'b0, '0, 1'b1, 1'b0, "forward");
        steps++;
      end
      if (state !== start) begin
        fail($sformatf("mode %0d: state %03x after %0d steps, expected %03x", mode_code, state, steps, start));
      end
      for (int i = 0; i < (1 << length[mode_code]) - 1; i++) begin
        cycle(mode_code, 1'b0, '0, 1'b1, 1'b1, "back");
      end
      if (state !== start) begin
        fail($sformatf("mode %0d: state %03x after %0d steps back, expected %03x", mode_code, state, steps, start));
      end
    end

    // Load random seeds, with bits above the generator's own, and step both ways at random
    m = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      choice = $urandom_range(99, 0);
      if (i == 0 || choice < 3) begin
        m = $urandom_range(2, 0);
        cycle(m, 1'b1, 10'($urandom), $urandom_range(1, 0), $urandom_range(1, 0), "load");
      end else if (choice < 50) begin
        cycle(m, 1'b0, 10'($urandom), 1'b1, 1'b0, "forward");
      end else if (choice < 95) begin
        cycle(m, 1'b0, 10'($urandom), 1'b1, 1'b1, "back");
      end else begin
        cycle(m, 1'b0, 10'($urandom), 1'b0, $urandom_range(1, 0), "hold");
      end
    end

    $display("%0d cycles checked, %0d steps forward and %0d back wrong", checked, forward_wrong, back_wrong);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
