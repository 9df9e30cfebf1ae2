// Issue loop miter, one transform from reset

module miter (
  input  logic clk
);

  typedef struct packed {
    logic                running;
    logic                done;
    logic [3:0]          read_en;
    logic [3:0][9:0]     read_row;
    logic [3:0]          read_head;
    logic [2:0]          read_stage;
    logic [2:0]          data_valid;
    logic [2:0][1:0]     data_bank;
    logic [3:0]          data_head;
    logic                data_first;
    logic [2:0]          data_stage;
    logic [3:0]          weight_en;
    logic [3:0][9:0]     weight_row;
    logic [2:0][1:0]     coef_bank;
    logic [2:0]          coef_stage;
    logic [2:0][11:0]    exponent;
    logic [3:0]          write_en;
    logic [3:0][9:0]     write_row;
    logic [2:0]          write_valid;
    logic [2:0][1:0]     write_bank;
  } ports_t;

  // Start one transform after reset, in the direction fixed by the task
`ifdef INVERSE
  localparam bit DIRECTION = 1'b1;
`else
  localparam bit DIRECTION = 1'b0;
`endif

  logic rst_n;
  logic start;
  logic after;

  one_start u_start (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .after(after)
  );

  ports_t gold_out;
  ports_t gate_out;

  // Connect both sides alike
`define SIDE(name, out) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .start(start), \
    .start_inverse(DIRECTION), \
    .running(out.running), \
    .done(out.done), \
    .read_en(out.read_en), \
    .read_row(out.read_row), \
    .read_head(out.read_head), \
    .read_stage(out.read_stage), \
    .data_valid(out.data_valid), \
    .data_bank(out.data_bank), \
    .data_head(out.data_head), \
    .data_first(out.data_first), \
    .data_stage(out.data_stage), \
    .weight_en(out.weight_en), \
    .weight_row(out.weight_row), \
    .coef_bank(out.coef_bank), \
    .coef_stage(out.coef_stage), \
    .exponent(out.exponent), \
    .write_en(out.write_en), \
    .write_row(out.write_row), \
    .write_valid(out.write_valid), \
    .write_bank(out.write_bank) \
  );

  `SIDE(gold, gold_out)
  `SIDE(gate, gate_out)

`ifdef LENGTH
  // Fail once the transform has drained, to show that the bound reaches it
  always_comb begin
    assert (!(after && gold_out.done));
  end
`else
  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end
`endif

endmodule
