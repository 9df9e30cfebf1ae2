// Twiddle lookup

module fde_twiddle
  import fde_twiddle_table::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic        [11:0] exponent,
  input  logic               inverse,
  output logic signed [15:0] coef_i,
  output logic signed [15:0] coef_q
);

  // Find the octant and the table index. With exponent = 945 quadrant + offset,
  // the index is the offset, or 945 - offset above 472. All candidates are
  // formed at once to keep the path short.
  logic [6:0] above;
  logic [2:0] octant;
  logic [7:0][9:0] candidate;

  assign above[0] = exponent >= 12'd473;
  assign above[1] = exponent >= 12'd945;
  assign above[2] = exponent >= 12'd1418;
  assign above[3] = exponent >= 12'd1890;
  assign above[4] = exponent >= 12'd2363;
  assign above[5] = exponent >= 12'd2835;
  assign above[6] = exponent >= 12'd3308;

  always_comb begin
    octant = 3'd0;
    for (int o = 0; o < 7; o++) begin
      octant = octant + 3'(above[o]);
    end
  end

  assign candidate[0] = 10'(exponent);
  assign candidate[1] = 10'(12'd945 - exponent);
  assign candidate[2] = 10'(exponent - 12'd945);
  assign candidate[3] = 10'(12'd1890 - exponent);
  assign candidate[4] = 10'(exponent - 12'd1890);
  assign candidate[5] = 10'(12'd2835 - exponent);
  assign candidate[6] = 10'(exponent - 12'd2835);
  assign candidate[7] = 10'(12'd3780 - exponent);

  // Register the index, the swap and the signs. The coefficient follows the
  // exponent by a cycle.
  logic [8:0] index;
  logic       swap;
  logic       cos_negative;
  logic       coef_q_negative;

  // Reset the index, because synthesis would otherwise merge a plain
  // register into the ROMs' read ports and move it behind the lookup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
    end else begin
      index <= 9'(candidate[octant]);
    end
  end

  always_ff @(posedge clk) begin
    swap <= octant[0] ^ octant[1];
    cos_negative <= octant[2] ^ octant[1];
    coef_q_negative <= octant[2] ^ !inverse;
  end

  // Look up and swap in odd quadrant halves
  logic [ENTRY_BITS-1:0] table_cos;
  logic [ENTRY_BITS-1:0] table_sin;
  logic [ENTRY_BITS-1:0] cos_magnitude;
  logic [ENTRY_BITS-1:0] sin_magnitude;

  assign table_cos = index[8] ? cos_high(index[7:0]) : cos_low(index[7:0]);
  assign table_sin = index[8] ? sin_high(index[7:0]) : sin_low(index[7:0]);
  assign cos_magnitude = swap ? table_sin : table_cos;
  assign sin_magnitude = swap ? table_cos : table_sin;

  // Apply the signs of cos - i sin forward, cos + i sin inverse
  assign coef_i = cos_negative ? -16'(cos_magnitude) : 16'(cos_magnitude);
  assign coef_q = coef_q_negative ? -16'(sin_magnitude) : 16'(sin_magnitude);

endmodule
