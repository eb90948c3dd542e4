First pass beyond placement
===========================

The first run past placement (``make signoff`` in a clean clone at commit
85536ed, RTL 953a163, eight threads) synthesised 120,119 logic cells and
16,396 flip-flops, placed them on a die of 3,655.20 x 1,840.86 um and built
the clock tree. Variants ``cts2`` and ``pass3`` of the same clone restart
from its placement and floorplan with the fixes below.

Placement
---------

Placed timing at the slow corner is -2.13 ns WNS and -400 ns TNS (against
-3.36 ns and -2,987 ns at RTL 03bb57e), so the lane adder split
(``lane_adder_split.rst``) gained 1.2 ns but the placement goal of -0.37 ns is
still missed.

Clock tree
----------

The tree keeps eight sinks per leaf. It has 15 to 18 buffers from the root to
a register, and the registers of ``clk`` see their clock 4.0 to 4.75 ns after
the port at the slow corner (placement parasitics). ``report_clock_skew``
gives 2.29 ns (4.85 ns at ``weight_port.emit_held`` against an instance
without a register name), while a histogram of the arrivals at every
register clock pin of ``clk`` spans about 0.75 ns. A buffer distance of 200 um in
place of 100 um gave 11 to 12 buffers and a latency of 4.4 ns in a trial on
the same placement, with the same spread.

The first repair after the tree started from -4.50 ns, all on ``RESET_B``
pins. The reset budget counts from the mean clock arrival once the tree is
built, and the bound on ``rst_n`` ignored clock latency, so the launch
latency stood on the arrival side only. Commit 85536ed lets the bound keep
the latency at both ends, and the repair then started from -2.62 ns.

Setup repair after the tree ended at -2.53 ns (TNS -642 ns). Its worst path
carried 24 ``sg13g2_buf_1`` cells named ``rebuffer*`` in a row on a lane
multiplier operand, about 2.5 ns of the path::

    lane_2.operand_b[0][10]$_DFFE_PP_/Q ... rebuffer98151 ... rebuffer98128 ... lane_2.product_high

Commit 38778dc takes the buffer move out of setup repair. Variant ``cts2``
then ended the tree stage at -1.85 ns (TNS -395 ns), with hold at +0.05 ns
after 4,148 hold buffers in both variants.

=========================  ===========  ==============  ==============
figure                     placement    tree, 85536ed   tree, ``cts2``
=========================  ===========  ==============  ==============
setup WNS, slow            -2.13 ns     -2.53 ns        -1.85 ns
setup TNS, slow            -400 ns      -642 ns         -395 ns
hold WNS, after repair     n/a          +0.05 ns        +0.05 ns
hold buffers               n/a          4,148           4,148
=========================  ===========  ==============  ==============

The worst endpoints after the tree (``cts2``'s start, 3,000 paths) are the
lane multipliers (``operand_b -> product_high``, -2.53 to -1.27 ns in lanes 0
to 3), the pixel norm multiplier (-2.35 ns), the stream port's ``tready``
from ``sens_tvalid`` (-1.96 ns), the sequencer's exponent maximum (-1.78 ns)
and the rsqrt steps (-1.49 ns).

Global route
------------

The first global route (adjustments 0.80, 0.65 and 0.50 on Metal1 to Metal3,
0.15 above) did not converge: 8,976 overflows after 5 rounds, 7,281 after 25
and 12,981 in a second set of rounds, when it was stopped. About 85% of them
sat on gcells of zero capacity, nearly all inside an SRAM's outline next to
its pin edge::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1

The SRAM pins are Metal2 rectangles on the pin edge, and the first reading
was that a pin edge inside a gcell that is mostly macro leaves the pin's
gcell without Metal2 tracks. Commit 4fc0da5 moved each SRAM down until its
pin edge lay 0.8 um past a gcell line on the logic side (variant ``pass3``).
Global route then kept more overflow, not less, and a closer look showed the
zero-capacity overflow spread evenly over every gcell row of the east column
(``tile_bank_3`` and ``tile_bank_6``, 500 to 600 um from their west edge) and
of the lane banks: nets such as ``stream_port.write_data`` cross the macros
vertically, where Metal2 and Metal4 are blocked, instead of leaving the
channels through their west mouths. The alignment was reverted (a579cbb).

The layer adjustments turned out not to have changed at all in these runs:
the flow applies ``FASTROUTE_TCL`` at the floorplan and stores it, so a run
restarted from placement kept 0.65 and 0.50. Commit 535387c reads the
adjustments again before global route, and with 0.50 and 0.35 on Metal2 and
Metal3 the overflow fell by three quarters.

=================================  ============  ============  ============
global route                       ``base``      ``pass3``     ``cts2``
=================================  ============  ============  ============
floorplan                          85536ed       4fc0da5       85536ed
Metal2 and Metal3 adjustment       0.65, 0.50    0.65, 0.50    0.50, 0.35
overflow after 10 rounds           7,444         18,830        4,420
on gcells without capacity         6,158         18,342        3,383
=================================  ============  ============  ============

The ``pass3`` figure after 10 rounds with 0.50 and 0.35 was 13,102, against
4,420 for ``cts2``.

With the layer adjustments in place, ``cts2`` still did not converge: its
second set of 50 rounds read 4,433, 6,158, 4,664 and 5,562 overflows at rounds
10 to 40 and went on to a third set, where it was stopped. The nets on the
zero-capacity gcells were mostly ``stream_port.write_data``, which go to all
eight tile banks. Each tile pair's channel has one mouth, at the gap, and at
50 um deep its horizontal tracks (about 226 after the adjustments) were fewer
than the write data, both read words, the address and the controls that must
leave it, so the router took the rest straight across the SRAMs.

A trial with 90 um tile-pair channels (a clone of commit 559e342 with
``CWE_PAIR_CHANNEL=90`` on make's command line, variant ``chan90``) took the
tile-bank overflow from 3,348 to 295 at round 10:

==============================  ============  ============
global route, 0.50 and 0.35     ``cts2``      ``chan90``
==============================  ============  ============
tile-pair channel               50 um         90 um
overflow after 10 rounds        4,420         5,397
overflow after 20 rounds        4,486         3,190
of it on tile banks, round 10   3,348         295
of it on lane banks, round 10   359           5,072
of it elsewhere, round 10       720           30
==============================  ============  ============

The 90 um channel is now the setting. At round 30 ``chan90`` still had 3,020
overflows, and 2,061 of them lay on ``lane_2.cov_bank`` and 427 and 180 on
the inverse banks of lanes 2 and 1. The central band sits between
``lane_1.inv_bank`` above and ``lane_2.cov_bank`` below, both 784 um wide, so
the sample broadcast (``operands.sample_vector``) and the slot controls from
the band reach lanes 1 and 2 only around the ends of those banks, through the
gaps. That is the next floorplan change to make and to review: the band's
logic must reach the two centre lanes without crossing a bank.
Placement varied from run to run by more than a nanosecond at the worst
endpoint (``chan90`` placed at -3.67 ns WNS and -351 ns TNS after the tree's
repair at -2.91 ns, against -2.13 ns and -400 ns for ``base``), while TNS
stayed within 15%.

Detailed routing, GDS and the sign-off run were not reached in this pass.
