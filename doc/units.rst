Medano-FDE units
================

This document describes the units of the RTL and the signals between them.
Module names start with ``fde_``, and each module is in ``rtl/NAME.sv``.
Constants shared by several units are in ``rtl/fde_pkg.sv``.

Hierarchy
---------

=================== ================== ==================================================
Instance            Module             Function
=================== ================== ==================================================
u_rst_core          fde_reset_sync     core reset, clk
u_rst_link          fde_reset_sync     link reset, link_clk
u_rst_ready         fde_reset_sync     north ready reset, link_clk, from either reset
u_smp_rx            fde_link_rx        sample link capture and FIFO
u_chn_rx            fde_link_rx        channel link capture and FIFO
u_loader            fde_loader         frame checks, store writes, configuration
u_seq               fde_sequencer      pass control, store release, status requests
u_tail              fde_tail           PN generator and both tail removers
u_slicer            fde_slicer         decisions for the tail
u_weight            fde_weight         MMSE weights and bias
u_xform             fde_xform          issue loop, lanes, twiddles
u_output            fde_output         soft symbols and status packets
u_is_steer          fde_steer_1p       input-store requests onto the banks
u_cs_steer          fde_steer_1p       channel-store requests onto the banks
u_wa_steer          fde_steer_2p       work set A requests onto the banks
u_is0 .. u_is3      fde_sram_1p        input-store banks
u_cs0 .. u_cs3      fde_sram_1p        channel-store banks
u_wa0 .. u_wb3      fde_sram_2p        work-set banks
=================== ================== ==================================================

Clock gates (``fde_clock_gate``) sit inside the units that they serve: one per
lane, one per tail remover, two more in the tail unit (its shared datapath and
the decision register), and one each in the weight unit, the slicer and the
output formatter. Each gate takes ``clk``, an enable from its unit's own
control and ``scan_en``. Synchronizers are ``fde_sync`` (two flops).

Every core unit has ``clk`` and ``rst_n`` (the synchronized core reset,
asynchronous assertion). Control handshakes are a one-cycle ``*_start`` pulse
from the sequencer and a one-cycle ``*_done`` pulse back.

Store requests
--------------

Each unit that uses a store drives its own registered request bus, with every
field zero when it does not request. The steering modules OR the buses of all
users together, so the sequencer must never let two units request the same
store in one cycle. An assertion in the steering checks this.

Single-port stores (input store, channel store), per unit:

======== ================= ==========================================
Signal   Type              Meaning
======== ================= ==========================================
en       logic [3:0]       bank access
we       logic [3:0]       write, with en
addr     logic [3:0][9:0]  row per bank
wdata    logic [3:0][63:0] write data per bank
======== ================= ==========================================

Work sets, per unit: ``ren [3:0]``, ``raddr [3:0][9:0]`` on port A, and
``wen [3:0]``, ``waddr [3:0][9:0]``, ``wdata [3:0][31:0]`` on port B.

Timing: a request that is in a unit's register in cycle ``t`` is taken by the
SRAM at the end of cycle ``t``. The read data come from the wrapper's register
as ``rdata [3:0][63:0]`` (or ``[31:0]``) in cycle ``t + 2``, and a unit that
registers them has them in cycle ``t + 3``. The read data are broadcast to
every unit.

Link receivers
--------------

``fde_link_rx #(WIDTH)`` registers valid and data (data and type concatenated)
at the pins on ``link_clk`` and writes them into an 8-word asynchronous FIFO
with Gray-coded pointers. Its ready output is a register, high when the FIFO
has room for the word in the capture register and one more, the core is out of
reset and not flushing, and ``ready_rst_n`` is high.

Core side: ``rd_valid``, ``rd_data [WIDTH-1:0]``, ``rd_pop`` (first-word
fall-through), and ``link_down``, high while the link reset, synchronized to
``clk``, is asserted. While ``link_down`` is high the read side is empty.

Loader
------

``fde_loader`` pops both FIFOs and writes the input store (samples at row
``n >> 2`` of bank ``n mod 4``) and the channel store (taps at row
``945 + (l >> 2)``, spectrum bin ``K`` at point ``rho(K)``). It checks every
frame as :doc:`interface` says.

To the sequencer:

============== ========================================================
Signal         Meaning
============== ========================================================
smp_loaded     pulse, all samples of the frame are in the input store
chn_loaded     pulse, the whole channel burst is stored
cfg_*          the pending configuration (frame, pn_mode, passes, qam,
               exit_exp, pn_tail, pn_next), valid from smp_loaded
taps           tap count ``L``, valid from chn_loaded
noise0, noise1 noise variances, valid from chn_loaded
abort          pulse, the frame being loaded is aborted
abort_frame    its frame number (0 if unknown)
============== ========================================================

From the sequencer: ``is_free`` (level: the loader may open a new frame's
samples) and ``cs_free`` (level: the loader may open a new burst). The loader
also aborts a frame whose load is incomplete when either FIFO shows
``link_down``.

Sequencer
---------

``fde_sequencer`` runs the steps of a frame and grants the stores. Its
handshakes:

