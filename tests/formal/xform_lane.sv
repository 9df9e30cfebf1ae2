// Transform engine miter, lane 0's combine direction

module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             xform_start,
  input  logic [1:0]       xform_kind,
  input  logic [3:0][63:0] is_rdata,
  input  logic [3:0][63:0] cs_rdata,
  input  logic [3:0][31:0] wa_rdata,
  input  logic [3:0][31:0] wb_rdata
);

  typedef struct packed {
    logic             xform_done;
    logic [3:0]       is_en;
    logic [3:0]       is_we;
    logic [3:0][9:0]  is_addr;
    logic [3:0][63:0] is_wdata;
    logic [3:0]       cs_en;
    logic [3:0]       cs_we;
    logic [3:0][9:0]  cs_addr;
    logic [3:0][63:0] cs_wdata;
    logic [3:0]       wa_ren;
    logic [3:0][9:0]  wa_raddr;
    logic [3:0]       wa_wen;
    logic [3:0][9:0]  wa_waddr;
    logic [3:0][31:0] wa_wdata;
    logic [3:0]       wb_ren;
    logic [3:0][9:0]  wb_raddr;
    logic [3:0]       wb_wen;
    logic [3:0][9:0]  wb_waddr;
    logic [3:0][31:0] wb_wdata;
  } ports_t;

  // Lane 0's pipeline, from each side
  typedef struct packed {
    logic                  x_valid;
    logic                  pair_valid;
    logic                  zero_valid;
    logic                  comb_valid;
    logic                  comb_inverse;
    logic [5:0]            slot_valid;
    logic [5:0][1:0][15:0] slot_word;
    logic [1:0][7:0]       digit_one;
    logic [1:0][7:0]       digit_two;
    logic [1:0][7:0]       digit_negative;
    logic                  out_valid;
    logic [31:0]           out_data;
    logic [2:0]            lane_writes;
  } lane_t;

  ports_t gold_out;
  ports_t gate_out;
  lane_t  gold_lane;
  lane_t  gate_lane;
  logic   running;

  // Drive the controls from the ports, or in the bounded tasks reset in the
  // first cycle and start one transform in the second, of the kind given
  logic       reset_n;
  logic       start;
  logic [1:0] kind;

`ifdef BOUNDED
  logic after;

  one_start u_start (
    .clk(clk),
    .rst_n(reset_n),
    .start(start),
    .after(after)
  );

`ifdef INVERSE
  assign kind = 2'd2;
`else
  assign kind = 2'd0;
`endif
`else
  assign reset_n = rst_n;
  assign start = xform_start;
  assign kind = xform_kind;
`endif

  // Run in the functional mode, where scan_en is low. The bounded tasks
  // take a constant, so that the engine sees one.
  logic side_scan;

`ifdef BOUNDED
  assign side_scan = 1'b0;
`else
  assign side_scan = scan_en;

  always_comb begin
    assume (!scan_en);
  end
`endif

  // Connect both sides alike
`define SIDE(name, out, lane, run) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(reset_n), \
    .scan_en(side_scan), \
    .xform_start(start), \
    .xform_kind(kind), \
    .xform_done(out.xform_done), \
    .is_en(out.is_en), \
    .is_we(out.is_we), \
    .is_addr(out.is_addr), \
    .is_wdata(out.is_wdata), \
    .is_rdata(is_rdata), \
    .cs_en(out.cs_en), \
    .cs_we(out.cs_we), \
    .cs_addr(out.cs_addr), \
    .cs_wdata(out.cs_wdata), \
    .cs_rdata(cs_rdata), \
    .wa_ren(out.wa_ren), \
    .wa_raddr(out.wa_raddr), \
    .wa_wen(out.wa_wen), \
    .wa_waddr(out.wa_waddr), \
    .wa_wdata(out.wa_wdata), \
    .wa_rdata(wa_rdata), \
    .wb_ren(out.wb_ren), \
    .wb_raddr(out.wb_raddr), \
    .wb_wen(out.wb_wen), \
    .wb_waddr(out.wb_waddr), \
    .wb_wdata(out.wb_wdata), \
    .wb_rdata(wb_rdata), \
    .running(run), \
    .\lane[0].u_lane.x_valid (lane.x_valid), \
    .\lane[0].u_lane.pair_valid (lane.pair_valid), \
    .\lane[0].u_lane.zero_valid (lane.zero_valid), \
    .\lane[0].u_lane.comb_valid (lane.comb_valid), \
    .\lane[0].u_lane.comb_inverse (lane.comb_inverse), \
    .\lane[0].u_lane.slot_valid (lane.slot_valid), \
    .\lane[0].u_lane.slot_word (lane.slot_word), \
    .\lane[0].u_lane.digit_one (lane.digit_one), \
    .\lane[0].u_lane.digit_two (lane.digit_two), \
    .\lane[0].u_lane.digit_negative (lane.digit_negative), \
    .\lane[0].u_lane.out_valid (lane.out_valid), \
    .\lane[0].u_lane.out_data (lane.out_data), \
    .lane_writes(lane.lane_writes) \
  );

  `SIDE(gold, gold_out, gold_lane, running)
  `SIDE(gate, gate_out, gate_lane, )

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(reset_n),
    .started(started)
  );

  // Start only while no transform runs, as issue_rules.sby proves of the sequencer
  always_comb begin
    assume (!(start && running));
  end

`ifdef BOUNDED
  // Agree on the combine direction wherever lane 0 combines, write from lane 0
  // exactly when it has an output, and hold the lane empty while the loop is
  // idle. These depend on control alone.
  always_comb begin
    if (started) begin
`ifdef LENGTH
      assert (!(after && gold_out.xform_done));
`else
      if (gold_lane.comb_valid) begin
        assert (gold_lane.comb_inverse == gate_lane.comb_inverse);
      end
      assert (gold_lane.lane_writes[0] == gold_lane.out_valid);
      if (!running) begin
        assert (!gold_lane.x_valid && !gold_lane.pair_valid && !gold_lane.zero_valid && !gold_lane.comb_valid);
        assert (gold_lane.slot_valid == '0 && !gold_lane.out_valid);
      end
`endif
    end
  end
`else
  // Take the bounded tasks' results, and relate lane 0's data registers on the
  // two sides wherever they are used
  always_comb begin
    if (started) begin
      if (gold_lane.comb_valid) begin
        assume (gold_lane.comb_inverse == gate_lane.comb_inverse);
      end
      assume (gold_lane.lane_writes[0] == gold_lane.out_valid);
      for (int s = 0; s < 6; s++) begin
        if (gold_lane.slot_valid[s]) begin
          assert (gold_lane.slot_word[s] == gate_lane.slot_word[s]);
        end
      end
      if (gold_lane.slot_valid[0]) begin
        assert (gold_lane.digit_one == gate_lane.digit_one);
        assert (gold_lane.digit_two == gate_lane.digit_two);
        assert (gold_lane.digit_negative == gate_lane.digit_negative);
      end
      if (gold_lane.out_valid) begin
        assert (gold_lane.out_data == gate_lane.out_data);
      end
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end
`endif

endmodule
