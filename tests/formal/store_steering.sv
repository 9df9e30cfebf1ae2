// Store steering check, input-store bank 0 and work-set A bank 3

module steering_check (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             smp_valid,
  input  logic [51:0]      smp_data,
  input  logic             smp_down,
  input  logic             chn_valid,
  input  logic [49:0]      chn_data,
  input  logic             chn_down,
  input  logic             is_free,
  input  logic             cs_free,
  input  logic             tail_start,
  input  logic             tail_op,
  input  logic             tail_head,
  input  logic [1:0]       pn_mode,
  input  logic [9:0]       pn_tail,
  input  logic [9:0]       pn_next,
  input  logic [1:0]       qam,
  input  logic [1:0]       prepare_qam,
  input  logic [7:0]       taps,
  input  logic             dec_valid,
  input  logic [2:0]       dec_i,
  input  logic [2:0]       dec_q,
  input  logic             xform_start,
  input  logic [1:0]       xform_kind,
  input  logic             slicer_start,
  input  logic [15:0]      ib,
  input  logic             output_start,
  input  logic [7:0]       output_frame,
  input  logic             status_req,
  input  logic [7:0]       status_frame,
  input  logic             s_sym_ready,
  input  logic [3:0][63:0] is_rdata,
  input  logic [3:0][63:0] cs_rdata,
  input  logic [3:0][31:0] wa_rdata,
  input  logic [3:0][31:0] wb_rdata
);

  // Input-store users, in the order of medano.sv
  logic [3:0]       loader_is_en;
  logic [3:0]       loader_is_we;
  logic [3:0][9:0]  loader_is_addr;
  logic [3:0][63:0] loader_is_wdata;
  logic [3:0]       tail_is_en;
  logic [3:0]       tail_is_we;
  logic [3:0][9:0]  tail_is_addr;
  logic [3:0][63:0] tail_is_wdata;
  logic [3:0]       xform_is_en;
  logic [3:0]       xform_is_we;
  logic [3:0][9:0]  xform_is_addr;
  logic [3:0][63:0] xform_is_wdata;
  logic [3:0]       is_en;
  logic [3:0]       is_we;
  logic [3:0][9:0]  is_addr;
  logic [3:0][63:0] is_wdata;

  fde_loader u_loader (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_pop(),
    .smp_down(smp_down),
    .chn_valid(chn_valid),
    .chn_data(chn_data),
    .chn_pop(),
    .chn_down(chn_down),
    .is_free(is_free),
    .cs_free(cs_free),
    .is_en(loader_is_en),
    .is_we(loader_is_we),
    .is_addr(loader_is_addr),
    .is_wdata(loader_is_wdata),
    .cs_en(),
    .cs_we(),
    .cs_addr(),
    .cs_wdata(),
    .smp_loaded(),
    .chn_loaded(),
    .cfg_frame(),
    .cfg_pn_mode(),
    .cfg_passes(),
    .cfg_qam(),
    .cfg_exit_exp(),
    .cfg_pn_tail(),
    .cfg_pn_next(),
    .taps(),
    .noise0(),
    .noise1(),
    .abort(),
    .abort_frame()
  );

  fde_tail u_tail (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(),
    .tail_energy(),
    .pn_mode(pn_mode),
    .pn_tail(pn_tail),
    .pn_next(pn_next),
    .qam(qam),
    .prepare_qam(prepare_qam),
    .taps(taps),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .is_en(tail_is_en),
    .is_we(tail_is_we),
    .is_addr(tail_is_addr),
    .is_wdata(tail_is_wdata),
    .is_rdata(is_rdata),
    .cs_en(),
    .cs_we(),
    .cs_addr(),
    .cs_wdata(),
    .cs_rdata(cs_rdata)
  );

  // Work-set A readers, in the order of medano.sv
  logic [3:0]      xform_wa_ren;
  logic [3:0][9:0] xform_wa_raddr;
  logic [3:0]      slicer_wa_ren;
  logic [3:0][9:0] slicer_wa_raddr;
  logic [3:0]      output_wa_ren;
  logic [3:0][9:0] output_wa_raddr;
  logic [3:0]      wa_ren;
  logic [3:0][9:0] wa_raddr;

  // The script reads the units with LANES = 3 and USERS = 3
  fde_xform u_xform (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .xform_start(xform_start),
    .xform_kind(xform_kind),
    .xform_done(),
    .is_en(xform_is_en),
    .is_we(xform_is_we),
    .is_addr(xform_is_addr),
    .is_wdata(xform_is_wdata),
    .is_rdata(is_rdata),
    .cs_en(),
    .cs_we(),
    .cs_addr(),
    .cs_wdata(),
    .cs_rdata(cs_rdata),
    .wa_ren(xform_wa_ren),
    .wa_raddr(xform_wa_raddr),
    .wa_wen(),
    .wa_waddr(),
    .wa_wdata(),
    .wa_rdata(wa_rdata),
    .wb_ren(),
    .wb_raddr(),
    .wb_wen(),
    .wb_waddr(),
    .wb_wdata(),
    .wb_rdata(wb_rdata)
  );

  fde_slicer u_slicer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slicer_start(slicer_start),
    .slicer_done(),
    .qam(qam),
    .ib(ib),
    .wa_ren(slicer_wa_ren),
    .wa_raddr(slicer_wa_raddr),
    .wa_rdata(wa_rdata),
    .dec_valid(),
    .dec_i(),
    .dec_q()
  );

  // Tie the packet fields, which no read request depends on
  fde_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .output_start(output_start),
    .output_frame(output_frame),
    .output_passes(3'd2),
    .output_qam(qam),
    .output_pn_mode(pn_mode),
    .output_energy('0),
    .output_ib(ib),
    .output_done(),
    .status_req(status_req),
    .status_frame(status_frame),
    .status_full(),
    .wa_ren(output_wa_ren),
    .wa_raddr(output_wa_raddr),
    .wa_rdata(wa_rdata),
    .s_sym_valid(),
    .s_sym_ready(s_sym_ready),
    .s_sym_data(),
    .s_sym_status()
  );

  // Merge the requests as the top does
  fde_steer_1p u_is_steer (
    .clk(clk),
    .user_en({loader_is_en, tail_is_en, xform_is_en}),
    .user_we({loader_is_we, tail_is_we, xform_is_we}),
    .user_addr({loader_is_addr, tail_is_addr, xform_is_addr}),
    .user_wdata({loader_is_wdata, tail_is_wdata, xform_is_wdata}),
    .bank_en(is_en),
    .bank_we(is_we),
    .bank_addr(is_addr),
    .bank_wdata(is_wdata)
  );

  fde_steer_2p u_wa_steer (
    .clk(clk),
    .user_ren({xform_wa_ren, slicer_wa_ren, output_wa_ren}),
    .user_raddr({xform_wa_raddr, slicer_wa_raddr, output_wa_raddr}),
    .bank_ren(wa_ren),
    .bank_raddr(wa_raddr)
  );

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

`ifdef INPUT
  // Write input-store bank 0 only with its enable, and leave an idle bank at row 0
  always_comb begin
    if (started) begin
      assert (!is_we[0] || is_en[0]);
      if (!is_en[0]) begin
        assert (is_addr[0] == '0);
      end
    end
  end
`else
  // Address work-set A bank 3 at row 0 while no user reads it
  always_comb begin
    if (started) begin
      if (!wa_ren[3]) begin
        assert (wa_raddr[3] == '0);
      end
    end
  end
`endif

endmodule
