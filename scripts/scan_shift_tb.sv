// Scan shift bench for the medano netlist

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  medano dut (
    .clk(clk),
    .link_clk(link_clk),
    .rst_n(1'b1),
    .link_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .n_smp_valid(1'b0),
    .n_smp_ready(),
    .n_smp_data(48'd0),
    .n_smp_type(4'd0),
    .n_chn_valid(1'b0),
    .n_chn_ready(),
    .n_chn_data(48'd0),
    .n_chn_type(2'd0),
    .s_sym_valid(),
    .s_sym_ready(1'b0),
    .s_sym_data(),
    .s_sym_status()
  );

  int expected [CHAINS];
  int cycles;
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Shift clocks, both at 40 ns, link_clk a quarter period behind
  always #20 clk = ~clk;
  initial begin
    #10;
    forever #20 link_clk = ~link_clk;
  end

  // Wait for the falling edge of a chain's clock
  task automatic wait_edge(input int chain);
    if (chain < 7) begin
      @(negedge clk);
    end else begin
      @(negedge link_clk);
    end
  endtask

  // Drive one chain from its own 31-bit sequence
  task automatic drive(input int chain);
    logic [30:0] state;
    state = 31'h1234567 + 31'(chain) * 31'h0F0F0F1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_edge(chain);
      seen[chain].push_back(scan_out[chain]);
      scan_in[chain] = state[30];
      sent[chain].push_back(state[30]);
      state = {state[29:0], state[30] ^ state[27]};
    end
    wait_edge(chain);
    seen[chain].push_back(scan_out[chain]);
  endtask

  // Find the delay at which the output repeats the input
  function automatic int measure(input int chain);
    for (int length = 1; length + MARGIN / 2 < cycles; length++) begin
      bit match = 1'b1;
      for (int cycle = length; cycle <= cycles && match; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - length]) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;
    longest = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("scan_shift: FAIL  no +length%0d given", chain);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + MARGIN;
    $display("scan_shift: shifting %0d cycles into every chain", cycles);

    fork
      drive(0);
      drive(1);
      drive(2);
      drive(3);
      drive(4);
      drive(5);
      drive(6);
      drive(7);
    join

    // Compare each chain with the database
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int unknown;
      string clock_name;
      clock_name = chain < 7 ? "clk" : "link_clk";
      length = measure(chain);
      unknown = 0;
      for (int cycle = expected[chain]; cycle <= cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) begin
          unknown++;
        end
      end
      if (length == expected[chain] && unknown == 0) begin
        $display("scan_shift: pass  chain %0d on %s shifts the pattern through %0d flops (database %0d)",
                 chain, clock_name, length, expected[chain]);
      end else begin
        $display("scan_shift: FAIL  chain %0d on %s: %s (database %0d, %0d unknown bits)",
                 chain, clock_name,
                 length < 0 ? "the pattern does not come out" : $sformatf("%0d flops", length),
                 expected[chain], unknown);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("scan_shift: all %0d chains passed", CHAINS);
    end else begin
      $display("scan_shift: %0d chains failed", failures);
    end
    $finish;
  end

endmodule
