// MMSE weight unit

module fde_weight #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Sequencer handshake
  input  logic                   weight_start,
  output logic                   weight_near,
  output logic                   weight_done,
  output logic [15:0]            weight_ib,

  // Noise variances from the loader
  input  logic [23:0]            noise0,
  input  logic [23:0]            noise1,

  // Channel-store requests and read data
  output logic [3:0]             cs_en,
  output logic [3:0]             cs_we,
  output logic [3:0][9:0]        cs_addr,
  output logic [3:0][63:0]       cs_wdata,
  input  logic [3:0][63:0]       cs_rdata
);

  import fde_pkg::*;

  // Raise weight_near this many bins before the last write
  localparam int STAGE = LANES == 4 ? 945 : 1260;
  localparam int NEAR_BINS = (5 * STAGE - 64) / 2;

  // Schedule the bin pass: bin k is read at step 2k, re-read at 2k + 31,
  // summed into B at 2k + 33 and written at 2k + 37
  localparam int DIVIDER_UNITS = 12;
  localparam int SUM_OFFSET = 9 + 2 * DIVIDER_UNITS;
  localparam int REREAD_OFFSET = SUM_OFFSET - 2;
  localparam int WRITE_OFFSET = SUM_OFFSET + 4;
  localparam int READ_LAST = 2 * (N - 1);
  localparam int REREAD_LAST = 2 * (N - 1) + REREAD_OFFSET;
  localparam int SUM_LAST = 2 * (N - 1) + SUM_OFFSET;
  localparam int WRITE_LAST = 2 * (N - 1) + WRITE_OFFSET;
  localparam int NEAR_STEP = 2 * (N - 1 - NEAR_BINS) + WRITE_OFFSET + 1;

  // Count the restoring steps of the sequential divider
  localparam int IV_STEPS = 37;
  localparam int IB_STEPS = 17;

  typedef enum logic [2:0] {
    IDLE,
    IV0,
    IV1,
    BINS,
    IB
  } state_t;

  state_t state;
  logic [12:0] step;
  logic [12:0] step_next;
  state_t state_next;
  logic gclk;

  fde_clock_gate u_gate (
    .clk(clk),
    .en(state != IDLE),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Advance the state at the end of each division and of the bin pass
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (weight_start) begin
          state_next = IV0;
        end
      end
      IV0: begin
        if (step == 13'(IV_STEPS - 1)) begin
          state_next = IV1;
        end
      end
      IV1: begin
        if (step == 13'(IV_STEPS - 1)) begin
          state_next = BINS;
        end
      end
      BINS: begin
        if (step == 13'(WRITE_LAST)) begin
          state_next = IB;
        end
      end
      default: begin
        if (step == 13'(IB_STEPS - 1)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // Count steps, restarting at every state change but the last
  always_comb begin
    step_next = step + 13'd1;
    case (state)
      IDLE: step_next = '0;
      IV0, IV1: begin
        if (step == 13'(IV_STEPS - 1)) begin
          step_next = '0;
        end
      end
      BINS: begin
        if (step == 13'(WRITE_LAST)) begin
          step_next = '0;
        end
      end
      default: ;
    endcase
  end

  // Sequence the divisions and the bin pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      weight_near <= 1'b0;
      weight_done <= 1'b0;
    end else begin
      state <= state_next;
      step <= step_next;
      weight_done <= !(state inside {IDLE, IV0, IV1, BINS}) && step == 13'(IB_STEPS - 1);
      if (state == IDLE && weight_start) begin
        weight_near <= 1'b0;
      end
      if (state == BINS && step == 13'(NEAR_STEP)) begin
        weight_near <= 1'b1;
      end
    end
  end

  // Copy the step parity and the capture bank, so that no copy drives more than
  // about 16 loads. The keep attribute stops synthesis from merging the copies.
  localparam int ODD_COPIES = 21;
  localparam int FIRST_COPIES = 61;
  localparam int BANK_COPIES = 4;
  localparam int DIVIDE_COPIES = 3;

  logic [ODD_COPIES-1:0] odd;
  logic [FIRST_COPIES-1:0] first;
  logic [BANK_COPIES-1:0][1:0] capture_bank;

  for (genvar c = 0; c < ODD_COPIES; c++) begin : g_odd
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd[c] <= 1'b0;
      end else begin
        odd[c] <= step_next[0];
      end
    end
  end

  for (genvar c = 0; c < FIRST_COPIES; c++) begin : g_first
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first[c] <= 1'b0;
      end else begin
        first[c] <= step_next[0];
      end
    end
  end

  for (genvar c = 0; c < BANK_COPIES; c++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_bank[c] <= 2'd3;
      end else begin
        capture_bank[c] <= step_next[2:1] - 2'd1;
      end
    end
  end

  // Decode the divider's start and divisor a cycle early, in copies alike
  logic [DIVIDE_COPIES-1:0] restart;
  logic [DIVIDE_COPIES-1:0] use_noise0;
  logic [DIVIDE_COPIES-1:0] use_noise1;

  for (genvar c = 0; c < DIVIDE_COPIES; c++) begin : g_divide
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        restart[c] <= 1'b1;
        use_noise0[c] <= 1'b0;
        use_noise1[c] <= 1'b0;
      end else begin
        restart[c] <= step_next == '0;
        use_noise0[c] <= state_next == IV0;
        use_noise1[c] <= state_next == IV1;
      end
    end
  end

  // Divide 2**36 by each noise variance, then 2**49 by B
  logic [36:0] iv0;
  logic [36:0] iv1;
  logic [36:0] remainder;
  logic [36:0] remainder_in;
  logic [35:0] divisor;
  logic [37:0] difference;
  logic quotient_bit;
  logic [35:0] bias_sum;

  logic [35:0] noise0_wide;
  logic [35:0] noise1_wide;
  logic [36:0] remainder_start;

  assign noise0_wide = 36'(noise0);
  assign noise1_wide = 36'(noise1);

  // Start iv from 2**36 >> 36 and ib from 2**49 >> 16, whose first bit is the overflow
  assign remainder_start = state == IB ? 37'd1 << 33 : 37'd1;

  for (genvar b = 0; b < 37; b++) begin : g_divide_in
    if (b < 36) begin : g_divisor
      assign divisor[b] = use_noise0[b / 13] ? noise0_wide[b] : use_noise1[b / 13] ? noise1_wide[b] : bias_sum[b];
    end
    assign remainder_in[b] = restart[b / 13] ? remainder_start[b] : remainder[b];
  end
  assign difference = {1'b0, remainder_in} - {2'b0, divisor};
  assign quotient_bit = !difference[37];

  // Shift the ib quotient into iv1, which the bins no longer need
  always_ff @(posedge gclk) begin
    remainder <= (quotient_bit ? difference[36:0] : remainder_in) << 1;
    if (state == IV0) begin
      iv0 <= {iv0[35:0], quotient_bit};
    end
    if (state == IV1 || state == IB) begin
      iv1 <= {iv1[35:0], quotient_bit};
    end
  end

  assign weight_ib = iv1[16] ? 16'hffff : iv1[15:0];

  // Capture read data, the spectrum on odd steps and the re-read on even ones
  logic [47:0] read_word;
  logic [47:0] captured;
  logic [23:0] held;

  for (genvar b = 0; b < 48; b++) begin : g_read
    assign read_word[b] = cs_rdata[capture_bank[b / 12]][b];
  end

  always_ff @(posedge gclk) begin
    captured <= read_word;
    held <= captured[47:24];
  end

  // Sum the squares of one antenna a step. Pick the antenna a cycle early,
  // so the squares start from a register.
  logic [23:0] square_word;
  logic [23:0] power;

  always_ff @(posedge gclk) begin
    square_word <= step_next[0] ? captured[47:24] : read_word[23:0];
  end

  fde_square_sum u_square (
    .a(square_word[11:0]),
    .b(square_word[23:12]),
    .sum(power)
  );

  logic [23:0] power_q;

  always_ff @(posedge gclk) begin
    power_q <= power;
  end

  // Accumulate power times iv of both antennas in carry-save form, biased by 2**36
  logic [36:0] iv_snr;
  logic [36:0] iv_scale;
  logic [1:0][60:0] snr_extra;
  logic [60:0] snr_sum;
  logic [60:0] snr_carry;
  logic [60:0] snr_sum_q;
  logic [60:0] snr_carry_q;

  // Give every multiplier operand slice its own parity copy
  for (genvar b = 0; b < 37; b++) begin : g_iv
    assign iv_snr[b] = odd[b / 13] ? iv0[b] : iv1[b];
    assign iv_scale[b] = odd[3 + b / 13] ? iv0[b] : iv1[b];
  end

  for (genvar b = 0; b < 61; b++) begin : g_extra
    assign snr_extra[0][b] = odd[6 + b / 13] ? b == 36 : snr_sum_q[b];
    assign snr_extra[1][b] = odd[11 + b / 13] ? 1'b0 : snr_carry_q[b];
  end

  fde_booth_mult #(
    .XW(37),
    .YW(24),
    .WIDTH(61),
    .EXTRA(2),
    .EXTRA_LIVE('1)
  ) u_snr (
    .x(iv_snr),
    .y(power_q),
    .extra(snr_extra),
    .sum(snr_sum),
    .carry(snr_carry)
  );

  always_ff @(posedge gclk) begin
    snr_sum_q <= snr_sum;
    snr_carry_q <= snr_carry;
  end

  // Form D = G + 256 from the biased sum, limited to 2**24 + 255
  logic [60:0] snr_total;
  logic [24:0] snr_divisor;
  logic snr_limit;

  assign snr_total = snr_sum_q + snr_carry_q;
  assign snr_limit = |snr_total[60:53] || (snr_total[52] && |snr_total[51:36]);

  always_ff @(posedge gclk) begin
    if (odd[16]) begin
      snr_divisor <= snr_limit ? 25'h10000ff : snr_total[52:28];
    end
  end

  // Divide 2**32 by D, which saturates Rc at 2**24 - 1 by itself
  logic [23:0] recip;

  fde_recip u_recip (
    .clk(gclk),
    .first(first),
    .divisor(snr_divisor),
    .quotient(recip)
  );

  // Sum B = 2**24 - Rc over the bins
  logic sum_bin;

  assign sum_bin = state == BINS && odd[17] && step >= 13'(SUM_OFFSET) && step <= 13'(SUM_LAST);

  always_ff @(posedge gclk) begin
    if (state == IV0) begin
      bias_sum <= '0;
    end else begin
      bias_sum <= bias_sum + {12'd0, ~recip & {24{sum_bin}}} + 36'(sum_bin);
    end
  end

  // Form M_a = rnd(iv_a * Rc, 28), antenna 0 on odd steps
  localparam int SCALE_BLOCKS = 9;
  localparam int SCALE_BLOCK = 4;

  logic [60:0] scale_sum;
  logic [60:0] scale_carry;
  logic [63:0] scale_sum_wide;
  logic [63:0] scale_carry_wide;
  logic [28:0] scale_low;
  logic [SCALE_BLOCKS-1:0][SCALE_BLOCK:0] scale_block;
  logic [SCALE_BLOCKS-1:0][SCALE_BLOCK:0] scale_block_q;
  logic [SCALE_BLOCKS-1:0] scale_ones_q;
  logic scale_low_q;

  fde_booth_mult #(
    .XW(37),
    .YW(24),
    .WIDTH(61),
    .ADDEND(61'd1 << 27)
  ) u_scale (
    .x(iv_scale),
    .y(recip),
    .extra('0),
    .sum(scale_sum),
    .carry(scale_carry)
  );

  // Add the bits below the rounding point, and alongside them the 33 above it
  // in 4-bit blocks. Register each block's sum, carry and all-ones flag, so
  // that the next cycle only passes the rounding carry on. The whole 33-bit
  // add in that cycle was placed as a ripple 40 gates deep.
  assign scale_low = {1'b0, scale_sum[27:0]} + {1'b0, scale_carry[27:0]};

  assign scale_sum_wide = 64'(scale_sum);
  assign scale_carry_wide = 64'(scale_carry);

  for (genvar k = 0; k < SCALE_BLOCKS; k++) begin : g_scale_block
    assign scale_block[k] = {1'b0, scale_sum_wide[28 + k * SCALE_BLOCK +: SCALE_BLOCK]}
                          + {1'b0, scale_carry_wide[28 + k * SCALE_BLOCK +: SCALE_BLOCK]};
  end

  always_ff @(posedge gclk) begin
    scale_low_q <= scale_low[28];
    for (int k = 0; k < SCALE_BLOCKS; k++) begin
      scale_block_q[k] <= scale_block[k];
      scale_ones_q[k] <= &scale_block[k][SCALE_BLOCK-1:0];
    end
  end

  // Carry into each block, which then only increments
  logic [SCALE_BLOCKS:0] block_carry;
  logic [SCALE_BLOCKS*SCALE_BLOCK-1:0] scale_total;

  assign block_carry[0] = scale_low_q;

  for (genvar k = 0; k < SCALE_BLOCKS; k++) begin : g_scale_carry
    assign block_carry[k + 1] = scale_block_q[k][SCALE_BLOCK] | block_carry[k] & scale_ones_q[k];
    assign scale_total[k * SCALE_BLOCK +: SCALE_BLOCK] = scale_block_q[k][SCALE_BLOCK-1:0] + SCALE_BLOCK'(block_carry[k]);
  end

  // Clamp M to 30 bits, where every nonzero spectrum part already saturates
  logic [29:0] scale;

  always_ff @(posedge gclk) begin
    scale <= |scale_total[32:30] ? '1 : scale_total[29:0];
  end

  // Multiply the re-read spectrum by M, antenna 0 on odd steps
  logic [11:0] spectrum_i;
  logic [11:0] spectrum_q;

  assign spectrum_i = odd[18] ? captured[11:0] : held[11:0];
  assign spectrum_q = odd[19] ? captured[23:12] : held[23:12];

  logic [15:0] weight_i;
  logic [15:0] weight_q;

  fde_weight_part #(
    .CONJUGATE(1'b0)
  ) u_part_i (
    .clk(gclk),
    .spectrum(spectrum_i),
    .scale(scale),
    .weight(weight_i)
  );

  fde_weight_part #(
    .CONJUGATE(1'b1)
  ) u_part_q (
    .clk(gclk),
    .spectrum(spectrum_q),
    .scale(scale),
    .weight(weight_q)
  );

  // Hold antenna 0 for one step and issue both weights together
  logic [31:0] weight0;
  logic write_step;

  assign write_step = state == BINS && odd[20] && step >= 13'(WRITE_OFFSET);

  always_ff @(posedge gclk) begin
    weight0 <= {weight_q, weight_i};
  end

  // Register the requests: spectrum reads on even steps,
  // re-reads and weight writes on odd ones
  logic [11:0] bin;
  logic [11:0] reread_bin;
  logic [11:0] write_bin;
  logic read_step;
  logic reread_step;

  assign bin = step[12:1];
  assign reread_bin = bin - 12'((REREAD_OFFSET - 1) / 2);
  assign write_bin = bin - 12'((WRITE_OFFSET - 1) / 2);
  assign read_step = state == BINS && !odd[20] && step <= 13'(READ_LAST);
  assign reread_step = state == BINS && odd[20] && step >= 13'(REREAD_OFFSET) && step <= 13'(REREAD_LAST);

  logic [63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_en <= '0;
      cs_we <= '0;
      cs_addr <= '0;
      write_data <= '0;
    end else begin
      cs_en <= '0;
      cs_we <= '0;
      cs_addr <= '0;
      write_data <= '0;
      if (read_step) begin
        cs_en[bin[1:0]] <= 1'b1;
        cs_addr[bin[1:0]] <= bin[11:2];
      end
      if (reread_step) begin
        cs_en[reread_bin[1:0]] <= 1'b1;
        cs_addr[reread_bin[1:0]] <= reread_bin[11:2];
      end
      if (write_step) begin
        cs_en[write_bin[1:0]] <= 1'b1;
        cs_we[write_bin[1:0]] <= 1'b1;
        cs_addr[write_bin[1:0]] <= write_bin[11:2];
        write_data <= {weight_q, weight_i, weight0};
      end
    end
  end

  // Broadcast the write data, zero outside write cycles
  for (genvar b = 0; b < 4; b++) begin : g_wdata
    assign cs_wdata[b] = write_data;
  end

endmodule
