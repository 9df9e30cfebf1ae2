Medano-FDE interface
====================

This document gives what you see at the ports of ``medano``: the signals, the
link protocol, every packet and word format, and what each reset does. It is
complete enough to build a testbench from. The processing behind the ports is
in :doc:`specification`.

Ports
-----

============== ===== ===== ========== ==================================================
Port           Dir   Width Clock      Meaning
============== ===== ===== ========== ==================================================
clk            in    1                core clock, 100 MHz
link_clk       in    1                north link clock, 60.48 MHz, asynchronous to clk
rst_n          in    1     async      core reset, active low
link_rst_n     in    1     async      link reset, active low
test_mode      in    1                test mode, 0 in function
scan_en        in    1                scan shift enable, 0 in function
scan_in        in    8     both       scan chain inputs, chain 7 on link_clk
scan_out       out   8     both       scan chain outputs, chain 7 on link_clk
n_smp_valid    in    1     link_clk   sample link valid
n_smp_ready    out   1     link_clk   sample link ready
n_smp_data     in    48    link_clk   sample or configuration word
n_smp_type     in    4     link_clk   word type
n_chn_valid    in    1     link_clk   channel link valid
n_chn_ready    out   1     link_clk   channel link ready
n_chn_data     in    48    link_clk   channel word
n_chn_type     in    2     link_clk   word type
s_sym_valid    out   1     clk        south link valid
s_sym_ready    in    1     clk        south link ready
s_sym_data     out   24    clk        soft symbol or status word
s_sym_status   out   1     clk        high on status words
============== ===== ===== ========== ==================================================

The scan ports carry the chains that the flow inserts. In the RTL
``scan_out`` is driven low.

Links
-----

A word moves on a link in each cycle of its clock in which valid and ready are
both high. A sender that raises valid holds it and its word until the word is
taken. A ready never depends on the valid of its own link in the same cycle.
The ready outputs come straight from registers. The south outputs come
straight from registers, and ``s_sym_ready`` goes straight into a register.

Sample link
-----------

========== ========================================================
n_smp_type Word
========== ========================================================
1          configuration word, opens a frame
2          body sample, 3,780 of them
3          trailing sample, 128 of them
4          end of frame, data ignored
other      malformed
========== ========================================================

A sample word holds antenna 0 I in bits 11:0, antenna 0 Q in 23:12,
antenna 1 I in 35:24 and antenna 1 Q in 47:36.

Configuration word:

====== ========= ========================================================
Bits   Field     Meaning
====== ========= ========================================================
7:0    frame     frame number, matched against the channel descriptor
9:8    pn_mode   0 PN420, 1 PN595, 2 PN945, 3 malformed
12:10  passes    pass count 1 to 4, other values malformed
14:13  qam       0 4-QAM, 1 16-QAM, 2 32-QAM, 3 malformed
19:15  exit_exp  early-exit threshold exponent: ignored in revision A; in
                 revision B a frame ends after a pass whose tail-change
                 energy is below ``2**exit_exp`` (specification, Revision B)
29:20  pn_tail   generator state for the header's last 127 symbols
39:30  pn_next   generator state for the next header's first 127 symbols
47:40  reserved  ignored
====== ========= ========================================================

A well-formed frame on the sample link is exactly one configuration word,
3,780 body samples, 128 trailing samples and one end-of-frame word.

Channel link
------------

========== ========================================================
n_chn_type Word
========== ========================================================
0          descriptor, opens a channel burst
1          tap, both antennas, 12-bit parts as in a sample word
2          spectrum bin, both antennas, 12-bit parts, bins in order 0 to 3,779
3          noise variances, closes the burst
========== ========================================================

Descriptor: frame number in bits 7:0 and tap count ``L`` (1 to 128) in bits
15:8. Other bits are ignored. Noise word: ``v_0`` in bits 23:0 and ``v_1`` in
bits 47:24, unsigned and nonzero.

A well-formed burst is one descriptor, ``L`` taps (tap 0 first), 3,780
spectrum bins and one noise word.

Frame pairing and errors
~~~~~~~~~~~~~~~~~~~~~~~~

The loader pairs a frame's samples with the next channel burst. A frame is
aborted, and a status packet with code 1 is sent for it, when any of these
occur:

- a configuration field is malformed;
- a sample word of an unexpected type arrives, or the counts are wrong;
- a descriptor numbered 1 to 128 frames after the open frame arrives, or the
  matching descriptor's ``L`` is 0 or above 128;
- a channel word of an unexpected type arrives, or the counts are wrong;
- a noise variance is zero.

