// Channel-store grant tracker

// High from a cycle after cs_free was high until the next chn_loaded pulse.
// A grant in the cycle of a pulse counts for the next load. Reset clears it.
module channel_grant (
  input  logic clk,
  input  logic rst_n,
  input  logic cs_free,
  input  logic chn_loaded,
  output logic granted
);

  logic held = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= cs_free || (held && !chn_loaded);
    end
  end

  assign granted = held && rst_n;

endmodule
