// Pipelined reciprocal divider

module fde_recip (
  input  logic        clk,
  input  logic [60:0] first,
  input  logic [24:0] divisor,
  output logic [23:0] quotient
);

  localparam int UNITS = 12;

  // Copies of first a unit, two for the divisor, two for the remainder and one for the bits
  localparam int COPIES = 5;

  logic [24:0] unit_divisor [UNITS+1];
  logic [24:0] unit_rest [UNITS+1];
  logic [23:0] unit_bits [UNITS+1];

  // Start every division from 2**32 / 2**23
  assign unit_divisor[UNITS] = divisor;
  assign unit_rest[UNITS] = 25'd256;
  assign unit_bits[UNITS] = '0;

  // Form bit 2u+1 in unit u when first is high and bit 2u in the next cycle
  for (genvar u = UNITS - 1; u >= 0; u--) begin : g_unit
    localparam int RW = 33 - 2 * u < 26 ? 33 - 2 * u : 26;
    localparam int SW = 33 - 2 * u < 25 ? 33 - 2 * u : 25;
    localparam int LOW = u == 0 ? 1 : 2 * u;

    logic [24:0] use_divisor;
    logic [24:0] held_divisor;
    logic [RW-1:0] remainder;
    logic [25:0] difference;
    logic bit_set;
    logic [SW-1:0] rest;
    logic [23:LOW] kept;
    logic [COPIES-1:0] unit_first;
    logic [RW-1:0] rest_in;
    logic [RW-1:0] rest_own;

    assign unit_first = first[COPIES*u +: COPIES];
    assign rest_in = RW'({unit_rest[u+1], 1'b0});
    assign rest_own = RW'({rest, 1'b0});

    // Select each slice of the operands with its own copy of first
    for (genvar b = 0; b < 25; b++) begin : g_divisor
      assign use_divisor[b] = unit_first[b < 13 ? 0 : 1] ? unit_divisor[u+1][b] : held_divisor[b];
    end

    for (genvar b = 0; b < RW; b++) begin : g_remainder
      assign remainder[b] = unit_first[b < RW / 2 ? 2 : 3] ? rest_in[b] : rest_own[b];
    end

    assign difference = 26'(remainder) - {1'b0, use_divisor};
    assign bit_set = !difference[25];

    always_ff @(posedge clk) begin
      held_divisor <= use_divisor;
      rest <= bit_set ? difference[SW-1:0] : remainder[SW-1:0];
    end

    // Collect this unit's two bits behind the earlier ones
    always_ff @(posedge clk) begin
      for (int b = LOW; b < 24; b++) begin
        if (b == 2 * u + 1) begin
          if (unit_first[4]) begin
            kept[b] <= bit_set;
          end
        end else if (b == 2 * u) begin
          if (!unit_first[4]) begin
            kept[b] <= bit_set;
          end
        end else if (unit_first[4]) begin
          kept[b] <= unit_bits[u+1][b];
        end
      end
    end

    assign unit_divisor[u] = held_divisor;
    assign unit_rest[u] = 25'(rest);
    assign unit_bits[u] = {kept, {LOW{1'b0}}};

    if (u == 0) begin : g_last
      always_ff @(posedge clk) begin
        if (!first[COPIES*UNITS]) begin
          quotient <= {kept[23:1], bit_set};
        end
      end
    end
  end

endmodule
