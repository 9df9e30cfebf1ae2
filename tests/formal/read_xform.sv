// Transform engine miter, bank read data

module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             xform_start,
  input  logic [1:0]       xform_kind,
  input  logic [3:0][63:0] is_rdata,
  input  logic [3:0][63:0] cs_rdata,
  input  logic [3:0][31:0] wa_rdata,
  input  logic [3:0][31:0] wb_rdata,
  input  logic [63:0]      free_input,
  input  logic [31:0]      free_work
);

  localparam int LANES = 3;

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

  // Control of the original, for the conditions and the induction
  typedef struct packed {
    logic                  running;
    logic [1:0]            kind;
    logic [LANES-1:0]      data_valid;
    logic                  data_first;
    logic                  prime;
    logic                  cand_valid;
    logic [LANES-1:0]      cand_on;
    logic [3:0]            cand_en;
    logic [LANES-1:0][1:0] cand_bank;
    logic [11:0]           track_valid;
    logic [LANES-1:0]      x_valid;
    logic [LANES-1:0]      x_first;
    logic [LANES-1:0]      pair_valid;
    logic [LANES-1:0]      zero_valid;
  } track_t;

  ports_t gold_out;
  ports_t gate_out;
  track_t gold_track;
  track_t gate_track;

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

  // Give the second copy free data on each bank wherever the engine did not
  // read it. The controls shift the answer of one bank, work-set A bank 3
  // with WORK, else input-store bank 0.
`ifdef WORK
  localparam bit SHIFT_INPUT = 1'b0;
`else
  localparam bit SHIFT_INPUT = 1'b1;
