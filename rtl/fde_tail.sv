// Tail removal control for both antennas

module fde_tail
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             tail_start,
  input  logic             tail_op,
  input  logic             tail_head,
  output logic             tail_done,
  output logic [31:0]      tail_energy,

  input  logic [1:0]       pn_mode,
  input  logic [9:0]       pn_tail,
  input  logic [9:0]       pn_next,
  input  logic [1:0]       qam,
  input  logic [1:0]       prepare_qam,
  input  logic [7:0]       taps,

  input  logic             dec_valid,
  input  logic [2:0]       dec_i,
  input  logic [2:0]       dec_q,

  output logic [3:0]       is_en,
  output logic [3:0]       is_we,
  output logic [3:0][9:0]  is_addr,
  output logic [3:0][63:0] is_wdata,
  input  logic [3:0][63:0] is_rdata,

  output logic [3:0]       cs_en,
  output logic [3:0]       cs_we,
  output logic [3:0][9:0]  cs_addr,
  output logic [3:0][63:0] cs_wdata,
  input  logic [3:0][63:0] cs_rdata
);

  // A group holds eight samples n0 + 2j, swept over the taps; group 16 only
  // drains. A group lasts at least its span, so the echo accesses of its last
  // drain meet only its own tap reads, whose banks never collide with them.
  localparam int FINAL_GROUP = 16;
  localparam int PREPARE_SPAN = 25;
  localparam int REGEN_SPAN = 40;
  localparam int HEAD_STEPS = HEAD - 1;
  localparam int EVENTS = 15;

  typedef struct packed {
    logic       valid;
    logic       tap_ok;
    logic       tap_read;
    logic [4:0] cycle;
    logic       late;
    logic [1:0] bank;
  } step_t;

  logic gclk;
  logic decision_clk;

  // Operation state
  logic busy;
  logic running;
  logic flushing;
  logic starting;
  logic head;
  logic sweep_first;
  logic sweep_header;
  logic sweep_regen;
  logic [4:0] group;
  logic [7:0] cycle;
  logic [6:0] head_steps;

  // Next operation state
  logic busy_next;
  logic running_next;
  logic flushing_next;
  logic first_next;
  logic header_next;
  logic regen_next;
  logic [4:0] group_next;
  logic [7:0] cycle_next;
  logic done_next;

  // Sweep position
  logic final_group;
  logic [3:0] previous;
  logic [6:0] previous_base;
  logic signed [9:0] tap_index;
  logic signed [9:0] tap_count;
  logic tap_ok;
  logic tap_read;
  logic group_end;

  // Next sweep position
  logic [4:0] group_after;
  logic signed [9:0] index_this;
  logic signed [9:0] index_after;
  logic signed [9:0] index_down;
  logic signed [9:0] index_up;
  logic signed [9:0] index_step;
  logic signed [9:0] last_tap;
  logic ok_one;
  logic ok_fourteen;
  logic ok_this;
  logic ok_after;
  logic ok_down;
  logic ok_up;
  logic ok_same;
  logic ok_step;
  logic after_final;
  logic cycle_wrap;
  logic [7:0] cycle_step;
  logic [7:0] span;
  logic step_end;
  logic signed [9:0] tap_index_next;
  logic tap_ok_next;
  logic tap_read_next;
  logic group_end_next;

  // Drain position
  logic slot_cycle;
  logic [2:0] slot;
  logic drain;
  logic [2:0] unit_next;
  logic [6:0] n_next;
  logic event_next;
  logic [2:0] drain_unit;
  logic [6:0] drain_n;
  logic event_now;
  logic [4:0] shift_decisions;
  logic [EVENTS:1] events;
  logic quiet;

  // Drained sample index, two cycles at each stage. This array, the decisions and
  // the rounded, echo, corrected and change registers below are packed, because
  // synthesis takes an unpacked array for a memory and may join its words into
  // wider ones, which renames the registers in the netlist.
  logic [4:0][6:0] n_stage;
  logic [1:0][2:0] unit_stage;

  // Symbol windows and generators
  logic [7:0] window_cycle;
  logic pn_symbol;
  logic [9:0] head_state;
  logic [17:0] pn_window;
  logic [HEAD-1:0][4:0] decision;
  logic [4:0] decision_window [16];
  logic [4:0] decision_pick [8];
  logic [4:0] decision_ahead [8];
  logic [4:0] decision_code;
  logic [4:0] decision_read;

  // Execute stage
  step_t step_now;
  step_t step_delay [4];
  step_t step_exec;
  logic [47:0] tap_word;
  logic [7:0] unit_load;
  logic [7:0] unit_en;
  logic [7:0] unit_neg_i;
  logic [7:0][2:0] unit_sel_i;
  logic [7:0] unit_neg_q;
  logic [7:0][2:0] unit_sel_q;
  logic signed [21:0] sum_i [2];
  logic signed [21:0] sum_q [2];

  // Output path, one lane per antenna, I then Q
  logic [1:0] take_samples;
  logic [1:0] take_rows;
  logic [63:0] samples;
  logic [5:0][1:0] sample_bank;
  logic [7:0][1:0] is_bank;
  logic [7:0][1:0] cs_bank;
  logic [63:0] is_word;
  logic [63:0] cs_word;
  logic [8:0] amplitude;
  logic [1:0][19:0] rounded;
  logic [1:0][1:0][15:0] echo;
  logic [1:0][1:0][15:0] corrected;
  logic [1:0][1:0][16:0] delta;
  logic [63:0] echo_word;
  logic [63:0] head_word;
  logic signed [16:0] delta_next;
  logic [15:0] magnitude;
  logic negative;
  logic [16:0][32:0] square_rows;
  logic [32:0] square_sum;
  logic [32:0] square_carry;
  logic [32:0] partial_sum;
  logic [32:0] partial_carry;
  logic [32:0] energy_bits;
  logic [32:0] energy_carries;
  logic [16:0] energy_low;
  logic [16:0] energy_high;
  logic [16:0] energy_high_carry;
  logic [32:0] energy_sum;

  // Store requests
  logic [3:0] cs_tap_sel;
  logic [3:0] cs_read_sel;
  logic [3:0] cs_write_sel;
  logic [3:0] is_read_a_sel;
  logic [3:0] is_read_b_sel;
  logic [3:0] is_write_v_sel;
  logic [3:0] is_write_w_sel;
  logic [9:0] cs_tap_row;
  logic [9:0] cs_echo_read_row;
  logic [9:0] cs_echo_write_row;
  logic [9:0] is_read_a_row;
  logic [9:0] is_read_b_row;
  logic [9:0] is_write_v_row;
  logic [9:0] is_write_w_row;
  logic [3:0] is_en_q;
  logic [3:0] is_we_q;
  logic [3:0][9:0] is_addr_q;
  logic [3:0] is_from_w;
  logic [3:0] cs_en_q;
  logic [3:0] cs_we_q;
  logic [3:0][9:0] cs_addr_q;

  fde_clock_gate u_gate (
    .clk(clk),
    .en(busy),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  fde_clock_gate u_gate_decision (
    .clk(clk),
    .en(dec_valid),
    .scan_en(scan_en),
    .gclk(decision_clk)
  );

  // Group bases 0, 1, 16, 17, ..., 113
  assign final_group = group == 5'(FINAL_GROUP);
  assign tap_count = 10'(taps);

  // Step the operation and the sweeps
  always_comb begin
    busy_next = busy;
    running_next = running;
    flushing_next = flushing;
    first_next = sweep_first;
    header_next = sweep_header;
    regen_next = sweep_regen;
    group_next = group;
    cycle_next = cycle;
    done_next = 1'b0;
    if (tail_start) begin
      busy_next = 1'b1;
      running_next = 1'b1;
      first_next = !tail_op;
      header_next = 1'b0;
      regen_next = tail_op;
      group_next = '0;
      cycle_next = '0;
    end else if (running) begin
      if (!group_end) begin
        cycle_next = cycle + 8'd1;
      end else begin
        cycle_next = '0;
        if (!final_group) begin
          group_next = group + 5'd1;
        end else begin
          running_next = 1'b0;
          flushing_next = 1'b1;
        end
      end
    end else if (flushing && quiet) begin
      flushing_next = 1'b0;
      if (sweep_first) begin
        running_next = 1'b1;
        first_next = 1'b0;
        header_next = 1'b1;
        group_next = '0;
      end else begin
        busy_next = 1'b0;
        done_next = 1'b1;
      end
    end
  end

  // Position the sweep a cycle ahead, so that the store requests start from
  // registers. Prepare sweeps take one tap a cycle, the regeneration one every
  // second cycle. The cycle count only stands still at 0, when idle or
  // flushing, and every restart at 0 takes the base of the next group.
  // The tap count is compared a cycle early, so it must hold while busy, as
  // the loader takes no new descriptor before the energy is measured. Every
  // candidate position and its range check is formed from registers, so that
  // the late step decision only selects among finished results.
  function automatic logic signed [9:0] group_index(logic [4:0] number, logic first);
    return 10'({number[3:1], 3'b000, number[0]}) + (first ? 10'sd14 : 10'sd1);
  endfunction

  function automatic logic in_range(logic signed [9:0] index, logic signed [9:0] count);
    return index >= 0 && index < count;
  endfunction

  assign group_after = group + 5'd1;
  assign index_this = group_index(group, sweep_first);
  assign index_after = group_index(group_after, sweep_first);
  assign index_down = tap_index - 10'sd1;
  assign index_up = tap_index + 10'sd1;
  assign index_step = sweep_first ? index_down
                    : sweep_header || cycle[0] ? index_up : tap_index;
  assign last_tap = tap_count - 10'sd1;

  assign ok_one = tap_count > 10'sd1;
  assign ok_fourteen = tap_count > 10'sd14;
  assign ok_this = in_range(index_this, tap_count);
  assign ok_after = in_range(index_after, tap_count);
  assign after_final = group_after == 5'(FINAL_GROUP);

  // Compare the lower neighbour of the tap index without subtracting first.
  // Its wrap at -512 is out of range either way, as taps is below 256.
  assign ok_down = tap_index >= 10'sd1 && tap_index <= tap_count;
  assign ok_up = in_range(index_up, tap_count);
  assign ok_same = in_range(tap_index, tap_count);
  assign ok_step = sweep_first ? ok_down
                 : sweep_header || cycle[0] ? ok_up : ok_same;

  assign cycle_wrap = cycle == 8'hff;

  // Select the position in the order of the operation step above
  always_comb begin
    if (tail_start) begin
      tap_index_next = tail_op ? 10'sd1 : 10'sd14;
      tap_ok_next = tail_op ? ok_one : ok_fourteen;
    end else if (running && group_end) begin
      tap_index_next = final_group ? index_this : index_after;
      tap_ok_next = !final_group && !after_final && ok_after;
    end else if (running && cycle_wrap) begin
      tap_index_next = index_this;
      tap_ok_next = !final_group && ok_this;
    end else if (running) begin
      tap_index_next = index_step;
      tap_ok_next = !final_group && ok_step;
    end else if (flushing && quiet && sweep_first) begin
      tap_index_next = 10'sd1;
      tap_ok_next = ok_one;
    end else begin
      tap_index_next = index_this;
      tap_ok_next = 1'b0;
    end
  end

  assign tap_read_next = tap_ok_next & ~(regen_next & cycle_next[0]);

  // End a group after its last tap and its span. Only a running step that
  // keeps its group can end one: every other case leaves the cycle count at 0.
  assign cycle_step = cycle + 8'd1;
  assign span = sweep_regen ? 8'(REGEN_SPAN) : 8'(PREPARE_SPAN);

  always_comb begin
    if (final_group) begin
      step_end = sweep_regen ? cycle_step == 8'd31 : cycle_step == 8'd15;
    end else if (sweep_first) begin
      step_end = cycle_step >= span - 8'd1 && index_down <= 0;
    end else if (sweep_header) begin
      step_end = cycle_step >= span - 8'd1 && index_up >= last_tap;
    end else begin
      step_end = !cycle[0] && cycle_step >= span - 8'd1 && tap_index >= last_tap;
    end
  end

  assign group_end_next = !tail_start && running && !group_end && step_end;

  // Drain the previous group's units, every second cycle, every fourth when
  // regenerating. The drain is found a cycle ahead as well.
  always_comb begin
    if (regen_next) begin
      slot_cycle = cycle_next[7:5] == 3'd0 && cycle_next[1:0] == 2'd0;
      slot = cycle_next[4:2];
    end else begin
      slot_cycle = cycle_next[7:4] == 4'd0 && !cycle_next[0];
      slot = cycle_next[3:1];
    end
  end

  assign previous = group_next[3:0] - 4'd1;
  assign previous_base = {previous[3:1], 3'b000, previous[0]};
  assign drain = running_next && group_next != 5'd0 && slot_cycle;
  assign unit_next = first_next ? ~slot : slot;
  assign n_next = previous_base + {3'b000, unit_next, 1'b0};
  assign event_next = drain && n_next != 7'(HEAD);

  // Operation and sweep control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      running <= 1'b0;
      flushing <= 1'b0;
      starting <= 1'b0;
      head <= 1'b0;
      sweep_first <= 1'b0;
      sweep_header <= 1'b0;
      sweep_regen <= 1'b0;
      group <= '0;
      tail_done <= 1'b0;
      tap_index <= 10'sd1;
      tap_ok <= 1'b0;
      tap_read <= 1'b0;
      group_end <= 1'b0;
      event_now <= 1'b0;
    end else begin
      starting <= tail_start;
      if (tail_start) begin
        head <= tail_head;
      end
      busy <= busy_next;
      running <= running_next;
      flushing <= flushing_next;
      sweep_first <= first_next;
      sweep_header <= header_next;
      sweep_regen <= regen_next;
      group <= group_next;
      tail_done <= done_next;
      tap_index <= tap_index_next;
      tap_ok <= tap_ok_next;
      tap_read <= tap_read_next;
      group_end <= group_end_next;
      event_now <= event_next;
    end
  end

  // Copy the cycle count for the symbol windows, whose wide selects would
  // otherwise load the count that the sweep decisions start from. Keep stops
  // synthesis from merging the copy back.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      window_cycle <= '0;
    end else begin
      cycle <= cycle_next;
      window_cycle <= cycle_next;
    end
  end

  always_ff @(posedge clk) begin
    drain_unit <= unit_next;
    drain_n <= n_next;
  end

  // Shift the decision window on every even regeneration cycle. Each decision
  // bit has its own copy of the enable, which then drives 16 registers.
  for (genvar i = 0; i < 5; i++) begin : g_shift
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_decisions[i] <= 1'b0;
      end else begin
        shift_decisions[i] <= running_next && regen_next && !cycle_next[0];
      end
    end
  end

  // Track each drain through reads, output path and writes. Keep stops
  // synthesis from merging these flags with their copies in the lanes.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      quiet <= 1'b1;
    end else begin
      events <= {events[EVENTS-1:1], event_now};
      quiet <= {events[EVENTS-1:1], event_now} == '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (event_now) begin
      n_stage[0] <= drain_n;
      unit_stage[0] <= drain_unit;
    end
    if (events[2]) begin
      n_stage[1] <= n_stage[0];
      unit_stage[1] <= unit_stage[0];
    end
    for (int k = 2; k < 5; k++) begin
      if (events[2 * k]) begin
        n_stage[k] <= n_stage[k-1];
      end
    end
  end

  // Step once from pn_tail to the state of pc[126]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_steps <= '0;
    end else if (tail_start && !tail_op) begin
      head_steps <= 7'(HEAD_STEPS);
    end else if (!starting && head_steps != '0) begin
      head_steps <= head_steps - 7'd1;
    end
  end

  fde_pn_gen u_pn_head (
    .clk(gclk),
    .mode(pn_mode),
    .load(starting),
    .seed(pn_tail),
    .step(~starting & head_steps != '0),
    .reverse(1'b0),
    .symbol(),
    .state(head_state)
  );

  // Restart the window generator every group: pn forward, pc backward from pc[126]
  fde_pn_gen u_pn_window (
    .clk(gclk),
    .mode(pn_mode),
    .load(window_cycle == '0),
    .seed(sweep_first ? pn_next : head_state),
    .step(running),
    .reverse(sweep_header),
    .symbol(pn_symbol),
    .state()
  );

  // Store decisions in 5 bits, the newest first: the I and Q signs, then 0ab for
  // magnitude indices a, b of I and Q below 2, 10b with I at 5, or 11a with Q at 5
  always_comb begin
    logic [1:0] mag_i;
    logic [1:0] mag_q;
    mag_i = dec_i[1:0] ^ {2{dec_i[2]}};
    mag_q = dec_q[1:0] ^ {2{dec_q[2]}};
    if (mag_i[1]) begin
      decision_code = {dec_i[2], dec_q[2], 2'b10, mag_q[0]};
    end else if (mag_q[1]) begin
      decision_code = {dec_i[2], dec_q[2], 2'b11, mag_i[0]};
    end else begin
      decision_code = {dec_i[2], dec_q[2], 1'b0, mag_i[0], mag_q[0]};
    end
  end

  always_ff @(posedge decision_clk) begin
    decision[0] <= decision_code;
    for (int k = 1; k < HEAD; k++) begin
      decision[k] <= decision[k-1];
    end
  end

  // Read d[126 - m] for tap m of the group. The eight entries after the
  // current block of eight are taken a cycle ahead, so that the wide select
  // has a cycle of its own. Entry 0 is read directly at the group's start.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      decision_pick[k] = '0;
      for (int b = 0; b < 16; b++) begin
        if (window_cycle[7:4] == 4'(b) && 8 * b + k + 1 < HEAD) begin
          decision_pick[k] = decision[8 * b + k + 1];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 8; k++) begin
      decision_ahead[k] <= decision_pick[k];
    end
  end

  always_comb begin
    if (window_cycle[7:1] == 7'd0) begin
      decision_read = decision[0];
    end else if (window_cycle[3:1] == 3'd0) begin
      decision_read = decision_ahead[7];
    end else begin
      decision_read = decision_ahead[window_cycle[3:1] - 3'd1];
    end
  end

  always_ff @(posedge gclk) begin
    if (running && !sweep_regen) begin
      pn_window <= {pn_window[16:0], pn_symbol};
    end
    for (int i = 0; i < 5; i++) begin
      if (shift_decisions[i]) begin
        decision_window[0][i] <= decision_read[i];
        for (int k = 1; k < 16; k++) begin
          decision_window[k][i] <= decision_window[k-1][i];
        end
      end
    end
  end

  // Delay the sweep position to the execute stage, five cycles behind
  assign step_now.valid = running;
  assign step_now.tap_ok = tap_ok;
  assign step_now.tap_read = tap_read;
  assign step_now.cycle = cycle[4:0];
  assign step_now.late = cycle[7:5] != 3'd0;
  assign step_now.bank = tap_index[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        step_delay[k] <= '0;
      end
    end else begin
      step_delay[0] <= step_now;
      for (int k = 1; k < 4; k++) begin
        step_delay[k] <= step_delay[k-1];
      end
    end
  end

  assign step_exec = step_delay[3];

  // Take the tap word that returns three cycles after its request
  always_ff @(posedge gclk) begin
    if (step_delay[2].tap_read) begin
      tap_word <= cs_rdata[step_delay[2].bank][47:0];
    end
  end

  // Set up every unit for the next cycle; magnitudes 1, 3, 5 select one-hot
  function automatic logic [2:0] one_hot(logic [1:0] mag);
    return {mag == 2'd2, mag == 2'd1, mag == 2'd0};
  endfunction

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [4:0] load_slot;
      logic pn_bit;
      logic [4:0] code;
      if (sweep_first) begin
        load_slot = 5'(14 - 2 * j);
      end else if (sweep_header) begin
        load_slot = 5'(2 * j);
      end else begin
        load_slot = 5'(4 * j);
      end
      unit_load[j] = step_exec.valid && !step_exec.late && step_exec.cycle == load_slot;
      unit_en[j] = step_exec.valid && step_exec.tap_ok && (step_exec.late || step_exec.cycle >= load_slot);
      pn_bit = sweep_first ? pn_window[17 - 2 * j] : pn_window[2 * j + 3];
      code = decision_window[2 * j + 1];
      if (!sweep_regen) begin
        unit_neg_i[j] = pn_bit;
        unit_neg_q[j] = pn_bit;
        unit_sel_i[j] = 3'b001;
        unit_sel_q[j] = 3'b001;
      end else begin
        unit_neg_i[j] = code[4];
        unit_neg_q[j] = code[3];
        unit_sel_i[j] = one_hot(code[2] ? (code[1] ? {1'b0, code[0]} : 2'd2) : {1'b0, code[1]});
        unit_sel_q[j] = one_hot(code[2] ? (code[1] ? 2'd2 : {1'b0, code[0]}) : {1'b0, code[0]});
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_antenna
    fde_tail_remover u_remover (
      .clk(clk),
      .scan_en(scan_en),
      .active(busy),
      .tap(tap_word[24*a +: 24]),
      .pn(!sweep_regen),
      .next_phase(sweep_regen && step_delay[2].cycle[0]),
      .load(unit_load),
      .term_en(unit_en),
      .neg_i(unit_neg_i),
      .sel_i(unit_sel_i),
      .neg_q(unit_neg_q),
      .sel_q(unit_sel_q),
      .capture(events[4]),
      .select(unit_stage[1]),
      .sum_i(sum_i[a]),
      .sum_q(sum_q[a])
    );
  end

  function automatic logic signed [15:0] sat16(logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'sh7fff;
    end else if (value < -21'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [63:0] widen(logic [63:0] raw);
    return {{4{raw[47]}}, raw[47:36], {4{raw[35]}}, raw[35:24],
            {4{raw[23]}}, raw[23:12], {4{raw[11]}}, raw[11:0]};
  endfunction

  // Decide the input word loads a cycle ahead, one copy for each half
  for (genvar h = 0; h < 2; h++) begin : g_take
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_samples[h] <= 1'b0;
        take_rows[h] <= 1'b0;
      end else begin
        take_samples[h] <= events[5] && !regen_next;
        take_rows[h] <= events[7] && regen_next;
      end
    end
  end

  // Copy the banks of stages 2 and 3 for the read words, which keeps the wide
  // data selects off the bank decodes of the store requests. Each copy
  // selects one byte, as the channel-store bank below does.
  for (genvar slice = 0; slice < 6; slice++) begin : g_sample_bank
    (* keep *)
    always_ff @(posedge gclk) begin
      if (events[4]) begin
        sample_bank[slice] <= n_stage[1][1:0];
      end
    end
  end

  for (genvar slice = 0; slice < 8; slice++) begin : g_is_bank
    (* keep *)
    always_ff @(posedge gclk) begin
      if (events[6]) begin
        is_bank[slice] <= n_stage[2][1:0];
      end
    end
  end

  // Copy the channel-store bank for each byte of the echo word, so that no
  // copy drives more than an eight-bit slice of the 64-bit select
  for (genvar slice = 0; slice < 8; slice++) begin : g_cs_bank
    (* keep *)
    always_ff @(posedge gclk) begin
      if (events[6]) begin
        cs_bank[slice] <= n_stage[2][1:0];
      end
    end
  end

  // Pick one byte of a bank's read word as an AND-OR of the decoded bank
  function automatic logic [7:0] bank_byte(logic [3:0][63:0] words, logic [1:0] bank, int slice);
    logic [7:0] picked;
    picked = '0;
    for (int b = 0; b < 4; b++) begin
      picked |= {8{bank == 2'(b)}} & words[b][8*slice +: 8];
    end
    return picked;
  endfunction

  // Load the read words: samples or head rows, and echo rows
  always_comb begin
    logic [47:0] raw;
    for (int slice = 0; slice < 6; slice++) begin
      raw[8*slice +: 8] = bank_byte(is_rdata, sample_bank[slice], slice);
    end
    samples = widen(64'(raw));
  end

  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (take_samples[h]) begin
        is_word[32*h +: 32] <= samples[32*h +: 32];
      end else if (take_rows[h]) begin
        for (int slice = 4 * h; slice < 4 * h + 4; slice++) begin
          is_word[8*slice +: 8] <= bank_byte(is_rdata, is_bank[slice], slice);
        end
      end
    end
    if (events[8]) begin
      for (int slice = 0; slice < 8; slice++) begin
        cs_word[8*slice +: 8] <= bank_byte(cs_rdata, cs_bank[slice], slice);
      end
    end
  end

  // Pick the amplitude of the summed symbols: 32 g for decisions, the header's for PN sums.
  // The PN sums run in the prepare step, before the sequencer takes the frame's
  // constellation into qam, so they use the loaded frame's, which holds until the
  // input store is released.
  always_comb begin
    if (sweep_regen) begin
      amplitude = (qam == 2'd0) ? 9'd256 : (qam == 2'd1) ? 9'd128 : 9'd96;
    end else if (pn_mode == 2'd1) begin
      amplitude = (prepare_qam == 2'd0) ? 9'd256 : (prepare_qam == 2'd1) ? 9'd286 : 9'd304;
    end else begin
      amplitude = (prepare_qam == 2'd0) ? 9'd362 : (prepare_qam == 2'd1) ? 9'd405 : 9'd429;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_lane
    logic signed [21:0] drained;
    logic [31:0] scaled_sum;
    logic [31:0] scaled_carry;
    logic [31:0] scaled;
    logic signed [15:0] sample;
    logic signed [20:0] combined;
    logic signed [15:0] echo_part;
    logic signed [15:0] addend;
    logic signed [15:0] echo_row;
    logic signed [16:0] head_sum;
    logic drain_q;
    logic sample_high;
    logic [2:0] word_high;

    // Copy the half selects for each lane and operand to keep their fanout low
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        drain_q <= 1'b0;
      end else begin
        drain_q <= events[6];
      end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_high <= 1'b0;
      end else begin
        sample_high <= events[7];
      end
    end

    for (genvar c = 0; c < 3; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_high[c] <= 1'b0;
        end else begin
          word_high[c] <= events[9];
        end
      end
    end

    // Scale by the amplitude and round by 9, I then Q
    assign drained = drain_q ? sum_q[a] : sum_i[a];

    fde_booth_mult #(
      .XW(9),
      .YW(22),
      .Y_SIGNED(1'b1),
      .WIDTH(32),
      .ADDEND(32'd256)
    ) u_scale (
      .x(amplitude),
      .y(drained),
      .extra('0),
      .sum(scaled_sum),
      .carry(scaled_carry)
    );

    assign scaled = scaled_sum + scaled_carry;

    always_ff @(posedge gclk) begin
      rounded[a] <= scaled[28:9];
    end

    // Subtract the echo from the sample, or take the echo alone
    assign sample = sample_high ? is_word[32*a+16 +: 16] : is_word[32*a +: 16];
    assign combined = sweep_regen ? 21'($signed(rounded[a]))
                                  : 21'(sample) - 21'($signed(rounded[a]));

    always_ff @(posedge gclk) begin
      if (events[7]) begin
        echo[a][0] <= sat16(combined);
      end
      if (events[8]) begin
        echo[a][1] <= sat16(combined);
      end
    end

    // Add the head row to the echo and measure the echo change
    assign echo_part = word_high[0] ? echo[a][1] : echo[a][0];
    assign echo_row = word_high[1] ? cs_word[32*a+16 +: 16] : cs_word[32*a +: 16];
    assign addend = sweep_header ? echo_row
                   : word_high[2] ? is_word[32*a+16 +: 16] : is_word[32*a +: 16];
    assign head_sum = 17'(echo_part) + 17'(addend);

    always_ff @(posedge gclk) begin
      if (events[9]) begin
        corrected[a][0] <= sat16(21'(head_sum));
        delta[a][0] <= 17'(echo_part) - 17'(echo_row);
      end
      if (events[10]) begin
        corrected[a][1] <= sat16(21'(head_sum));
        delta[a][1] <= 17'(echo_part) - 17'(echo_row);
      end
    end

    assign echo_word[32*a +: 32] = {echo[a][1], echo[a][0]};
    assign head_word[32*a +: 32] = {corrected[a][1], corrected[a][0]};
  end

  // Take the four changes of a drain in turn
  always_comb begin
    if (events[11]) begin
      delta_next = delta[0][1];
    end else if (events[12]) begin
      delta_next = delta[1][0];
    end else if (events[13]) begin
      delta_next = delta[1][1];
    end else begin
      delta_next = delta[0][0];
    end
  end

  // Square the one's complement magnitude m, and add 2m + 1 for a negative change
  function automatic logic [16:0][32:0] square_live();
    logic [16:0][32:0] live;
    live = '0;
    for (int i = 0; i < 16; i++) begin
      live[i][2*i] = 1'b1;
      for (int j = i + 1; j < 16; j++) begin
        live[i][i+j+1] = 1'b1;
      end
    end
    live[16][16:0] = '1;
    return live;
  endfunction

  always_ff @(posedge gclk) begin
    magnitude <= delta_next[15:0] ^ {16{delta_next[16]}};
    negative <= delta_next[16];
  end

  // Give each bit its own square and its doubled products with the bits above
  for (genvar i = 0; i < 16; i++) begin : g_square_row
    assign square_rows[i] = magnitude[i] ? ((33'(magnitude) >> (i + 1)) << (2 * i + 2)) | (33'd1 << (2 * i)) : '0;
  end

  assign square_rows[16] = negative ? {16'd0, magnitude, 1'b1} : '0;

  fde_csa_tree #(
    .ROWS(17),
    .WIDTH(33),
    .LIVE(square_live())
  ) u_square (
    .rows(square_rows),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge gclk) begin
    partial_sum <= square_sum;
    partial_carry <= square_carry;
  end

  // Sum the energy, saturating at 2**32 - 1. The sum is below 2**33, so the
  // carry-save square resolves modulo 2**33 without its own adder. The three
  // terms are compressed to two, and the upper half is added for both carries
  // out of the lower half, which halves the carry chain.
  assign energy_bits = {1'b0, tail_energy} ^ partial_sum ^ partial_carry;
  assign energy_carries = {(tail_energy & partial_sum[31:0])
                         | (tail_energy & partial_carry[31:0])
                         | (partial_sum[31:0] & partial_carry[31:0]), 1'b0};
  assign energy_low = {1'b0, energy_bits[15:0]} + {1'b0, energy_carries[15:0]};
  assign energy_high = energy_bits[32:16] + energy_carries[32:16];
  assign energy_high_carry = energy_bits[32:16] + energy_carries[32:16] + 17'd1;
  assign energy_sum = {energy_low[16] ? energy_high_carry : energy_high, energy_low[15:0]};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tail_energy <= '0;
    end else if (starting && sweep_regen) begin
      tail_energy <= '0;
    end else if (sweep_regen && events[15:12] != '0) begin
      tail_energy <= energy_sum[32] ? '1 : energy_sum[31:0];
    end
  end

  // Form each cycle's requests by source, one bank each
  assign cs_tap_row = 10'(CS_TAP_ROW) + 10'(tap_index[6:2]);
  assign cs_echo_read_row = 10'(CS_ECHO_ROW) + 10'(n_stage[2][6:2]);
  assign cs_echo_write_row = sweep_first ? 10'(CS_ECHO_ROW) + 10'(n_stage[3][6:2])
                                                  : 10'(CS_ECHO_ROW) + 10'(n_stage[4][6:2]);
  assign is_read_a_row = sweep_first ? 10'(BODY / 4) + 10'(n_stage[1][6:2]) : 10'(n_stage[1][6:2]);
  assign is_read_b_row = 10'(n_stage[2][6:2]);
  assign is_write_v_row = 10'(n_stage[3][6:2]);
  assign is_write_w_row = 10'(IS_HEAD_ROW) + 10'(n_stage[4][6:2]);

  assign cs_tap_sel = tap_read ? 4'b0001 << tap_index[1:0] : '0;
  assign cs_read_sel = events[5] && !sweep_first ? 4'b0001 << n_stage[2][1:0] : '0;
  assign cs_write_sel = events[8] && sweep_first ? 4'b0001 << n_stage[3][1:0]
                      : events[10] && sweep_regen ? 4'b0001 << n_stage[4][1:0] : '0;
  assign is_read_a_sel = events[3] && !sweep_regen ? 4'b0001 << n_stage[1][1:0] : '0;
  assign is_read_b_sel = events[5] && sweep_regen && head ? 4'b0001 << n_stage[2][1:0] : '0;
  assign is_write_v_sel = events[8] && sweep_header ? 4'b0001 << n_stage[3][1:0] : '0;
  assign is_write_w_sel = events[10] && (sweep_header || (sweep_regen && head))
                        ? 4'b0001 << n_stage[4][1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_en_q <= '0;
      is_we_q <= '0;
      is_addr_q <= '0;
      is_from_w <= '0;
      cs_en_q <= '0;
      cs_we_q <= '0;
      cs_addr_q <= '0;
    end else begin
      is_en_q <= is_read_a_sel | is_read_b_sel | is_write_v_sel | is_write_w_sel;
      is_we_q <= is_write_v_sel | is_write_w_sel;
      is_from_w <= is_write_w_sel;
      cs_en_q <= cs_tap_sel | cs_read_sel | cs_write_sel;
      cs_we_q <= cs_write_sel;
      for (int b = 0; b < 4; b++) begin
        is_addr_q[b] <= (is_read_a_sel[b] ? is_read_a_row : '0)
                      | (is_read_b_sel[b] ? is_read_b_row : '0)
                      | (is_write_v_sel[b] ? is_write_v_row : '0)
                      | (is_write_w_sel[b] ? is_write_w_row : '0);
        cs_addr_q[b] <= (cs_tap_sel[b] ? cs_tap_row : '0)
                      | (cs_read_sel[b] ? cs_echo_read_row : '0)
                      | (cs_write_sel[b] ? cs_echo_write_row : '0);
      end
    end
  end

  // Gate the write data by the registered bank write enables
  for (genvar b = 0; b < 4; b++) begin : g_bank
    assign is_wdata[b] = is_we_q[b] ? (is_from_w[b] ? head_word : echo_word) : '0;
    assign cs_wdata[b] = cs_we_q[b] ? echo_word : '0;
  end

  assign is_en = is_en_q;
  assign is_we = is_we_q;
  assign is_addr = is_addr_q;
  assign cs_en = cs_en_q;
  assign cs_we = cs_we_q;
  assign cs_addr = cs_addr_q;

  // Check one access per bank and a quiet decision register while it is read
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((cs_tap_sel & cs_read_sel) == '0 && (cs_tap_sel & cs_write_sel) == '0
              && (cs_read_sel & cs_write_sel) == '0);
      assert ((is_read_a_sel & is_read_b_sel) == '0 && (is_read_a_sel & is_write_v_sel) == '0
              && (is_read_a_sel & is_write_w_sel) == '0 && (is_read_b_sel & is_write_v_sel) == '0
              && (is_read_b_sel & is_write_w_sel) == '0 && (is_write_v_sel & is_write_w_sel) == '0);
      assert (!(tail_start && busy));
      assert (running || cycle == '0);
      assert (!(dec_valid && busy && sweep_regen));
    end
  end

endmodule
