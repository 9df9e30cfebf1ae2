// Tail remover miter, input-store bank 0 read data

module miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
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
  input  logic [3:0][63:0] is_rdata,
  input  logic [63:0]      free_rdata,
  input  logic [3:0][63:0] cs_rdata
);

  typedef struct packed {
    logic             done;
    logic [31:0]      energy;
    logic [3:0]       is_en;
    logic [3:0]       is_we;
    logic [3:0][9:0]  is_addr;
    logic [3:0][63:0] is_wdata;
    logic [3:0]       cs_en;
    logic [3:0]       cs_we;
    logic [3:0][9:0]  cs_addr;
    logic [3:0][63:0] cs_wdata;
  } ports_t;

  ports_t gold_out;
  ports_t gate_out;

  // Operation state of each side, for the induction
  typedef struct packed {
    logic        busy;
    logic        running;
    logic        flushing;
    logic        head;
    logic        first;
    logic        header;
    logic        regen;
    logic        event_now;
    logic [15:1] events;
    logic [3:0]  from_w;
  } track_t;

  track_t gold_track;
  track_t gate_track;

  // Give the second copy free bank 0 data wherever it did not read the bank
  logic             asked;
  logic [3:0][63:0] gate_rdata;

  read_history u_history (
    .clk(clk),
    .read(gate_out.is_en[0] && !gate_out.is_we[0]),
    .asked(asked)
  );

  always_comb begin
    gate_rdata = is_rdata;
    if (!asked) begin
      gate_rdata[0] = free_rdata;
    end
  end

  // Connect both sides alike
`define SIDE(name, out, read_data, track) \
  name u_``name ( \
    .clk(clk), \
    .rst_n(rst_n), \
    .scan_en(scan_en), \
    .tail_start(tail_start), \
    .tail_op(tail_op), \
    .tail_head(tail_head), \
    .tail_done(out.done), \
    .tail_energy(out.energy), \
    .pn_mode(pn_mode), \
    .pn_tail(pn_tail), \
    .pn_next(pn_next), \
    .qam(qam), \
    .prepare_qam(prepare_qam), \
    .taps(taps), \
    .dec_valid(dec_valid), \
    .dec_i(dec_i), \
    .dec_q(dec_q), \
    .is_en(out.is_en), \
    .is_we(out.is_we), \
    .is_addr(out.is_addr), \
    .is_wdata(out.is_wdata), \
    .is_rdata(read_data), \
    .cs_en(out.cs_en), \
    .cs_we(out.cs_we), \
    .cs_addr(out.cs_addr), \
    .cs_wdata(out.cs_wdata), \
    .cs_rdata(cs_rdata), \
    .busy(track.busy), \
    .running(track.running), \
    .flushing(track.flushing), \
    .head(track.head), \
    .sweep_first(track.first), \
    .sweep_header(track.header), \
    .sweep_regen(track.regen), \
    .event_now(track.event_now), \
    .events(track.events), \
    .is_from_w(track.from_w) \
  );

  `SIDE(gold, gold_out, is_rdata, gold_track)
  `SIDE(gate, gate_out, gate_rdata, gate_track)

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

  // Start only while idle. The sequencer check tail_rules proves this of
  // the sequencer and the tail remover together.
  always_comb begin
    assume (!(tail_start && gold_track.busy));
  end

  // Merge the input word while an echo or a head row takes it, and the
  // corrected head while it is written. Regeneration without the head loads
  // the input word without reading it, but writes no head row.
  logic word_used;
  logic head_used;

  assign word_used = (!gold_track.regen && (gold_track.events[7] || gold_track.events[8]))
                   || (gold_track.regen && gold_track.head && (gold_track.events[9] || gold_track.events[10]));
  assign head_used = (gold_out.is_we & gold_track.from_w) != '0;

  // Hold one sweep at a time, and every drain in flight to a running or
  // flushing operation, for the induction
  always_comb begin
    if (started) begin
      assert (!(gold_track.running && gold_track.flushing));
      assert (!(gold_track.running || gold_track.flushing) || gold_track.busy);
      assert (!(gold_track.event_now || gold_track.events != '0) || gold_track.running || gold_track.flushing);
      assert (!(gold_track.event_now && gold_track.flushing));
      assert (!(gold_track.first && gold_track.header));
      assert (!(gold_track.regen && (gold_track.first || gold_track.header)));
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_out == gate_out);
  end

endmodule
