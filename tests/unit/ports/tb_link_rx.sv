// Link receiver testbench

`timescale 1ns/1ps

module tb_link_rx;

  localparam real CLK_HALF = 5.0;
  localparam real LINK_HALF = 8.267;
  localparam real RESET_MIN = 80.0;

  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst_pin_n = 1'b1;
  logic link_rst_pin_n = 1'b1;
  logic rst_n;
  logic link_rst_n;
  logic ready_rst_n;

  int valid_percent = 70;
  int pop_percent = 60;
  int fault_at = 0;
  int seed = 1;
  logic checking = 1'b0;

  logic smp_valid;
  logic smp_ready;
  logic [51:0] smp_data;
  logic smp_rd_valid;
  logic [51:0] smp_rd_data;
  logic smp_pop;
  logic smp_down;
  logic chn_valid;
  logic chn_ready;
  logic [49:0] chn_data;
  logic chn_rd_valid;
  logic [49:0] chn_rd_data;
  logic chn_pop;
  logic chn_down;

  // Clocks, link clock at a random phase
  always #(CLK_HALF) clk = ~clk;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    #($urandom_range(16534, 0) * 0.001);
    forever #(LINK_HALF) link_clk = ~link_clk;
  end

  // Reset synchronizers as the top has them
  fde_reset_sync u_rst_core (
    .clk(clk),
    .rst_in_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  fde_reset_sync u_rst_link (
    .clk(link_clk),
    .rst_in_n(link_rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(link_rst_n)
  );

  fde_reset_sync u_rst_ready (
    .clk(link_clk),
    .rst_in_n(rst_pin_n & link_rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(ready_rst_n)
  );

  fde_link_rx #(
    .WIDTH(52)
  ) u_smp (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .ready_rst_n(ready_rst_n),
    .in_valid(smp_valid),
    .in_ready(smp_ready),
    .in_data(smp_data),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data),
    .rd_pop(smp_pop),
    .link_down(smp_down)
  );

  fde_link_rx #(
    .WIDTH(50)
  ) u_chn (
    .clk(clk),
    .rst_n(rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_rst_n),
    .ready_rst_n(ready_rst_n),
    .in_valid(chn_valid),
    .in_ready(chn_ready),
    .in_data(chn_data),
    .rd_valid(chn_rd_valid),
    .rd_data(chn_rd_data),
    .rd_pop(chn_pop),
    .link_down(chn_down)
  );

  link_agent #(
    .WIDTH(52),
    .NAME("smp")
  ) u_smp_agent (
    .clk(clk),
    .link_clk(link_clk),
    .rst_pin_n(rst_pin_n),
    .link_rst_pin_n(link_rst_pin_n),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .valid_percent(valid_percent),
    .pop_percent(pop_percent),
    .fault_at(fault_at),
    .checking(checking),
    .in_valid(smp_valid),
    .in_ready(smp_ready),
    .in_data(smp_data),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data),
    .rd_pop(smp_pop),
    .link_down(smp_down)
  );

  link_agent #(
    .WIDTH(50),
    .NAME("chn")
  ) u_chn_agent (
    .clk(clk),
    .link_clk(link_clk),
    .rst_pin_n(rst_pin_n),
    .link_rst_pin_n(link_rst_pin_n),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .valid_percent(valid_percent),
    .pop_percent(pop_percent),
    .fault_at(0),
    .checking(checking),
    .in_valid(chn_valid),
    .in_ready(chn_ready),
    .in_data(chn_data),
    .rd_valid(chn_rd_valid),
    .rd_data(chn_rd_data),
    .rd_pop(chn_pop),
    .link_down(chn_down)
  );

  // Compare both read sides with an unregistered read, cycle for cycle
  fifo_read_check #(
    .WIDTH(52),
    .NAME("smp")
  ) u_smp_check (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking),
    .rd_clear(smp_down),
    .wr_gray_late(u_smp.u_fifo.wr_gray_late),
    .rd_gray(u_smp.u_fifo.rd_gray),
    .words(u_smp.u_fifo.words),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data)
  );

  fifo_read_check #(
    .WIDTH(50),
    .NAME("chn")
  ) u_chn_check (
    .clk(clk),
    .rst_n(rst_n),
    .checking(checking),
    .rd_clear(chn_down),
    .wr_gray_late(u_chn.u_fifo.wr_gray_late),
    .rd_gray(u_chn.u_fifo.rd_gray),
    .words(u_chn.u_fifo.words),
    .rd_valid(chn_rd_valid),
    .rd_data(chn_rd_data)
  );

  // Measure words per link cycle with both sides always willing
  task automatic measure_rate();
    int sent_before;
    int cycles_before;
    real rate;
    valid_percent = 100;
    pop_percent = 100;
    repeat (100) @(posedge link_clk);
    sent_before = u_smp_agent.sent;
    cycles_before = u_smp_agent.link_cycles;
    repeat (2000) @(posedge link_clk);
    rate = real'(u_smp_agent.sent - sent_before) / real'(u_smp_agent.link_cycles - cycles_before);
    $display("full-rate transfer: %0.4f words per link cycle", rate);
    if (rate < 0.999) begin
      $display("BENCH FAIL link rate %0.4f below one word a link cycle", rate);
      u_smp_agent.errors++;
    end
  endtask

  // Wait for the readies after a reset and report how long they took
  task automatic wait_ready(string what);
    int cycles;
    cycles = 0;
    while (!(smp_ready && chn_ready)) begin
      @(posedge link_clk);
      cycles++;
      if (cycles > 40) begin
        $display("BENCH FAIL readies stay low after %s", what);
        u_smp_agent.errors++;
        break;
      end
    end
  endtask

  // One reset of the chosen kind, at minimum length or longer
  task automatic apply_reset(int kind, bit at_minimum);
    real core_length;
    real link_length;
    real offset;
    core_length = at_minimum ? RESET_MIN : RESET_MIN + $urandom_range(300000, 0) * 0.001;
    link_length = at_minimum ? RESET_MIN : RESET_MIN + $urandom_range(300000, 0) * 0.001;
    offset = $urandom_range(60000, 0) * 0.001;
    valid_percent = 100;
    case (kind)
      0: begin
        rst_pin_n = 1'b0;
        #(core_length);
        rst_pin_n = 1'b1;
      end
      1: begin
        link_rst_pin_n = 1'b0;
        #(link_length);
        link_rst_pin_n = 1'b1;
      end
      2: begin
        rst_pin_n = 1'b0;
        #(offset);
        link_rst_pin_n = 1'b0;
        #(link_length);
        link_rst_pin_n = 1'b1;
        #(offset);
        rst_pin_n = 1'b1;
      end
      default: begin
        link_rst_pin_n = 1'b0;
        #(offset);
        rst_pin_n = 1'b0;
        #(core_length);
        link_rst_pin_n = 1'b1;
        #(offset);
        rst_pin_n = 1'b1;
      end
    endcase
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int errors;
    int kind;
    void'($value$plusargs("fault=%d", fault_at));

    // Start from both resets, with an edge so that they act on the random start state.
    // Nothing is judged until the reset has reached every flop.
    #(0.001);
    rst_pin_n = 1'b0;
    link_rst_pin_n = 1'b0;
    #(100.0);
    checking = 1'b1;
    #(100.0);
    link_rst_pin_n = 1'b1;
    #(37.3);
    rst_pin_n = 1'b1;
    wait_ready("power-on");
    $display("out of reset at %0t", $time);

    // Random traffic
    repeat (3000) @(posedge link_clk);
    $display("random traffic: %0d words through", u_smp_agent.received + u_chn_agent.received);

    measure_rate();

    // Each reset alone and both together, in mid-traffic
    for (int round = 0; round < 200; round++) begin
      valid_percent = 40 + $urandom_range(60, 0);
      pop_percent = 20 + $urandom_range(80, 0);
      #($urandom_range(3000000, 100000) * 0.001);
      kind = round % 4;
      apply_reset(kind, round % 8 < 4);
      wait_ready(kind == 0 ? "core reset" : kind == 1 ? "link reset" : "both resets");
      valid_percent = 70;
      if (round % 40 == 39) begin
        $display("reset round %0d: %0d words through", round, u_smp_agent.received + u_chn_agent.received);
      end
    end

    // Drain and check nothing is left over
    valid_percent = 0;
    pop_percent = 100;
    repeat (100) @(posedge link_clk);
    if (u_smp_agent.expected.size() != 0 || u_chn_agent.expected.size() != 0) begin
      $display("BENCH FAIL words lost: %0d and %0d never arrived", u_smp_agent.expected.size(), u_chn_agent.expected.size());
      u_smp_agent.errors++;
    end
    errors = u_smp_agent.errors + u_chn_agent.errors + u_smp_check.errors + u_chn_check.errors;
    $display("read sides compared in %0d and %0d clk cycles", u_smp_check.compared, u_chn_check.compared);
    $display("sent %0d and %0d words, received %0d and %0d", u_smp_agent.sent, u_chn_agent.sent, u_smp_agent.received, u_chn_agent.received);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
