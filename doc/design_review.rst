Design review
=============

The plan was reviewed against the requirements for faults in normal
operation, at limits and mode changes, and against its budgets. Each row gives
the failing case, its severity, the fix now in the specification and the test
or run that covers it. Rows R1 to R12 come from the first review of the plan,
rows C1 to C6 from a second one, and rows S1 to S5 from simulation of both
revisions at ``LANES = 3`` and of revision B at ``LANES = 4`` against frames
built to the DTMB standard and against lost frames and bursts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The plan's cell budgets were far below trial syntheses of one complex
       multiplier and one weight datapath, about 53,000 cells at four lanes.
     - Serious
     - Three-multiply products, 12-bit twiddles, shared weight multipliers,
       and ``LANES`` set from the first full synthesis.
     - Cell count by unit at the first synthesis, in runs/.
   * - R2
     - The output stream was missing from the cycle budget, so two PN945
       passes at three lanes overran their frame.
     - Serious
     - Output and the next load overlap the last inverse. Throughput is the
       interval between consecutive frames, with a PN945 figure of its own.
     - ``frame_cycles`` and ``frame945_cycles`` from the workload run, held
       by the locked goals.
   * - R3
     - The head correction had no read slot in the input store during the
       forward first stage, and the echo buffers did not fit.
     - Serious
     - Corrected head rows are written into spare rows of the same bank
       before each pass, and the first stage reads them in place of the raw
       rows.
     - Every bench run compares all outputs with the model. ``make trace``.
   * - R4
     - Radix-dependent write latency put writes of two stages on one port at
       stage boundaries.
     - Serious
     - Every write lands exactly 12 cycles after its read. The in-flight
       table is 12 deep per bank.
     - The bank and latency assertions in every bench run, and ``make trace``.
   * - R5
     - A reset of one domain acted asynchronously in the other, inside the
       neighbour's timing window.
     - Serious
     - Each domain is reset asynchronously only by its own reset. The other
       reset arrives through a synchronizer as a synchronous clear.
     - Bench runs with each reset alone in mid-traffic and at each phase of a
       link transfer, and the crossings check.
   * - R6
     - The channel link could not resynchronize after a reset or a truncated
       burst.
     - Serious
     - ``n_chn_type`` marks each channel word, and the frame number pairs a
       burst with its samples.
     - The malformed-frame run and the reset runs.
   * - R7
     - The next frame's configuration and channel overwrote the frame in
       progress.
     - Serious
     - Pending and active configuration sets. The channel store opens only
       after its last use.
     - The workload run, with different settings in consecutive frames.
   * - R8
     - An aborted frame's status was sent in the middle of another frame, and
       a core reset left the south unable to see a truncated frame.
     - Moderate
     - Aborted status waits behind the frame being sent. The first word after
       ``rst_n`` is a reset status packet.
     - The reset runs check the south word sequence.
   * - R9
     - The MMSE output is biased by ``beta``, which cost 16-QAM and 32-QAM
       slicer margin.
     - Moderate
     - The weight unit sums ``beta``. Soft symbols and decisions are divided
       by it.
     - ``model/check_ser.py``, decision error rate at stated SNRs.
   * - R10
     - The turned channel-store macros had no supply, because their Metal4
       pins run parallel to Metal5.
     - Moderate
     - TopMetal1 straps join their pins through the via stack.
     - The flow's supply check in CI, and the sign-off grid check, which
       passes on run 10's routed layout (7 of 7 items). The macro check of
       that run is in runs/r10_signoff.rst.
   * - R11
     - Link clock hold needed about 1,800 unbudgeted delay cells.
     - Moderate
     - Budgeted in the link receivers and stated for chain 7.
     - Hold slack in both modes at the fast corner. Run 10's sign-off
       timing of the routed layout misses: -0.18 ns at the fast corner in
       both modes (22 endpoints), and -0.12 ns on the link clock in func
       mode, since the tree's hold repair uses placement parasitics.
       Run 11 repairs hold again on the global routes, before detailed
       routing: its sign-off timing at the fast corner misses by 0.014 ns in
       both modes on 3 endpoints, two of them on the link receivers
       (runs/r11_route.rst), so the finding stays open by that margin.
       Run 12's complete sign-off gives the same three misses
       (runs/r12_route.rst); commit fc85337 puts the link reset
       synchronizers, whose far tree branch widened the link clock's skew,
       in the link fence. Run 13, the whole run of that commit, meets hold
       on link_clk in both modes at every corner; its one hold miss
       (-0.012 ns at the fast corner) is a core-clock scan data input in
       the weight unit (runs/r13_route.rst), so the finding is closed for
       the link clock.
   * - R12
     - Revision B's new flops could find no free clock leaf.
     - Moderate
     - The leaves that serve the sequencer keep two free fanout slots each.
     - ``make check-leaves`` on the clock-tree database, then the revision B
       ECO run and its frozen clock-tree check. Run 10's final database
       passes it (161 sequencer registers on 44 leaves of at most 6 sinks),
       as do run 13's (49 leaves) and run 05's, where run 04 left 2 leaves
       with 7. The revision B run
       has not been made.
   * - C1
     - With early exit, a pass that ends the frame comes after the release
       points of the last pass, so the stores were never freed.
     - Serious
     - A pass that ends with no next pass for any reason releases both stores
       when it ends. The early release applies only when the pass number
       equals the count.
     - Sequencer unit test of the release rule. The revision B run is not
       built yet.
   * - C2
     - The channel store's spare rows could not hold 128 taps and two echo
       buffers.
     - Serious
     - The header echo is subtracted once into the input store's head rows,
       so the channel store holds only the taps and one echo buffer.
     - The workload run has a frame with 128 taps.
   * - C3
     - A later frame's configuration could replace a pending one.
     - Serious
     - A configuration word waits in the link FIFO until the previous frame
       has released the input store.
     - The workload run, with back-to-back frames of different settings.
   * - C4
     - A stalled output could be scaled with the next frame's bias factor.
     - Moderate
     - The output formatter latches ``ib`` when the frame's output starts.
     - The modes run holds the south for 16,000 cycles inside a frame's
       output. Without the latch it fails at word 509.
   * - C5
     - The next frame's taps could overwrite those needed for the last pass's
       tail energy.
     - Moderate
     - The channel load waits until the last tail energy is measured. The
       wait is in the cycle budget.
     - The workload run compares every status packet's energies.
   * - C6
     - The north ports accepted words while the core was in reset.
     - Serious
     - Both north readies are cleared at once by either reset and rise only
       after the core has left reset.
     - The bench's port checks in every reset run.
   * - S1
     - The PN generators' taps (0, 2, 3, 4; 0, 3; 0, 4) gave other
       sequences than the standard's headers, so no ``pn_tail`` or
       ``pn_next`` could match a real header. In the bench's headers case
       the echo left in the body gives 51, 307 and 257 wrong decisions in
       its three frames at 35 dB (the model with the previous taps and
       amplitude; the previous RTL gave the first figure in simulation).
     - Serious
     - The standard's taps (0, 2, 3, 7; 0, 7; 0, 1, 2, 7), in both step
       directions, in the specification, the model and the RTL.
     - ``make model-check`` holds the generators to the standard's header
       bytes. The bench's headers case sends the standard's headers and
       holds every soft symbol to the level sent; the previous RTL gave
       51 wrong decisions in its PN595 frame.
   * - S2
     - The header echo took the PN symbol at amplitude 8 in every mode,
       while the standard sends the PN420 and PN945 headers at twice the
       body's average power and PN595 at the body's. With the standard's
       taps but amplitude 8, the headers case's PN420 32-QAM and PN945
       16-QAM frames decide 143 and 52 symbols wrongly (model figures).
     - Serious
     - The header amplitude word ``A`` of each PN mode and constellation,
       in the header echo and the first-pass body echo.
     - The headers case's PN420 32-QAM and PN945 16-QAM frames; a frame
       whose only fault was the amplitude decided 153 symbols wrongly on
       the previous RTL.
   * - S3
     - A stale burst after a completed frame aborted the next good frame,
       since the stale rule held only after an abort or a reset, and a
       dropped stale descriptor left its burst's words to abort the frame.
     - Serious
     - The rule holds for every open frame until its descriptor matches,
       and a stale descriptor sends the channel side to its search, which
       drops the burst.
     - The bench's pairing case, with stale bursts 1 and 2 frames back
       across the frame number wrap.
   * - S4
     - One lost burst aborted every later frame, each open frame meeting
       the next frame's descriptor and dropping it with its burst.
     - Serious
     - A descriptor numbered 1 to 128 frames after the open frame aborts it
       and stays in the link for the next configuration word.
     - The pairing case: the frame whose burst is lost is aborted and the
       two after it complete.
   * - S5
     - The hand-off SDCs were read before the tree, so no port delay had a
       ``-reference_pin`` and every budget counted from the clock pin,
       2.741 ns (clk) and 1.887 ns (link_clk) before the budget reference
       at the slow corner.
     - Moderate
     - The view script reads the SDC after the extraction with the tree
       built, as sign-off does.
     - ``make views`` fails on a port delay without a reference pin, and
       ``make view-sdc-test`` shows that check failing on a three-buffer
       tree read before its tree and passing after.
