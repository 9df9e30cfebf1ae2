// Sequencer and tail remover check, no start while busy

module tail_rules_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             smp_loaded,
  input  logic             chn_loaded,
  input  logic [7:0]       cfg_frame,
  input  logic [1:0]       cfg_pn_mode,
  input  logic [2:0]       cfg_passes,
  input  logic [1:0]       cfg_qam,
`ifdef REVB
  input  logic [4:0]       cfg_exit_exp,
  input  logic [31:0]      tail_energy,
`endif
  input  logic             abort,
  input  logic [7:0]       abort_frame,
  input  logic             weight_near,
  input  logic             weight_done,
  input  logic [15:0]      weight_ib,
  input  logic             xform_done,
  input  logic             slicer_done,
  input  logic             output_done,
  input  logic             status_full,
  input  logic [9:0]       pn_tail,
  input  logic [9:0]       pn_next,
  input  logic [7:0]       taps,
  input  logic             dec_valid,
  input  logic [2:0]       dec_i,
  input  logic [2:0]       dec_q,
  input  logic [3:0][63:0] is_rdata,
  input  logic [3:0][63:0] cs_rdata
);

  logic       tail_start;
  logic       tail_op;
  logic       tail_head;
  logic       tail_done;
  logic [2:0] state;
  logic       busy;
  logic       running;
  logic       flushing;

  // Leave the energy free in revision B, whose next-pass term reads it
`ifndef REVB
  logic [31:0] tail_energy;

  assign tail_energy = 32'd0;
`endif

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
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(tail_done),
    .tail_energy(tail_energy),
    .weight_start(),
    .weight_near(weight_near),
    .weight_done(weight_done),
    .weight_ib(weight_ib),
    .xform_start(),
    .xform_kind(),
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

  // Connect the tail remover as the top does
  fde_tail u_tail (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(tail_done),
    .tail_energy(),
    .pn_mode(cfg_pn_mode),
    .pn_tail(pn_tail),
    .pn_next(pn_next),
    .qam(cfg_qam),
    .prepare_qam(cfg_qam),
    .taps(taps),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .is_en(),
    .is_we(),
    .is_addr(),
    .is_wdata(),
    .is_rdata(is_rdata),
    .cs_en(),
    .cs_we(),
    .cs_addr(),
    .cs_wdata(),
    .cs_rdata(cs_rdata),
    .busy(busy),
    .running(running),
    .flushing(flushing)
  );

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

  // Never start the tail remover while it is busy
  always_comb begin
    if (started) begin
      assert (!(tail_start && busy));
    end
  end

  // Keep the tail remover idle outside the sequencer's tail states (PREPARE,
  // TAIL), and each operation in one sweep, for the induction. The control
  // task leaves these out, so that its counterexample breaks the rule above.
  logic tail_state;

  assign tail_state = state == 3'd1 || state == 3'd7;

`ifndef CONTROL
  always_comb begin
    if (started) begin
      assert (tail_state || !(busy || tail_start || tail_done));
      assert (!(tail_done && busy));
      assert (!(running || flushing) || busy);
      assert (!(running && flushing));
    end
  end
`endif

endmodule
