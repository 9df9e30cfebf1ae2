Clocks, resets and test
=======================

Clocks
------

======== ========= ========= ================ ==========================================
Clock    Period    Mode      Uncertainty      Drives
======== ========= ========= ================ ==========================================
clk      10.0 ns   func      0.30 setup, 0.05 all core logic and the 16 SRAM macros
link_clk 16.534 ns func      0.50 both        the two link receivers' capture registers
                                              and FIFO write sides
clk      40.0 ns   shift     0.30 / 0.05      scan chains 0 to 6
link_clk 40.0 ns   shift     0.50 / 0.50      scan chain 7
======== ========= ========= ================ ==========================================

The two clocks are asynchronous. Only Gray-coded FIFO pointers and the reset
and flush indications cross between them, each through a two-flop
synchronizer (``fde_sync``). The FIFO words themselves are read only after the
synchronized write pointer shows them, so they are stable when read. Each
crossing is bounded by ``set_max_delay`` of one clk period (10 ns) with the
clock latencies ignored, and its hold check is removed, because a
synchronizer's first stage has no timing relation to the launching clock.

Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at both
the slow and the fast corner (1.32 V, -40 C) for hold, with 5% derates on
cells and nets, early and late.

Port budgets
------------

========================== ========== ============== ==============================
Ports                      Clock      Outside        Inside
========================== ========== ============== ==============================
n_smp_*, n_chn_* in        link_clk   6.6 ns         9.9 ns to the capture register
n_smp_ready, n_chn_ready   link_clk   6.6 ns         9.9 ns from the ready register
s_sym_* out                clk        4.0 ns         6.0 ns from the output registers
s_sym_ready in             clk        4.0 ns         6.0 ns to the skid register
scan_in, scan_out          own chain  25% of period  75% of the period
========================== ========== ============== ==============================

Budgets count from the mean clock arrival at the registers, so the inside
share includes the clock tree's insertion delay. Every north input goes
straight into a capture register, every north and south output comes straight
from a register, and ``s_sym_ready`` goes straight into the formatter's skid
register.

Clock tree
----------

The tree is built by the flow with leaves of at most six sinks, so every leaf
keeps two of the kit's eight fanout slots for registers that a later revision
adds. The banks' clock pins are taken off the tree while it is built and then
joined to an inner net of their own branch, which clocks each bank ahead of
its wrapper registers. The tree builder also hangs some registers straight
on an inner net of the tree, beside the buffers that the net drives: 354 in
run 11, 48 of them over 200 um from the driver, which gave the clock slew
misses of run 10's sign-off. After the tree is built, each such register
over 60 um from its driver moves to the nearest leaf of the same branch
within 200 um that has fewer than six sinks, or, with none there, gets a
leaf buffer of its own beside it (``flow/cts_leaves.tcl``). Where a
clock's registers sit close together, as the link domain's do in its fence,
the builder can also leave out the middle levels of its H-tree and hang 16
branch buffers on one net, over the kit's fanout limit of 8 (link_clk in
trial r12b); each such net's sinks are split into groups of at most eight,
each behind a buffer of its own, so that every sink gains the same stage.
The clock nets are routed on Metal4 and Metal5, whose
resistance is a quarter of the lower layers', and the tree is built with its
wires estimated on those layers. The project holds the tree to these targets, measured
at the slow corner with propagated clocks from the late arrival at every
register's clock pin:

============================== ============ ==================================
Measure                        Target       Check
============================== ============ ==================================
Arrival spread, per clock      0.5 ns       ``make check-clock-tree``
Mean insertion delay           3.0 ns       ``make check-clock-tree``
Sinks on a sequencer leaf      6 at most    ``make check-leaves``
============================== ============ ==================================

The spread bounds the hold repair to about one delay cell a path at the fast
corner. The insertion bound keeps the 5% derate on the tree under 0.15 ns of
the setup margin. The banks' clock pins are reported apart from the registers
and are not counted in either figure.

Resets
------

``rst_n`` resets the core and ``link_rst_n`` the link side. Each is asserted
asynchronously in its own domain and released two edges after it rises, by
``fde_reset_sync``. The north ready registers have a third synchronizer whose
input is ``rst_n`` and ``link_rst_n`` together, so either reset drops the
readies at once. The other domain's reset reaches each side through a
synchronizer as a synchronous clear.

Test
----

Full scan has eight chains. Chains 0 to 6 hold the clk flops in equal parts
and chain 7 the link_clk flops. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. The clock gates are ``sg13g2_slgcp_1`` cells with
``scan_en`` on their test enable: one per lane, one per tail remover, one for
the tail unit's shared datapath and one for its decision register, and one
each in the weight unit, the slicer and the output formatter. In ``test_mode`` the
reset synchronizers pass the reset ports straight through, so scan controls
every asynchronous reset. While ``scan_en`` is high the SRAMs are deselected.

In the ``shift`` mode both clocks run at 40 ns with ``scan_en`` and
``test_mode`` held at 1. In ``func`` both are held at 0.
