// Output formatter miter, work-set A bank 3 read data

module miter (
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
  input  logic             status_req,
  input  logic [7:0]       status_frame,
  input  logic [3:0][31:0] wa_rdata,
  input  logic [31:0]      free_rdata,
  input  logic             s_sym_ready
);

  typedef struct packed {
    logic            done;
    logic            full;
    logic [3:0]      ren;
    logic [3:0][9:0] raddr;
    logic            valid;
    logic [23:0]     data;
    logic            status;
  } ports_t;

  ports_t gold_out;
  ports_t gate_out;

  // Read pipeline of the original, for the induction
  typedef struct packed {
    logic [1:0] job;
    logic [3:0] read_bank;
    logic [3:0] bank_d1;
    logic [3:0] bank_d2;
    logic       z_valid;
    logic       p_valid;
    logic [3:0] q_wptr;
    logic [3:0] q_rptr;
    logic [3:0] credit;
  } track_t;

  track_t gold_track;
  track_t gate_track;

  // Give the second copy free bank 3 data wherever the formatter did not read it
  logic             asked;
  logic [3:0][31:0] gate_rdata;

  read_history u_history (
    .clk(clk),
    .read(gold_out.ren[3]),
    .asked(asked)
  );

  always_comb begin
    gate_rdata = wa_rdata;
    if (!asked) begin
      gate_rdata[3] = free_rdata;
    end
  end

  // Connect both sides alike
`define SIDE(name, out, read_data, track) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .scan_en(scan_en), \
    .output_start(output_start), \
    .output_frame(output_frame), \
    .output_passes(output_passes), \
    .output_qam(output_qam), \
    .output_pn_mode(output_pn_mode), \
    .output_energy(output_energy), \
    .output_ib(output_ib), \
    .output_done(out.done), \
    .status_req(status_req), \
    .status_frame(status_frame), \
    .status_full(out.full), \
    .wa_ren(out.ren), \
    .wa_raddr(out.raddr), \
    .wa_rdata(read_data), \
    .s_sym_valid(out.valid), \
    .s_sym_ready(s_sym_ready), \
    .s_sym_data(out.data), \
    .s_sym_status(out.status), \
    .job(track.job), \
    .read_bank(track.read_bank), \
    .bank_d1(track.bank_d1), \
    .bank_d2(track.bank_d2), \
    .z_valid(track.z_valid), \
    .p_valid(track.p_valid), \
    .q_wptr(track.q_wptr), \
    .q_rptr(track.q_rptr), \
    .credit(track.credit) \
  );

  `SIDE(gold, gold_out, wa_rdata, gold_track)
  `SIDE(gate, gate_out, gate_rdata, gate_track)

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  // Run in the functional mode, where scan_en is low
  always_comb begin
    assume (!scan_en);
  end

  // Count every read in flight and every symbol waiting in the credit, keep
  // one bank a stage, and hold the symbol job (1), and so the clock, while
  // any is left, for the induction
  logic [3:0] in_flight;

  assign in_flight = 4'(gold_track.read_bank != '0) + 4'(gold_track.bank_d1 != '0) + 4'(gold_track.bank_d2 != '0)
                   + 4'(gold_track.z_valid) + 4'(gold_track.p_valid) + (gold_track.q_wptr - gold_track.q_rptr);

  always_comb begin
    if (started) begin
      assert (gold_track.credit == in_flight);
      assert (gold_track.credit <= 4'd8 && 4'(gold_track.q_wptr - gold_track.q_rptr) <= 4'd8);
      assert ((gold_track.read_bank & (gold_track.read_bank - 4'd1)) == '0);
      assert ((gold_track.bank_d1 & (gold_track.bank_d1 - 4'd1)) == '0);
      assert ((gold_track.bank_d2 & (gold_track.bank_d2 - 4'd1)) == '0);
      if (in_flight != '0) begin
        assert (gold_track.job == 2'd1);
      end
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
