Release run 10: every RTL change since the freeze and the lighter tree
=====================================================================

Release run 10 is ``make signoff FLOW_CORES=6 SIGNOFF_CORES=6
SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record`` from a clean clone of ab70f71: the
lane copies, the lane prefix adders and the region gates in the RTL, and the
clock tree of ``runs/clock_tree_latency.rst`` (repeaters 300 um apart,
``sg13g2_buf_8`` only, gate copies of at most 32 registers, SRAM clocks up
to 0.25 ns early). It ran with six threads beside release run 9, the CI
runs and the trials of this record's time.

==============================  ==========================================
stage                           figure
==============================  ==========================================
synthesis                       97,343 cells with macros and ties, 342
                                clock gates (ten of them region gates), 55
                                register copies kept
floorplan                       utilisation 47.06% on the fixed outline
                                (46% within 1.5 points)
placement after repair          -0.03 ns, TNS -0.03 ns
detailed placement              -0.08 ns, TNS -0.12 ns
clock tree and its repair       -0.54 ns, TNS -9.91 ns, 2,908 hold cells,
                                775 delay buffers
global route, first route       85 overflows after 50 rounds, 35.05% of the
                                tracks
repair at global route          setup -1.161 ns before and after the
                                repair (729 endpoints, TNS -292 ns before;
                                331 endpoints after), worst at a clock-gate
                                enable (``_150734_/GATE``); hold 958
                                endpoints under the 0.05 ns margin, bound
                                1,537 delay cells
==============================  ==========================================

The prefix adders took detailed placement from -0.54 ns (release run 9) to
-0.08 ns. After the tree the total negative slack is -9.9 ns against -13.8
ns on release run 9.

The gate split copied the region gates as it copies any other gate: each
lane's region gate became eight or nine copies of up to 32 sinks spread
over about 700 um (``clock_gate_split.txt``), all on the one enable
flip-flop. Under a region gate the unit gates form a second level, and the
builder balanced the rest of the tree to it with 775 delay buffers, where
the same settings gave 194 on release run 8's placement without region
gates. So the region gates take back part of the tree power that the new
settings had saved, and the split should treat a region gate as a tap with
its own enable flip-flop beside each copy, as review finding G6 asks.

The first global route ended with 85 overflows, where release run 9 had
none. On release run 8's placement the same tree settings left 37 overflows,
and the flow's antenna repair after such a route then ran for about 90
minutes in the maze router before that trial was stopped. Setup at global route
(-1.16 ns) is better than on release run 9 (-1.56 ns after repair) and
release run 8 (-1.90 ns). Whether this run passes the antenna step, and its
hold at global route, were not known when this record was written.
