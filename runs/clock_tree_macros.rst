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

On release run 5's placement the tree builder clustered sinks only on the
15 nets of 216 sinks or more (``CTS-0019 Total number of sinks after
clustering``). The other 301 nets, of 139 sinks at most and nearly all
gated, got a plain H-tree over the sinks' bounding box, which hands every
leaf region of up to eight sinks to the buffer at its centre. Two shapes
then go wrong:

* A gate whose registers lie in two channels with a macro stack between
  them (the stream port's write data and the pair data of the east tile
  pairs, in the channels of T2/T6 and T3/T7) gets its branch points over the
  stack. The builder's obstruction handling moves them to an edge of the
  stack, here the lower one, so a whole subtree sits in the wrong channel::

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
cause of the long leaves. With ``-no_obstruction_aware`` 37 leaves reached
across a macro instead of 67. ``-clustering_unbalance_ratio 0.9``,
``-sink_clustering_levels 2`` and ``-balance_levels`` changed nothing, since
they act only where the builder clusters.

Fix
---

``flow/clock_gate_split.tcl`` runs before the tree (``PRE_CTS_TCL``). It
groups each gate's sinks into clumps: two sinks join when they are within
``CWE_CTS_GATE_CLUMP`` (200 um) and the box between them holds no macro. A
clump longer than ``CWE_CTS_GATE_SPAN`` (800 um) is cut into equal parts
along its length, because the builder's own clustering of the weight port's
512 registers along the south strip put registers 1.2 mm apart behind one
leaf. Every clump after the largest gets a copy of the gate with the same
enable and test enable, placed at the clump's centre, and the largest
clump's gate moves to its centre.

Smaller and denser gated nets then showed a second fault of the builder: it
leaves out the buffers of H-tree branches shorter than its wire unit, so the
root of a net of 65 to 128 registers drove 16 buffers (fanout limit 8).
Release run 6's tree already had one such net (``clknet_0__071165_``).
``flow/clock_fanout.tcl``, sourced at the head of ``cts_repair.tcl``, shares
the loads of every clock net over ``CWE_CTS_MAX_FANOUT`` (8) out over copies
of its buffer, each fed from the buffer's own input, so no sink gets a
deeper path. A first version kept gates of 200 sinks or more whole instead;
on the placement with the SRAM capture registers at their pins it left the
tile read data's gate (four channels of 64) with 30 leaves 400 to 560 um
from their registers, and it was dropped.

