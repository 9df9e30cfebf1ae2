Run 03: placement with the first timing fixes
=============================================

The flow of commit 0b9e4d8 (RTL of eb8c90b, ``LANES = 3``) was taken through
synthesis, floorplan and placement with ``make place`` on four threads. It
took 62 minutes, against about 100 for run 02. The netlist has 135,936 logic
cells, 2,268 more than in run 01, for the register copies below.

.. image:: r03_place.png

Changes since run 02
--------------------

In the RTL, the lanes decode their accumulator selects in the input stage,
in copies of at most 16 loads, and Booth-recode the coefficient a cycle
before the multiply. The weight unit registers its step parity, capture bank
and divider decodes a cycle early in copies, the link FIFOs select the read
word from a one-hot read address, and the output formatter picks its next
word before ``s_sym_ready`` arrives. Latencies and outputs are unchanged.

In the flow, each bank's 32 or 64 read registers are locked against its pin
edge during global placement, so that the placer draws their cones toward
the bank, and released for legalization. Before design repair, every net of
more than 16 loads gets a buffer tree by location (8,645 buffers on 1,372
nets in 10 s). Design repair had spent most of run 02's 74 minutes extracting
the scan enable's 10,962 loads and the core reset's 1,046 again after each
buffer. One ``repair_timing`` pass on the worst path follows legal
placement.

Figures
-------

====================== =========== =========== =========== ==============
Stage                  WNS (ns)    TNS (ns)    Area (um2)  Time (min)
====================== =========== =========== =========== ==============
Global placement       -149.06     -176,325    6,171,370   6
Design repair          -5.84       -1,995      6,428,250   27
Detailed placement     -5.72       -1,869      6,428,250
Timing repair          -2.75       -662                    21 with the row above
====================== =========== =========== =========== ==============

Slow corner, ideal clocks, 0.3 ns setup uncertainty and 5% derates,
placement parasitics. Run 02 ended at -7.26 ns and -5,998 ns on the same die
before any timing repair. Of 1,020 failing endpoints, the wrapper read
registers are no longer among them (worst was -2.41 ns in run 02).

============================ ========= ================
Registers                    WNS (ns)  Failing endpoints
============================ ========= ================
Lane Booth digits, lane 1    -2.75     273
Coefficients ``coef_i/q``    -2.42     about 90
Tail removers                -2.09     33
Lanes 2 and 0                -1.96     171 and 296
Channel link receiver        -1.65     37
Weight unit                  -1.51     36
Bank addresses               -1.34     about 60
Loader                       -1.28     2
Output formatter             -0.81     3
Issue loop                   -0.73     48
============================ ========= ================

``make check-floorplan`` and ``make check-gplace`` pass on this run, with
starting utilization at 52.28%, and ``signoff run --early`` on its global
placement passes (lock, sdc, constrained, exceptions).

What follows
------------

Placed timing is still 2.25 ns short of the -0.5 ns target. The lanes' Booth
digit registers take their word through the slot select before the recode,
the coefficient registers wait for the twiddle lookup (about 5.5 ns before
placement), and the tail removers form the channel-store address from a
10-bit add and two compares in one cycle. Each of these is next, in the RTL.
A density of 0.45 was tried on the run 02 netlist and was 1.5 ns worse after
design repair than 0.60, so the density stays.
