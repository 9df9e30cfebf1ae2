// One start after reset

// Reset in the first cycle, start in the second, and never again. The
// bounded tasks drive their unit from this, so that every control register
// is a constant of the cycle count once the start has reloaded it.
module one_start (
  input  logic clk,
  output logic rst_n,
  output logic start,
  output logic after
);

  logic [1:0] phase = 2'd0;

  always_ff @(posedge clk) begin
    if (phase != 2'd2) begin
      phase <= phase + 2'd1;
    end
  end

  assign rst_n = phase != 2'd0;
  assign start = phase == 2'd1;
  assign after = phase == 2'd2;

endmodule
