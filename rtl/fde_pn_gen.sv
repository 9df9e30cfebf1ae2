// PN header generator

module fde_pn_gen (
  input  logic       clk,
  input  logic [1:0] mode,
  input  logic       load,
  input  logic [9:0] seed,
  input  logic       step,
  input  logic       reverse,
  output logic       symbol,
  output logic [9:0] state
);

  logic [9:0] start;
  logic [9:0] current;
  logic [9:0] ahead;
  logic [9:0] behind;

  // Keep the generator's own bits of the seed
  always_comb begin
    case (mode)
      2'd0: start = {2'b00, seed[7:0]};
      2'd1: start = seed;
      default: start = {1'b0, seed[8:0]};
    endcase
  end

  assign current = load ? start : state;
  assign symbol = current[0];

  // Step forward: shift right, feedback into the top bit
  always_comb begin
    case (mode)
      2'd0: ahead = {2'b00, current[0] ^ current[2] ^ current[3] ^ current[7], current[7:1]};
      2'd1: ahead = {current[0] ^ current[7], current[9:1]};
      default: ahead = {1'b0, current[0] ^ current[1] ^ current[2] ^ current[7], current[8:1]};
    endcase
  end

  // Step back: shift left, recover bit 0 from the feedback
  always_comb begin
    case (mode)
      2'd0: behind = {2'b00, current[6:0], current[7] ^ current[1] ^ current[2] ^ current[6]};
      2'd1: behind = {current[8:0], current[9] ^ current[6]};
      default: behind = {1'b0, current[7:0], current[8] ^ current[0] ^ current[1] ^ current[6]};
    endcase
  end

  always_ff @(posedge clk) begin
    if (step) begin
      state <= reverse ? behind : ahead;
    end else if (load) begin
      state <= start;
    end
  end

endmodule
