// Weight unit miter, parity copies

module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             weight_start,
  input  logic [23:0]      noise0,
  input  logic [23:0]      noise1,
  input  logic [3:0][63:0] cs_rdata
);

  typedef struct packed {
    logic             near;
    logic             done;
    logic [15:0]      ib;
    logic [3:0]       en;
    logic [3:0]       we;
    logic [3:0][9:0]  addr;
    logic [3:0][63:0] wdata;
  } ports_t;

  ports_t gold_out;
  ports_t gate_out;

  // Connect both sides alike
`define SIDE(name, out) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .scan_en(scan_en), \
    .weight_start(weight_start), \
    .weight_near(out.near), \
    .weight_done(out.done), \
    .weight_ib(out.ib), \
    .noise0(noise0), \
    .noise1(noise1), \
    .cs_en(out.en), \
    .cs_we(out.we), \
    .cs_addr(out.addr), \
    .cs_wdata(out.wdata), \
    .cs_rdata(cs_rdata) \
  );

  `SIDE(gold, gold_out)
  `SIDE(gate, gate_out)

  // Run in the functional mode, where scan_en is low
  always_comb begin
    assume (!scan_en);
  end

  // Begin in reset, as every use of the block does
  logic started;

  reset_first u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .started(started)
  );

  // The parity copies must agree out of reset, once an edge in reset has
  // passed. The miter script merges them in those cycles and checks it.
  logic odd_equal;

  assign odd_equal = started && rst_n;

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
