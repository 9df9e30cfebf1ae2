// Medano-FDE top-level testbench

module medano_tb;

  timeunit 100fs;
  timeprecision 100fs;

  localparam int TICKS_PER_PS = 10;
  localparam int SMP_WORDS = 1 << 18;
  localparam int CHN_WORDS = 1 << 18;
  localparam int EXP_WORDS = 1 << 18;
  localparam int FRAME_WORDS = 1 << 12;
  localparam int MAX_FRAMES = FRAME_WORDS / 3;
  localparam int SENT_WORDS = 1 << 16;
  localparam int MAX_TAGS = 4096;
  localparam int STATUS_WORDS = 5;
  localparam int SYMBOLS = 3780;

  // The link FIFO takes a frame's first words before the loader opens the frame, so frame
  // intervals are timed at a later sample word, past the FIFO's depth.
  localparam int MARK_WORD = 32;

  // Minimum reset lengths from the interface
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_LINK_CYCLES = 4;

  // Kinds of expected output units
  localparam int UNIT_FRAME = 0;
  localparam int UNIT_PACKET = 1;
  localparam int UNIT_RESET = 2;
  localparam int UNIT_ABORT = 3;

  localparam logic [24:0] STATUS_ZERO = 25'h1000000;

  // Ports
  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        link_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        n_smp_valid = 1'b0;
  logic        n_smp_ready;
  logic [47:0] n_smp_data = '0;
  logic [3:0]  n_smp_type = '0;
  logic        n_chn_valid = 1'b0;
  logic        n_chn_ready;
  logic [47:0] n_chn_data = '0;
  logic [1:0]  n_chn_type = '0;
  logic        s_sym_valid;
  logic        s_sym_ready = 1'b0;
  logic [23:0] s_sym_data;
  logic        s_sym_status;

  medano dut (
    .clk(clk),
    .link_clk(link_clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .n_smp_valid(n_smp_valid),
    .n_smp_ready(n_smp_ready),
    .n_smp_data(n_smp_data),
    .n_smp_type(n_smp_type),
    .n_chn_valid(n_chn_valid),
    .n_chn_ready(n_chn_ready),
    .n_chn_data(n_chn_data),
    .n_chn_type(n_chn_type),
    .s_sym_valid(s_sym_valid),
    .s_sym_ready(s_sym_ready),
    .s_sym_data(s_sym_data),
    .s_sym_status(s_sym_status)
  );

  // Run settings
  string       case_name = "single";
  string       test_name = "stream";
  string       phase_name = "all";
  int unsigned seed = 1;
  bit          gaps = 1'b0;
  bit          stall = 1'b0;
  real         period_ns = 10.0;
  int          clk_half = 50000;
  int          link_half = 82670;
  int          link_phase = 10010;
  longint      reset_min = 800000;
  int          sweep_window_ps = 100000;
  int          sweep_step_ps = 700;
  int          proc_window = 10000;
  int          idle_limit = 150000;
  int          drain_cycles = 1000;

  // Case vectors
  logic [51:0] smp_mem [0:SMP_WORDS-1];
  logic [51:0] chn_mem [0:CHN_WORDS-1];
  logic [27:0] exp_mem [0:EXP_WORDS-1];
  logic [31:0] frames_mem [0:FRAME_WORDS-1];
  logic [15:0] sent_mem [0:SENT_WORDS-1];
  int          smp_count = 0;
  int          chn_count = 0;
  int          exp_count = 0;
  int          frame_count = 0;
  int          sent_count = 0;
  int          smp_start [MAX_FRAMES];
  int          smp_len [MAX_FRAMES];
  int          chn_start [MAX_FRAMES];
  int          chn_len [MAX_FRAMES];
  int          exp_start [MAX_FRAMES];

  // Expected output units
  typedef struct {
    int          kind;
    int          tag;
    int          start;
    int          len;
    logic [24:0] word0;
    logic [24:0] mask0;
    int          seq;
    int          late;
    int          slack;
  } unit_t;

  unit_t       case_units [$];
  int          frame_unit [MAX_FRAMES];
  unit_t       ordered_q [$];
  unit_t       abort_q [$];
  unit_t       current;
  bit          in_unit = 1'b0;
  int          unit_pos = 0;
  int          next_seq = 0;

  // Decisions of the frames whose sent levels the case gives
  int          sent_base [MAX_FRAMES];
  int          wrong_levels = 0;
  string       first_wrong;
  int          held_mismatches = 0;
  string       first_mismatch;

  // Link word queues
  typedef struct packed {
    logic [15:0] tag;
    logic [51:0] word;
  } item_t;

  item_t       smp_q [$];
  item_t       chn_q [$];

  // Bookkeeping per queued frame
  int          tag_count = 0;
  int          tag_frame [MAX_TAGS];
  int          tag_number [MAX_TAGS];
  bit          tag_full [MAX_TAGS];
  bit          tag_dead [MAX_TAGS];
  int          smp_total [MAX_TAGS];
  int          chn_total [MAX_TAGS];
  int          smp_taken [MAX_TAGS];
  int          chn_taken [MAX_TAGS];
  bit          smp_offered [MAX_TAGS];
  longint      first_cycle [MAX_TAGS];
  longint      mark_cycle [MAX_TAGS];
  longint      loaded_cycle [MAX_TAGS];
  int          words_out [MAX_TAGS];

  // Run state
  longint      clk_cycles = 0;
  longint      last_activity = 0;
  longint      deadline = 200000;
  longint      south_words = 0;
  int          units_done = 0;
  bit          verbose = 1'b1;
  bit          checks_on = 1'b0;
  bit          monitor_on = 1'b0;
  bit          random_links = 1'b0;
  bit          random_south = 1'b0;
  int          core_release = 0;
  int          south_release = 0;
  int          link_release = 0;
  bit          core_reset_seen = 1'b0;
  bit          hold_pending = 1'b0;
  logic [24:0] hold_word = '0;
  int          smp_gap = 0;
  int          chn_gap = 0;
  int          south_stall = 0;
  int          hold_cycles = 0;
  bit          hold_done = 1'b0;
  event        smp_took;

  // Random streams
  int unsigned seq_state = 1;
  int unsigned smp_state = 2;
  int unsigned chn_state = 3;
  int unsigned south_state = 4;
  int unsigned noise_state = 5;

  function automatic int unsigned step_state(int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned seq_rand(int unsigned range);
    seq_state = step_state(seq_state);
    return (range == 0) ? 0 : seq_state % range;
  endfunction

  function automatic real now_ns();
    return $realtime / 10000.0;
  endfunction

  task automatic fail(string message);
    $display("BENCH FAIL %s (at %.3f ns, clk cycle %0d)", message, now_ns(), clk_cycles);
    $finish;
  endtask

  // Clocks
  task automatic run_clk();
    forever begin
      #(clk_half);
      clk = ~clk;
    end
  endtask

  task automatic run_link_clk();
    #(link_phase);
    link_clk = 1'b1;
    forever begin
      #(link_half);
      link_clk = ~link_clk;
    end
  endtask

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  // Move to the next half picosecond, so that no reset edge meets a clock edge
  task automatic to_half_ps();
    longint offset;
    offset = (5 - ($time % TICKS_PER_PS) + TICKS_PER_PS) % TICKS_PER_PS;
    if (offset != 0) begin
      #(offset);
    end
  endtask

  task automatic wait_clk(longint cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Settings
  task automatic read_settings();
    int value;
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("phase=%s", phase_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("gaps=%d", value)) begin
      gaps = (value != 0);
    end
    if ($value$plusargs("stall=%d", value)) begin
      stall = (value != 0);
    end
    if ($value$plusargs("hold=%d", value)) begin
      hold_cycles = value;
    end
    if ($value$plusargs("sweep_window_ps=%d", value)) begin
      sweep_window_ps = value;
    end
    if ($value$plusargs("sweep_step_ps=%d", value)) begin
      sweep_step_ps = value;
    end
    if ($value$plusargs("proc_window=%d", value)) begin
      proc_window = value;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end

    // Keep clk edges on even picoseconds and link_clk rising edges on odd ones
    clk_half = 2 * int'(period_ns * 250.0) * TICKS_PER_PS;
    seq_state = seed * 32'h9E3779B1 + 32'h1234567;
    seq_state = step_state(seq_state);
    smp_state = step_state(seq_state ^ 32'h51ED270B);
    chn_state = step_state(seq_state ^ 32'h2545F491);
    south_state = step_state(seq_state ^ 32'h68E31DA4);
    noise_state = step_state(seq_state ^ 32'hB5297A4D);
    link_phase = (1000 + 2 * seq_rand(8267) + 1) * TICKS_PER_PS;

    // Hold each reset for the longer of its two minimum lengths
    reset_min = 2 * RESET_CLK_CYCLES * longint'(clk_half);
    if (2 * RESET_LINK_CYCLES * longint'(link_half) > reset_min) begin
      reset_min = 2 * RESET_LINK_CYCLES * longint'(link_half);
    end
    reset_min = (reset_min + TICKS_PER_PS - 1) / TICKS_PER_PS * TICKS_PER_PS;

    $display("bench: case %s, test %s, seed %0d, gaps %0d, stall %0d, clk %.3f ns, link_clk phase %.3f ns",
             case_name, test_name, seed, gaps, stall, 2.0 * clk_half / 10000.0, link_phase / 10000.0);
  endtask

  // Case files
  task automatic open_check(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
    end
    $fclose(handle);
  endtask

  task automatic parse_expected(int first, int last);
    int index;
    int scan;
    unit_t unit;
    index = first;
    while (index < last) begin
      if (exp_mem[index][27:25] != 3'b000) begin
        fail($sformatf("exp.mem word %0d has bits above the status bit", index));
      end
      unit.tag = -1;
      unit.word0 = '0;
      unit.mask0 = '1;
      unit.seq = 0;
      unit.late = 0;
      unit.slack = 1;
      unit.start = index;
      if (exp_mem[index][24]) begin
        if (index + STATUS_WORDS > last) begin
          fail($sformatf("exp.mem status packet at word %0d is cut short", index));
        end
        case (exp_mem[index][3:0])
          4'd1: unit.kind = UNIT_ABORT;
          4'd2: unit.kind = UNIT_RESET;
          default: unit.kind = UNIT_PACKET;
        endcase
        unit.len = STATUS_WORDS;
      end else begin
        scan = index;
        while (scan < last && !exp_mem[scan][24]) begin
          scan++;
        end
        if (scan + STATUS_WORDS > last) begin
          fail($sformatf("exp.mem symbols from word %0d have no status packet", index));
        end
        unit.kind = UNIT_FRAME;
        unit.len = scan - index + STATUS_WORDS;
      end
      case_units.push_back(unit);
      index += unit.len;
    end
  endtask

  task automatic load_case();
    string folder;
    int    words;
    int    handle;
    int    good;
    folder = {"tests/cases/", case_name, "/"};
    open_check({folder, "smp.mem"});
    open_check({folder, "chn.mem"});
    open_check({folder, "exp.mem"});
    open_check({folder, "frames.mem"});
    $readmemh({folder, "smp.mem"}, smp_mem);
    $readmemh({folder, "chn.mem"}, chn_mem);
    $readmemh({folder, "exp.mem"}, exp_mem);
    $readmemh({folder, "frames.mem"}, frames_mem);
    smp_count = int'(smp_mem[0]);
    chn_count = int'(chn_mem[0]);
    exp_count = int'(exp_mem[0]);
    words = int'(frames_mem[0]);
    if (smp_count >= SMP_WORDS || chn_count >= CHN_WORDS || exp_count >= EXP_WORDS || words >= FRAME_WORDS) begin
      fail("case files are larger than the bench's arrays");
    end
    if (words % 3 != 0 || words == 0) begin
      fail($sformatf("frames.mem holds %0d words, not three a frame", words));
    end
    frame_count = words / 3;

    // Find each frame's words in the three files
    for (int frame = 0; frame < frame_count; frame++) begin
      smp_start[frame] = int'(frames_mem[3 * frame + 1]);
      chn_start[frame] = int'(frames_mem[3 * frame + 2]);
      exp_start[frame] = int'(frames_mem[3 * frame + 3]);
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      smp_len[frame] = ((frame + 1 < frame_count) ? smp_start[frame + 1] : smp_count + 1) - smp_start[frame];
      chn_len[frame] = ((frame + 1 < frame_count) ? chn_start[frame + 1] : chn_count + 1) - chn_start[frame];
      if (smp_start[frame] < 1 || chn_start[frame] < 1 || exp_start[frame] < 1 || exp_start[frame] > exp_count ||
          smp_len[frame] < 0 || chn_len[frame] < 0) begin
        fail($sformatf("frames.mem entry of frame %0d is out of order", frame));
      end
    end

    // Split the expected words into units, in the order of exp.mem, and give each frame its unit
    parse_expected(1, exp_count + 1);
    if (case_units.size() == 0 || case_units[0].kind != UNIT_RESET || case_units[0].start != 1) begin
      fail("exp.mem does not open with a reset packet");
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      frame_unit[frame] = -1;
      foreach (case_units[index]) begin
        if (case_units[index].start == exp_start[frame]) begin
          if (case_units[index].tag >= 0) begin
            fail($sformatf("frames.mem gives frames %0d and %0d one output", case_units[index].tag, frame));
          end
          case_units[index].tag = frame;
          frame_unit[frame] = index;
        end
      end
      if (frame_unit[frame] < 0) begin
        fail($sformatf("frames.mem points frame %0d into the middle of an output unit", frame));
      end
    end
    foreach (case_units[index]) begin
      if (index > 0 && case_units[index].tag < 0) begin
        fail($sformatf("exp.mem word %0d starts an output that belongs to no frame", case_units[index].start));
      end
    end

    // Give each frame that sends symbols its block of sent levels, where the case has them
    handle = $fopen({folder, "sent.mem"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({folder, "sent.mem"}, sent_mem);
      sent_count = int'(sent_mem[0]);
    end
    good = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      sent_base[frame] = 0;
      if (sent_count > 0 && well_formed(frame)) begin
        sent_base[frame] = 1 + SYMBOLS * good;
        good++;
      end
    end
    if (sent_count != SYMBOLS * good || sent_count >= SENT_WORDS) begin
      fail($sformatf("sent.mem holds %0d levels for %0d frames with symbols", sent_count, good));
    end
    $display("bench: read %0d frames, %0d sample, %0d channel and %0d expected words and %0d sent levels from %s",
             frame_count, smp_count, chn_count, exp_count, sent_count, folder);
  endtask

  // Configuration fields of a case frame
  function automatic logic [47:0] config_of(int frame);
    if (smp_len[frame] > 0 && smp_mem[smp_start[frame]][51:48] == 4'd1) begin
      return smp_mem[smp_start[frame]][47:0];
    end
    return '0;
  endfunction

  function automatic int frame_number(int frame);
    logic [47:0] fields;
    fields = config_of(frame);
    return int'(fields[7:0]);
  endfunction

  function automatic bit well_formed(int frame);
    return case_units[frame_unit[frame]].kind == UNIT_FRAME;
  endfunction

  // Expected output
  function automatic logic [24:0] unit_word(unit_t unit, int position);
    if (unit.start > 0) begin
      return exp_mem[unit.start + position][24:0];
    end
    return (position == 0) ? unit.word0 : STATUS_ZERO;
  endfunction

  function automatic void push_unit(unit_t unit);
    unit.seq = next_seq;
    unit.late = 0;
    next_seq++;
    if (unit.kind == UNIT_ABORT) begin
      abort_q.push_back(unit);
    end else begin
      ordered_q.push_back(unit);
    end
  endfunction

  function automatic void push_reset_unit();
    unit_t unit;
    unit = case_units[0];
    unit.tag = -1;
    push_unit(unit);
  endfunction

  function automatic void flush_expected();
    ordered_q.delete();
    abort_q.delete();
    in_unit = 1'b0;
  endfunction

  function automatic bit expected_empty();
    return ordered_q.size() == 0 && abort_q.size() == 0 && !in_unit;
  endfunction

  // Remove a tag's units, and put an aborted packet in the place of the first one if asked
  function automatic void replace_tag(int tag, bit aborted);
    unit_t unit;
    int    seq;
    int    place;
    seq = -1;
    for (int index = ordered_q.size() - 1; index >= 0; index--) begin
      if (ordered_q[index].tag == tag) begin
        seq = ordered_q[index].seq;
        ordered_q.delete(index);
      end
    end
    for (int index = abort_q.size() - 1; index >= 0; index--) begin
      if (abort_q[index].tag == tag) begin
        if (seq < 0 || abort_q[index].seq < seq) begin
          seq = abort_q[index].seq;
        end
        abort_q.delete(index);
      end
    end
    if (!aborted) begin
      return;
    end
    if (seq < 0) begin
      seq = next_seq;
      next_seq++;
    end

    // The interface leaves pn_mode and qam of an aborted packet open, so they are not compared.
    // The packet may pass the frame in processing but never follow a later frame.
    unit.kind = UNIT_ABORT;
    unit.tag = tag;
    unit.start = 0;
    unit.len = STATUS_WORDS;
    unit.word0 = {1'b1, 12'h000, tag_number[tag][7:0], 4'd1};
    unit.mask0 = ~(25'hF << 15);
    unit.seq = seq;
    unit.late = 0;
    unit.slack = 0;
    place = abort_q.size();
    for (int index = abort_q.size() - 1; index >= 0; index--) begin
      if (abort_q[index].seq > seq) begin
        place = index;
      end
    end
    abort_q.insert(place, unit);
  endfunction

  // Queue frames on the links
  function automatic int new_tag(int frame, int number);
    int tag;
    tag = tag_count;
    if (tag >= MAX_TAGS) begin
      $display("BENCH FAIL more than %0d frames queued", MAX_TAGS);
      $finish;
    end
    tag_count++;
    tag_frame[tag] = frame;
    tag_number[tag] = number;
    smp_total[tag] = 0;
    chn_total[tag] = 0;
    smp_taken[tag] = 0;
    chn_taken[tag] = 0;
    smp_offered[tag] = 1'b0;
    tag_dead[tag] = 1'b0;
    first_cycle[tag] = -1;
    mark_cycle[tag] = -1;
    loaded_cycle[tag] = -1;
    words_out[tag] = 0;
    return tag;
  endfunction

  function automatic void push_smp(int tag, logic [51:0] word);
    item_t item;
    item.tag = tag[15:0];
    item.word = word;
    smp_q.push_back(item);
    smp_total[tag]++;
  endfunction

  function automatic void push_chn(int tag, logic [51:0] word);
    item_t item;
    item.tag = tag[15:0];
    item.word = word;
    chn_q.push_back(item);
    chn_total[tag]++;
  endfunction

  function automatic int queue_frame(int frame, bit expect_output = 1'b1);
    int tag;
    tag = new_tag(frame, frame_number(frame));
    tag_full[tag] = 1'b1;
    for (int index = 0; index < smp_len[frame]; index++) begin
      push_smp(tag, smp_mem[smp_start[frame] + index]);
    end
    for (int index = 0; index < chn_len[frame]; index++) begin
      push_chn(tag, chn_mem[chn_start[frame] + index]);
    end
    if (smp_len[frame] == 0) begin
      smp_offered[tag] = 1'b1;
    end
    if (expect_output) begin
      unit_t unit;
      unit = case_units[frame_unit[frame]];
      unit.tag = tag;
      push_unit(unit);
    end
    deadline += 150000;
    return tag;
  endfunction

  // Queue the head of a frame under another frame number, for a reset to cut
  function automatic int queue_partial(int frame, int number, int smp_words, int chn_words);
    int tag;
    tag = new_tag(frame, number);
    tag_full[tag] = 1'b0;
    push_smp(tag, {smp_mem[smp_start[frame]][51:8], number[7:0]});
    for (int index = 1; index < smp_words; index++) begin
      push_smp(tag, smp_mem[smp_start[frame] + index]);
    end
    push_chn(tag, {chn_mem[chn_start[frame]][51:8], number[7:0]});
    for (int index = 1; index < chn_words; index++) begin
      push_chn(tag, chn_mem[chn_start[frame] + index]);
    end
    deadline += 5000;
    return tag;
  endfunction

  function automatic bit tag_loaded(int tag);
    return smp_taken[tag] == smp_total[tag] && chn_taken[tag] == chn_total[tag];
  endfunction

  // Keep some of the rest of a frame already started on a link, which the loader must drop
  function automatic int rest_length(item_t queue [$], int taken, int keep);
    int tag;
    int length;
    if (queue.size() == 0 || taken == 0) begin
      return 0;
    end
    tag = int'(queue[0].tag);
    length = 0;
    while (length < queue.size() && length < keep && int'(queue[length].tag) == tag) begin
      length++;
    end
    return length;
  endfunction

  function automatic void restart_links(int keep);
    int length;
    length = (smp_q.size() > 0) ? rest_length(smp_q, smp_taken[smp_q[0].tag], keep) : 0;
    while (smp_q.size() > length) begin
      void'(smp_q.pop_back());
    end
    length = (chn_q.size() > 0) ? rest_length(chn_q, chn_taken[chn_q[0].tag], keep) : 0;
    while (chn_q.size() > length) begin
      void'(chn_q.pop_back());
    end
  endfunction

  // Apply the link reset's rule: loaded frames go on, the frame in load is aborted
  function automatic void link_reset_expect();
    for (int tag = 0; tag < tag_count; tag++) begin
      if (!tag_dead[tag] && !(tag_full[tag] && tag_loaded(tag))) begin
        replace_tag(tag, smp_taken[tag] > 0 || chn_taken[tag] > 0);
        tag_dead[tag] = 1'b1;
      end
    end
  endfunction

  function automatic void core_reset_expect();
    flush_expected();
    push_reset_unit();
    for (int tag = 0; tag < tag_count; tag++) begin
      tag_dead[tag] = 1'b1;
    end
  endfunction

  // Resets
  task automatic assert_resets(bit core, bit link, int keep);
    string which;
    to_half_ps();
    if (core) begin
      rst_n = 1'b0;
    end
    if (link) begin
      link_rst_n = 1'b0;
    end
    checks_on = 1'b1;
    monitor_on = 1'b1;
    if (core) begin
      core_reset_expect();
      which = link ? "rst_n and link_rst_n" : "rst_n";
    end else begin
      link_reset_expect();
      which = "link_rst_n";
    end
    restart_links(keep);
    if (verbose) begin
      $display("reset: %s low at %.3f ns, clk cycle %0d", which, now_ns(), clk_cycles);
    end
  endtask

  task automatic release_resets(longint core_length, longint link_length);
    fork
      begin
        if (!rst_n) begin
          #(core_length);
          rst_n = 1'b1;
        end
      end
      begin
        if (!link_rst_n) begin
          #(link_length);
          link_rst_n = 1'b1;
        end
      end
    join
  endtask

  // Sample link driver
  always @(posedge link_clk) begin
    bit          taken;
    int          tag;
    int unsigned draw;
    taken = n_smp_valid && n_smp_ready;
    if (taken && !random_links) begin
      if (smp_q.size() == 0) begin
        fail("sample word taken with no word queued");
      end
      tag = int'(smp_q[0].tag);
      if (smp_taken[tag] == 0) begin
        first_cycle[tag] = clk_cycles;
        if (tag_full[tag]) begin
          $display("north: frame %0d (case frame %0d) first sample word taken at clk cycle %0d",
                   tag_number[tag], tag_frame[tag], clk_cycles);
        end
      end
      smp_taken[tag]++;
      if (smp_taken[tag] == MARK_WORD) begin
        mark_cycle[tag] = clk_cycles;
      end
      if (tag_loaded(tag) && loaded_cycle[tag] < 0) begin
        loaded_cycle[tag] = clk_cycles;
        if (tag_full[tag]) begin
          $display("north: frame %0d loaded at clk cycle %0d", tag_number[tag], loaded_cycle[tag]);
        end
      end
      void'(smp_q.pop_front());
      last_activity = clk_cycles;
      -> smp_took;
    end
    if (random_links) begin
      noise_state = step_state(noise_state);
      draw = noise_state;
      noise_state = step_state(noise_state);
      n_smp_valid <= draw[0];
      n_smp_type <= draw[7:4];
      n_smp_data <= {draw[31:8], noise_state[31:8]};
    end else begin
      if (gaps && (!n_smp_valid || taken) && smp_gap == 0) begin
        smp_state = step_state(smp_state);
        draw = smp_state;
        if (draw[5:0] == 0) begin
          smp_gap = 5 + int'(draw[15:8]) % 60;
        end else if (draw[7:6] == 0) begin
          smp_gap = 1;
        end
      end
      if (smp_q.size() > 0 && ((n_smp_valid && !taken) || smp_gap == 0)) begin
        n_smp_valid <= 1'b1;
        n_smp_type <= smp_q[0].word[51:48];
        n_smp_data <= smp_q[0].word[47:0];
        smp_offered[smp_q[0].tag] = 1'b1;
      end else begin
        n_smp_valid <= 1'b0;
        if (smp_gap > 0) begin
          smp_gap--;
        end
      end
    end
  end

  // Channel link driver; a frame's burst waits until its samples are offered
  always @(posedge link_clk) begin
    bit          taken;
    int          tag;
    int unsigned draw;
    taken = n_chn_valid && n_chn_ready;
    if (taken && !random_links) begin
      if (chn_q.size() == 0) begin
        fail("channel word taken with no word queued");
      end
      tag = int'(chn_q[0].tag);
      chn_taken[tag]++;
      if (tag_loaded(tag) && loaded_cycle[tag] < 0) begin
        loaded_cycle[tag] = clk_cycles;
        if (tag_full[tag]) begin
          $display("north: frame %0d loaded at clk cycle %0d", tag_number[tag], loaded_cycle[tag]);
        end
      end
      void'(chn_q.pop_front());
      last_activity = clk_cycles;
    end
    if (random_links) begin
      noise_state = step_state(noise_state);
      draw = noise_state;
      noise_state = step_state(noise_state);
      n_chn_valid <= draw[0];
      n_chn_type <= draw[5:4];
      n_chn_data <= {draw[31:8], noise_state[31:8]};
    end else begin
      if (gaps && (!n_chn_valid || taken) && chn_gap == 0) begin
        chn_state = step_state(chn_state);
        draw = chn_state;
        if (draw[5:0] == 0) begin
          chn_gap = 5 + int'(draw[15:8]) % 60;
        end else if (draw[7:6] == 0) begin
          chn_gap = 1;
        end
      end
      if (chn_q.size() > 0 && smp_offered[chn_q[0].tag] && ((n_chn_valid && !taken) || chn_gap == 0)) begin
        n_chn_valid <= 1'b1;
        n_chn_type <= chn_q[0].word[49:48];
        n_chn_data <= chn_q[0].word[47:0];
      end else begin
        n_chn_valid <= 1'b0;
        if (chn_gap > 0) begin
          chn_gap--;
        end
      end
    end
  end

  // South ready
  always @(posedge clk) begin
    int unsigned draw;
    south_state = step_state(south_state);
    draw = south_state;
    if (random_south) begin
      s_sym_ready <= draw[0];
    end else if (hold_cycles > 0 && !hold_done && south_words == 500) begin
      // Hold the south once, long enough for the next frame's weights to finish
      $display("south: ready held low for %0d clk cycles from word 500", hold_cycles);
      s_sym_ready <= 1'b0;
      south_stall = hold_cycles;
      hold_done = 1'b1;
    end else if (hold_done && south_stall > 0) begin
      s_sym_ready <= 1'b0;
      south_stall--;
    end else if (!stall) begin
      s_sym_ready <= 1'b1;
    end else if (south_stall > 0) begin
      s_sym_ready <= 1'b0;
      south_stall--;
    end else if (draw[6:0] == 0) begin
      s_sym_ready <= 1'b0;
      south_stall = int'(draw[15:8]) % 40;
    end else begin
      s_sym_ready <= (draw[9:8] != 0);
    end
  end

  // South monitor
  function automatic string unit_name(unit_t unit);
    case (unit.kind)
      UNIT_FRAME: return $sformatf("frame %0d", tag_number[unit.tag]);
      UNIT_ABORT: return $sformatf("aborted packet of frame %0d", tag_number[unit.tag]);
      UNIT_RESET: return "reset packet";
      default: return "status packet";
    endcase
  endfunction

  function automatic int pending_before(int seq);
    int count;
    count = 0;
    foreach (ordered_q[index]) begin
      if (ordered_q[index].seq < seq) begin
        count++;
      end
    end
    return count;
  endfunction

  // Decide a soft symbol to the nearest odd level, level l lying near 32 g l
  function automatic int nearest_level(logic [11:0] part, int qam);
    int value;
    int step;
    int top;
    int level;
    value = int'($signed(part));
    step = (qam == 0) ? 512 : (qam == 1) ? 256 : 192;
    top = (qam == 0) ? 1 : (qam == 1) ? 3 : 5;
    level = (value >= 0) ? 2 * (value / step) + 1 : 1 - 2 * ((step - 1 - value) / step);
    if (level > top) begin
      level = top;
    end
    if (level < -top) begin
      level = -top;
    end
    return level;
  endfunction

  // Hold each soft symbol of a frame to the level sent, and judge the frame at its last symbol
  task automatic judge_symbol(logic [23:0] data);
    int          frame;
    int          qam;
    int          sent_i;
    int          sent_q;
    int          got_i;
    int          got_q;
    logic [15:0] sent;
    logic [47:0] fields;
    frame = tag_frame[current.tag];
    fields = config_of(frame);
    qam = int'(fields[14:13]);
    sent = sent_mem[sent_base[frame] + unit_pos];
    sent_i = int'($signed(sent[15:8]));
    sent_q = int'($signed(sent[7:0]));
    got_i = nearest_level(data[11:0], qam);
    got_q = nearest_level(data[23:12], qam);
    if (got_i != sent_i || got_q != sent_q) begin
      if (wrong_levels == 0) begin
        first_wrong = $sformatf("symbol %0d: soft %0d %0d, decided %0d %0d, sent %0d %0d", unit_pos,
                                $signed(data[11:0]), $signed(data[23:12]), got_i, got_q, sent_i, sent_q);
      end
      wrong_levels++;
    end
    if (unit_pos == current.len - STATUS_WORDS - 1) begin
      if (wrong_levels > 0) begin
        fail($sformatf("frame %0d: %0d of %0d soft symbols decide to a level other than the one sent (first at %s)",
                       tag_number[current.tag], wrong_levels, SYMBOLS, first_wrong));
      end else if (held_mismatches > 0) begin
        fail($sformatf("%s (%0d symbols of the frame differ from exp.mem)", first_mismatch, held_mismatches));
      end else begin
        $display("south: frame %0d, every soft symbol decides to the level sent", tag_number[current.tag]);
      end
    end
  endtask

  // Compare a word. In a frame with sent levels a mismatched symbol waits until the frame's
  // decisions are judged, so that a wrong echo is reported by the check that does not use the model.
  task automatic compare_word(int position, logic [24:0] word, longint number, bit hold);
    logic [24:0] expected;
    logic [24:0] mask;
    string       place;
    string       message;
    expected = unit_word(current, position);
    mask = (position == 0) ? current.mask0 : '1;
    if (((word ^ expected) & mask) != 0) begin
      place = (current.start > 0) ? $sformatf("exp.mem word %0d after the count", current.start + position) : "bench-made packet";
      message = $sformatf("south word %0d mismatch in %s, word %0d (%s): got status %0d data %06h, expected status %0d data %06h",
                          number, unit_name(current), position, place, word[24], word[23:0], expected[24], expected[23:0]);
      if (!hold) begin
        fail(message);
      end
      if (held_mismatches == 0) begin
        first_mismatch = message;
      end
      held_mismatches++;
    end
  endtask

  task automatic south_word(logic [24:0] word);
    logic [24:0] expected;
    bit          judged;
    if (!in_unit) begin
      if (ordered_q.size() == 0 && abort_q.size() == 0) begin
        fail($sformatf("south word %0d is unexpected: status %0d data %06h", south_words, word[24], word[23:0]));
      end

      // Let an aborted packet come ahead of the frame still in processing, or behind it where exp.mem
      // puts it first, since that order depends on when the frame starts its output
      if (word[24] && word[3:0] == 4'd1 && abort_q.size() > 0) begin
        current = abort_q.pop_front();
        if (pending_before(current.seq) > 1) begin
          fail($sformatf("south word %0d: aborted packet of frame %0d comes ahead of two frames",
                         south_words, tag_number[current.tag]));
        end
        if (pending_before(current.seq) == 1) begin
          $display("south: aborted packet of frame %0d comes ahead of %s", tag_number[current.tag], unit_name(ordered_q[0]));
        end
      end else if (ordered_q.size() > 0) begin
        current = ordered_q.pop_front();
        foreach (abort_q[index]) begin
          if (abort_q[index].seq < current.seq) begin
            abort_q[index].late++;
            $display("south: %s comes ahead of the aborted packet of frame %0d", unit_name(current),
                     tag_number[abort_q[index].tag]);
            if (abort_q[index].late > abort_q[index].slack) begin
              fail($sformatf("south word %0d: aborted packet of frame %0d is missing before %s",
                             south_words, tag_number[abort_q[index].tag], unit_name(current)));
            end
          end
        end
      end else begin
        current = abort_q.pop_front();
      end
      in_unit = 1'b1;
      unit_pos = 0;
      wrong_levels = 0;
      held_mismatches = 0;
      if (current.kind == UNIT_FRAME) begin
        $display("south: %s starts at clk cycle %0d", unit_name(current), clk_cycles);
      end
    end

    // Compare the word, and decide it where the case gives the level sent
    judged = current.kind == UNIT_FRAME && current.tag >= 0 && unit_pos < current.len - STATUS_WORDS &&
             sent_base[tag_frame[current.tag]] > 0;
    compare_word(unit_pos, word, south_words, judged);
    if (judged) begin
      judge_symbol(word[23:0]);
    end
    if (current.tag >= 0) begin
      words_out[current.tag]++;
    end
    unit_pos++;
    if (unit_pos == current.len) begin
      in_unit = 1'b0;
      units_done++;
      if (verbose || current.kind == UNIT_FRAME) begin
        expected = unit_word(current, current.len - STATUS_WORDS);
        $display("south: %s complete at clk cycle %0d (status %06h)", unit_name(current), clk_cycles, expected[23:0]);
      end
    end
  endtask

  always @(posedge clk) begin
    if (monitor_on && s_sym_valid && s_sym_ready) begin
      south_word({s_sym_status, s_sym_data});
      south_words++;
      last_activity = clk_cycles;
    end
  end

  // Protocol checks on the north readies
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_release <= 0;
      south_release <= 0;
    end else begin
      if (core_release < 2) begin
        core_release <= core_release + 1;
      end
      if (south_release < 4) begin
        south_release <= south_release + 1;
      end
    end
  end

  always @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_release <= 0;
    end else if (link_release < 2) begin
      link_release <= link_release + 1;
    end
  end

  always @(posedge link_clk) begin
    if (checks_on) begin
      if ((!rst_n || !link_rst_n) && (n_smp_ready || n_chn_ready)) begin
        fail($sformatf("north ready high while a reset is low (n_smp_ready %0d, n_chn_ready %0d)", n_smp_ready, n_chn_ready));
      end
      if ((n_smp_valid && n_smp_ready) || (n_chn_valid && n_chn_ready)) begin
        if (core_release < 2 || link_release < 2) begin
          fail("north transfer taken before the core and link have left reset");
        end
      end
    end
  end

  // Protocol checks on the south outputs
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n && s_sym_valid) begin
        fail("s_sym_valid high while rst_n is low");
      end
      if (rst_n && south_release < 4 && s_sym_valid) begin
        fail($sformatf("s_sym_valid high at clk edge %0d after rst_n rose, before the fifth", south_release + 1));
      end
      if (hold_pending && !core_reset_seen && (!s_sym_valid || {s_sym_status, s_sym_data} != hold_word)) begin
        fail($sformatf("south word dropped or changed before it was taken (held %07h, now valid %0d word %07h)",
                       hold_word, s_sym_valid, {s_sym_status, s_sym_data}));
      end
      hold_pending = s_sym_valid && !s_sym_ready && rst_n;
      hold_word = {s_sym_status, s_sym_data};
    end
    core_reset_seen = 1'b0;
  end

  always @(negedge clk) begin
    if (checks_on && !rst_n && s_sym_valid) begin
      fail("s_sym_valid high while rst_n is low");
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (clk_cycles - last_activity > idle_limit) begin
      fail($sformatf("watchdog: no transfer on any link for %0d clk cycles", idle_limit));
    end
    if (clk_cycles > deadline) begin
      fail($sformatf("watchdog: run passed its limit of %0d clk cycles", deadline));
    end
  end

  // Wait for every expected word, then check that nothing more comes
  task automatic finish_run();
    while (!expected_empty()) begin
      @(posedge clk);
    end
    $display("bench: all expected words arrived at clk cycle %0d; draining for %0d cycles", clk_cycles, drain_cycles);
    last_activity = clk_cycles;
    wait_clk(drain_cycles);
    if (smp_q.size() != 0 || chn_q.size() != 0) begin
      fail($sformatf("%0d sample and %0d channel words were never taken", smp_q.size(), chn_q.size()));
    end
  endtask

  task automatic pass();
    $display("bench: %0d south words in %0d units, %0d clk cycles", south_words, units_done, clk_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Reset both domains at the start
  task automatic initial_reset();
    longint core_length;
    longint link_length;
    assert_resets(1'b1, 1'b1, 0);
    core_length = reset_min + longint'(seq_rand(200)) * 1000 * TICKS_PER_PS;
    link_length = reset_min + longint'(seq_rand(200)) * 1000 * TICKS_PER_PS;
    release_resets(core_length, link_length);
    $display("reset: both released at %.3f ns", now_ns());
  endtask

  // Wait for a random point inside one link cycle
  task automatic link_offset();
    #(longint'(seq_rand(2 * link_half / TICKS_PER_PS)) * TICKS_PER_PS);
  endtask

  function automatic int single_frame();
    for (int frame = 0; frame < frame_count; frame++) begin
      if (well_formed(frame)) begin
        return frame;
      end
    end
    return -1;
  endfunction

  // Test: every frame of the case in order
  task automatic test_stream();
    int  tags [MAX_FRAMES];
    int  pn420 = -1;
    int  pn945 = -1;
    initial_reset();
    for (int frame = 0; frame < frame_count; frame++) begin
      tags[frame] = queue_frame(frame, 1'b0);
    end

    // Expect the outputs in the order of exp.mem
    for (int index = 1; index < case_units.size(); index++) begin
      unit_t unit;
      unit = case_units[index];
      unit.tag = tags[unit.tag];
      push_unit(unit);
    end
    $display("bench: %0d frames queued", frame_count);
    finish_run();

    // Measure the frame intervals of the workload behind the first frame, in steady state
    if (case_name == "workload" && !gaps && !stall) begin
      for (int frame = 1; frame + 1 < frame_count; frame++) begin
        logic [47:0] one;
        logic [47:0] two;
        one = config_of(frame);
        two = config_of(frame + 1);
        $display("bench: frames %0d to %0d, %0d clk cycles between sample words %0d (%0d between first words)",
                 frame, frame + 1, mark_cycle[tags[frame + 1]] - mark_cycle[tags[frame]], MARK_WORD,
                 first_cycle[tags[frame + 1]] - first_cycle[tags[frame]]);
        if (pn420 < 0 && one[9:8] == 2'd0 && two[9:8] == 2'd0) begin
          pn420 = int'(mark_cycle[tags[frame + 1]] - mark_cycle[tags[frame]]);
        end
        if (pn945 < 0 && one[9:8] == 2'd2 && two[9:8] == 2'd2) begin
          pn945 = int'(mark_cycle[tags[frame + 1]] - mark_cycle[tags[frame]]);
        end
      end
      if (pn420 < 0 || pn945 < 0) begin
        fail("the workload lacks two consecutive PN420 frames or two consecutive PN945 frames");
      end
      $display("FIGURE frame_cycles %0d", pn420);
      $display("FIGURE frame945_cycles %0d", pn945);
    end
  endtask

  // Cut a frame inside its load with a core reset
  task automatic cut_load(int frame);
    int tag;
    int target;
    tag = queue_frame(frame);
    target = 1 + int'(seq_rand(smp_total[tag] + chn_total[tag] - 1));
    $display("core reset: in the load, after %0d words", target);
    while (smp_taken[tag] + chn_taken[tag] < target) begin
      @(posedge link_clk);
    end
    link_offset();
    assert_resets(1'b1, 1'b0, 64);
    release_resets(reset_min, 0);
  endtask

  // Cut a frame inside its processing with a core reset
  task automatic cut_processing(int frame);
    int tag;
    int target;
    tag = queue_frame(frame);
    while (!tag_loaded(tag)) begin
      @(posedge clk);
    end
    target = 1 + int'(seq_rand(proc_window));
    $display("core reset: in the processing, %0d cycles after the load", target);
    wait_clk(target);
    if (words_out[tag] > 0) begin
      $display("core reset: note, the output had already started");
    end
    link_offset();
    assert_resets(1'b1, 1'b0, 64);
    release_resets(reset_min, 0);
  endtask

  // Cut a queued frame inside its output with a core reset, with a further frame in the link
  task automatic cut_output(int frame, int tag);
    int target;
    void'(queue_frame(frame));
    target = 1 + int'(seq_rand(SYMBOLS - 1));
    $display("core reset: in the output, after %0d symbols", target);
    while (words_out[tag] < target) begin
      @(posedge clk);
    end
    link_offset();
    assert_resets(1'b1, 1'b0, 64);
    release_resets(reset_min, 0);
  endtask

  // Cut a second frame in its load with a link reset while the first is loaded, then queue a fresh one
  task automatic link_cut(int frame, int first, output int fresh);
    int second;
    int target;
    second = queue_frame(frame);

    // Cut the second frame once its configuration word has left the link FIFO, and well before its last word
    target = 32 + int'(seq_rand(smp_total[second] + chn_total[second] - 48));
    $display("link reset: in the load of the second frame, after %0d of its words", target);
    while (smp_taken[second] + chn_taken[second] < target) begin
      @(posedge link_clk);
    end
    link_offset();
    if (!tag_loaded(first)) begin
      fail("bench: the first frame is not loaded at the link reset");
    end
    assert_resets(1'b0, 1'b1, 64);
    fresh = queue_frame(frame);
    release_resets(0, reset_min);
    $display("link reset: released at %.3f ns, fresh frame queued", now_ns());
  endtask

  // Start with random link words, then apply both resets and queue a frame as the first is released
  task automatic random_start(int frame, output int tag);
    longint core_length;
    longint link_length;
    random_links = 1'b1;
    random_south = 1'b1;
    #((100 + longint'(seq_rand(1500))) * 1000 * TICKS_PER_PS);
    $display("both resets: random link words until now");
    assert_resets(1'b1, 1'b1, 0);
    core_length = reset_min + longint'(seq_rand(500)) * 1000 * TICKS_PER_PS;
    link_length = reset_min + longint'(seq_rand(500)) * 1000 * TICKS_PER_PS;
    fork
      release_resets(core_length, link_length);
      begin
        while (!rst_n && !link_rst_n) begin
          #(TICKS_PER_PS);
        end
        random_links = 1'b0;
        random_south = 1'b0;
        tag = queue_frame(frame);
        $display("both resets: released first at %.3f ns (rst_n %0d, link_rst_n %0d), frame queued", now_ns(), rst_n,
                 link_rst_n);
      end
    join
    $display("both resets: both released at %.3f ns", now_ns());
  endtask

  // Apply each reset at its minimum length, with a word offered in the first cycle after it
  task automatic min_resets(int frame);
    int head;

    // Offer a frame head through the core reset
    link_offset();
    assert_resets(1'b1, 1'b0, 0);
    head = queue_partial(frame, (frame_number(frame) + 1) & 255, 64, 64);
    release_resets(reset_min, 0);
    $display("minimum resets: rst_n released at %.3f ns with frame %0d offered", now_ns(), tag_number[head]);

    // Cut the head with a link reset, whose aborted packet shows that its configuration word arrived
    while (smp_taken[head] < 48) begin
      @(posedge link_clk);
    end
    link_offset();
    assert_resets(1'b0, 1'b1, 0);
    void'(queue_frame(frame));
    release_resets(0, reset_min);
    $display("minimum resets: link_rst_n released at %.3f ns with frame %0d offered", now_ns(), frame_number(frame));
  endtask

  // Sweep resets across the phases of a transfer between the clocks, ending with a fresh frame if asked
  task automatic sweep_resets(int frame, bit end_fresh);
    int     tag;
    int     steps;
    int     rounds;
    int     kind;
    int     number;
    bit     last;
    longint offset;
    longint spread;
    longint waited;
    steps = sweep_window_ps / sweep_step_ps;
    rounds = 3 * steps;
    number = frame_number(frame);
    tag = queue_partial(frame, (number + 1) & 255, 200, 200);
    verbose = 1'b0;
    $display("sweep: %0d resets, offsets of 0 to %0d ps in %0d ps steps after a sample transfer", rounds, sweep_window_ps,
             sweep_step_ps);
    for (int round = 0; round < rounds; round++) begin
      kind = round % 3;
      offset = longint'(round / 3) * sweep_step_ps * TICKS_PER_PS;
      last = (round + 1 == rounds);

      // Take the edge of a sample transfer well inside the partial frame as the reference
      while (smp_taken[tag] < 24) begin
        @(posedge link_clk);
      end
      if (smp_taken[tag] + 8 > smp_total[tag]) begin
        fail($sformatf("sweep: the partial frame before reset %0d was taken before its reset point", round));
      end
      @(smp_took);
      #(offset);
      assert_resets(kind != 1, kind != 0, (round % 2 == 1) ? 16 : 0);
      if (!last) begin
        tag = queue_partial(frame, (number + 2 + round) & 255, 200, 200);
      end else if (end_fresh) begin
        tag = queue_frame(frame);
      end

      // Release both resets in either order
      spread = longint'(seq_rand(4000)) * TICKS_PER_PS;
      if (kind == 2 && round % 6 == 2) begin
        release_resets(reset_min, reset_min + spread);
      end else if (kind == 2 && round % 6 == 5) begin
        release_resets(reset_min + spread, reset_min);
      end else begin
        release_resets(reset_min, reset_min);
      end

      // Wait for the reset or aborted packet
      waited = 0;
      while (!expected_empty() && !(last && end_fresh)) begin
        @(posedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("sweep: no packet within 5000 cycles after reset %0d", round));
        end
      end
      if (round % 60 == 59) begin
        $display("sweep: %0d resets done, offset now %.3f ns", round + 1, offset / 10000.0);
      end
    end
    verbose = 1'b1;
    if (end_fresh) begin
      $display("sweep: all resets done; fresh frame queued");
    end else begin
      $display("sweep: all resets done");
    end
  endtask

  task automatic find_frame(output int frame);
    frame = single_frame();
    if (frame < 0) begin
      fail("the case has no well-formed frame");
    end
  endtask

  // Test: core reset inside a frame's load, processing and output
  task automatic test_core_reset();
    int frame;
    int tag;
    find_frame(frame);
    initial_reset();
    if (phase_name == "all" || phase_name == "load") begin
      cut_load(frame);
    end
    if (phase_name == "all" || phase_name == "proc") begin
      cut_processing(frame);
    end
    if (phase_name == "all" || phase_name == "out") begin
      tag = queue_frame(frame);
      cut_output(frame, tag);
    end

    // Send a fresh frame after the last reset
    void'(queue_frame(frame));
    $display("core reset: fresh frame queued");
    finish_run();
  endtask

  // Test: link reset while a frame loads behind a loaded one
  task automatic test_link_reset();
    int frame;
    int first;
    int fresh;
    find_frame(frame);
    initial_reset();
    first = queue_frame(frame);
    link_cut(frame, first, fresh);
    finish_run();
  endtask

  // Test: both resets from a random start, with random link words before and during them
  task automatic test_both_reset();
    int frame;
    int tag;
    find_frame(frame);
    random_start(frame, tag);
    finish_run();
  endtask

  // Test: each reset at its minimum length, with a word offered in the first cycle after it
  task automatic test_min_reset();
    int frame;
    find_frame(frame);
    initial_reset();
    wait_clk(40 + seq_rand(40));
    min_resets(frame);
    finish_run();
  endtask

  // Test: resets swept across the phases of a transfer between the clocks
  task automatic test_sweep();
    int frame;
    find_frame(frame);
    initial_reset();
    sweep_resets(frame, 1'b1);
    finish_run();
  endtask

  // Test: every reset case in one run, ordered so that a frame which runs to the end serves several
  // cases. The link reset's fresh frame is the one cut in its output.
  task automatic test_resets();
    int frame;
    int first;
    int fresh;
    find_frame(frame);
    random_start(frame, first);
    link_cut(frame, first, fresh);
    cut_output(frame, fresh);
    cut_load(frame);
    cut_processing(frame);
    sweep_resets(frame, 1'b0);
    wait_clk(40 + seq_rand(40));
    min_resets(frame);
    finish_run();
  endtask

  // Main sequence
  initial begin
    read_settings();
    load_case();
    fork
      run_clk();
      run_link_clk();
    join_none
    case (test_name)
      "stream": test_stream();
      "core_reset": test_core_reset();
      "link_reset": test_link_reset();
      "both_reset": test_both_reset();
      "min_reset": test_min_reset();
      "sweep": test_sweep();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