On release run 6's placement (e21029d) 62 of the 312 gates were split and
69 copies added (``clock_gate_split.txt`` in the tree stage's reports), and
five clock nets were shared out over five buffer copies.

Results
-------

The trees were built with the flow's tree stage and its repair
(``cts_repair.tcl``) on the same copy of release run 6's ``3_place.odb``, at
three threads: ``r7_before`` with ``PRE_CTS_TCL`` empty, ``r7_after`` with
the first version (large gates whole, no span, no fanout step) and
``r7_after2`` with the fix as committed. The ``before`` variant gave the same
figures as the release run's own tree stage at eight threads. Figures of the
tree come from ``scripts/clock_tree_figures.tcl`` on ``4_1_cts.odb`` with
placement parasitics; slew is read at every pin of the clock network, from
the ports through buffers, inverters and gates to the sinks.

=============================================  ==============  ==============  ==============
release run 6's placement, tree stage          r7_before       r7_after        r7_after2
=============================================  ==============  ==============  ==============
clock gates before the tree                    312             361             381
delay buffers for balance (``CTS-0036``)       455             427             386
leaf buffers, farthest register (worst)        1,180 um        488 um          339 um
leaf buffers over 150 um / over 300 um         339 / 62        227 / 3         180 / 1
leaf buffers with a register across a macro    60              23              23
register clock pins over 150 ps, typical       29              4               4
worst register clock pin, typical              418 ps          273 ps          273 ps
tree pins over 150 ps, typical                 61              46              39
worst tree pin, typical                        531 ps          531 ps          531 ps
register latency, typical: mean, spread        3.205, 0.489    3.287, 0.547    2.985, 0.498 ns
register latency, slow: mean, spread           4.564, 0.612    4.680, 0.708    4.205, 0.650 ns
SRAM clock latency, slow: mean, spread         4.648, 0.396    4.774, 0.516    4.222, 0.484 ns
``report_clock_latency`` skew, slow            1.10 ns         1.18 ns         1.07 ns
clock nets over fanout 8                       1 (16 loads)    1 (16 loads)    0
hold buffers after repair (``hold*`` cells)    3,356           3,445           2,766
setup after the tree, slow: WNS, TNS           -0.68, -5.93    -0.79, -11.24   -0.66, -7.43 ns
hold after the tree, fast                      +0.03 ns        +0.05 ns        +0.05 ns
=============================================  ==============  ==============  ==============

The same two trees were also routed globally with the flow's layer
settings (``TREE_ROUTE=1``, no repair after the route) and read with the
global-route parasitics at the typical corner, which come nearer the
routed picture:

=============================================  ==================  ==================
global-route parasitics, typical               r7_before           r7_after2
=============================================  ==================  ==================
register clock pins over 150 ps                34                  5
worst register clock pin                       767 ps              467 ps
tree pins over 150 ps                          92                  61
worst tree pin                                 767 ps              673 ps
register latency: mean, spread                 2.912, 0.992 ns     2.662, 1.243 ns
SRAM clock latency: mean, spread               2.993, 1.007 ns     2.669, 0.514 ns
=============================================  ==================  ==================

::

    r7_before  slew: worst 767.3 ps at tile_store.pair_data[2][51]/CLK, 92 tree pins over 150 ps, 34 of them sinks
    r7_after2  slew: worst 673.2 ps at clkbuf_leaf_181_clk_regs/A, 61 tree pins over 150 ps, 5 of them sinks

With these wires the register spread grows by 0.25 ns: the latest
registers are ungated ones in lane 2 in both trees (3.64 against 3.62 ns),
and the earliest are now the tile read data behind split gates (2.39 ns,
against 2.63 ns for the pair data before).

"Across a macro" counts leaves whose box with one of their registers
overlaps a macro; most of the 23 left drive SRAM clock pins, which sit on
the macro's edge. The repair log's ``Inserted N hold buffers`` (22 in
``r7_before``) counts only the last pass; the cells in the database are the
figure above.

Cutting the long clumps made the gated trees of the 512-register ports
shallower, so the balance needed 69 fewer delay buffers and the latency
fell by 0.22 ns at the typical corner and 0.36 ns at the slow one. Before
setup repair 169 endpoints failed against 179. After it the worst endpoint
is still the enable of gate ``_144820_`` (-0.66 against -0.68 ns), and the
total is -7.43 against -5.93 ns. The first version cost 0.1 ns of spread,
because the SRAMs share the gates' tree and ``lane_0.cov_bank`` was clocked
0.43 ns later.

The remaining worst register pin (``collar.selected`` of pair 0, 273 ps
with placement and 467 ps with global-route parasitics)
hangs directly on a branch point of the ungated register tree at the lower
edge of ``lane_0.cov_bank``, 635 um away across that bank and tile banks 5,
1 and 4. The worst leaf (339 um, ``clkbuf_3_6_0__071262_``) serves five
registers spread over 490 um. With placement parasitics the worst tree pin is the root's input, a
wire buffer 1.2 mm from the ``clk`` pin on the west edge, with or without
the split. With global-route parasitics it is the input of cluster buffers
of the same ungated tree (``clkbuf_leaf_181_clk_regs`` to ``_184``), whose
branch point stands across a macro from them.

Not checked
-----------

Placement parasitics miss most of the routed slew: on release run 5 they
found 3 register clock pins over the limit, where the flow's extraction of
the routed database found 62. The global-route figures come nearer, but no
tree was routed in detail, extracted or signed off, so the clock-pin slew at
sign-off after this change is not known, and the repair after global route
was not run on either tree. The copies pass the same enable and test enable
to their registers, but sign-off's equivalence and the project's scan shift
simulation were not run on a netlist with them. The ungated register
tree's own branch points on macro edges were not changed, and
``flow/eco.tcl`` still moves leaf buffers that end up far from their
registers.
