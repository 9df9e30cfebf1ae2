// Loader check, channel loads only after a grant

module grant_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [51:0] smp_data,
  input  logic        smp_down,
  input  logic        chn_valid,
  input  logic [49:0] chn_data,
  input  logic        chn_down,
  input  logic        is_free,
  input  logic        cs_free
);

  logic chn_loaded;
  logic granted;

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
    .is_en(),
    .is_we(),
    .is_addr(),
    .is_wdata(),
    .cs_en(),
    .cs_we(),
    .cs_addr(),
    .cs_wdata(),
    .smp_loaded(),
    .chn_loaded(chn_loaded),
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

  channel_grant u_grant (
    .clk(clk),
    .rst_n(rst_n),
    .cs_free(cs_free),
    .chn_loaded(chn_loaded),
    .granted(granted)
  );

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  // Raise chn_loaded only after a grant, with no load between
  always_comb begin
    if (chn_loaded) begin
      assert (granted);
    end
  end

endmodule
