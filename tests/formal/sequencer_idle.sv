// Sequencer miter, idle test of the frame start

module miter (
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
  input  logic        xform_done,
  input  logic        slicer_done,
  input  logic        output_done,
  input  logic        status_full
);

  typedef struct packed {
    logic             is_free;
    logic             cs_free;
    logic             tail_start;
    logic             tail_op;
    logic             tail_head;
    logic             weight_start;
    logic             xform_start;
    logic [1:0]       xform_kind;
    logic             slicer_start;
    logic [1:0]       active_qam;
    logic [15:0]      active_ib;
    logic             output_start;
    logic [7:0]       output_frame;
    logic [2:0]       output_passes;
    logic [1:0]       output_qam;
    logic [1:0]       output_pn_mode;
    logic [3:0][31:0] output_energy;
    logic [15:0]      output_ib;
    logic             status_req;
    logic [7:0]       status_frame;
  } ports_t;

  ports_t     gold_out;
  ports_t     gate_out;
  logic [2:0] gold_state;
  logic       gold_chn_waiting;
  logic       gold_holds_cs;

  // Connect revision B's threshold, left free
`ifdef REVB
`define EXIT_PORT .cfg_exit_exp(cfg_exit_exp),
`else
`define EXIT_PORT
`endif

  // Connect both sides alike
`define SIDE(name, out, state_out, waiting_out, holds_out) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .smp_loaded(smp_loaded), \
    .chn_loaded(chn_loaded), \
    .cfg_frame(cfg_frame), \
    .cfg_pn_mode(cfg_pn_mode), \
    .cfg_passes(cfg_passes), \
    .cfg_qam(cfg_qam), \
    `EXIT_PORT \
    .abort(abort), \
    .abort_frame(abort_frame), \
    .is_free(out.is_free), \
    .cs_free(out.cs_free), \
    .tail_start(out.tail_start), \
    .tail_op(out.tail_op), \
    .tail_head(out.tail_head), \
    .tail_done(tail_done), \
    .tail_energy(tail_energy), \
    .weight_start(out.weight_start), \
    .weight_near(weight_near), \
    .weight_done(weight_done), \
    .weight_ib(weight_ib), \
    .xform_start(out.xform_start), \
    .xform_kind(out.xform_kind), \
    .xform_done(xform_done), \
    .slicer_start(out.slicer_start), \
    .slicer_done(slicer_done), \
    .active_qam(out.active_qam), \
    .active_ib(out.active_ib), \
    .output_start(out.output_start), \
    .output_frame(out.output_frame), \
    .output_passes(out.output_passes), \
    .output_qam(out.output_qam), \
    .output_pn_mode(out.output_pn_mode), \
    .output_energy(out.output_energy), \
    .output_ib(out.output_ib), \
    .output_done(output_done), \
    .status_req(out.status_req), \
    .status_frame(out.status_frame), \
    .status_full(status_full), \
    .state(state_out), \
    .chn_waiting(waiting_out), \
    .holds_cs(holds_out) \
  );

  `SIDE(gold, gold_out, gold_state, gold_chn_waiting, gold_holds_cs)
  `SIDE(gate, gate_out, , , )

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  // Take a channel load only after the store was offered, as loader_grant.sby
  // proves of the loader
  logic granted;

  channel_grant u_grant (
    .clk(clk),
    .rst_n(rst_n),
    .cs_free(gold_out.cs_free),
    .chn_loaded(chn_loaded),
    .granted(granted)
  );

  // Relate the waiting flag to the idle state, for the induction
`ifndef NO_GRANT
  always_comb begin
    if (chn_loaded) begin
      assume (granted);
    end
  end

  always_comb begin
    if (started) begin
      assert (gold_holds_cs == (gold_state != 3'd0));
      assert (!gold_chn_waiting || gold_state == 3'd0);
      assert (!granted || (gold_state == 3'd0 && !gold_chn_waiting));
    end
  end
`endif

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
