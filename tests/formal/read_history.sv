// Read request history of one bank

module read_history #(
  parameter bit SHIFTED = 1'b1
) (
  input  logic clk,
  input  logic read,
  output logic asked
);

  logic [2:0] past = 3'd0;

  always_ff @(posedge clk) begin
    past <= {past[1:0], read};
  end

  // Answer the request of two cycles earlier, since the macro takes it at a
  // clock edge and the wrapper registers its output at the next. EARLY and
  // LATE place the answer a cycle off for the control tasks, in each
  // instance that keeps SHIFTED set.
`ifdef EARLY
  assign asked = SHIFTED ? past[0] : past[1];
`elsif LATE
  assign asked = SHIFTED ? past[2] : past[1];
`else
  assign asked = past[1];
`endif

endmodule
