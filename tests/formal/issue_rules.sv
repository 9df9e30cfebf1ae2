// Sequencer and issue loop check, starts and the idle loop

module rules_check
  import fde_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_loaded,
  input  logic        chn_loaded,
  input  logic [7:0]  cfg_frame,
  input  logic [1:0]  cfg_pn_mode,
  input  logic [2:0]  cfg_passes,
  input  logic [1:0]  cfg_qam,
`ifdef REVB
  input  logic [4:0]  cfg_exit_exp,
`endif
  input  logic        abort,
  input  logic [7:0]  abort_frame,
  input  logic        tail_done,
  input  logic [31:0] tail_energy,
  input  logic        weight_near,
  input  logic        weight_done,
  input  logic [15:0] weight_ib,
  input  logic        slicer_done,
  input  logic        output_done,
  input  logic        status_full
);

  logic       xform_start;
  logic [1:0] xform_kind;
  logic       xform_done;
  logic       running;
  logic [2:0] state;
  logic       transform;

  // Issue loop registers
  logic              prime;
  logic              cand_valid;
  logic [11:0][3:0]  flight_valid;
  logic [11:0]       track_valid;

  fde_sequencer u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .smp_loaded(smp_loaded),
    .chn_loaded(chn_loaded),
    .cfg_frame(cfg_frame),
    .cfg_pn_mode(cfg_pn_mode),
    .cfg_passes(cfg_passes),
    .cfg_qam(cfg_qam),
`ifdef REVB
    .cfg_exit_exp(cfg_exit_exp),
`endif
    .abort(abort),
    .abort_frame(abort_frame),
    .is_free(),
    .cs_free(),
    .tail_start(),
    .tail_op(),
    .tail_head(),
    .tail_done(tail_done),
    .tail_energy(tail_energy),
    .weight_start(),
    .weight_near(weight_near),
    .weight_done(weight_done),
    .weight_ib(weight_ib),
    .xform_start(xform_start),
    .xform_kind(xform_kind),
    .xform_done(xform_done),
    .slicer_start(),
    .slicer_done(slicer_done),
    .active_qam(),
    .active_ib(),
    .output_start(),
    .output_frame(),
    .output_passes(),
    .output_qam(),
    .output_pn_mode(),
    .output_energy(),
    .output_ib(),
    .output_done(output_done),
    .status_req(),
    .status_frame(),
    .status_full(status_full),
    .state(state)
  );

  // Connect the issue loop as the transform engine does
  fde_issue u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .start(xform_start),
    .start_inverse(xform_kind == XF_IV),
    .running(running),
    .done(xform_done),
    .read_en(),
    .read_row(),
    .read_head(),
    .read_stage(),
    .data_valid(),
    .data_bank(),
    .data_head(),
    .data_first(),
    .data_stage(),
    .weight_en(),
    .weight_row(),
    .coef_bank(),
    .coef_stage(),
    .exponent(),
    .write_en(),
    .write_row(),
    .write_valid(),
    .write_bank(),
    .prime(prime),
    .cand_valid(cand_valid),
    .flight_valid(flight_valid),
    .track_valid(track_valid)
  );

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  // Never start while running, and name one of the three kinds. The loop
  // runs and reports done only in the sequencer's transform states
  // (FORWARD0, FORWARD1, INVERSE).
  assign transform = state == 3'd3 || state == 3'd4 || state == 3'd5;

  always_comb begin
    if (started) begin
      assert (!(xform_start && running));
      assert (xform_kind != 2'd3);
      assert (!running || transform);
      assert (!xform_done || (!running && transform));
      assert (!xform_start || transform);
    end
  end

  // Hold the loop empty while it is not running, and tie each write in
  // flight to a tracked read for the induction
  always_comb begin
    if (started) begin
      for (int i = 0; i < 12; i++) begin
        assert (flight_valid[i] == '0 || track_valid[i]);
      end
      if (!running) begin
        assert (!prime && !cand_valid && track_valid == '0 && flight_valid == '0);
      end
    end
  end

endmodule
