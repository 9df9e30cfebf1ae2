// Output formatter for the south link

module fde_output
  import fde_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             output_start,
  input  logic [7:0]       output_frame,
  input  logic [2:0]       output_passes,
  input  logic [1:0]       output_qam,
  input  logic [1:0]       output_pn_mode,
  input  logic [3:0][31:0] output_energy,
  input  logic [15:0]      output_ib,
  output logic             output_done,
  input  logic             status_req,
  input  logic [7:0]       status_frame,
  output logic             status_full,

  output logic [3:0]       wa_ren,
  output logic [3:0][9:0]  wa_raddr,
  input  logic [3:0][31:0] wa_rdata,

  output logic             s_sym_valid,
  input  logic             s_sym_ready,
  output logic [23:0]      s_sym_data,
  output logic             s_sym_status
);

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_SYMBOLS,
    JOB_PACKET
  } job_t;

  // Reads in flight plus symbols waiting, enough for one symbol a cycle
  localparam int CREDITS = 8;

  logic gclk;
  logic gate_en;

  job_t job;
  logic [1:0] packet_code;
  logic [2:0] packet_word;
  logic frame_pending;
  logic reset_pending;
  logic start_frame;
  logic start_reset;
  logic start_abort;
  logic packet_load;
  logic packet_end;
  logic symbols_end;

  logic [7:0] done_frame;
  logic [2:0] done_passes;
  logic [1:0] done_qam;
  logic [1:0] done_pn_mode;
  logic [3:0][23:0] done_energy;
  logic [15:0] ib;

  logic [7:0] queue [4];
  logic [1:0] queue_wptr;
  logic [1:0] queue_rptr;
  logic [2:0] queue_count;
  logic queue_pop;

  logic [11:0] point;
  logic all_issued;
  logic issue;
  logic [3:0] read_bank;
  logic [9:0] read_row;
  logic [3:0] bank_d1;
  logic [3:0] bank_d2;
  logic [31:0] read_word;
  logic z_valid;
  logic signed [15:0] z_i;
  logic signed [15:0] z_q;
  logic signed [24:0] prod_hi_i;
  logic signed [24:0] prod_hi_q;
  logic signed [24:0] prod_lo_i;
  logic signed [24:0] prod_lo_q;
  logic p_valid;
  logic signed [23:0] hi_i;
  logic signed [23:0] hi_q;
  logic signed [15:0] lo_i;
  logic signed [15:0] lo_q;
  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic [11:0] y_i;
  logic [11:0] y_q;

  logic [23:0] symbols [CREDITS];
  logic [3:0] q_wptr;
  logic [3:0] q_rptr;
  logic q_nonempty;
  logic [3:0] credit;
  logic out_free;
  logic pop;
  logic out_last;
  logic [23:0] packet_data;
  logic show_word;
  logic show_packet;
  logic [23:0] next_word;
  logic [3:0] credit_up;
  logic [2:0] queue_up;
  logic [7:0] packet_frame;

  function automatic logic [11:0] saturate(logic signed [23:0] sum);
    logic signed [17:0] rounded;
    rounded = sum[23:6];
    if (rounded > 18'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -18'sd2048) begin
      return 12'h800;
    end
    return rounded[11:0];
  endfunction

  // Gate the datapath while there is work
  assign gate_en = output_start | status_req | frame_pending | reset_pending | (job != JOB_IDLE) | (queue_count != 3'd0);

  fde_clock_gate u_gate (
    .clk(clk),
    .en(gate_en),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // Job order: reset packet, then a started frame, then aborted packets
  assign out_free = ~s_sym_valid | s_sym_ready;
  assign q_nonempty = q_wptr != q_rptr;
  assign all_issued = point == 12'(BODY);
  assign issue = (job == JOB_SYMBOLS) & ~all_issued & (credit != 4'(CREDITS));
  assign symbols_end = (job == JOB_SYMBOLS) & all_issued & (credit == 4'd0);
  assign start_reset = (job == JOB_IDLE) & reset_pending;
  assign start_frame = (job == JOB_IDLE) & ~reset_pending & frame_pending;
  assign start_abort = (job == JOB_IDLE) & ~reset_pending & ~frame_pending & (queue_count != 3'd0);
  assign packet_load = (job == JOB_PACKET) & out_free;
  assign packet_end = packet_load & (packet_word == 3'd4);
  assign queue_pop = packet_end & (packet_code == ST_ABORT[1:0]);
  assign pop = out_free & q_nonempty & (job != JOB_PACKET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= JOB_IDLE;
      packet_code <= ST_RESET[1:0];
      packet_word <= '0;
      reset_pending <= 1'b1;
      frame_pending <= 1'b0;
    end else begin
      if (start_reset) begin
        job <= JOB_PACKET;
        packet_code <= ST_RESET[1:0];
        packet_word <= '0;
      end else if (start_frame) begin
        job <= JOB_SYMBOLS;
      end else if (start_abort) begin
        job <= JOB_PACKET;
        packet_code <= ST_ABORT[1:0];
        packet_word <= '0;
      end else if (symbols_end) begin
        job <= JOB_PACKET;
        packet_code <= ST_DONE[1:0];
        packet_word <= '0;
      end else if (packet_end) begin
        job <= JOB_IDLE;
      end else if (packet_load) begin
        packet_word <= packet_word + 3'd1;
      end
      if (start_reset) begin
        reset_pending <= 1'b0;
      end
      if (output_start) begin
        frame_pending <= 1'b1;
      end else if (start_frame) begin
        frame_pending <= 1'b0;
      end
    end
  end

  // Frame fields, taken at output_start. A 32-bit energy shifted right by 8 never
  // exceeds 2**24 - 1, so the packet's clamp needs no logic.
  always_ff @(posedge gclk) begin
    if (output_start) begin
      done_frame <= output_frame;
      done_passes <= output_passes;
      done_qam <= output_qam;
      done_pn_mode <= output_pn_mode;
      ib <= output_ib;
      for (int pass = 0; pass < 4; pass++) begin
        done_energy[pass] <= output_energy[pass][31:8];
      end
    end
  end

  // Aborted frames waiting for their packets
  always_ff @(posedge gclk) begin
    if (status_req) begin
      queue[queue_wptr] <= status_frame;
    end
  end

  assign queue_up = queue_count + {2'd0, status_req};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wptr <= '0;
      queue_rptr <= '0;
      queue_count <= '0;
    end else begin
      if (status_req) begin
        queue_wptr <= queue_wptr + 2'd1;
      end
      if (queue_pop) begin
        queue_rptr <= queue_rptr + 2'd1;
      end
      queue_count <= queue_pop ? queue_up - 3'd1 : queue_up;
    end
  end

  // Raise status_full at two of four entries. It reaches the loader two cycles after the
  // abort that fills the second entry, and two more aborts can come in that time.
  assign status_full = queue_count >= 3'd2;

  // Read work set A in point order
  always_ff @(posedge gclk) begin
    if (output_start) begin
      point <= '0;
    end else if (issue) begin
      point <= point + 12'd1;
    end
    read_row <= point[11:2];
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= '0;
      bank_d1 <= '0;
      bank_d2 <= '0;
      z_valid <= 1'b0;
      p_valid <= 1'b0;
      q_wptr <= '0;
    end else begin
      read_bank <= issue ? 4'b0001 << point[1:0] : 4'b0000;
      bank_d1 <= read_bank;
      bank_d2 <= bank_d1;
      z_valid <= bank_d2 != 4'd0;
      p_valid <= z_valid;
      if (p_valid) begin
        q_wptr <= q_wptr + 4'd1;
      end
    end
  end

  assign wa_ren = read_bank;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign wa_raddr[bank] = read_bank[bank] ? read_row : 10'd0;
  end

  // Select the returning bank
  always_comb begin
    read_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_word = read_word | (bank_d2[bank] ? wa_rdata[bank] : 32'd0);
    end
  end

  // Scale by ib in two cycles, split at its byte boundary, rounding constant in the low half
  assign prod_hi_i = z_i * $signed({1'b0, ib[15:8]});
  assign prod_hi_q = z_q * $signed({1'b0, ib[15:8]});
  assign prod_lo_i = z_i * $signed({1'b0, ib[7:0]}) + 25'sd8192;
  assign prod_lo_q = z_q * $signed({1'b0, ib[7:0]}) + 25'sd8192;
  assign sum_i = hi_i + {{8{lo_i[15]}}, lo_i};
  assign sum_q = hi_q + {{8{lo_q[15]}}, lo_q};
  assign y_i = saturate(sum_i);
  assign y_q = saturate(sum_q);

  always_ff @(posedge gclk) begin
    z_i <= read_word[15:0];
    z_q <= read_word[31:16];
    hi_i <= prod_hi_i[23:0];
    hi_q <= prod_hi_q[23:0];
    lo_i <= prod_lo_i[23:8];
    lo_q <= prod_lo_q[23:8];
    if (p_valid) begin
      symbols[q_wptr[2:0]] <= {y_q, y_i};
    end
  end

  // Count reads in flight and symbols waiting. The late pop only picks the result.
  assign credit_up = credit + {3'd0, issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
      q_rptr <= '0;
    end else begin
      credit <= pop ? credit_up - 4'd1 : credit_up;
      if (pop) begin
        q_rptr <= q_rptr + 4'd1;
      end
    end
  end

  // Status words
  always_comb begin
    if (packet_code == ST_DONE[1:0]) begin
      packet_frame = done_frame;
    end else if (packet_code == ST_ABORT[1:0]) begin
      packet_frame = queue[queue_rptr];
    end else begin
      packet_frame = 8'd0;
    end
    if (packet_word == 3'd0) begin
      packet_data = {12'd0, packet_frame, 2'd0, packet_code};
      if (packet_code == ST_DONE[1:0]) begin
        packet_data[18:12] = {done_pn_mode, done_qam, done_passes};
      end
    end else if (packet_code == ST_DONE[1:0]) begin
      packet_data = done_energy[packet_word[1:0] - 2'd1];
    end else begin
      packet_data = 24'd0;
    end
  end

  // South link registers, loaded only when the word shown is taken or none is shown.
  // Choose the next word before s_sym_ready arrives, which is late in the cycle.
  assign show_packet = job == JOB_PACKET;
  assign show_word = show_packet | q_nonempty;
  assign next_word = show_packet ? packet_data : symbols[q_rptr[2:0]];

  // Copy s_sym_valid for each group of eight data registers, so that
  // s_sym_ready meets one gate of its own per group before the registers.
  // The keep attribute stops synthesis from merging the copies.
  localparam int DATA_GROUPS = 3;

  logic [DATA_GROUPS-1:0] data_valid;
  logic [DATA_GROUPS-1:0] data_free;
  logic [23:0] data_hold;

  for (genvar g = 0; g < DATA_GROUPS; g++) begin : g_data
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_valid[g] <= 1'b0;
      end else if (out_free) begin
        data_valid[g] <= show_word;
      end
    end

    assign data_free[g] = ~data_valid[g] | s_sym_ready;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s_sym_data[8 * g +: 8] <= '0;
      end else if (data_free[g]) begin
        s_sym_data[8 * g +: 8] <= data_hold[8 * g +: 8];
      end
    end
  end

  assign data_hold = show_word ? next_word : s_sym_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_sym_valid <= 1'b0;
      s_sym_status <= 1'b0;
      out_last <= 1'b0;
      output_done <= 1'b0;
    end else begin
      if (out_free) begin
        s_sym_valid <= show_word;
        if (show_word) begin
          s_sym_status <= show_packet;
          out_last <= show_packet & (packet_word == 3'd4) & (packet_code == ST_DONE[1:0]);
        end
      end
      output_done <= s_sym_valid & s_sym_ready & out_last;
    end
  end

  // Check the handshakes with the sequencer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(output_start && (frame_pending || job == JOB_SYMBOLS)));
      assert (!(status_req && queue_count == 3'd4 && !queue_pop));
    end
  end

endmodule
