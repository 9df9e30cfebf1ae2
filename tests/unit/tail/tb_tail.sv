// Tail unit testbench

`timescale 1ns/1ps

module tb_tail;
  import fde_pkg::*;

  localparam int IS_REGION = 96;
  localparam int CS_REGION = 64;
  localparam int IMAGE = 4 * IS_REGION + 4 * CS_REGION;
  localparam int CASE_WORDS = 1 + IMAGE + 2 * HEAD + 3 * (IMAGE + 1);
  localparam int MAX_CASES = 160;
  localparam int OP_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic tail_start = 1'b0;
  logic tail_op = 1'b0;
  logic tail_head = 1'b0;
  logic tail_done;
  logic [31:0] tail_energy;
  logic [1:0] pn_mode = '0;
  logic [9:0] pn_tail = '0;
  logic [9:0] pn_next = '0;
  logic [1:0] qam = '0;
  logic [1:0] prepare_qam = '0;
  logic [7:0] taps = 8'd1;
  logic dec_valid = 1'b0;
  logic [2:0] dec_i = '0;
  logic [2:0] dec_q = '0;

  logic [3:0] is_en;
  logic [3:0] is_we;
  logic [3:0][9:0] is_addr;
  logic [3:0][63:0] is_wdata;
  logic [3:0][63:0] is_rdata;
  logic [3:0] cs_en;
  logic [3:0] cs_we;
  logic [3:0][9:0] cs_addr;
  logic [3:0][63:0] cs_wdata;
  logic [3:0][63:0] cs_rdata;

  logic [63:0] vectors [1 + MAX_CASES * CASE_WORDS];
  logic [63:0] is_mem [4][1024];
  logic [63:0] cs_mem [4][1024];
  logic [63:0] is_expect [4][1024];
  logic [63:0] cs_expect [4][1024];
  logic [3:0][63:0] is_dout;
  logic [3:0][63:0] cs_dout;
  int is_writes [4][1024];
  int cs_writes [4][1024];

  // Operation under test: 0 prepare, 1 regenerate with head rows, 2 without
  int operation = -1;

  // Settings of the case's frame
  logic [1:0] frame_pn_mode;
  logic [1:0] frame_qam;
  logic [9:0] frame_pn_tail;
  logic [9:0] frame_pn_next;

  int errors = 0;
  int cycle_count = 0;

  fde_tail dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .tail_start(tail_start),
    .tail_op(tail_op),
    .tail_head(tail_head),
    .tail_done(tail_done),
    .tail_energy(tail_energy),
    .pn_mode(pn_mode),
    .pn_tail(pn_tail),
    .pn_next(pn_next),
    .qam(qam),
    .prepare_qam(prepare_qam),
    .taps(taps),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .is_en(is_en),
    .is_we(is_we),
    .is_addr(is_addr),
    .is_wdata(is_wdata),
    .is_rdata(is_rdata),
    .cs_en(cs_en),
    .cs_we(cs_we),
    .cs_addr(cs_addr),
    .cs_wdata(cs_wdata),
    .cs_rdata(cs_rdata)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  function automatic int is_row(int index);
    if (index < 32) begin
      return index;
    end else if (index < 64) begin
      return BODY / 4 + index - 32;
    end else begin
      return IS_HEAD_ROW + index - 64;
    end
  endfunction

  function automatic int cs_row(int index);
    return CS_TAP_ROW + index;
  endfunction

  // Rows an operation writes: head rows n < 127 only
  function automatic bit head_sample(int bank, int row, int first_row);
    return row >= first_row && row < first_row + 32 && !(bank == 3 && row == first_row + 31);
  endfunction

  function automatic bit is_writable(int bank, int row);
    return (operation == 0 && head_sample(bank, row, 0)) || (operation <= 1 && head_sample(bank, row, IS_HEAD_ROW));
  endfunction

  function automatic bit cs_writable(int bank, int row);
    return head_sample(bank, row, CS_ECHO_ROW);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL: %s", message);
    end
  endtask

  // Single-port store models: data two cycles after the request
  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      is_rdata[b] <= is_dout[b];
      cs_rdata[b] <= cs_dout[b];
      if (!rst_n) begin
        continue;
      end
      if (!is_en[b] && (is_we[b] || is_addr[b] != '0 || is_wdata[b] != '0)) begin
        fail($sformatf("input store bank %0d request not zero while idle", b));
      end
      if (!cs_en[b] && (cs_we[b] || cs_addr[b] != '0 || cs_wdata[b] != '0)) begin
        fail($sformatf("channel store bank %0d request not zero while idle", b));
      end
      if (is_en[b] && !is_we[b] && is_wdata[b] != '0) begin
        fail($sformatf("input store bank %0d read with write data", b));
      end
      if (cs_en[b] && !cs_we[b] && cs_wdata[b] != '0) begin
        fail($sformatf("channel store bank %0d read with write data", b));
      end
      if (is_en[b] && operation == 2) begin
        fail("input store touched by a regeneration without head rows");
      end
      if (is_en[b] && is_we[b]) begin
        if (!is_writable(b, int'(is_addr[b]))) begin
          fail($sformatf("input store write outside the head rows: bank %0d row %0d", b, is_addr[b]));
        end else if (is_wdata[b] !== is_expect[b][is_addr[b]]) begin
          fail($sformatf("input store bank %0d row %0d: %016x, expected %016x", b, is_addr[b],
                         is_wdata[b], is_expect[b][is_addr[b]]));
        end
        is_writes[b][is_addr[b]]++;
        is_mem[b][is_addr[b]] <= is_wdata[b];
        is_dout[b] <= {16{4'hd}};
      end else if (is_en[b]) begin
        is_dout[b] <= is_mem[b][is_addr[b]];
      end
      if (cs_en[b] && cs_we[b]) begin
        if (!cs_writable(b, int'(cs_addr[b]))) begin
          fail($sformatf("channel store write outside the echo rows: bank %0d row %0d", b, cs_addr[b]));
        end else if (cs_wdata[b] !== cs_expect[b][cs_addr[b]]) begin
          fail($sformatf("channel store bank %0d row %0d: %016x, expected %016x", b, cs_addr[b],
                         cs_wdata[b], cs_expect[b][cs_addr[b]]));
        end
        cs_writes[b][cs_addr[b]]++;
        cs_mem[b][cs_addr[b]] <= cs_wdata[b];
        cs_dout[b] <= {16{4'hd}};
      end else if (cs_en[b]) begin
        cs_dout[b] <= cs_mem[b][cs_addr[b]];
      end
    end
  end

  task automatic load_image(int base);
    for (int b = 0; b < 4; b++) begin
      for (int row = 0; row < 1024; row++) begin
        is_mem[b][row] = {32'hbad0_0000 | 32'(b), 32'(row)};
        cs_mem[b][row] = {32'hbad1_0000 | 32'(b), 32'(row)};
      end
    end
    for (int index = 0; index < IS_REGION; index++) begin
      for (int b = 0; b < 4; b++) begin
        is_mem[b][is_row(index)] = vectors[base + 4 * index + b];
      end
    end
    for (int index = 0; index < CS_REGION; index++) begin
      for (int b = 0; b < 4; b++) begin
        cs_mem[b][cs_row(index)] = vectors[base + 4 * IS_REGION + 4 * index + b];
      end
    end
  endtask

  task automatic load_expect(int base);
    is_expect = is_mem;
    cs_expect = cs_mem;
    for (int index = 0; index < IS_REGION; index++) begin
      for (int b = 0; b < 4; b++) begin
        is_expect[b][is_row(index)] = vectors[base + 4 * index + b];
      end
    end
    for (int index = 0; index < CS_REGION; index++) begin
      for (int b = 0; b < 4; b++) begin
        cs_expect[b][cs_row(index)] = vectors[base + 4 * IS_REGION + 4 * index + b];
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int row = 0; row < 1024; row++) begin
        is_writes[b][row] = 0;
        cs_writes[b][row] = 0;
      end
    end
  endtask

  // Compare the whole stores and the write counts after an operation
  task automatic check_stores(string name);
    for (int b = 0; b < 4; b++) begin
      for (int row = 0; row < 1024; row++) begin
        if (is_mem[b][row] !== is_expect[b][row]) begin
          fail($sformatf("%s: input store bank %0d row %0d holds %016x, expected %016x", name, b, row,
                         is_mem[b][row], is_expect[b][row]));
        end
        if (cs_mem[b][row] !== cs_expect[b][row]) begin
          fail($sformatf("%s: channel store bank %0d row %0d holds %016x, expected %016x", name, b, row,
                         cs_mem[b][row], cs_expect[b][row]));
        end
        if (is_writes[b][row] != int'(is_writable(b, row))) begin
          fail($sformatf("%s: input store bank %0d row %0d written %0d times", name, b, row, is_writes[b][row]));
        end
        if (cs_writes[b][row] != int'(cs_writable(b, row))) begin
          fail($sformatf("%s: channel store bank %0d row %0d written %0d times", name, b, row, cs_writes[b][row]));
        end
      end
    end
  endtask

  task automatic push_decisions(int base);
    frame_settings(1);
    for (int i = 0; i < HEAD; i++) begin
      @(negedge clk);
      dec_valid = 1'b1;
      dec_i = vectors[base + i][2:0];
      dec_q = vectors[base + i][5:3];
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        dec_valid = 1'b0;
      end
    end
    @(negedge clk);
    dec_valid = 1'b0;
  endtask

  // Drive the next frame's settings, which a regeneration must ignore
  task automatic next_frame_settings();
    pn_mode = 2'($urandom_range(2, 0));
    prepare_qam = 2'($urandom_range(2, 0));
    pn_tail = 10'($urandom);
    pn_next = 10'($urandom);
  endtask

  // Set the inputs as the top does. The PN sums of a prepare take the loaded frame's
  // constellation while qam still holds the frame before it. A regeneration takes the
  // frame's own qam, and the loader may take the next frame's settings during it.
  task automatic frame_settings(int op);
    if (op == 0) begin
      pn_mode = frame_pn_mode;
      pn_tail = frame_pn_tail;
      pn_next = frame_pn_next;
      prepare_qam = frame_qam;
      qam = 2'((frame_qam + $urandom_range(2, 1)) % 3);
    end else begin
      qam = frame_qam;
      next_frame_settings();
    end
  endtask

  task automatic run_operation(int op, int base, string name, output int cycles);
    int start;
    operation = op;
    frame_settings(op);
    load_expect(base);
    repeat ($urandom_range(3)) @(negedge clk);
    @(negedge clk);
    tail_start = 1'b1;
    tail_op = op != 0;
    tail_head = op == 1 || (op == 0 && $urandom_range(1) == 1);
    start = cycle_count;
    @(negedge clk);
    tail_start = 1'b0;
    tail_op = $urandom_range(1) == 1;
    tail_head = $urandom_range(1) == 1;
    while (!tail_done) begin
      @(negedge clk);
      if (op != 0 && $urandom_range(499, 0) == 0) begin
        next_frame_settings();
      end
      if (cycle_count - start > OP_LIMIT) begin
        fail($sformatf("%s: no tail_done", name));
        break;
      end
    end
    cycles = cycle_count - start;
    if (op != 0 && tail_energy !== vectors[base + IMAGE][31:0]) begin
      fail($sformatf("%s: energy %0d, expected %0d", name, tail_energy, vectors[base + IMAGE][31:0]));
    end
    @(negedge clk);
    if (tail_done) begin
      fail($sformatf("%s: tail_done longer than one cycle", name));
    end
    check_stores(name);
    operation = -1;
  endtask

  initial begin
    int cases;
    int base;
    int cycles [3];
    int longest [3];
    string name;
    $readmemh("vec/tail.mem", vectors);
    cases = int'(vectors[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $display("BENCH FAIL: no tail vectors");
      $finish;
    end
    longest = '{0, 0, 0};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int k = 0; k < cases; k++) begin
      base = 1 + k * CASE_WORDS;
      frame_pn_mode = vectors[base][1:0];
      frame_qam = vectors[base][3:2];
      taps = vectors[base][11:4];
      frame_pn_tail = vectors[base][21:12];
      frame_pn_next = vectors[base][31:22];
      load_image(base + 1);
      name = $sformatf("case %0d (L %0d, PN mode %0d, QAM code %0d)", k, taps, frame_pn_mode, frame_qam);
      run_operation(0, base + 1 + IMAGE + 2 * HEAD, {name, " prepare"}, cycles[0]);
      push_decisions(base + 1 + IMAGE);
      run_operation(1, base + 1 + IMAGE + 2 * HEAD + (IMAGE + 1), {name, " regenerate"}, cycles[1]);
      push_decisions(base + 1 + IMAGE + HEAD);
      run_operation(2, base + 1 + IMAGE + 2 * HEAD + 2 * (IMAGE + 1), {name, " regenerate, no head"}, cycles[2]);
      for (int op = 0; op < 3; op++) begin
        if (cycles[op] > longest[op]) begin
          longest[op] = cycles[op];
        end
      end
      $display("%s: prepare %0d, regenerate %0d and %0d cycles, energies %0d and %0d", name, cycles[0],
               cycles[1], cycles[2], vectors[base + 1 + IMAGE + 2 * HEAD + 2 * (IMAGE + 1) - 1],
               vectors[base + 1 + IMAGE + 2 * HEAD + 3 * (IMAGE + 1) - 1]);
    end
    $display("FIGURE tail_prepare_cycles %0d", longest[0]);
    $display("FIGURE tail_regenerate_cycles %0d", longest[1]);
    if (errors == 0) begin
      $display("%0d tail cases passed", cases);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
