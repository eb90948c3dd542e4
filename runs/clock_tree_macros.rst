Clock tree leaves across the macros
===================================

Sign-off on release run 4 found the clock-pin slew over its 150 ps limit at
69 to 108 register clock pins at the typical corner (worst 337 ps at
``lane_1.walk_address[0][11]/CLK``). The routed database of release run 5
shows the same with the flow's own extraction at the typical corner::

    slew: worst 315.1 ps at tile_store.pair_bist[2].collar.bist_enable[1]/CLK,
          90 tree pins over 150 ps, 62 of them sinks

On that database no leaf buffer within 300 um of all its registers has a
clock pin over 73 ps. The 13 leaves with a pin over 150 ps are 305 to 609 um
from their farthest register, and most of them reach it around or over a
macro (stream port write data and pair data in the east column, the walk
address of lane 1).

Cause
-----

The tree builder clusters sinks only on nets of 200 sinks or more
(``CTS-0019 Total number of sinks after clustering`` appears for no smaller
net of the 316). Most of the 312 gated nets are smaller, and on those it
spreads an H-tree over the sinks' bounding box and hands every leaf region
of up to eight sinks to the buffer at its centre. Two shapes then go wrong:

* A gate whose registers lie in two channels with a macro stack between
  them (the stream port's write data and the pair data of the east tile
  pairs, in the channels of T2/T6 and T3/T7) gets its branch points over the
  stack. The builder's obstruction handling moves them to the edge of the
  stack nearer the parent, so a whole subtree sits in the wrong channel::

      clkbuf_3_7_0__071109_ at (3096, 1317)   on the lower edge of tile_bank_3
      clkbuf_5_31__f__071109_ at (3077, 1298) drives write_data[55..62] at y = 1578 to 1597

* A gate whose registers sit in two places far apart (the pixel norm's sums
  on both sides of lane 2's channel, the lane 1 walk address and the
  operand sample bus) gets leaf regions that take sinks from both places::

      clkbuf_3_6_0__071319_ at (1441, 625) drives lane_1.walk_address at y = 1189
                                          and operands.sample_bus at y = 338 to 361

The legaliser after the tree moved no cell more than 201 um on release run
5's placement and 125 um on release run 6's, the most being trunk buffers
that the builder had put below the core's south edge, so here it is not the
cause of the long leaves. ``-no_obstruction_aware``
left 37 leaves across a macro instead of 67 on release run 5's placement,
and ``-clustering_unbalance_ratio 0.9``, ``-sink_clustering_levels 2`` and
``-balance_levels`` changed nothing, because they act only where the builder
clusters.

Fix
---

``flow/clock_gate_split.tcl`` runs before the tree (``PRE_CTS_TCL``). It
groups each gate's sinks into clumps: two sinks join when they are within
``CWE_CTS_GATE_CLUMP`` (200 um) and the box between them holds no macro.
Every clump after the largest gets a copy of the gate with the same enable
and test enable, placed at the clump's centre, and the largest clump's gate
moves to its centre. A gate of ``CWE_CTS_GATE_WHOLE`` (200) sinks or more is
left whole when its largest clump is smaller: the pixel register's two
gates, cut into two thin halves of 128, got H-trees that skipped their
vertical levels and drove 16 buffers from one (fanout limit 8). Splitting
long clumps at a span of 300 to 800 um did the same along the south strip
and the pixel register, and was not kept.

On release run 6's placement (e21029d) 45 of the 312 gates were split and
49 copies added (``clock_gate_split.txt`` in the tree stage's reports).

Results
-------

Both trees were built with the flow's tree stage and its repair
(``cts_repair.tcl``) on the same copy of release run 6's ``3_place.odb``, at
three threads, as variants ``r7_before`` (with ``PRE_CTS_TCL`` empty) and
``r7_after``. The ``before`` variant gave the same figures as the release
run's own tree stage at eight threads. Figures of the tree come from
``scripts/clock_tree_figures.tcl`` on ``4_1_cts.odb`` with placement
parasitics; slew is read at every pin of the clock network, from the ports
through buffers, inverters and gates to the sinks.

=================================================  ==============  ==============
release run 6's placement, tree stage              before          after
=================================================  ==============  ==============
clock gates before the tree                        312             361
delay buffers for balance (``CTS-0036``)           455             427
leaf buffers, farthest register (worst)            1,180 um        488 um
leaf buffers over 150 um / over 300 um             339 / 62        227 / 3
leaf buffers with a register across a macro box    60              23
trunk cells over 300 um from a load                56              67
clock pins of registers over 150 ps, typical       29              4
worst clock pin of a register, typical             418 ps          273 ps
tree pins over 150 ps, typical (all pins)          61              46
worst tree pin, typical                            531 ps          531 ps
register latency, typical: mean, spread            3.205, 0.489    3.287, 0.547 ns
register latency, slow: mean, spread               4.564, 0.612    4.680, 0.708 ns
SRAM clock latency, slow: mean, spread             4.648, 0.396    4.774, 0.516 ns
``report_clock_latency`` skew, slow                1.10 ns         1.18 ns
hold buffers after repair (``hold*`` cells)        3,356           3,445
setup after the tree, slow: WNS, TNS               -0.68, -5.93    -0.79, -11.24 ns
hold after the tree, fast                          +0.03 ns        +0.05 ns
clock nets over fanout 8                           1 (16)          1 (16)
=================================================  ==============  ==============

The repair log's ``Inserted N hold buffers`` (22 before, 3,445 after)
counts only the last pass of the before run; the cells in the database are
the figure above.

The split costs about 0.1 ns of spread and 0.12 ns of mean latency at the
slow corner, because the tree builder balances the new gated branches
coarsely and the SRAMs share the gates' tree: ``lane_0.cov_bank`` is clocked
0.43 ns later than before, and its BIST compare into
``lane_0.collar.mismatch[7]`` is now the worst setup path (-0.79 ns), where
gate enables (``_144820_/GATE``, -0.68 ns) were worst before. The remaining
worst register pin (``collar.selected`` of pair 0, 273 ps) hangs directly on
a branch point of the ungated register tree at the lower edge of
``lane_0.cov_bank``, 578 um away across tile_bank_5, and the two worst leaves
(488 and 398 um) are clusters of the weight port's 512 registers along the
south strip, which the builder clusters itself. The worst tree pin is the
root's input, a wire buffer 1.2 mm from the ``clk`` pin on the west edge,
with or without the split.

Not checked
-----------

The slew figures use placement parasitics, which miss most of the routed
slew: on release run 5 they found 3 register clock pins over the limit,
where the flow's extraction of the routed database found 62. Neither tree was routed, extracted or
signed off, so the clock-pin slew at sign-off after this change is not
known. The copies pass the same enable and test enable to their registers,
but sign-off's equivalence and the project's scan shift simulation were not
run on a netlist with them. The ungated register tree's own branch points
on macro edges were not changed, and ``flow/eco.tcl`` still moves leaf
buffers that end up far from their registers.
