// Reset in the first cycle

// Every use of the block begins with a reset, so the first cycle is taken in
// reset. The reset rule can be left out with NO_RESET.
module reset_first (
  input  logic clk,
  input  logic rst_n,
  output logic started
);

  logic after_first = 1'b0;

  always_ff @(posedge clk) begin
    after_first <= 1'b1;
  end

  assign started = after_first;

`ifndef NO_RESET
  always_comb begin
    if (!after_first) begin
      assume (!rst_n);
    end
  end
`endif

endmodule
