Region gates in the clock tree
==============================

Release run 10 (ab70f71) reached the tree with 775 delay buffers, against
194 for the same tree settings on release run 8's placement without region
gates. The gate split (``flow/clock_gate_split.tcl``) treated the ten region
gates like unit gates, so each lane's region gate became eight or nine
copies on one enable flip-flop, spread over about 700 um::

    lane_region\[0\].region_gate.gated.gate.gate  254 sinks: 32 at (381, 922), 32 at (622, 934), 32 at (920, 768), ...
    191 of 342 clock gates split, 546 copies added

We tried keeping every gate that drives other gates whole (d0c8f62), on
release run 10's placement first and then in release run 11. The tree
stage looked better, and global route was much worse.

What kept whole did
-------------------

The tree step's figures improved: 518 delay buffers, 2,766 hold cells and
-0.35 ns after its repair. At global route, setup was -1.86 ns after repair
(-1.16 ns on release run 10) and hold at the fast corner -2.20 ns with
1,378 endpoints under zero, TNS -383.8 ns (release run 10: -0.98 ns, 958
endpoints under 0.05 ns, TNS -64.6 ns)::

    repair_timing: 1378 hold endpoints under 0.0 ns, at most 2167 delay cells (1.5242% of 142172)
            0 |       0 |       0 |            0 |    +0.0% |  -2.198 | -383.822 | lane_2.inv_bank.memory/A_ADDR[4]

A probe on the tree database (placement estimate against a global route
of the same database, fast corner) shows why. A whole region's subtree
spans the macros of the centre column. No vertical layer crosses an SRAM
(its abstract blocks Metal2 and Metal4, and Metal5 runs horizontally), so
the router takes those clock nets round the macro's end. The estimate that the tree builder balanced against draws them
straight:

=======================================  ==============  ============  =================
Net                                      Pins apart      Estimate      Global route
=======================================  ==============  ============  =================
``operands.pixel_clock`` (pixel gate)    128 um (HPWL)   0.037 pF      0.207 pF, 88 guides
``operands.pixel_clock_regs``            101 um (HPWL)   0.024 pF      0.139 pF, 54 guides
=======================================  ==============  ============  =================

With them, hold at ``operands.pixel_select_valid[3]`` went from +0.200 ns
to -0.503 ns, since its capture clock runs through both nets.

The split clumps registers only where no macro lies between them, so the
copies never reach across one. The split of region gates is therefore back
(a43eb40), and the delay buffers that it brings stay open. A tree that puts
each region gate at a tap of the balanced tree, as the specification's
section Power asks, is the cure that keeps both.

Results
-------

=====================================  ===========  ==============
Figure                                 Split        Kept whole
=====================================  ===========  ==============
Delay buffers of the tree              775          518
Hold cells after the tree's repair     2,908        2,766
Setup after the tree's repair (slow)   -0.54 ns     -0.35 ns
Global route overflows, first route    85           70
Setup at global route after repair     -1.16 ns     -1.86 ns
Hold at global route before repair     -0.98 ns     -2.20 ns
Hold endpoints at global route         958 (0.05)   1,378 (0.0)
=====================================  ===========  ==============

The split column is release run 10 (ab70f71); the other is release run 11
(d0c8f62), whose synthesis and placement came out identical to those of
the experiment on release run 10's placement. Release run 11 was stopped in
the hold repair at global route.

The split does not remove every detour. A count on both tree databases
(clock nets whose driver and one of its sinks have a macro between them in
y, under the x-span of both) gives 28 nets with the split and 29 kept
whole. With the split they are the builder's own levels and delay buffers
(``clknet_1_1_1_clk_regs`` over ``lane_1.inv_bank``, ``delaynet_404_clk``
over ``lane_2.inv_bank``), the clock port's wire into ``clkbuf_0_clk`` over
``lane_2.cov_bank``, and three split copies whose one unit gate lies across
their lane's bank (``lane_2.collar.clk_split_8`` over ``lane_2.cov_bank``).
Kept whole, the detours carry whole regions. Each such net ends up about
0.1 to 0.2 pF longer than the tree builder assumed. The count was made
with a scratch script, not committed.
