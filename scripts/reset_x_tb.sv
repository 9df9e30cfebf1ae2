// Reset bench for the medano netlist, four-state

`timescale 1ns/10ps

module reset_x_tb;

  localparam real CLK_HALF = 5.0;
  localparam real LINK_HALF = 8.267;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 60;

  reg clk = 1'b0;
  reg link_clk = 1'b0;
  reg rst_n = 1'b0;
  reg link_rst_n = 1'b0;
  wire n_smp_ready;
  wire n_chn_ready;
  wire s_sym_valid;
  wire s_sym_status;
  wire [23:0] s_sym_data;
  wire [7:0] scan_out;

  medano dut (
    .clk(clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .n_smp_valid(1'b0),
    .n_smp_ready(n_smp_ready),
    .n_smp_data(48'd0),
    .n_smp_type(4'd0),
    .n_chn_valid(1'b0),
    .n_chn_ready(n_chn_ready),
    .n_chn_data(48'd0),
    .n_chn_type(2'd0),
    .s_sym_valid(s_sym_valid),
    .s_sym_ready(1'b1),
    .s_sym_data(s_sym_data),
    .s_sym_status(s_sym_status)
  );

  integer failures = 0;
  integer clk_edges = 0;
  integer status_words = 0;
  integer released = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(LINK_HALF) link_clk = ~link_clk;

  task report(input [8*64-1:0] what);
    begin
      if (failures < 10) begin
        $display("reset_x: FAIL  at %t: %0s (s_sym_valid %b s_sym_status %b n_smp_ready %b n_chn_ready %b)",
                 $time, what, s_sym_valid, s_sym_status, n_smp_ready, n_chn_ready);
      end
      failures = failures + 1;
    end
  endtask

  // Check the south outputs just before each clk edge
  always @(posedge clk) begin
    if (released) begin
      clk_edges = clk_edges + 1;
    end
    if ((^{s_sym_valid, s_sym_status}) === 1'bx) begin
      report("a south control output is X");
    end else if (!rst_n && s_sym_valid) begin
      report("s_sym_valid is high in reset");
    end else if (released && clk_edges <= 4 && s_sym_valid) begin
      report("s_sym_valid rose by the fourth edge");
    end
    if (s_sym_valid === 1'b1 && (^s_sym_data) === 1'bx) begin
      report("s_sym_data is X while valid");
    end
    if (s_sym_valid === 1'b1 && s_sym_status === 1'b1) begin
      if (status_words == 0) begin
        $display("reset_x: first status word %h, code %0d", s_sym_data, s_sym_data[3:0]);
        if (s_sym_data[3:0] !== 4'd2) begin
          report("the first status word is not code 2");
        end
      end
      status_words = status_words + 1;
    end
    if (s_sym_valid === 1'b1 && status_words == 0) begin
      report("a symbol word came before the reset packet");
    end
  end

  // Check the north readies just before each link_clk edge
  always @(posedge link_clk) begin
    if ((^{n_smp_ready, n_chn_ready}) === 1'bx) begin
      report("a north ready is X");
    end else if ((!rst_n || !link_rst_n) && (n_smp_ready || n_chn_ready)) begin
      report("a north ready is high in reset");
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("reset_x: both resets low for %0d clk cycles", RESET_CYCLES);
    #(2.0 * CLK_HALF * RESET_CYCLES + 2.3);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    released = 1;
    $display("reset_x: both resets released at %t", $time);
    #(2.0 * CLK_HALF * RUN_CYCLES);
    $display("reset_x: n_smp_ready %b n_chn_ready %b, %0d status words sent after %0d clk cycles",
             n_smp_ready, n_chn_ready, status_words, RUN_CYCLES);
    if (status_words != 5) begin
      report("the reset packet is not five status words");
    end
    if (n_smp_ready !== 1'b1 || n_chn_ready !== 1'b1) begin
      report("a north ready did not rise after reset");
    end
    if (failures == 0) begin
      $display("reset_x: all passed");
    end else begin
      $display("reset_x: %0d failures", failures);
    end
    $finish;
  end

endmodule
