// Loader testbench

`timescale 1ns/1ps

module tb_loader;

  import fde_pkg::*;

  typedef struct packed {
    logic [1:0]  bank;
    logic [9:0]  row;
    logic [47:0] data;
  } write_t;

  typedef struct {
    logic [51:0] word;
    int          record;
  } smp_item_t;

  typedef struct {
    logic [49:0] word;
    int          record;
    int          gate;
    bit          stale;
  } chn_item_t;

  // What one configuration word on the sample link must lead to
  class Record;
    int index;
    logic [7:0] frame;
    string kind;
    bit good;
    bit samples_whole;
    bit burst_whole;
    bit is_prefix;
    bit cs_prefix;
    bit after_lost;
    logic [47:0] config_word;
    logic [7:0] taps;
    logic [23:0] noise0;
    logic [23:0] noise1;
    write_t is_writes [$];
    write_t cs_writes [$];
    bit smp_seen;
    bit chn_seen;
    bit config_popped;
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [51:0] smp_data = '0;
  logic smp_pop;
  logic smp_down = 1'b0;
  logic chn_valid = 1'b0;
  logic [49:0] chn_data = '0;
  logic chn_pop;
  logic chn_down = 1'b0;
  logic is_free = 1'b1;
  logic cs_free = 1'b1;
  logic [3:0] is_en;
  logic [3:0] is_we;
  logic [3:0][9:0] is_addr;
  logic [3:0][63:0] is_wdata;
  logic [3:0] cs_en;
  logic [3:0] cs_we;
  logic [3:0][9:0] cs_addr;
  logic [3:0][63:0] cs_wdata;
  logic smp_loaded;
  logic chn_loaded;
  logic [7:0] cfg_frame;
  logic [1:0] cfg_pn_mode;
  logic [2:0] cfg_passes;
  logic [1:0] cfg_qam;
  logic [4:0] cfg_exit_exp;
  logic [9:0] cfg_pn_tail;
  logic [9:0] cfg_pn_next;
  logic [7:0] taps;
  logic [23:0] noise0;
  logic [23:0] noise1;
  logic abort;
  logic [7:0] abort_frame;

  fde_loader u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_pop(smp_pop),
    .smp_down(smp_down),
    .chn_valid(chn_valid),
    .chn_data(chn_data),
    .chn_pop(chn_pop),
    .chn_down(chn_down),
    .is_free(is_free),
    .cs_free(cs_free),
    .is_en(is_en),
    .is_we(is_we),
    .is_addr(is_addr),
    .is_wdata(is_wdata),
    .cs_en(cs_en),
    .cs_we(cs_we),
    .cs_addr(cs_addr),
    .cs_wdata(cs_wdata),
    .smp_loaded(smp_loaded),
    .chn_loaded(chn_loaded),
    .cfg_frame(cfg_frame),
    .cfg_pn_mode(cfg_pn_mode),
    .cfg_passes(cfg_passes),
    .cfg_qam(cfg_qam),
    .cfg_exit_exp(cfg_exit_exp),
    .cfg_pn_tail(cfg_pn_tail),
    .cfg_pn_next(cfg_pn_next),
    .taps(taps),
    .noise0(noise0),
    .noise1(noise1),
    .abort(abort),
    .abort_frame(abort_frame)
  );

  always #5 clk = ~clk;

  string test_name = "malformed";
  int seed = 1;
  int fault = 0;
  bit verbose = 1'b0;
  int errors = 0;
  bit concurrent = 1'b0;
  bit with_resets = 1'b0;
  bit checking = 1'b0;
  int arrival_percent = 60;

  Record records [$];
  Record all_records [$];
  smp_item_t smp_stream [$];
  chn_item_t chn_stream [$];
  smp_item_t smp_fifo [$];
  chn_item_t chn_fifo [$];
  int smp_consumed = 0;
  int last_started = -1;
  bit previous_good = 1'b0;
  int writes_checked = 0;
  int bad_configs = 0;
  int bad_taps = 0;
  int bad_noise = 0;
  int aborts_checked = 0;
  int frames_good = 0;
  int down_abort_record = -1;
  int down_window = 0;
  int lost_gate = -1;
  int stale_planned = 0;
  int stale_dropped = 0;
  int kept_planned = 0;
  int kept_paired = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL at %0t: %s", $time, message);
    end
  endtask

  // Point of spectrum bin k, from its digits
  function automatic int rho(int k);
    int digit [6];
    int rest;
    rest = k;
    for (int stage = 0; stage < 6; stage++) begin
      digit[stage] = rest % RADIX[stage];
      rest = rest / RADIX[stage];
    end
    rho = 0;
    for (int stage = 0; stage < 6; stage++) begin
      rho += digit[stage] * WEIGHT[stage];
    end
  endfunction

  function automatic logic [47:0] random48();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // Configuration word, well-formed or with one field out of range
  function automatic logic [47:0] config_word(logic [7:0] frame, int bad);
    logic [47:0] word;
    word = random48();
    word[7:0] = frame;
    word[9:8] = 2'($urandom_range(2, 0));
    word[12:10] = 3'($urandom_range(4, 1));
    word[14:13] = 2'($urandom_range(2, 0));
    case (bad)
      1: word[9:8] = 2'd3;
      2: word[12:10] = 3'd0;
      3: word[12:10] = 3'd5;
      4: word[12:10] = 3'd6;
      5: word[12:10] = 3'd7;
      6: word[14:13] = 2'd3;
      default: ;
    endcase
    return word;
  endfunction

  // Sample part: the words, the writes they should give and whether the frame survives
  function automatic void add_samples(Record record, int kind);
    logic [3:0] types [$];
    logic [47:0] datas [$];
    logic [3:0] expect_type;
    int position;
    int first_bad;
    int bad_config;
    bad_config = 0;
    if (kind == 1) begin
      bad_config = 1 + bad_configs % 6;
      bad_configs++;
    end
    record.config_word = config_word(record.frame, bad_config);
    for (int n = 0; n < SAMPLES; n++) begin
      types.push_back(n < BODY ? SMP_BODY : SMP_TRAIL);
      datas.push_back(random48());
    end
    types.push_back(SMP_END);
    datas.push_back(random48());
    case (kind)
      2: begin
        position = $urandom_range(SAMPLES, 0);
        case ($urandom_range(2, 0))
          0: types[position] = 4'($urandom_range(15, 5));
          1: types[position] = 4'd0;
          default: types[position] = (types[position] == SMP_BODY) ? SMP_END : SMP_BODY;
        endcase
      end
      3: begin
        position = $urandom_range(SAMPLES, 0);
        while (types.size() > position) begin
          void'(types.pop_back());
          void'(datas.pop_back());
        end
      end
      4: begin
        case ($urandom_range(3, 0))
          0: begin
            types.delete(BODY - 1);
            datas.delete(BODY - 1);
          end
          1: begin
            types.insert(BODY, SMP_BODY);
            datas.insert(BODY, random48());
          end
          2: begin
            types.delete(SAMPLES - 1);
            datas.delete(SAMPLES - 1);
          end
          default: begin
            types.insert(SAMPLES, SMP_TRAIL);
            datas.insert(SAMPLES, random48());
          end
        endcase
      end
      default: ;
    endcase

    // Expected writes up to the first word out of order
    first_bad = -1;
    for (int index = 0; index <= SAMPLES; index++) begin
      expect_type = index < BODY ? SMP_BODY : index < SAMPLES ? SMP_TRAIL : SMP_END;
      if (index >= types.size() || types[index] != expect_type) begin
        first_bad = index;
        break;
      end
    end
    record.samples_whole = (kind != 1) && (first_bad < 0);
    if (kind != 1) begin
      for (int n = 0; n < (first_bad < 0 ? SAMPLES : first_bad); n++) begin
        record.is_writes.push_back({2'(n % 4), 10'(n >> 2), datas[n]});
      end
    end

    smp_stream.push_back('{{SMP_CONFIG, record.config_word}, record.index});
    for (int index = 0; index < types.size(); index++) begin
      smp_stream.push_back('{{types[index], datas[index]}, record.index});
    end
  endfunction

  // Whole burst of the frame numbered distance frames before this one, which the loader drops
  function automatic void add_stale_burst(Record record, int distance, int gate);
    logic [7:0] count;
    count = 8'($urandom_range(MAX_TAPS, 1));
    chn_stream.push_back('{{CHN_DESC, 32'($urandom), count, record.frame - 8'(distance)}, record.index, gate, 1'b1});
    for (int index = 0; index < count + BODY; index++) begin
      chn_stream.push_back('{{index < count ? CHN_TAP : CHN_BIN, random48()}, record.index, 0, 1'b0});
    end

    // Zero noise in a dropped burst raises no abort either
    chn_stream.push_back('{{CHN_NOISE, $urandom_range(1, 0) == 0 ? 48'd0 : random48()}, record.index, 0, 1'b0});
  endfunction

  // Channel burst: the words, the writes they should give and whether the frame survives
  function automatic void add_burst(Record record, int kind, int gate, int distance);
    logic [1:0] types [$];
    logic [47:0] datas [$];
    logic [1:0] expect_type;
    logic [7:0] label;
    int count;
    int position;
    int first_bad;
    int junk;
    int writes;
    int sent_taps;
    record.taps = 8'($urandom_range(MAX_TAPS, 1));
    record.noise0 = 24'($urandom_range(24'hffffff, 1));
    record.noise1 = 24'($urandom_range(24'hffffff, 1));
    label = record.frame;
    count = record.taps;

    // Send nothing for a lost burst
    if (kind == 1) begin
      record.burst_whole = 1'b0;
      return;
    end

    // Send a stale burst ahead of the frame's own
    if (kind == 2) begin
      add_stale_burst(record, distance, gate);
      gate = 0;
    end

    case (kind)
      3: begin
        count = (bad_taps % 2 == 0) ? 0 : $urandom_range(255, MAX_TAPS + 1);
        bad_taps++;
      end
      6: begin
        bad_noise++;
        case (bad_noise % 3)
          0: record.noise0 = '0;
          1: record.noise1 = '0;
          default: begin
            record.noise0 = '0;
            record.noise1 = '0;
          end
        endcase
      end
      default: ;
    endcase

    sent_taps = (kind == 3) ? $urandom_range(8, 1) : count;
    for (int tap = 0; tap < sent_taps; tap++) begin
      types.push_back(CHN_TAP);
      datas.push_back(random48());
    end
    for (int bin = 0; bin < BODY; bin++) begin
      types.push_back(CHN_BIN);
      datas.push_back(random48());
    end
    types.push_back(CHN_NOISE);
    datas.push_back({record.noise1, record.noise0});
    if (kind == 4) begin
      position = $urandom_range(count + BODY, 0);
      case (types[position])
        CHN_TAP: types[position] = ($urandom_range(1, 0) == 0) ? CHN_BIN : CHN_NOISE;
        CHN_BIN: types[position] = ($urandom_range(1, 0) == 0) ? CHN_TAP : CHN_NOISE;
        default: types[position] = ($urandom_range(1, 0) == 0) ? CHN_TAP : CHN_BIN;
      endcase
    end
    if (kind == 5) begin
      position = $urandom_range(count + BODY - 1, 0);
      while (types.size() > position) begin
        void'(types.pop_back());
        void'(datas.pop_back());
      end
    end

    // Expected writes up to the first word out of order
    first_bad = -1;
    for (int index = 0; index <= count + BODY; index++) begin
      expect_type = index < count ? CHN_TAP : index < count + BODY ? CHN_BIN : CHN_NOISE;
      if (index >= types.size() || types[index] != expect_type) begin
        first_bad = index;
        break;
      end
    end
    record.burst_whole = (kind == 0 || kind == 2 || kind == 7) && (first_bad < 0);
    writes = (kind == 3) ? 0 : (first_bad < 0 ? count + BODY : first_bad);
    if (kind == 7 && previous_good) begin
      writes = 0;
      record.burst_whole = 1'b0;
    end
    for (int index = 0; index < writes; index++) begin
      if (index < count) begin
        record.cs_writes.push_back({2'(index % 4), 10'(CS_TAP_ROW + (index >> 2)), datas[index]});
      end else begin
        record.cs_writes.push_back({2'(rho(index - count) % 4), 10'(rho(index - count) >> 2), datas[index]});
      end
    end

    // Stray words ahead of the descriptor
    if (kind == 7) begin
      junk = $urandom_range(3, 1);
      for (int index = 0; index < junk; index++) begin
        chn_stream.push_back('{{2'($urandom_range(3, 1)), random48()}, record.index, index == 0 ? gate : 0, 1'b0});
      end
      gate = 0;
    end
    chn_stream.push_back('{{CHN_DESC, 32'($urandom), count[7:0], label}, record.index, gate, 1'b0});
    for (int index = 0; index < types.size(); index++) begin
      chn_stream.push_back('{{types[index], datas[index]}, record.index, 0, 1'b0});
    end

    // A descriptor that restarts the burst, which the loader then drops
    if (kind == 5) begin
      chn_stream.push_back('{{CHN_DESC, 32'($urandom), record.taps, record.frame}, record.index, 0, 1'b0});
      for (int index = 0; index < record.taps + BODY; index++) begin
        chn_stream.push_back('{{index < record.taps ? CHN_TAP : CHN_BIN, random48()}, record.index, 0, 1'b0});
      end
      chn_stream.push_back('{{CHN_NOISE, 48'h000001000001}, record.index, 0, 1'b0});
    end
  endfunction

  // One frame of the scenario
  task automatic add_frame(logic [7:0] frame, int smp_kind, int chn_kind, int distance);
    Record record;
    int first;
    int gate;
    record = new();
    record.index = all_records.size();
    record.frame = frame;
    first = smp_stream.size();
    add_samples(record, smp_kind);

    // The burst follows the whole sample part, or in the concurrent run only its
    // configuration. A cut sample part ends only when the next configuration is taken.
    gate = concurrent ? first + 1 : smp_stream.size() + (smp_kind == 3 ? 1 : 0);

    // After a lost burst the next descriptor comes once the samples of the first frame
    // without a burst are in, since it must abort that frame before this one can open
    if (lost_gate >= 0) begin
      gate = lost_gate;
    end
    if (smp_kind != 0) begin
      record.good = 1'b0;
      record.kind = $sformatf("samples %0d", smp_kind);
      if (chn_kind != 8) begin
        add_burst(record, 0, gate, 0);
      end
      if (!concurrent || chn_kind == 8) begin
        record.cs_writes.delete();
        record.burst_whole = 1'b0;
      end
      record.cs_prefix = concurrent;
    end else begin
      add_burst(record, chn_kind, gate, distance);
      record.good = (chn_kind == 0) || (chn_kind == 2) || (chn_kind == 7 && !previous_good);
      record.kind = $sformatf("burst %0d", chn_kind);
      if (chn_kind == 1 || chn_kind == 2) begin
        record.kind = $sformatf("burst %0d at %0d", chn_kind, distance);
      end
      record.is_prefix = concurrent && !record.good;
    end

    // Keep the gate of the first frame without a burst. A later one in the same run opens
    // while the waiting descriptor is numbered after it, so it is aborted at once.
    if (chn_kind == 1) begin
      if (lost_gate >= 0) begin
        record.is_prefix = 1'b1;
      end else begin
        lost_gate = smp_stream.size();
      end
    end else begin
      record.after_lost = lost_gate >= 0;
      kept_planned += int'(record.after_lost);
      lost_gate = -1;
    end
    stale_planned += int'(smp_kind == 0 && chn_kind == 2);
    previous_good = record.good;
    if (verbose) begin
      $display("frame %0d: %s, %s", record.frame, record.kind, record.good ? "whole" : "aborted");
    end
    all_records.push_back(record);
    records.push_back(record);
  endtask

  // Link FIFO models: words arrive at random, valid is shown first word first, and
  // both read sides are empty in core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      chn_valid <= 1'b0;
    end else begin
      fifo_step();
    end
  end

  task automatic fifo_step();
    if (smp_valid && smp_pop) begin
      if (smp_fifo[0].word[51:48] == SMP_CONFIG) begin
        if (!is_free) begin
          fail("configuration taken while is_free is low");
        end
        all_records[smp_fifo[0].record].config_popped = 1'b1;
      end
      void'(smp_fifo.pop_front());
      smp_consumed++;
    end
    if (chn_valid && chn_pop) begin
      if (chn_fifo[0].word[49:48] == CHN_DESC && !cs_free) begin
        fail("descriptor taken while cs_free is low");
      end

      // Leave a descriptor numbered after the open frame in the link for the next frame
      if (chn_fifo[0].word[49:48] == CHN_DESC && !all_records[chn_fifo[0].record].config_popped) begin
        fail($sformatf("descriptor %0d taken before its frame's configuration word", chn_fifo[0].word[7:0]));
      end
      if (chn_fifo[0].stale) begin
        stale_dropped++;
      end
      void'(chn_fifo.pop_front());
    end
    if (!smp_down && smp_stream.size() > 0 && smp_fifo.size() < 8 && ($urandom % 100) < arrival_percent) begin
      smp_fifo.push_back(smp_stream.pop_front());
      last_started = smp_fifo[$].record > last_started ? smp_fifo[$].record : last_started;
    end
    if (!chn_down && chn_stream.size() > 0 && chn_fifo.size() < 8 && chn_stream[0].gate <= smp_consumed && ($urandom % 100) < arrival_percent) begin
      chn_fifo.push_back(chn_stream.pop_front());
      last_started = chn_fifo[$].record > last_started ? chn_fifo[$].record : last_started;
    end
    smp_valid <= smp_fifo.size() > 0;
    smp_data <= smp_fifo.size() > 0 ? smp_fifo[0].word : 52'hx;
    chn_valid <= chn_fifo.size() > 0;
    chn_data <= chn_fifo.size() > 0 ? chn_fifo[0].word : 50'hx;
  endtask

  // Sequencer levels, mostly high
  always @(posedge clk) begin
    if (is_free ? ($urandom % 400) == 0 : ($urandom % 60) == 0) begin
      is_free <= ~is_free;
    end
    if (cs_free ? ($urandom % 400) == 0 : ($urandom % 60) == 0) begin
      cs_free <= ~cs_free;
    end
  end

  // Check one store's request bus against the writes expected
  task automatic check_bus(string name, logic [3:0] en, logic [3:0] we, logic [3:0][9:0] addr, logic [3:0][63:0] wdata, bit is_input);
    write_t got;
    write_t want;
    if ($countones(en) > 1) begin
      fail($sformatf("%s: several banks at once (%b)", name, en));
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (!en[bank]) begin
        if (we[bank] || addr[bank] != 0 || wdata[bank] != 0) begin
          fail($sformatf("%s: idle bank %0d not zero", name, bank));
        end
        continue;
      end
      if (!we[bank] || wdata[bank][63:48] != 0) begin
        fail($sformatf("%s: bank %0d write malformed", name, bank));
      end
      got = {2'(bank), addr[bank], wdata[bank][47:0]};
      if (records.size() == 0 || (is_input ? records[0].is_writes.size() : records[0].cs_writes.size()) == 0) begin
        fail($sformatf("%s: unexpected write bank %0d row %0d, %s", name, bank, addr[bank], records.size() == 0 ? "no frame open" : $sformatf("frame %0d (%s)", records[0].frame, records[0].kind)));
        continue;
      end
      want = is_input ? records[0].is_writes.pop_front() : records[0].cs_writes.pop_front();
      writes_checked++;
      if (got != want) begin
        fail($sformatf("%s: frame %0d wrote bank %0d row %0d data %h, expected bank %0d row %0d data %h", name, records[0].frame, got.bank, got.row, got.data, want.bank, want.row, want.data));
      end
    end
  endtask

  // Check every write, pulse and abort
  always @(posedge clk) begin
    Record record;
    if (rst_n && checking) begin
      check_bus("input store", is_en, is_we, is_addr, is_wdata, 1'b1);
      check_bus("channel store", cs_en, cs_we, cs_addr, cs_wdata, 1'b0);
      record = records.size() > 0 ? records[0] : null;
      if (smp_loaded) begin
        if (record == null || !record.samples_whole || record.is_writes.size() != 0 || record.smp_seen) begin
          fail("smp_loaded out of place");
        end else begin
          record.smp_seen = 1'b1;
          if ({cfg_pn_next, cfg_pn_tail, cfg_exit_exp, cfg_qam, cfg_passes, cfg_pn_mode, cfg_frame} != record.config_word[39:0]) begin
            fail($sformatf("frame %0d: configuration outputs wrong", record.frame));
          end
        end
      end
      if (chn_loaded) begin
        if (record == null || !record.burst_whole || record.cs_writes.size() != 0 || record.chn_seen) begin
          fail("chn_loaded out of place");
        end else begin
          record.chn_seen = 1'b1;
          if (taps != record.taps || noise0 != record.noise0 || noise1 != record.noise1) begin
            fail($sformatf("frame %0d: taps or noise wrong", record.frame));
          end
          if (record.after_lost) begin
            kept_paired++;
          end
        end
      end
      if (abort) begin
        if (record == null) begin
          fail($sformatf("abort of frame %0d with no frame open", abort_frame));
        end else if (down_window > 0 && record.index == down_abort_record) begin
          if (abort_frame != record.frame) begin
            fail($sformatf("abort names frame %0d, expected %0d", abort_frame, record.frame));
          end
          down_abort_record = -1;
          aborts_checked++;
          void'(records.pop_front());
          record = null;
        end else if (record.good) begin
          fail($sformatf("frame %0d (%s) aborted", record.frame, record.kind));
        end else begin
          if (abort_frame != record.frame) begin
            fail($sformatf("abort names frame %0d, expected %0d", abort_frame, record.frame));
          end
          if (!record.is_prefix && record.is_writes.size() != 0) begin
            fail($sformatf("frame %0d aborted %0d sample writes early", record.frame, record.is_writes.size()));
          end
          if (!record.cs_prefix && record.cs_writes.size() != 0) begin
            fail($sformatf("frame %0d aborted %0d channel writes early", record.frame, record.cs_writes.size()));
          end
          if (!record.is_prefix && record.samples_whole && !record.smp_seen) begin
            fail($sformatf("frame %0d: smp_loaded missing before the abort", record.frame));
          end
          aborts_checked++;
          void'(records.pop_front());
          record = null;
        end
      end
      if (record != null && record.good && record.smp_seen && record.chn_seen) begin
        frames_good++;
        void'(records.pop_front());
      end
    end
  end

  // A core reset: the FIFOs flush, and frames already begun are lost with no status
  task automatic core_reset();
    #3.3;
    rst_n = 1'b0;
    foreach (smp_fifo[index]) begin
      if (smp_fifo[index].word[51:48] == SMP_CONFIG) begin
        all_records[smp_fifo[index].record].config_popped = 1'b1;
      end
    end
    smp_consumed += smp_fifo.size();
    smp_fifo.delete();
    chn_fifo.delete();
    smp_valid = 1'b0;
    chn_valid = 1'b0;
    while (records.size() > 0 && records[0].config_popped) begin
      void'(records.pop_front());
    end
    repeat ($urandom_range(4, 1)) @(posedge clk);
    #2.1;
    rst_n = 1'b1;
  endtask

  // A link reset: the north restarts at the next frame, the open frame is aborted
  task automatic link_reset();
    int last;
    @(posedge clk);
    smp_down <= 1'b1;
    chn_down <= 1'b1;
    last = last_started;
    if (records.size() > 0 && records[0].config_popped && records[0].index <= last) begin
      down_abort_record = records[0].index;
    end
    down_window = 4;
    @(posedge clk);
    smp_fifo.delete();
    chn_fifo.delete();
    smp_valid <= 1'b0;
    chn_valid <= 1'b0;
    while (smp_stream.size() > 0 && smp_stream[0].record <= last) begin
      void'(smp_stream.pop_front());
      smp_consumed++;
    end
    while (chn_stream.size() > 0 && chn_stream[0].record <= last) begin
      void'(chn_stream.pop_front());
    end
    repeat (3) @(posedge clk);
    down_window = 0;
    if (down_abort_record >= 0 && records.size() > 0 && records[0].index == down_abort_record) begin
      fail("no abort for the frame open at the link reset");
    end
    down_abort_record = -1;
    while (records.size() > 0 && records[0].index <= last) begin
      void'(records.pop_front());
    end
    repeat ($urandom_range(8, 4)) @(posedge clk);
    smp_down <= 1'b0;
    chn_down <= 1'b0;
  endtask

  // Build the scenario for the chosen run. Each entry is a sample kind, a burst kind and a
  // distance: samples 1 bad configuration, 2 wrong type, 3 cut short, 4 wrong count; bursts
  // 1 lost, with the next frame numbered distance frames on, 2 preceded by a stale burst
  // numbered distance frames back, 3 bad tap count, 4 wrong type, 5 cut short by a new
  // descriptor, 6 zero noise, 7 stray word before the descriptor, 8 not sent. A distance
  // of 0 is drawn at random.
  task automatic build(int frames);
    int malformed_plan [][3] = '{
      '{0, 0, 0}, '{1, 0, 0}, '{1, 8, 0}, '{0, 0, 0}, '{0, 1, 1}, '{0, 0, 0}, '{0, 2, 1}, '{2, 0, 0},
      '{0, 7, 0}, '{0, 0, 0}, '{0, 7, 0}, '{0, 3, 0}, '{3, 0, 0}, '{3, 8, 0}, '{0, 0, 0}, '{0, 4, 0},
      '{0, 5, 0}, '{0, 0, 0}, '{0, 6, 0}, '{4, 0, 0}, '{4, 8, 0}, '{0, 0, 0}, '{0, 2, 127}, '{0, 1, 128},
      '{0, 0, 0}, '{2, 8, 0}, '{0, 4, 0}, '{0, 5, 0}, '{0, 3, 0}, '{0, 6, 0}, '{0, 6, 0}, '{1, 0, 0},
      '{0, 2, 0}, '{1, 0, 0}, '{0, 1, 0}, '{0, 1, 1}, '{0, 0, 0}, '{2, 0, 0}, '{0, 2, 0}, '{4, 0, 0},
      '{3, 0, 0}, '{0, 0, 0}, '{0, 0, 0}
    };
    int stale_plan [][3] = '{
      '{0, 0, 0}, '{0, 2, 1}, '{0, 0, 0}, '{0, 2, 127}, '{0, 2, 0}, '{0, 2, 0}, '{1, 0, 0}, '{0, 2, 1},
      '{0, 4, 0}, '{0, 2, 127}, '{0, 7, 0}, '{0, 2, 0}, '{0, 0, 0}, '{0, 2, 64}, '{0, 0, 0}, '{0, 0, 0}
    };
    int ahead_plan [][3] = '{
      '{0, 0, 0}, '{0, 1, 1}, '{0, 0, 0}, '{0, 1, 128}, '{0, 0, 0}, '{0, 1, 0}, '{0, 0, 0}, '{1, 0, 0},
      '{0, 1, 1}, '{0, 0, 0}, '{0, 1, 0}, '{0, 1, 1}, '{0, 0, 0}, '{0, 1, 127}, '{0, 1, 1}, '{0, 0, 0},
      '{0, 0, 0}
    };
    int plan [][3];
    logic [7:0] frame;
    int smp_kind;
    int chn_kind;
    int distance;
    int previous_kind;
    int ahead;
    plan = test_name == "stale" ? stale_plan : test_name == "ahead" ? ahead_plan : malformed_plan;
    frame = 8'($urandom);
    previous_kind = 0;
    ahead = 0;
    for (int index = 0; index < frames; index++) begin
      smp_kind = 0;
      chn_kind = 0;
      distance = 0;
      if (test_name == "resets") begin
        if (index > 0 && $urandom_range(99, 0) < 50) begin
          if ($urandom_range(1, 0) == 0) begin
            smp_kind = $urandom_range(4, 1);
            chn_kind = ($urandom_range(2, 0) == 0) ? 8 : 0;
          end else begin
            // A reset changes what a wrong number or a stray word leads to
            chn_kind = $urandom_range(6, 3);
          end
        end
      end else if (test_name != "good") begin
        smp_kind = plan[index % plan.size()][0];
        chn_kind = plan[index % plan.size()][1];
        distance = plan[index % plan.size()][2];
      end

      // Follow a lost burst with a frame whose own burst comes, or with another lost one
      if (previous_kind == 1 && !(smp_kind == 0 && (chn_kind == 0 || chn_kind == 1))) begin
        smp_kind = 0;
        chn_kind = 0;
      end

      // The last frame of a run is whole, so the run ends on a known state
      if (index == frames - 1) begin
        smp_kind = 0;
        chn_kind = 0;
      end
      if (distance == 0) begin
        distance = (chn_kind == 2) ? $urandom_range(127, 1) : $urandom_range(64, 1);
      end

      // Number the next frame after a lost burst so that the waiting descriptor matches it
      ahead = (chn_kind == 1) ? ahead + distance : 0;
      if (ahead > 128) begin
        $display("BENCH FAIL: the plan puts a descriptor %0d frames after a lost burst", ahead);
        $finish;
      end
      add_frame(frame, smp_kind, chn_kind, distance);
      frame = frame + 8'((chn_kind == 1) ? distance : 1);
      previous_kind = chn_kind;
    end
  endtask

  // Inject a data error that the scoreboard has not been told about
  task automatic corrupt_one_word();
    for (int index = 100; index < smp_stream.size(); index++) begin
      if (smp_stream[index].word[51:48] == SMP_BODY && all_records[smp_stream[index].record].good) begin
        smp_stream[index].word[7] = ~smp_stream[index].word[7];
        $display("corrupting the sample word at stream position %0d", index);
        return;
      end
    end
  endtask

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int frames;
    int cycles;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("fault=%d", fault));
    verbose = $test$plusargs("verbose");
    concurrent = test_name == "concurrent" || $test$plusargs("concurrent");
    with_resets = test_name == "resets";
    case (test_name)
      "good": frames = 4;
      "resets": frames = 40;
      "stale": frames = 16;
      "ahead": frames = 17;
      default: frames = 43;
    endcase
    build(frames);
    if (fault != 0) begin
      corrupt_one_word();
    end
    $display("test %s: %0d frames, %0d sample words, %0d channel words", test_name, frames, smp_stream.size(), chn_stream.size());

    // Reset with an edge, so it acts on the random start state
    #1.1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    checking = 1'b1;

    cycles = 0;
    while ((records.size() > 0 || smp_stream.size() > 0 || chn_stream.size() > 0) && errors == 0) begin
      @(posedge clk);
      cycles++;
      if (with_resets && ($urandom % 30000) == 0) begin
        if ($urandom_range(1, 0) == 0) begin
          $display("core reset at %0t", $time);
          core_reset();
        end else begin
          $display("link reset at %0t", $time);
          link_reset();
        end
      end
      if (cycles % 100000 == 0) begin
        $display("%0d cycles: %0d frames left, %0d writes and %0d aborts checked", cycles, records.size(), writes_checked, aborts_checked);
      end
      if (cycles > 3000000) begin
        fail($sformatf("stuck with %0d frames left, first is frame %0d (%s)", records.size(), records[0].frame, records[0].kind));
        break;
      end
    end
    repeat (20) @(posedge clk);

    // Count every stale burst dropped and every kept descriptor paired, where no reset lost them
    if (!with_resets && stale_dropped != stale_planned) begin
      fail($sformatf("%0d stale descriptors dropped, %0d sent", stale_dropped, stale_planned));
    end
    if (!with_resets && kept_paired != kept_planned) begin
      fail($sformatf("%0d frames paired with a descriptor kept in the link, %0d expected", kept_paired, kept_planned));
    end
    $display("%0d store writes and %0d aborts checked, %0d frames loaded whole, %0d stale bursts dropped, %0d kept descriptors paired",
             writes_checked, aborts_checked, frames_good, stale_dropped, kept_paired);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
