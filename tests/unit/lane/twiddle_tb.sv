// Twiddle lookup unit testbench

`timescale 1ns/1ps

module twiddle_tb;

  logic               clk;
  logic               rst_n;
  logic        [11:0] exponent;
  logic               inverse;
  logic signed [15:0] coef_i;
  logic signed [15:0] coef_q;
  logic        [47:0] lines [8192];

  fde_twiddle dut (
    .clk(clk),
    .rst_n(rst_n),
    .exponent(exponent),
    .inverse(inverse),
    .coef_i(coef_i),
    .coef_q(coef_q)
  );

  initial begin
    string path;
    int count;
    int errors;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("TWIDDLE UNIT FAIL no +vectors=FOLDER");
      $fatal(1);
    end
    lines[0] = 'x;
    $readmemh({path, "/twiddle.hex"}, lines);
    if ($isunknown(lines[0]) || lines[0] == 0 || lines[0] >= 8192) begin
      $display("TWIDDLE UNIT FAIL cannot read %s/twiddle.hex", path);
      $fatal(1);
    end
    count = int'(lines[0]);

    clk = 1'b0;
    rst_n = 1'b0;
    #1 rst_n = 1'b1;
    errors = 0;
    for (int n = 1; n <= count; n++) begin
      inverse = lines[n][44];
      exponent = lines[n][43:32];
      #1 clk = 1'b1;
      #1 clk = 1'b0;
      if ({coef_q, coef_i} !== lines[n][31:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("twiddle_tb: exponent %0d inverse %b: %h %h, expected %h %h", exponent, inverse,
                   coef_i, coef_q, lines[n][15:0], lines[n][31:16]);
        end
      end
    end

    $display("twiddle_tb: %0d exponents checked, %0d errors", count, errors);
    if (errors == 0) begin
      $display("TWIDDLE UNIT PASS");
    end else begin
      $display("TWIDDLE UNIT FAIL");
    end
    $finish;
  end

endmodule
