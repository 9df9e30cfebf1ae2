// Slicer miter, work-set A bank 3 read data

module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             slicer_start,
  input  logic [1:0]       qam,
  input  logic [15:0]      ib,
  input  logic [3:0][31:0] wa_rdata,
  input  logic [31:0]      free_rdata
);

  typedef struct packed {
    logic            done;
    logic [3:0]      ren;
    logic [3:0][9:0] raddr;
    logic            dec_valid;
    logic [2:0]      dec_i;
    logic [2:0]      dec_q;
  } ports_t;

  ports_t gold_out;
  ports_t gate_out;

  // Give the second copy free bank 3 data wherever the slicer did not read it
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
`define SIDE(name, out, read_data) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .scan_en(scan_en), \
    .slicer_start(slicer_start), \
    .slicer_done(out.done), \
    .qam(qam), \
    .ib(ib), \
    .wa_ren(out.ren), \
    .wa_raddr(out.raddr), \
    .wa_rdata(read_data), \
    .dec_valid(out.dec_valid), \
    .dec_i(out.dec_i), \
    .dec_q(out.dec_q) \
  );

  `SIDE(gold, gold_out, wa_rdata)
  `SIDE(gate, gate_out, gate_rdata)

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

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