`endif

  logic             input_asked;
  logic             work_asked;
  logic [3:0][63:0] gate_is_rdata;
  logic [3:0][31:0] gate_wa_rdata;

  read_history #(
    .SHIFTED(SHIFT_INPUT)
  ) u_input_history (
    .clk(clk),
    .read(gold_out.is_en[0] && !gold_out.is_we[0]),
    .asked(input_asked)
  );

  read_history #(
    .SHIFTED(!SHIFT_INPUT)
  ) u_work_history (
    .clk(clk),
    .read(gold_out.wa_ren[3]),
    .asked(work_asked)
  );

  always_comb begin
    gate_is_rdata = is_rdata;
    gate_wa_rdata = wa_rdata;
    if (!input_asked) begin
      gate_is_rdata[0] = free_input;
    end
    if (!work_asked) begin
      gate_wa_rdata[3] = free_work;
    end
  end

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

  // Connect both sides alike, with the lanes' controls of each
`define SIDE(name, out, track, is_data, wa_data) \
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
    .is_rdata(is_data), \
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
    .wa_rdata(wa_data), \
    .wb_ren(out.wb_ren), \
    .wb_raddr(out.wb_raddr), \
    .wb_wen(out.wb_wen), \
    .wb_waddr(out.wb_waddr), \
    .wb_wdata(out.wb_wdata), \
    .wb_rdata(wb_rdata), \
    .running(track.running), \
    .kind(track.kind), \
    .data_valid(track.data_valid), \
    .data_first(track.data_first), \
    .\u_issue.prime (track.prime), \
    .\u_issue.cand_valid (track.cand_valid), \
    .\u_issue.cand_on (track.cand_on), \
    .\u_issue.cand_en (track.cand_en), \
    .\u_issue.cand_bank (track.cand_bank), \
    .\u_issue.track_valid (track.track_valid), \
    .\lane[0].u_lane.x_valid (track.x_valid[0]), \
    .\lane[0].u_lane.x_first (track.x_first[0]), \
    .\lane[0].u_lane.pair_valid (track.pair_valid[0]), \
    .\lane[0].u_lane.zero_valid (track.zero_valid[0]), \
    .\lane[1].u_lane.x_valid (track.x_valid[1]), \
    .\lane[1].u_lane.x_first (track.x_first[1]), \
    .\lane[1].u_lane.pair_valid (track.pair_valid[1]), \
    .\lane[1].u_lane.zero_valid (track.zero_valid[1]), \
    .\lane[2].u_lane.x_valid (track.x_valid[2]), \
    .\lane[2].u_lane.x_first (track.x_first[2]), \
    .\lane[2].u_lane.pair_valid (track.pair_valid[2]), \
    .\lane[2].u_lane.zero_valid (track.zero_valid[2]) \
  );

  `SIDE(gold, gold_out, gold_track, is_rdata, wa_rdata)
  `SIDE(gate, gate_out, gate_track, gate_is_rdata, gate_wa_rdata)

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(reset_n),
    .started(started)
  );

  // Start only while no transform runs, and only with one of the three
  // kinds, as issue_rules.sby proves of the sequencer
  always_comb begin
    assume (!(start && gold_track.running));
    assume (!(start && kind == 2'd3));
  end

  // Take each butterfly's points in consecutive cycles, as the bounded tasks
  // prove: a lane's point after the first follows a point of the lane
  logic [LANES-1:0] data_before = '0;

  always_ff @(posedge clk) begin
    data_before <= gold_track.data_valid;
  end

`ifdef BOUNDED
  always_comb begin
    if (started) begin
`ifdef LENGTH
      assert (!(after && gold_out.xform_done));
`else
      for (int l = 0; l < LANES; l++) begin
        if (gold_track.data_valid[l] && !gold_track.data_first) begin
          assert (data_before[l]);
        end
      end
`endif
    end
  end
`else
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (gold_track.data_valid[l] && !gold_track.data_first) begin
        assume (data_before[l]);
      end
    end
  end
`endif

  // Keep the loop empty while it is idle, and give each lane's candidate
  // its bank's enable, for the induction
  always_comb begin
    if (started) begin
      assert (gold_track.kind != 2'd3);
      if (!gold_track.running) begin
        assert (!gold_track.prime && !gold_track.cand_valid);
        assert (gold_track.track_valid == '0);
      end
      for (int l = 0; l < LANES; l++) begin
        if (gold_track.cand_on[l]) begin
          assert (gold_track.cand_en[gold_track.cand_bank[l]]);
        end
      end
    end
  end

  // Mark which lane registers hold read data of points only: the input
  // register while it holds a point, the step registers when loaded from
  // one, and the point sum while it adds only points of one butterfly. The
  // lane clock runs while the engine does.
  logic [LANES-1:0] step_clean = '1;
  logic [LANES-1:0] total_clean = '1;

  always_ff @(posedge clk) begin
    if (gold_track.running) begin
      step_clean <= gold_track.x_valid;
      total_clean <= gold_track.x_valid & (gold_track.x_first | total_clean);
    end
  end

  // Give the miter one mark per lane. It reads the input register and the
  // point sum of the second copy from the original while they are marked,
  // and the step registers in every cycle, and checks each while marked.
  // Reading the steps in every cycle is sound because fde_lane.sv uses them
  // only in accumulator candidates masked by the slot select registers,
  // which the checks below allow only after a point.
  logic x_clean_0;
  logic x_clean_1;
  logic x_clean_2;
  logic step_clean_0;
  logic step_clean_1;
  logic step_clean_2;
  logic total_clean_0;
  logic total_clean_1;
  logic total_clean_2;

  assign x_clean_0 = gold_track.x_valid[0];
  assign x_clean_1 = gold_track.x_valid[1];
  assign x_clean_2 = gold_track.x_valid[2];
  assign step_clean_0 = step_clean[0];
  assign step_clean_1 = step_clean[1];
  assign step_clean_2 = step_clean[2];
  assign total_clean_0 = total_clean[0];
  assign total_clean_1 = total_clean[1];
  assign total_clean_2 = total_clean[2];

  // Select a step only when it holds a point, and read the sum only while it
  // holds points of one butterfly. The miter drives select_any with the OR
  // of the lane's select registers.
  wire select_any_0;
  wire select_any_1;
  wire select_any_2;

`ifndef BOUNDED
  always_comb begin
    if (started) begin
      if (select_any_0) begin
        assert (step_clean[0]);
      end
      if (select_any_1) begin
        assert (step_clean[1]);
      end
      if (select_any_2) begin
        assert (step_clean[2]);
      end
      for (int l = 0; l < LANES; l++) begin
        if (gold_track.pair_valid[l]) begin
          assert (gold_track.x_valid[l]);
        end
        if ((gold_track.x_valid[l] && !gold_track.x_first[l]) || gold_track.zero_valid[l]) begin
          assert (total_clean[l]);
        end
      end
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end
`endif

endmodule
