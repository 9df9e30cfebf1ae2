// Echo accumulators of one antenna

module fde_tail_remover (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    active,
  input  logic [23:0]             tap,
  input  logic                    pn,
  input  logic                    next_phase,
  input  logic [7:0]              load,
  input  logic [7:0]              term_en,
  input  logic [7:0]              neg_i,
  input  logic [7:0][2:0]         sel_i,
  input  logic [7:0]              neg_q,
  input  logic [7:0][2:0]         sel_q,
  input  logic                    capture,
  input  logic [2:0]              select,
  output logic signed [21:0]      sum_i,
  output logic signed [21:0]      sum_q
);

  logic gclk;
  logic pn_form;
  logic phase;

  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [11:0] part;
  logic signed [12:0] base_i;
  logic signed [12:0] base_q;
  logic signed [13:0] triple;
  logic signed [14:0] quintuple;

  logic signed [12:0] one_i;
  logic signed [12:0] one_q;
  logic signed [13:0] three;
  logic signed [14:0] five;

  logic [7:0] unit_load;
  logic [7:0] unit_en;
  logic [7:0] unit_neg_i;
  logic [7:0][2:0] unit_sel_i;
  logic [7:0] unit_neg_q;
  logic [7:0][2:0] unit_sel_q;
  logic unit_capture;
  logic [7:0] pick_i;
  logic [7:0] pick_q;
  logic signed [21:0] held_i;
  logic signed [21:0] held_q;

  // Keep the accumulators packed. Synthesis takes an unpacked array for a memory
  // and joins its words into wider ones, which renames the registers.
  logic [7:0][21:0] acc_i;
  logic [7:0][21:0] acc_q;

  fde_clock_gate u_gate (
    .clk(clk),
    .en(active),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  assign tap_i = tap[11:0];
  assign tap_q = tap[23:12];

  // Take the operand form a cycle early: PN symbols, or the I or Q part of a tap
  always_ff @(posedge gclk) begin
    pn_form <= pn;
    phase <= next_phase;
  end

  // Form the tap multiples that every unit selects from
  assign part = phase ? tap_q : tap_i;
  assign base_i = pn_form ? tap_i - tap_q : 13'(part);
  assign base_q = pn_form ? tap_i + tap_q : 13'(part);
  assign triple = 14'(part) + (14'(part) <<< 1);
  assign quintuple = 15'(part) + (15'(part) <<< 2);

  always_ff @(posedge gclk) begin
    one_i <= base_i;
    one_q <= base_q;
    three <= triple;
    five <= quintuple;
  end

  // Register the unit controls here, one copy per antenna to keep their fanout
  // low. The second cycle of a regenerated tap swaps the parts of a decision.
  always_ff @(posedge gclk) begin
    unit_load <= load;
    unit_en <= term_en;
    unit_capture <= capture;
    if (phase) begin
      unit_neg_i <= ~unit_neg_q;
      unit_neg_q <= unit_neg_i;
      unit_sel_i <= unit_sel_q;
      unit_sel_q <= unit_sel_i;
    end else begin
      unit_neg_i <= neg_i;
      unit_neg_q <= neg_q;
      unit_sel_i <= sel_i;
      unit_sel_q <= sel_q;
    end
  end

  // Pick a unit's operand by level magnitude 1, 3 or 5
  function automatic logic signed [14:0] operand(logic [2:0] sel, logic signed [12:0] one,
                                                 logic signed [13:0] by_three,
                                                 logic signed [14:0] by_five);
    return ({15{sel[0]}} & 15'(one)) | ({15{sel[1]}} & 15'(by_three)) | ({15{sel[2]}} & by_five);
  endfunction

  // Add or subtract one term, restarting at the unit's load slot
  function automatic logic signed [21:0] accumulate(logic signed [21:0] acc, logic restart,
                                                    logic enable, logic negate,
                                                    logic signed [14:0] value);
    logic signed [21:0] base;
    logic [21:0] flipped;
    logic [22:0] total;
    base = restart ? '0 : acc;
    flipped = enable ? 22'(value) ^ {22{negate}} : '0;
    total = {base, 1'b1} + {flipped, enable & negate};
    return total[22:1];
  endfunction

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 8; j++) begin
      acc_i[j] <= accumulate(acc_i[j], unit_load[j], unit_en[j], unit_neg_i[j],
                             operand(unit_sel_i[j], one_i, three, five));
      acc_q[j] <= accumulate(acc_q[j], unit_load[j], unit_en[j], unit_neg_q[j],
                             operand(unit_sel_q[j], one_q, three, five));
    end
  end

  // Decode the unit to hold, one copy per sum to halve the fanout. Keep stops
  // synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 8; j++) begin
      pick_i[j] <= select == 3'(j);
    end
  end

  (* keep *)
  always_ff @(posedge gclk) begin
    for (int j = 0; j < 8; j++) begin
      pick_q[j] <= select == 3'(j);
    end
  end

  // Hold a finished unit's sums for the output path
  always_comb begin
    held_i = '0;
    held_q = '0;
    for (int j = 0; j < 8; j++) begin
      held_i = held_i | ({22{pick_i[j]}} & acc_i[j]);
      held_q = held_q | ({22{pick_q[j]}} & acc_q[j]);
    end
  end

  always_ff @(posedge gclk) begin
    if (unit_capture) begin
      sum_i <= held_i;
      sum_q <= held_q;
    end
  end

endmodule
