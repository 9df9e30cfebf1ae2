// Frame loader and checks

module fde_loader
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  input  logic [51:0]      smp_data,
  output logic             smp_pop,
  input  logic             smp_down,
  input  logic             chn_valid,
  input  logic [49:0]      chn_data,
  output logic             chn_pop,
  input  logic             chn_down,

  input  logic             is_free,
  input  logic             cs_free,

  output logic [3:0]       is_en,
  output logic [3:0]       is_we,
  output logic [3:0][9:0]  is_addr,
  output logic [3:0][63:0] is_wdata,
  output logic [3:0]       cs_en,
  output logic [3:0]       cs_we,
  output logic [3:0][9:0]  cs_addr,
  output logic [3:0][63:0] cs_wdata,

  output logic             smp_loaded,
  output logic             chn_loaded,
  output logic [7:0]       cfg_frame,
  output logic [1:0]       cfg_pn_mode,
  output logic [2:0]       cfg_passes,
  output logic [1:0]       cfg_qam,
  output logic [4:0]       cfg_exit_exp,
  output logic [9:0]       cfg_pn_tail,
  output logic [9:0]       cfg_pn_next,
  output logic [7:0]       taps,
  output logic [23:0]      noise0,
  output logic [23:0]      noise1,
  output logic             abort,
  output logic [7:0]       abort_frame
);

  typedef enum logic [2:0] {
    SAMPLE_IDLE,
    SAMPLE_BODY,
    SAMPLE_TRAIL,
    SAMPLE_END,
    SAMPLE_DONE
  } smp_state_t;

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_SEARCH,
    CHANNEL_TAPS,
    CHANNEL_BINS,
    CHANNEL_NOISE,
    CHANNEL_DONE
  } chn_state_t;

  smp_state_t smp_state;
  smp_state_t smp_next;
  chn_state_t chn_state;
  chn_state_t chn_next;

  logic [3:0] smp_type;
  logic [47:0] smp_word;
  logic [1:0] chn_type;
  logic [47:0] chn_word;

  logic frame_open;
  logic links_up;
  logic smp_loading;
  logic smp_match;
  logic cfg_take;
  logic cfg_bad;
  logic smp_write;
  logic smp_finish;
  logic smp_abort;
  logic chn_burst;
  logic chn_match;
  logic desc_take;
  logic desc_good;
  logic [7:0] desc_taps;
  logic taps_bad;
  logic chn_write;
  logic chn_finish;
  logic chn_abort;
  logic noise_zero;
  logic smp_complete;
  logic chn_complete;
  logic abort_now;
  logic [7:0] desc_age;
  logic stale_drop;

  logic [11:0] sample;
  logic [6:0] tap;
  logic [1:0] k0;
  logic [1:0] k1;
  logic [1:0] k2;
  logic [1:0] k3;
  logic [2:0] k4;
  logic [2:0] k5;
  logic [11:0] rho;
  logic [11:0] rho_step;
  logic last_bin;
  logic [11:0] cs_point;

  logic [3:0] is_bank;
  logic [9:0] is_row;
  logic [47:0] is_word;
  logic [3:0] cs_bank;
  logic [9:0] cs_row;
  logic [47:0] cs_word;

  assign smp_type = smp_data[51:48];
  assign smp_word = smp_data[47:0];
  assign chn_type = chn_data[49:48];
  assign chn_word = chn_data[47:0];

  assign frame_open = smp_state != SAMPLE_IDLE;
  assign links_up = ~smp_down & ~chn_down;

  // Sample link
  assign smp_loading = (smp_state == SAMPLE_BODY) | (smp_state == SAMPLE_TRAIL) | (smp_state == SAMPLE_END);

  always_comb begin
    case (smp_state)
      SAMPLE_BODY:  smp_match = smp_type == SMP_BODY;
      SAMPLE_TRAIL: smp_match = smp_type == SMP_TRAIL;
      default:      smp_match = smp_type == SMP_END;
    endcase
  end

  assign cfg_take = smp_valid & ~smp_loading & (smp_type == SMP_CONFIG) & ~frame_open & is_free & links_up;
  assign cfg_bad = (smp_word[9:8] == 2'd3) | (smp_word[12:10] == 3'd0) | (smp_word[12:10] > 3'd4) | (smp_word[14:13] == 2'd3);
  assign smp_write = smp_valid & smp_match & ((smp_state == SAMPLE_BODY) | (smp_state == SAMPLE_TRAIL));
  assign smp_finish = smp_valid & smp_match & (smp_state == SAMPLE_END);
  assign smp_abort = (smp_valid & smp_loading & ~smp_match) | (cfg_take & cfg_bad);

  // A configuration word stays in the FIFO when it ends a frame early, so it opens the next one
  always_comb begin
    if (smp_loading) begin
      smp_pop = smp_valid & (smp_match | (smp_type != SMP_CONFIG));
    end else if (smp_type == SMP_CONFIG) begin
      smp_pop = cfg_take;
    end else begin
      smp_pop = smp_valid;
    end
  end

  // Channel link
  assign chn_burst = (chn_state == CHANNEL_TAPS) | (chn_state == CHANNEL_BINS) | (chn_state == CHANNEL_NOISE);

  always_comb begin
    case (chn_state)
      CHANNEL_TAPS: chn_match = chn_type == CHN_TAP;
      CHANNEL_BINS: chn_match = chn_type == CHN_BIN;
      default:      chn_match = chn_type == CHN_NOISE;
    endcase
  end

  assign desc_taps = chn_word[15:8];
  assign desc_take = chn_valid & (chn_type == CHN_DESC) & ((chn_state == CHANNEL_IDLE) | (chn_state == CHANNEL_SEARCH)) & frame_open & cs_free & links_up;
  assign desc_good = chn_word[7:0] == cfg_frame;
  assign taps_bad = (desc_taps == 8'd0) | (desc_taps > 8'(MAX_TAPS));
  assign noise_zero = (chn_word[23:0] == 24'd0) | (chn_word[47:24] == 24'd0);
  assign chn_write = chn_valid & chn_match & ((chn_state == CHANNEL_TAPS) | (chn_state == CHANNEL_BINS));
  assign chn_finish = chn_valid & chn_match & (chn_state == CHANNEL_NOISE) & ~noise_zero;

  always_comb begin
    chn_abort = 1'b0;
    if (chn_burst) begin
      chn_abort = chn_valid & (~chn_match | ((chn_state == CHANNEL_NOISE) & noise_zero));
    end else if (chn_type == CHN_DESC) begin
      chn_abort = desc_take & (desc_good ? taps_bad : ~stale_drop);
    end else begin
      chn_abort = chn_valid & (chn_state == CHANNEL_IDLE) & frame_open;
    end
  end

  // A descriptor that ends a burst early, or that is numbered after the open frame,
  // stays in the FIFO, so it is compared with the next configuration word
  always_comb begin
    if (chn_burst) begin
      chn_pop = chn_valid & (chn_match | (chn_type != CHN_DESC));
    end else if (chn_type == CHN_DESC) begin
      chn_pop = desc_take & (desc_good | stale_drop);
    end else begin
      chn_pop = chn_valid;
    end
  end

  // A descriptor is taken only while the open frame waits for its burst. One numbered
  // up to 127 frames before the open frame belongs to a burst whose samples were lost,
  // so it is dropped and the search drops its burst. One numbered up to 128 frames
  // after it means that the open frame's burst was lost, so it aborts the frame.
  assign desc_age = cfg_frame - chn_word[7:0];
  assign stale_drop = desc_take & ~desc_good & ~desc_age[7];

  // Frame close and abort
  assign smp_complete = (smp_state == SAMPLE_DONE) | smp_finish;
  assign chn_complete = (chn_state == CHANNEL_DONE) | chn_finish;
  assign abort_now = smp_abort | chn_abort | (frame_open & ~links_up);

  always_comb begin
    smp_next = smp_state;
    if (cfg_take & ~cfg_bad) begin
      smp_next = SAMPLE_BODY;
    end else if (smp_write & (smp_state == SAMPLE_BODY) & (sample == 12'(BODY - 1))) begin
      smp_next = SAMPLE_TRAIL;
    end else if (smp_write & (smp_state == SAMPLE_TRAIL) & (sample == 12'(SAMPLES - 1))) begin
      smp_next = SAMPLE_END;
    end else if (smp_complete) begin
      smp_next = chn_complete ? SAMPLE_IDLE : SAMPLE_DONE;
    end
    if (abort_now | ~links_up) begin
      smp_next = SAMPLE_IDLE;
    end
  end

  always_comb begin
    chn_next = chn_state;
    if (desc_take & desc_good) begin
      chn_next = CHANNEL_TAPS;
    end else if (stale_drop) begin
      chn_next = CHANNEL_SEARCH;
    end else if (chn_write & (chn_state == CHANNEL_TAPS) & ({1'b0, tap} == taps - 8'd1)) begin
      chn_next = CHANNEL_BINS;
    end else if (chn_write & (chn_state == CHANNEL_BINS) & last_bin) begin
      chn_next = CHANNEL_NOISE;
    end else if (chn_complete) begin
      chn_next = smp_complete ? CHANNEL_IDLE : CHANNEL_DONE;
    end
    if (abort_now | ~links_up) begin
      chn_next = CHANNEL_SEARCH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_state <= SAMPLE_IDLE;
      chn_state <= CHANNEL_SEARCH;
      smp_loaded <= 1'b0;
      chn_loaded <= 1'b0;
      abort <= 1'b0;
    end else begin
      smp_state <= smp_next;
      chn_state <= chn_next;
      smp_loaded <= smp_finish & ~abort_now;
      chn_loaded <= chn_finish & ~abort_now;
      abort <= abort_now;
    end
  end

  // Configuration, kept from every configuration word taken
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      cfg_frame <= smp_word[7:0];
      cfg_pn_mode <= smp_word[9:8];
      cfg_passes <= smp_word[12:10];
      cfg_qam <= smp_word[14:13];
      cfg_exit_exp <= smp_word[19:15];
      cfg_pn_tail <= smp_word[29:20];
      cfg_pn_next <= smp_word[39:30];
    end
  end

  assign abort_frame = cfg_frame;

  // Descriptor and noise words
  always_ff @(posedge clk) begin
    if (desc_take & desc_good) begin
      taps <= desc_taps;
    end
    if (chn_valid & chn_match & (chn_state == CHANNEL_NOISE)) begin
      noise0 <= chn_word[23:0];
      noise1 <= chn_word[47:24];
    end
  end

  // Sample and tap counters
  always_ff @(posedge clk) begin
    if (cfg_take) begin
      sample <= '0;
    end else if (smp_write) begin
      sample <= sample + 12'd1;
    end
    if (desc_take) begin
      tap <= '0;
    end else if (chn_write & (chn_state == CHANNEL_TAPS)) begin
      tap <= tap + 7'd1;
    end
  end

  // Bin digits, k0 fastest, and the point rho(K) they give
  assign last_bin = (k0 == 2'd3) & (k1 == 2'd2) & (k2 == 2'd2) & (k3 == 2'd2) & (k4 == 3'd4) & (k5 == 3'd6);

  // Step rho by the weight of the digit that counts up, less the digits below it that
  // wrap to zero. Steps that go down are written modulo 4096.
  always_comb begin
    if (k0 != 2'd3) begin
      rho_step = 12'd945;
    end else if (k1 != 2'd2) begin
      rho_step = 12'(4096 - 2520);
    end else if (k2 != 2'd2) begin
      rho_step = 12'(4096 - 3360);
    end else if (k3 != 2'd2) begin
      rho_step = 12'(4096 - 3640);
    end else if (k4 != 3'd4) begin
      rho_step = 12'(4096 - 3738);
    end else begin
      rho_step = 12'(4096 - 3772);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_take) begin
      k0 <= '0;
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
      k4 <= '0;
      k5 <= '0;
      rho <= '0;
    end else if (chn_write & (chn_state == CHANNEL_BINS)) begin
      rho <= rho + rho_step;
      k0 <= k0 + 2'd1;
      if (k0 == 2'd3) begin
        k1 <= (k1 == 2'd2) ? 2'd0 : k1 + 2'd1;
        if (k1 == 2'd2) begin
          k2 <= (k2 == 2'd2) ? 2'd0 : k2 + 2'd1;
          if (k2 == 2'd2) begin
            k3 <= (k3 == 2'd2) ? 2'd0 : k3 + 2'd1;
            if (k3 == 2'd2) begin
              k4 <= (k4 == 3'd4) ? 3'd0 : k4 + 3'd1;
              if (k4 == 3'd4) begin
                k5 <= k5 + 3'd1;
              end
            end
          end
        end
      end
    end
  end

  // Store requests, one bank a cycle, zero when idle
  assign cs_point = (chn_state == CHANNEL_TAPS) ? {5'd0, tap} + 12'(CS_TAP_ROW * 4) : rho;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      is_bank <= '0;
      cs_bank <= '0;
    end else begin
      is_bank <= smp_write ? 4'b0001 << sample[1:0] : 4'b0000;
      cs_bank <= chn_write ? 4'b0001 << cs_point[1:0] : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    is_row <= sample[11:2];
    is_word <= smp_word;
    cs_row <= cs_point[11:2];
    cs_word <= chn_word;
  end

  assign is_en = is_bank;
  assign is_we = is_bank;
  assign cs_en = cs_bank;
  assign cs_we = cs_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign is_addr[bank] = is_bank[bank] ? is_row : 10'd0;
    assign is_wdata[bank] = is_bank[bank] ? {16'd0, is_word} : 64'd0;
    assign cs_addr[bank] = cs_bank[bank] ? cs_row : 10'd0;
    assign cs_wdata[bank] = cs_bank[bank] ? {16'd0, cs_word} : 64'd0;
  end

endmodule
