// Transform issue loop

module fde_issue
  import fde_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   start_inverse,
  output logic                   running,
  output logic                   done,

  // Reads decided this cycle, presented next cycle
  output logic [3:0]             read_en,
  output logic [3:0][9:0]        read_row,
  output logic [3:0]             read_head,
  output logic [2:0]             read_stage,

  // Read data at the wrapper registers
  output logic [LANES-1:0]       data_valid,
  output logic [LANES-1:0][1:0]  data_bank,
  output logic [3:0]             data_head,
  output logic                   data_first,
  output logic [2:0]             data_stage,

  // Weight reads for the forward last stage
  output logic [3:0]             weight_en,
  output logic [3:0][9:0]        weight_row,

  // Coefficients, one cycle before the lanes take them
  output logic [LANES-1:0][1:0]  coef_bank,
  output logic [2:0]             coef_stage,
  output logic [LANES-1:0][11:0] exponent,

  // Writes, one cycle before the SRAM takes them
  output logic [3:0]             write_en,
  output logic [3:0][9:0]        write_row,
  output logic [LANES-1:0]       write_valid,
  output logic [LANES-1:0][1:0]  write_bank
);

  // Taps in cycles after the read is presented
  localparam int DATA_TAP = READ_LATENCY - 1;
  localparam int WEIGHT_TAP = WRITE_DELAY - READ_LATENCY - 2;
  localparam int SHARED_TAP = WRITE_DELAY - 5;
  localparam int LANE_TAP = WRITE_DELAY - 4;
  localparam int COEF_TAP = WRITE_DELAY - 2;
  localparam int WRITE_TAP = WRITE_DELAY - 1;
  localparam int DEPTH = WRITE_DELAY;

  // Relation of a read to the read before it
  localparam logic [1:0] CODE_STAGE = 2'd0;
  localparam logic [1:0] CODE_NEXT = 2'd1;
  localparam logic [1:0] CODE_CARRY = 2'd2;
  localparam logic [1:0] CODE_WRAP = 2'd3;

  // Lane digit and enumeration of each stage

  function automatic int lane_digit(int stage);
    if (LANES == 4) begin
      return (stage == 0) ? 5 : 0;
    end
    return (stage == 1) ? 0 : 1;
  endfunction

  // In a strided stage the lane digit's radix differs from LANES, so the lanes
  // step through the enumeration together instead of each keeping one value.
  function automatic bit strided(int stage);
    return RADIX[lane_digit(stage)] != LANES;
  endfunction

  function automatic int butterflies(int stage);
    return N / RADIX[stage];
  endfunction

  function automatic int last_point(int stage);
    int lane;
    int index;
    int point;
    lane = lane_digit(stage);
    index = LANES * ((butterflies(stage) + LANES - 1) / LANES - 1);
    point = (index % RADIX[lane]) * WEIGHT[lane];
    index = index / RADIX[lane];
    for (int d = STAGES - 1; d >= 0; d--) begin
      if (d != stage && d != lane) begin
        point += (index % RADIX[d]) * WEIGHT[d];
        index = index / RADIX[d];
      end
    end
    return point + (RADIX[stage] - 1) * WEIGHT[stage];
  endfunction

  function automatic int tail_lanes_of(int stage);
    int rest;
    rest = butterflies(stage) % LANES;
    return (rest == 0) ? LANES : rest;
  endfunction

  function automatic int tail_lanes_all();
    int lanes;
    lanes = LANES;
    for (int s = 0; s < STAGES; s++) begin
      if (tail_lanes_of(s) < lanes) begin
        lanes = tail_lanes_of(s);
      end
    end
    return lanes;
  endfunction

  // Lanes at or above TAIL_LANES idle in the last step of a stage whose
  // butterfly count is not a multiple of LANES.
  localparam int TAIL_LANES = tail_lanes_all();

  typedef struct packed {
    logic [2:0]  radix_last;
    logic [11:0] weight;
    logic [11:0] jump_low;
    logic [11:0] last_point;
    logic [11:0] last_base;
    logic [5:0]  counted;
    logic [5:0]  self;
    logic [5:0]  below;
    logic        strided;
    logic        partial;
    logic [10:0] prefix;
    logic [8:0]  prefix_below;
    logic [10:0] step_below;
    logic        lane_below;
  } stage_t;

  function automatic stage_t stage_info(int stage);
    stage_t info;
    int lane;
    lane = lane_digit(stage);
    info.radix_last = 3'(RADIX[stage] - 1);
    info.weight = 12'(WEIGHT[stage]);
    info.jump_low = 12'(1 - (RADIX[stage] - 1) * WEIGHT[stage]);
    info.last_point = 12'(last_point(stage));
    info.last_base = 12'(last_point(stage) - (RADIX[stage] - 1) * WEIGHT[stage]);
    info.counted = '0;
    info.self = '0;
    info.below = '0;
    for (int d = 0; d < STAGES; d++) begin
      info.counted[d] = !strided(stage) && d != stage && d != lane;
      info.self[d] = d == stage;
      info.below[d] = d == stage - 1;
    end
    info.strided = strided(stage);
    info.partial = tail_lanes_of(stage) != LANES;
    info.prefix = 11'(PREFIX[stage]);
    info.prefix_below = (stage == 0) ? '0 : 9'(PREFIX[stage - 1]);
    info.step_below = (stage == 0) ? '0 : 11'(WEIGHT[stage] * PREFIX[stage - 1]);
    info.lane_below = !strided(stage) && lane == stage - 1;
    return info;
  endfunction

  typedef stage_t [STAGES-1:0] stage_table_t;
  typedef logic [STAGES-1:0][LANES-1:0][11:0] lane_table_t;

  function automatic stage_table_t stage_table();
    stage_table_t table_out;
    for (int s = 0; s < STAGES; s++) begin
      table_out[s] = stage_info(s);
    end
    return table_out;
  endfunction

  // Per-lane start points and exponent steps
  function automatic lane_table_t lane_table(int which);
    lane_table_t table_out;
    int lane;
    for (int s = 0; s < STAGES; s++) begin
      lane = lane_digit(s);
      for (int l = 0; l < LANES; l++) begin
        case (which)
          0: table_out[s][l] = 12'(l * WEIGHT[lane]);
          1: table_out[s][l] = (lane > s) ? 12'(l * WEIGHT[lane] * PREFIX[s]) : '0;
          default: table_out[s][l] = (s > 0 && lane == s - 1) ? 12'(l * WEIGHT[s] * PREFIX[s - 1]) : '0;
        endcase
      end
    end
    return table_out;
  endfunction

  localparam stage_table_t STAGE_INFO = stage_table();
  localparam lane_table_t START_POINT = lane_table(0);
  localparam lane_table_t FORWARD_STEP = lane_table(1);
  localparam lane_table_t INVERSE_STEP = lane_table(2);

  // Look up a stage's row by comparing the stage with each one. Synthesis turns
  // a table indexed straight by a register into a ROM and moves the register
  // behind it, so the register would leave the netlist under the row's name.
  // A stage past the last reads zeros, as the indexed table does in simulation.
  function automatic stage_t stage_row(logic [2:0] stage_now);
    stage_t row;
    row = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_now == 3'(s)) begin
        row = STAGE_INFO[s];
      end
    end
    return row;
  endfunction

  function automatic logic [11:0] inverse_step_of(logic [2:0] stage_now);
    logic [11:0] step;
    step = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (stage_now == 3'(s)) begin
        step = INVERSE_STEP[s][1];
      end
    end
    return step;
  endfunction

  // Jumps between butterflies of the strided stages (stage 0 at LANES = 4,
  // stage 1 at LANES = 3, where a lane's d0 wraps or stays)
  localparam logic [11:0] STRIDE_JUMP = 12'(LANES - (RADIX[0] - 1) * WEIGHT[0]);
  localparam logic [11:0] STRIDE_WRAP = 12'(1 - WEIGHT[0] - (RADIX[1] - 1) * WEIGHT[1]);
  localparam logic [11:0] STRIDE_STAY = 12'((RADIX[0] - 1) * WEIGHT[0] - (RADIX[1] - 1) * WEIGHT[1]);
  localparam logic [11:0] JUMP_HOLE = 12'(1 + (RADIX[1] - 1) * WEIGHT[1]);

  logic                   inverse;
  logic                   prime;

  // Enumeration state of the read after the candidate
  logic [2:0]             stage;
  logic [2:0]             j;
  logic [5:0][2:0]        digit;
  logic [LANES-1:0][11:0] point;
  logic [LANES-1:0][1:0]  lane_d0;
  logic                   tail;
  logic [1:0]             code;
  logic                   finished;

  // Candidate read, by bank
  logic                   cand_valid;
  logic [2:0]             cand_stage;
  logic                   cand_first;
  logic [1:0]             cand_code;
  logic                   cand_tail;
  logic [3:0]             cand_en;
  logic [3:0][9:0]        cand_row;
  logic [3:0]             cand_head;
  logic [LANES-1:0][1:0]  cand_bank;
  logic [LANES-1:0]       cand_on;

  // In-flight table and read track
  logic [DEPTH-1:0][3:0]      flight_valid;
  logic [DEPTH-1:0][3:0][9:0] flight_row;
  logic [DEPTH-1:0]           track_valid;
  logic [DEPTH-1:0]           track_tail;
  logic [COEF_TAP:0][2:0]     track_stage;
  logic [SHARED_TAP:0]        track_first;
  logic [SHARED_TAP:0][1:0]   track_code;
  logic [DATA_TAP:0][3:0]     track_head;
  logic [DEPTH-1:0][LANES-1:0][1:0] track_bank;

  logic hit;
  logic issue;
  logic load;
  logic drained;

  // Advance the enumeration by one read

  stage_t                 info;
  logic                   at_end;
  logic                   last;
  logic                   final_stage;
  logic [2:0]             new_stage;
  logic [5:0]             carry_in;
  logic [5:0]             digit_max;
  logic [5:0]             digit_step;
  logic                   low_wrap;
  logic [11:0]            jump;
  logic [LANES-1:0][11:0] point_sum;
  logic [2:0]             next_stage;
  logic [2:0]             next_j;
  logic [5:0][2:0]        next_digit;
  logic [LANES-1:0][11:0] next_point;
  logic [LANES-1:0][1:0]  next_d0;
  logic                   next_tail;
  logic [1:0]             next_code;
  logic                   next_finished;

  always_comb begin
    info = stage_row(stage);
    at_end = j == info.radix_last;
    last = point[0] == info.last_point;
    final_stage = inverse ? (stage == 3'd0) : (stage == 3'(STAGES - 1));
    new_stage = inverse ? stage - 3'd1 : stage + 3'd1;

    // Carry through the counted digits, least significant first
    for (int d = 0; d < STAGES; d++) begin
      if (RADIX[d] > 4) begin
        digit_max[d] = digit[d] == 3'(RADIX[d] - 1);
      end else begin
        digit_max[d] = digit[d][1:0] == 2'(RADIX[d] - 1);
      end
    end
    carry_in[STAGES-1] = 1'b1;
    for (int d = STAGES - 1; d > 0; d--) begin
      carry_in[d-1] = carry_in[d] & (~info.counted[d] | digit_max[d]);
    end
    digit_step = carry_in & info.counted & ~digit_max;
    low_wrap = |(carry_in & info.self);

    // Jump from the last point of a butterfly to the first of the next
    if (!low_wrap) begin
      jump = info.jump_low;
    end else if (LANES == 3 && carry_in[1]) begin
      jump = JUMP_HOLE;
    end else begin
      jump = 12'd1;
    end

    for (int l = 0; l < LANES; l++) begin
      if (!at_end) begin
        point_sum[l] = point[l] + info.weight;
      end else if (!info.strided) begin
        point_sum[l] = point[l] + jump;
      end else if (LANES == 4) begin
        point_sum[l] = point[l] + STRIDE_JUMP;
      end else begin
        point_sum[l] = point[l] + ((lane_d0[l] != 2'd0) ? STRIDE_WRAP : STRIDE_STAY);
      end
    end

    next_stage = stage;
    next_j = at_end ? 3'd0 : j + 3'd1;
    next_digit = digit;
    next_point = point_sum;
    next_d0 = lane_d0;
    next_tail = tail;
    next_code = code;
    next_finished = finished;
    if (at_end && last) begin
      next_finished = final_stage;
      next_stage = new_stage;
      next_digit = '0;
      next_point = START_POINT[new_stage];
      next_tail = 1'b0;
      next_code = CODE_STAGE;
      for (int l = 0; l < LANES; l++) begin
        next_d0[l] = 2'(l);
      end
    end else if (at_end) begin
      for (int d = 0; d < STAGES; d++) begin
        if (digit_step[d]) begin
          next_digit[d] = digit[d] + 3'd1;
        end else if (carry_in[d] & info.counted[d]) begin
          next_digit[d] = '0;
        end
      end
      if (info.strided) begin
        for (int l = 0; l < LANES; l++) begin
          next_d0[l] = lane_d0[l] - 2'd1;
        end
      end
      next_tail = info.partial && point_sum[0] == info.last_base;
      if (info.strided || !low_wrap) begin
        next_code = CODE_NEXT;
      end else if (|(digit_step & info.below)) begin
        next_code = CODE_CARRY;
      end else begin
        next_code = CODE_WRAP;
      end
    end
  end

  // Map the enumeration onto banks for the next candidate

  logic [3:0]            map_en;
  logic [3:0][9:0]       map_row;
  logic [3:0]            map_head;
  logic [LANES-1:0]      map_on;

  always_comb begin
    map_en = '0;
    map_row = '0;
    map_head = '0;
    for (int l = 0; l < LANES; l++) begin
      map_on[l] = ~finished & (~tail | (l < TAIL_LANES));
      for (int b = 0; b < 4; b++) begin
        if (map_on[l] && point[l][1:0] == 2'(b)) begin
          map_en[b] = 1'b1;
          map_row[b] = map_row[b] | point[l][11:2];
          map_head[b] = point[l] < 12'(HEAD);
        end
      end
    end
  end

  // Compare each bank's candidate row with the writes in flight to it
  always_comb begin
    hit = 1'b0;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < DEPTH; i++) begin
        hit = hit | (cand_en[b] & flight_valid[i][b] & (flight_row[i][b] == cand_row[b]));
      end
    end
  end

  assign issue = cand_valid & ~hit;
  assign load = prime | issue;
  assign drained = ~cand_valid & ~prime & ~|track_valid;

  // Run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      prime <= 1'b0;
      done <= 1'b0;
      cand_valid <= 1'b0;
      flight_valid <= '0;
      track_valid <= '0;
    end else begin
      prime <= start;
      done <= running & drained;
      if (start) begin
        running <= 1'b1;
      end else if (drained) begin
        running <= 1'b0;
      end
      if (load) begin
        cand_valid <= ~finished;
      end
      flight_valid <= {flight_valid[DEPTH-2:0], cand_en & {4{issue}}};
      track_valid <= {track_valid[DEPTH-2:0], issue};
    end
  end

  // Start or step the enumeration
  always_ff @(posedge clk) begin
    if (start) begin
      inverse <= start_inverse;
      stage <= start_inverse ? 3'(STAGES - 1) : 3'd0;
      j <= '0;
      digit <= '0;
      point <= START_POINT[start_inverse ? STAGES - 1 : 0];
      for (int l = 0; l < LANES; l++) begin
        lane_d0[l] <= 2'(l);
      end
      tail <= 1'b0;
      code <= CODE_STAGE;
      finished <= 1'b0;
    end else if (load) begin
      stage <= next_stage;
      j <= next_j;
      digit <= next_digit;
      point <= next_point;
      lane_d0 <= next_d0;
      tail <= next_tail;
      code <= next_code;
      finished <= next_finished;
    end
  end

  // Take the next candidate
  always_ff @(posedge clk) begin
    if (load) begin
      cand_stage <= stage;
      cand_first <= j == 3'd0;
      cand_code <= code;
      cand_tail <= tail;
      cand_en <= map_en;
      cand_row <= map_row;
      cand_head <= map_head;
      for (int l = 0; l < LANES; l++) begin
        cand_bank[l] <= point[l][1:0];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : lane_on
    assign cand_on[l] = cand_valid & (~cand_tail | (l < TAIL_LANES));
  end

  // Shift the issued read down the table and the track
  always_ff @(posedge clk) begin
    flight_row <= {flight_row[DEPTH-2:0], cand_row};
    track_tail <= {track_tail[DEPTH-2:0], cand_tail};
    track_stage <= {track_stage[COEF_TAP-1:0], cand_stage};
    track_first <= {track_first[SHARED_TAP-1:0], cand_first};
    track_code <= {track_code[SHARED_TAP-1:0], cand_code};
    track_head <= {track_head[DATA_TAP-1:0], cand_head};
    track_bank <= {track_bank[DEPTH-2:0], cand_bank};
  end

  // Twiddle exponents, following the reads SHARED_TAP cycles later

  // The shared state holds lane 0's exponent, taken with the digit below the
  // stage set to one where that digit is a lane's own. Each lane derives its
  // exponent as a multiple of the shared one plus a small offset.
  stage_t      shared_info;
  logic [2:0]  shared_stage;
  logic [1:0]  shared_code;
  logic        shared_first;
  logic [11:0] shared_value;
  logic [10:0] shared_step;
  logic [11:0] shared_base;
  logic [8:0]  shared_gain;
  logic [8:0]  shared_m;
  logic [1:0]  shared_d0;
  logic [2:0]  shared_j;
  logic        shared_stride;
  logic [1:0]  stride_d0;
  logic [8:0]  stride_m;
  logic [11:0] base_sum;

  always_comb begin
    shared_stage = track_stage[SHARED_TAP];
    shared_code = track_code[SHARED_TAP];
    shared_first = track_first[SHARED_TAP];
    shared_info = stage_row(shared_stage);
    shared_stride = LANES == 3 && shared_info.strided;
    base_sum = shared_base + 12'(shared_gain);

    // Step lane 0's d0 and the rest of its butterfly index
    if (shared_d0 != 2'd0) begin
      stride_d0 = shared_d0 - 2'd1;
      stride_m = shared_m + 9'd1;
    end else begin
      stride_d0 = 2'(RADIX[0] - 1);
      stride_m = shared_m;
    end
  end

  always_ff @(posedge clk) begin
    if (track_valid[SHARED_TAP]) begin
      if (!shared_first) begin
        shared_j <= shared_j + 3'd1;
        shared_value <= shared_value + 12'(shared_step);
      end else begin
        shared_j <= '0;
        if (shared_code == CODE_STAGE) begin
          shared_value <= '0;
          shared_base <= '0;
          shared_m <= '0;
          shared_d0 <= '0;
          shared_step <= inverse ? 11'(inverse_step_of(shared_stage)) : '0;
          shared_gain <= (inverse && shared_info.lane_below) ? shared_info.prefix_below : '0;
        end else if (shared_code == CODE_NEXT && shared_stride) begin
          shared_d0 <= stride_d0;
          shared_m <= stride_m;
          if (!inverse) begin
            shared_value <= '0;
            shared_step <= 11'({stride_m, 2'b00});
          end else begin
            shared_value <= 12'(stride_m);
            shared_base <= 12'(stride_m);
          end
        end else if (shared_code == CODE_NEXT) begin
          if (!inverse) begin
            shared_value <= '0;
            shared_step <= shared_step + (shared_info.strided ? 11'(LANES) : shared_info.prefix);
          end else begin
            shared_value <= base_sum;
            shared_base <= base_sum;
          end
        end else begin
          shared_value <= '0;
          shared_base <= '0;
          if (!inverse) begin
            shared_step <= '0;
          end else if (!shared_info.lane_below && shared_code == CODE_CARRY) begin
            shared_step <= shared_step + shared_info.step_below;
            shared_gain <= shared_gain + shared_info.prefix_below;
          end else if (!shared_info.lane_below) begin
            shared_step <= '0;
            shared_gain <= '0;
          end
        end
      end
    end
  end

  // Derive each lane's exponent as a multiple of the shared one plus an offset
  stage_t                 lane_info;
  logic [2:0]             lane_stage;
  logic [3:0][11:0]       multiple;
  logic [LANES-1:0][1:0]  lane_factor;
  logic [LANES-1:0][10:0] lane_offset;
  logic [LANES-1:0][2:0]  lane_low;
  logic [LANES-1:0]       lane_carry;

  always_comb begin
    lane_stage = track_stage[LANE_TAP];
    lane_info = stage_row(lane_stage);
    multiple[0] = '0;
    multiple[1] = shared_value;
    multiple[2] = {shared_value[10:0], 1'b0};
    multiple[3] = shared_value + {shared_value[10:0], 1'b0};
    for (int l = 0; l < LANES; l++) begin
      lane_low[l] = 3'(shared_d0) + 3'(l);
      lane_carry[l] = lane_low[l][2];
      lane_factor[l] = 2'd1;
      lane_offset[l] = '0;
      if (!inverse && lane_stage == 3'd0) begin
        lane_offset[l] = 11'(shared_j[1:0] * FORWARD_STEP[0][l]);
      end else if (!inverse && LANES == 3 && lane_info.strided) begin
        lane_offset[l] = lane_carry[l] ? 11'({shared_j[1:0], 2'b00}) : '0;
      end else if (inverse && lane_info.lane_below) begin
        lane_factor[l] = 2'(l);
      end else if (inverse && LANES == 3 && lane_info.strided) begin
        lane_factor[l] = lane_low[l][1:0];
        lane_offset[l] = lane_carry[l] ? 11'(lane_low[l][1:0]) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      exponent[l] <= multiple[lane_factor[l]] + 12'(lane_offset[l]);
    end
  end

  // Drive the outputs from their taps
  always_comb begin
    read_en = cand_en & {4{issue}};
    read_row = cand_row;
    read_head = cand_head;
    read_stage = cand_stage;

    data_head = track_head[DATA_TAP];
    data_first = track_first[DATA_TAP];
    data_stage = track_stage[DATA_TAP];

    weight_en = (!inverse && track_stage[WEIGHT_TAP] == 3'(STAGES - 1)) ? flight_valid[WEIGHT_TAP] : '0;
    weight_row = flight_row[WEIGHT_TAP];

    coef_stage = track_stage[COEF_TAP];

    write_en = flight_valid[WRITE_TAP];
    write_row = flight_row[WRITE_TAP];

    for (int l = 0; l < LANES; l++) begin
      data_valid[l] = track_valid[DATA_TAP] & (~track_tail[DATA_TAP] | (l < TAIL_LANES));
      data_bank[l] = track_bank[DATA_TAP][l];
      coef_bank[l] = track_bank[COEF_TAP][l];
      write_valid[l] = track_valid[WRITE_TAP] & (~track_tail[WRITE_TAP] | (l < TAIL_LANES));
      write_bank[l] = track_bank[WRITE_TAP][l];
    end
  end

  // Check distinct banks, the stall rule and the start handshake
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        for (int k = l + 1; k < LANES; k++) begin
          assert (!(cand_on[l] && cand_on[k] && cand_bank[l] == cand_bank[k]));
        end
      end
      assert (!(cand_valid && hit && !cand_first));
      assert (!(start && running));
    end
  end

endmodule