================= ============================================================
Unit              Start, arguments, done
================= ============================================================
tail              ``tail_start``, ``tail_op`` (0 prepare, 1 regenerate),
                  ``tail_head`` (write corrected head rows), ``tail_done``,
                  ``tail_energy [31:0]`` valid with done of a regenerate
weight            ``weight_start``, ``weight_near`` (level: at most
                  ``(5 * STAGE - 64) / 2`` bins left), ``weight_done``,
                  ``weight_ib [15:0]``
xform             ``xform_start``, ``xform_kind`` (0 F0, 1 F1, 2 IV),
                  ``xform_done`` (last write taken)
slicer            ``slicer_start``, ``slicer_done``
output            ``output_start`` with the frame's status fields and energies,
                  ``output_done`` (after its status packet), and
                  ``status_req`` with ``status_*`` for an aborted frame
================= ============================================================

It keeps the pending and active configuration, ``ib`` of the active frame,
and the energies. The next-pass term is ``next_pass = (pass < passes)``.
Revision B adds the early-exit condition to that term only.

Tail remover
------------

``fde_tail`` contains the PN generator, the tap reader, the decision shift
register and two ``fde_tail_remover`` instances with eight shift-add
accumulators each. A prepare reads the taps and the head and trailing
samples, writes ``hr`` over the head rows, ``e1`` into the echo rows and the
corrected head rows. A regenerate reads the taps and the echo rows, forms
``er`` from the decisions, sums the energy, writes ``er`` into the echo rows
and, with ``tail_head``, the corrected head rows.

The accumulators sum the taps times the symbol levels, ``p (1 + j)`` for PN
symbols and ``lI + j lQ`` for decisions. One Booth multiplier an antenna then
scales each sum by a 9-bit amplitude and rounds by 9: the header amplitude
word ``A`` in a prepare, from ``prepare_qam`` (the loaded frame's
constellation, since the active one is taken only at the first pass), and
``32 g`` in a regenerate, from the active constellation.

Slicer
------

``fde_slicer`` reads points 3,653 to 3,779 of work set A after an inverse
transform, forms ``y`` with the active ``ib`` and pushes each decision
into the tail's decision register: ``dec_valid``, ``dec_i``, ``dec_q``. Each
level ``l`` travels as the 3-bit two's-complement code ``(l - 1) / 2``, so
-5 to 5 are 101, 110, 111, 000, 001 and 010. The tail applies ``g``.

Weight unit
-----------

``fde_weight`` computes ``iv_a``, then reads every spectrum row of the channel
store and writes the weights in place, two cycles a bin, and forms ``ib`` at
the end. Its divisions are sequential or pipelined as the timing needs.

Transform engine
----------------

``fde_xform #(LANES)`` holds the issue loop (``fde_issue``), the lanes
(``fde_lane``), one twiddle table per lane (``fde_twiddle``) and the request
registers for the input store (forward stage 0), the channel store (forward
stage 5) and both work sets. ``fde_issue`` keeps the digit counters, the point
index ``n`` of each lane, the twiddle exponent, the 12-deep in-flight table per
bank and the 12-cycle delay of each issued row to its write.

Output formatter
----------------

``fde_output`` reads work set A in point order, forms ``y`` with its own copy
of ``ib``, and drives the south link through a register and a skid register.
It queues status packets: the done packet after the frame's last symbol, and
aborted or reset packets after the packet being sent. After reset it queues
one reset packet.

Macro wrappers
--------------

``fde_sram_1p`` and ``fde_sram_2p`` instantiate
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and ``RM_IHPSG13_2P_1024x32_c2_bm_bist``.
They tie the BIST inputs low, the bit masks high, ``A_DLY`` and ``B_DLY`` to 1,
hold ``MEN`` low while ``scan_en`` is high and register the read data.

Lane interface
--------------

Cycle ``t`` below is the cycle in which a lane's read request is presented to
the SRAM. ``fde_lane`` has these ports besides ``clk``, ``rst_n``,
``scan_en`` and its clock-gate enable ``active``:

=========== =========== ======= ===========================================================
Signal      Width       Cycle   Meaning
=========== =========== ======= ===========================================================
in_valid    1           t + 2   a point arrives; the lane registers it
in_data     32          t + 2   Q in 31:16, I in 15:0, already summed or sign-extended
in_first    1           t + 2   the point has ``j = 0``
in_radix    3           t + 2   3, 4, 5 or 7
in_inverse  1           t + 2   inverse constants
coef_mode   1           t + 11  0: output is ``b_k``; 1: output is ``b_k`` times ``coef``
coef_shift  1           t + 11  0: round by 11 (twiddle); 1: round by 10 (weight)
coef_i      16          t + 11  coefficient I, from an xform register
coef_q      16          t + 11  coefficient Q, from an xform register
out_valid   1           t + 12  lane register, output ``k`` of the point read in cycle ``t``
out_data    32          t + 12  lane register, Q in 31:16, I in 15:0
=========== =========== ======= ===========================================================

The transform engine drives each bank's port B from the lane registers through
a lane-to-bank multiplexer, with the row from its in-flight table, so the SRAM
takes output ``k`` in cycle ``t0 + k + 12``.