Between frames, after an abort and after either reset, the loader drops
sample words until a configuration word, so the later words of a frame whose
configuration word was lost raise no abort. After an abort and after either
reset it also drops channel words until a descriptor. A sample word after a
frame's end-of-frame word, and a channel word after its noise word, is dropped
with no abort until the next frame opens. A descriptor that arrives while no
frame is open waits in the link, with ``n_chn_ready`` low, until a
configuration word opens a frame. Frame numbers count modulo 256. For every
open frame, until a descriptor matches it:

- a descriptor numbered 1 to 127 frames before the open frame belongs to a
  burst whose samples were lost. It is dropped with its burst whatever its tap
  count, the burst's tap, bin and noise words up to the next descriptor, and
  it raises no abort. This holds after a completed frame as after an abort or
  a reset;
- a descriptor numbered 1 to 128 frames after the open frame means that the
  open frame's burst was lost. It aborts the open frame and stays in the
  link, to be compared with the next configuration word, as a configuration
  word in the middle of a frame does. So one lost burst costs one frame, and
  the loader finds the next frame whose samples and burst both arrive.

A configuration word that arrives in the middle of a frame aborts that frame
and opens a new one, and a descriptor in the middle of a burst aborts the
frame and stays in the link for the next one. Words dropped while searching
raise no further abort.

The loader takes no configuration word until the previous frame has released
the input store, and no channel word of a new burst until the previous frame's
last tail-change energy is measured. The words wait in the link, which then
shows ready low.

South link
----------

A frame produces 3,780 symbol words in time order and then a status packet.
A symbol word holds the soft symbol's I in bits 11:0 and Q in 23:12, with
``s_sym_status`` low. Level ``l`` of a constellation with gain ``g`` is near
``32 g l``.

A status packet is five words with ``s_sym_status`` high:

===== ======= ==================================================================
Word  Bits    Field
===== ======= ==================================================================
0     3:0     code: 0 done, 1 aborted, 2 reset
0     11:4    frame number
0     14:12   passes run
0     16:15   qam
0     18:17   pn_mode
0     23:19   0
1..4  23:0    tail-change energy of pass 1 to 4, ``min(E >> 8, 2**24 - 1)``,
              0 for a pass not run
===== ======= ==================================================================

A reset packet has code 2 and 0 in every other field. An aborted frame sends
a status packet with code 1, its frame number and 0 in every other field, and
no symbols. It waits until the frame being sent, if any, has sent its own
status packet, and goes before the output of any frame loaded after it. The
order has one exception: while an abort packet is being sent and others wait
in the queue, a frame that finishes its passes meanwhile is sent before the
waiting packets. That takes ``s_sym_ready`` low during the packet for as long
as the frame's passes run, tens of thousands of clk cycles.

Resets
------

Each reset acts asynchronously in its own domain only, and its release is
synchronized there (two cycles). The other domain sees it through a
synchronizer as a synchronous clear.

``rst_n`` low:

- the core stops at once. The frame in progress and any loaded frame are
  lost, with no status packet for them;
- ``n_smp_ready`` and ``n_chn_ready`` fall at once, asynchronously. A word
  offered in the link cycle in which they fall is not taken;
- the link FIFOs are flushed;
- ``s_sym_valid`` is low.

After ``rst_n`` rises the core leaves reset on the second clk edge.
``s_sym_valid`` is low at the first four clk edges after ``rst_n`` rises and
can rise at the fourth. The block then sends a status packet with code 2
first. The north readies rise only after the core has left reset.

``link_rst_n`` low:

- ``n_smp_ready`` and ``n_chn_ready`` fall at once;
- the core flushes the FIFOs' read sides within three clk cycles. A frame
  whose load is incomplete is aborted (status code 1). A frame already loaded
  runs to the end;
- the south link goes on.

Minimum lengths: ``rst_n`` low for at least 8 clk cycles and 4 link_clk
cycles, ``link_rst_n`` low for at least 4 link_clk cycles and 8 clk cycles.
Both may be low together, and may rise in either order.

No port takes a transfer while the logic behind it is in reset: the north
readies are low while either reset is low and until the core has left reset,
and ``s_sym_valid`` is low while ``rst_n`` is low.

Test
----

In ``test_mode`` the reset synchronizers pass ``rst_n`` and ``link_rst_n``
straight through. With ``scan_en`` high the clock gates are open, the SRAMs
are deselected and the scan chains shift. There are eight chains: 0 to 6 on
``clk`` in equal parts, and 7 on ``link_clk``.
