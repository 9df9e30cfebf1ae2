// Medano-FDE equalizer partition

module medano
  import fde_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        link_clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        n_smp_valid,
  output logic        n_smp_ready,
  input  logic [47:0] n_smp_data,
  input  logic [3:0]  n_smp_type,
  input  logic        n_chn_valid,
  output logic        n_chn_ready,
  input  logic [47:0] n_chn_data,
  input  logic [1:0]  n_chn_type,
  output logic        s_sym_valid,
  input  logic        s_sym_ready,
  output logic [23:0] s_sym_data,
  output logic        s_sym_status
);

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Resets
  logic core_rst_n;
  logic link_domain_rst_n;
  logic ready_rst_n;
  logic either_rst_n;

  assign either_rst_n = rst_n & link_rst_n;

  fde_reset_sync u_rst_core (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  fde_reset_sync u_rst_link (
    .clk(link_clk),
    .rst_in_n(link_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_domain_rst_n)
  );

  fde_reset_sync u_rst_ready (
    .clk(link_clk),
    .rst_in_n(either_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ready_rst_n)
  );

  // North link receivers
  logic        smp_rd_valid;
  logic [51:0] smp_rd_data;
  logic        smp_rd_pop;
  logic        smp_down;
  logic        chn_rd_valid;
  logic [49:0] chn_rd_data;
  logic        chn_rd_pop;
  logic        chn_down;

  fde_link_rx #(
    .WIDTH(52)
  ) u_smp_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_domain_rst_n),
    .ready_rst_n(ready_rst_n),
    .in_valid(n_smp_valid),
    .in_ready(n_smp_ready),
    .in_data({n_smp_type, n_smp_data}),
    .rd_valid(smp_rd_valid),
    .rd_data(smp_rd_data),
    .rd_pop(smp_rd_pop),
    .link_down(smp_down)
  );

  fde_link_rx #(
    .WIDTH(50)
  ) u_chn_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .link_clk(link_clk),
    .link_rst_n(link_domain_rst_n),
    .ready_rst_n(ready_rst_n),
    .in_valid(n_chn_valid),
    .in_ready(n_chn_ready),
    .in_data({n_chn_type, n_chn_data}),
    .rd_valid(chn_rd_valid),
    .rd_data(chn_rd_data),
    .rd_pop(chn_rd_pop),
    .link_down(chn_down)
  );

  // Store request buses, zero when idle
  logic [3:0]       loader_is_en;
  logic [3:0]       loader_is_we;
  logic [3:0][9:0]  loader_is_addr;
  logic [3:0][63:0] loader_is_wdata;
  logic [3:0]       loader_cs_en;
  logic [3:0]       loader_cs_we;
  logic [3:0][9:0]  loader_cs_addr;
  logic [3:0][63:0] loader_cs_wdata;
  logic [3:0]       tail_is_en;
  logic [3:0]       tail_is_we;
  logic [3:0][9:0]  tail_is_addr;
  logic [3:0][63:0] tail_is_wdata;
  logic [3:0]       tail_cs_en;
  logic [3:0]       tail_cs_we;
  logic [3:0][9:0]  tail_cs_addr;
  logic [3:0][63:0] tail_cs_wdata;
  logic [3:0]       weight_cs_en;
  logic [3:0]       weight_cs_we;
  logic [3:0][9:0]  weight_cs_addr;
  logic [3:0][63:0] weight_cs_wdata;
  logic [3:0]       xform_is_en;
  logic [3:0]       xform_is_we;
  logic [3:0][9:0]  xform_is_addr;
  logic [3:0][63:0] xform_is_wdata;
  logic [3:0]       xform_cs_en;
  logic [3:0]       xform_cs_we;
  logic [3:0][9:0]  xform_cs_addr;
  logic [3:0][63:0] xform_cs_wdata;
  logic [3:0]       xform_wa_ren;
  logic [3:0][9:0]  xform_wa_raddr;
  logic [3:0]       xform_wb_ren;
  logic [3:0][9:0]  xform_wb_raddr;
  logic [3:0]       slicer_wa_ren;
  logic [3:0][9:0]  slicer_wa_raddr;
  logic [3:0]       output_wa_ren;
  logic [3:0][9:0]  output_wa_raddr;

  // Bank buses
  logic [3:0]       is_en;
  logic [3:0]       is_we;
  logic [3:0][9:0]  is_addr;
  logic [3:0][63:0] is_wdata;
  logic [3:0][63:0] is_rdata;
  logic [3:0]       cs_en;
  logic [3:0]       cs_we;
  logic [3:0][9:0]  cs_addr;
  logic [3:0][63:0] cs_wdata;
  logic [3:0][63:0] cs_rdata;
  logic [3:0]       wa_ren;
  logic [3:0][9:0]  wa_raddr;
  logic [3:0][31:0] wa_rdata;
  logic [3:0]       wa_wen;
  logic [3:0][9:0]  wa_waddr;
  logic [3:0][31:0] wa_wdata;
  logic [3:0][31:0] wb_rdata;
  logic [3:0]       wb_wen;
  logic [3:0][9:0]  wb_waddr;
  logic [3:0][31:0] wb_wdata;

  // Loader
  logic        is_free;
  logic        cs_free;
  logic        smp_loaded;
  logic        chn_loaded;
  logic [7:0]  cfg_frame;
  logic [1:0]  cfg_pn_mode;
  logic [2:0]  cfg_passes;
  logic [1:0]  cfg_qam;
  logic [4:0]  cfg_exit_exp;
  logic [9:0]  cfg_pn_tail;
  logic [9:0]  cfg_pn_next;
  logic [7:0]  cfg_taps;
  logic [23:0] noise0;
  logic [23:0] noise1;
  logic        abort;
  logic [7:0]  abort_frame;

  fde_loader u_loader (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_valid(smp_rd_valid),
    .smp_data(smp_rd_data),
    .smp_pop(smp_rd_pop),
    .smp_down(smp_down),
    .chn_valid(chn_rd_valid),
    .chn_data(chn_rd_data),
    .chn_pop(chn_rd_pop),
    .chn_down(chn_down),
    .is_free(is_free),
    .cs_free(cs_free),
    .is_en(loader_is_en),
    .is_we(loader_is_we),
    .is_addr(loader_is_addr),
    .is_wdata(loader_is_wdata),
    .cs_en(loader_cs_en),
    .cs_we(loader_cs_we),
    .cs_addr(loader_cs_addr),
    .cs_wdata(loader_cs_wdata),
    .smp_loaded(smp_loaded),
    .chn_loaded(chn_loaded),
    .cfg_frame(cfg_frame),
    .cfg_pn_mode(cfg_pn_mode),
    .cfg_passes(cfg_passes),
    .cfg_qam(cfg_qam),
    .cfg_exit_exp(cfg_exit_exp),
    .cfg_pn_tail(cfg_pn_tail),
    .cfg_pn_next(cfg_pn_next),
    .taps(cfg_taps),
    .noise0(noise0),
    .noise1(noise1),
    .abort(abort),
    .abort_frame(abort_frame)
  );

  // Sequencer
  logic             tail_start;
  logic             tail_op;
  logic             tail_head;
  logic             tail_done;
  logic [31:0]      tail_energy;
  logic [1:0]       act_qam;
  logic [15:0]      act_ib;
  logic             weight_start;
  logic             weight_near;
  logic             weight_done;
  logic [15:0]      weight_ib;
  logic             xform_start;
  logic [1:0]       xform_kind;
  logic             xform_done;
  logic             slicer_start;
  logic             slicer_done;
  logic             output_start;
  logic [7:0]       output_frame;
  logic [2:0]       output_passes;
  logic [1:0]       output_qam;
  logic [1:0]       output_pn_mode;
  logic [3:0][31:0] output_energy;
  logic [15:0]      output_ib;
  logic             output_done;
  logic             status_req;
  logic [7:0]       status_frame;
  logic             status_full;

  fde_sequencer #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp_loaded(smp_loaded),
    .chn_loaded(chn_loaded),
    .cfg_frame(cfg_frame),
    .cfg_pn_mode(cfg_pn_mode),
    .cfg_passes(cfg_passes),
    .cfg_qam(cfg_qam),
    .abort(abort),
    .abort_frame(abort_frame),
    .is_free(is_free),
    .cs_free(cs_free),
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(tail_done),
    .tail_energy(tail_energy),
    .weight_start(weight_start),
    .weight_near(weight_near),
    .weight_done(weight_done),
    .weight_ib(weight_ib),
    .xform_start(xform_start),
    .xform_kind(xform_kind),
    .xform_done(xform_done),
    .slicer_start(slicer_start),
    .slicer_done(slicer_done),
    .active_qam(act_qam),
    .active_ib(act_ib),
    .output_start(output_start),
    .output_frame(output_frame),
    .output_passes(output_passes),
    .output_qam(output_qam),
    .output_pn_mode(output_pn_mode),
    .output_energy(output_energy),
    .output_ib(output_ib),
    .output_done(output_done),
    .status_req(status_req),
    .status_frame(status_frame),
    .status_full(status_full)
  );

  // Tail removers
  logic       dec_valid;
  logic [2:0] dec_i;
  logic [2:0] dec_q;

  fde_tail u_tail (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(tail_done),
    .tail_energy(tail_energy),
    .pn_mode(cfg_pn_mode),
    .pn_tail(cfg_pn_tail),
    .pn_next(cfg_pn_next),
    .qam(act_qam),
    .prepare_qam(cfg_qam),
    .taps(cfg_taps),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .is_en(tail_is_en),
    .is_we(tail_is_we),
    .is_addr(tail_is_addr),
    .is_wdata(tail_is_wdata),
    .is_rdata(is_rdata),
    .cs_en(tail_cs_en),
    .cs_we(tail_cs_we),
    .cs_addr(tail_cs_addr),
    .cs_wdata(tail_cs_wdata),
    .cs_rdata(cs_rdata)
  );

  // Slicer
  fde_slicer u_slicer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slicer_start(slicer_start),
    .slicer_done(slicer_done),
    .qam(act_qam),
    .ib(act_ib),
    .wa_ren(slicer_wa_ren),
    .wa_raddr(slicer_wa_raddr),
    .wa_rdata(wa_rdata),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q)
  );

  // Weight unit
  fde_weight #(
    .LANES(LANES)
  ) u_weight (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .weight_start(weight_start),
    .weight_near(weight_near),
    .weight_done(weight_done),
    .weight_ib(weight_ib),
    .noise0(noise0),
    .noise1(noise1),
    .cs_en(weight_cs_en),
    .cs_we(weight_cs_we),
    .cs_addr(weight_cs_addr),
    .cs_wdata(weight_cs_wdata),
    .cs_rdata(cs_rdata)
  );

  // Transform engine
  fde_xform #(
    .LANES(LANES)
  ) u_xform (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .xform_start(xform_start),
    .xform_kind(xform_kind),
    .xform_done(xform_done),
    .is_en(xform_is_en),
    .is_we(xform_is_we),
    .is_addr(xform_is_addr),
    .is_wdata(xform_is_wdata),
    .is_rdata(is_rdata),
    .cs_en(xform_cs_en),
    .cs_we(xform_cs_we),
    .cs_addr(xform_cs_addr),
    .cs_wdata(xform_cs_wdata),
    .cs_rdata(cs_rdata),
    .wa_ren(xform_wa_ren),
    .wa_raddr(xform_wa_raddr),
    .wa_wen(wa_wen),
    .wa_waddr(wa_waddr),
    .wa_wdata(wa_wdata),
    .wa_rdata(wa_rdata),
    .wb_ren(xform_wb_ren),
    .wb_raddr(xform_wb_raddr),
    .wb_wen(wb_wen),
    .wb_waddr(wb_waddr),
    .wb_wdata(wb_wdata),
    .wb_rdata(wb_rdata)
  );

  // Output formatter
  fde_output u_output (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .output_start(output_start),
    .output_frame(output_frame),
    .output_passes(output_passes),
    .output_qam(output_qam),
    .output_pn_mode(output_pn_mode),
    .output_energy(output_energy),
    .output_ib(output_ib),
    .output_done(output_done),
    .status_req(status_req),
    .status_frame(status_frame),
    .status_full(status_full),
    .wa_ren(output_wa_ren),
    .wa_raddr(output_wa_raddr),
    .wa_rdata(wa_rdata),
    .s_sym_valid(s_sym_valid),
    .s_sym_ready(s_sym_ready),
    .s_sym_data(s_sym_data),
    .s_sym_status(s_sym_status)
  );

  // Input store
  fde_steer_1p #(
    .USERS(3)
  ) u_is_steer (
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

  // Channel store
  fde_steer_1p #(
    .USERS(4)
  ) u_cs_steer (
    .clk(clk),
    .user_en({loader_cs_en, tail_cs_en, weight_cs_en, xform_cs_en}),
    .user_we({loader_cs_we, tail_cs_we, weight_cs_we, xform_cs_we}),
    .user_addr({loader_cs_addr, tail_cs_addr, weight_cs_addr, xform_cs_addr}),
    .user_wdata({loader_cs_wdata, tail_cs_wdata, weight_cs_wdata, xform_cs_wdata}),
    .bank_en(cs_en),
    .bank_we(cs_we),
    .bank_addr(cs_addr),
    .bank_wdata(cs_wdata)
  );

  // Work set A read port
  fde_steer_2p #(
    .USERS(3)
  ) u_wa_steer (
    .clk(clk),
    .user_ren({xform_wa_ren, slicer_wa_ren, output_wa_ren}),
    .user_raddr({xform_wa_raddr, slicer_wa_raddr, output_wa_raddr}),
    .bank_ren(wa_ren),
    .bank_raddr(wa_raddr)
  );

  // Store banks
  fde_sram_1p u_is0 (
    .clk(clk),
    .scan_en(scan_en),
    .en(is_en[0]),
    .we(is_we[0]),
    .addr(is_addr[0]),
    .wdata(is_wdata[0]),
    .rdata(is_rdata[0])
  );

  fde_sram_1p u_is1 (
    .clk(clk),
    .scan_en(scan_en),
    .en(is_en[1]),
    .we(is_we[1]),
    .addr(is_addr[1]),
    .wdata(is_wdata[1]),
    .rdata(is_rdata[1])
  );

  fde_sram_1p u_is2 (
    .clk(clk),
    .scan_en(scan_en),
    .en(is_en[2]),
    .we(is_we[2]),
    .addr(is_addr[2]),
    .wdata(is_wdata[2]),
    .rdata(is_rdata[2])
  );

  fde_sram_1p u_is3 (
    .clk(clk),
    .scan_en(scan_en),
    .en(is_en[3]),
    .we(is_we[3]),
    .addr(is_addr[3]),
    .wdata(is_wdata[3]),
    .rdata(is_rdata[3])
  );

  fde_sram_1p u_cs0 (
    .clk(clk),
    .scan_en(scan_en),
    .en(cs_en[0]),
    .we(cs_we[0]),
    .addr(cs_addr[0]),
    .wdata(cs_wdata[0]),
    .rdata(cs_rdata[0])
  );

  fde_sram_1p u_cs1 (
    .clk(clk),
    .scan_en(scan_en),
    .en(cs_en[1]),
    .we(cs_we[1]),
    .addr(cs_addr[1]),
    .wdata(cs_wdata[1]),
    .rdata(cs_rdata[1])
  );

  fde_sram_1p u_cs2 (
    .clk(clk),
    .scan_en(scan_en),
    .en(cs_en[2]),
    .we(cs_we[2]),
    .addr(cs_addr[2]),
    .wdata(cs_wdata[2]),
    .rdata(cs_rdata[2])
  );

  fde_sram_1p u_cs3 (
    .clk(clk),
    .scan_en(scan_en),
    .en(cs_en[3]),
    .we(cs_we[3]),
    .addr(cs_addr[3]),
    .wdata(cs_wdata[3]),
    .rdata(cs_rdata[3])
  );

  fde_sram_2p u_wa0 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(wa_ren[0]),
    .raddr(wa_raddr[0]),
    .rdata(wa_rdata[0]),
    .wen(wa_wen[0]),
    .waddr(wa_waddr[0]),
    .wdata(wa_wdata[0])
  );

  fde_sram_2p u_wa1 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(wa_ren[1]),
    .raddr(wa_raddr[1]),
    .rdata(wa_rdata[1]),
    .wen(wa_wen[1]),
    .waddr(wa_waddr[1]),
    .wdata(wa_wdata[1])
  );

  fde_sram_2p u_wa2 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(wa_ren[2]),
    .raddr(wa_raddr[2]),
    .rdata(wa_rdata[2]),
    .wen(wa_wen[2]),
    .waddr(wa_waddr[2]),
    .wdata(wa_wdata[2])
  );

  fde_sram_2p u_wa3 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(wa_ren[3]),
    .raddr(wa_raddr[3]),
    .rdata(wa_rdata[3]),
    .wen(wa_wen[3]),
    .waddr(wa_waddr[3]),
    .wdata(wa_wdata[3])
  );

  fde_sram_2p u_wb0 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(xform_wb_ren[0]),
    .raddr(xform_wb_raddr[0]),
    .rdata(wb_rdata[0]),
    .wen(wb_wen[0]),
    .waddr(wb_waddr[0]),
    .wdata(wb_wdata[0])
  );

  fde_sram_2p u_wb1 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(xform_wb_ren[1]),
    .raddr(xform_wb_raddr[1]),
    .rdata(wb_rdata[1]),
    .wen(wb_wen[1]),
    .waddr(wb_waddr[1]),
    .wdata(wb_wdata[1])
  );

  fde_sram_2p u_wb2 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(xform_wb_ren[2]),
    .raddr(xform_wb_raddr[2]),
    .rdata(wb_rdata[2]),
    .wen(wb_wen[2]),
    .waddr(wb_waddr[2]),
    .wdata(wb_wdata[2])
  );

  fde_sram_2p u_wb3 (
    .clk(clk),
    .scan_en(scan_en),
    .ren(xform_wb_ren[3]),
    .raddr(xform_wb_raddr[3]),
    .rdata(wb_rdata[3]),
    .wen(wb_wen[3]),
    .waddr(wb_waddr[3]),
    .wdata(wb_wdata[3])
  );

endmodule
