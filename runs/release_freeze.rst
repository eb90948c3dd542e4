Release run 4 at the RTL freeze
===============================

A clean clone of commit 36114ef was built with ``make signoff FLOW_CORES=8
SIGNOFF_CORES=6 SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record``. Its RTL differs
from release run 3 (7d392b9) only in the lane conversion, which takes the
conjugate as a one's complement (``runs/lane_convert.rst``, main-line commit
56b9f62), and this RTL is the one frozen. Its flow differs in the ECO
stage's first electrical step and its four antenna rounds.

Synthesis gave 103,173 logic cells without buffers and ties (16,637
flip-flops, 310 clock gates). The floorplan hook sized the core at 46% of
1.733 mm2 of cells and 1.149 mm2 of SRAM: core 3,540.00 x 1,772.82 um from
(9.60, 11.34) um, die 3,559.20 x 1,795.50 um.

=================================  ==========  ==========  ===============================
stage                              WNS (ns)    TNS (ns)    other
=================================  ==========  ==========  ===============================
placement                          -1.68       -102        ideal clock
clock tree and its repair          -2.36       -147        hold +0.05 ns, 3,545 hold buffers
global route, after repair         -2.09       -518        0 overflows, 17 hold buffers
routed, final report               -2.38       -315        hold -0.32 ns (flow, extracted)
=================================  ==========  ==========  ===============================

The placement gives exactly the figures of the branch run in
``runs/lane_convert.rst`` (-1.68 and -102 ns, the same RTL at three threads
against eight). After the tree the worst path runs from the
``wgt_ready`` port to a clock gate's enable (-2.36 ns): the gates sit early
in the tree while the port budget counts from the registers' mean clock
arrival, and the port drives the gates of the weight port over a long
wire. The tree inserted 494 delay buffers to balance latencies.
Detailed routing went from 61,269 violations after the first round to one
after the twelfth, then the two antenna rounds put in 140 and 17 diodes and
left two nets and one violation. The stage times at eight threads: synthesis
2 minutes, floorplan 6, placement 16, tree 8, global route 50, detailed
route 76, final report 11.

The ECO stage
-------------

``make eco`` at 36114ef buffered 23 nets over a slew or capacitance limit at
their drivers, and then ``repair_design`` put in 61 buffers in 98 nets,
setup repair sized up 661 cells and swapped pins on 619, and hold repair put
in 410 buffers. 2,347 nets were touched and 1,853 wires taken off. The
router went from 12,893 violations to 0 in seven rounds, and two antenna
rounds (100 and 2 diodes) left no net over the ratio in the router's check
and no routing violation.

=================================  ==========  ==========  ===============================
stage                              WNS (ns)    TNS (ns)    other
=================================  ==========  ==========  ===============================
routed, final report               -2.38       -315        hold -0.32 ns
ECO, after its reroute             -7.58       -153        hold +0.04 ns (flow, extracted)
=================================  ==========  ==========  ===============================

The total negative slack halved and hold is met, but one path broke: the
BIST compare of ``lane_1.collar`` from ``lane_1.inv_bank`` ``A_DOUT[38]`` to
``mismatch[4]`` reads -7.58 ns, where the next worst endpoint reads
-1.44 ns. Setup repair sized two of its gates up (``_372942_`` and
``_372962_``, ``sg13g2_a21oi_1`` to ``_2``). Every unchanged cell was locked
while the resized ones were legalised, and the legaliser found room for
them only below the macro, 113 um from their old place::

    _372942_  a21oi_1 at (1871.04, 1209.60)  ->  a21oi_2 at (1871.04, 1096.20)
    _372962_  a21oi_1 at (1875.84, 1209.60)  ->  a21oi_2 at (1875.84, 1096.20)
    lane_1.inv_bank.memory spans y = 1118.68 to 1183.04 um

Each of the four gates of that compare now drives 0.13 to 0.15 pF of wire
around the macro, at slews of 0.9 to 3.9 ns. The ECO needs a bound on how
far a resized cell may move, or must keep the old size where it cannot be
placed nearby. That was found after the sign-off run had started, and was
not fixed.

The routed layout after the ECO, from the flow's own picture, reduced to
1,200 pixels and 64 colours, is ``release_freeze_final.png``.

.. image:: release_freeze_final.png

Sign-off run
------------

``make signoff`` then ran the sign-off command (six threads, with
``--record``) beside the project's own checks, two at a time. The sign-off
command started at 36114ef's configuration and pending list. The clone was
fast-forwarded to f32910b twelve minutes into the checks. That changed the
pending list and the power sources in the working tree, but the sign-off
command had read its configuration and pending list at the start, and the
other checks had started too.
The verdict::

    SIGNOFF FAIL zeballos_cwe (not signed off): 22 passed; failed: antenna,
    ir, drc, record; open: size, slack, clocks, electrical

===========  =======  ==========================================================
check        verdict  figures
===========  =======  ==========================================================
slack        open     setup -8.59 ns at the slow corner in func and mbist on
                      the one displaced BIST compare path, then -1.75 ns
                      (``lane_1.combine_shift`` to ``lane_1.pair_imag[46]``);
                      938 of 35,952 endpoints, 296.3 ns in all (455 ns on
                      release run 3); the typical corner misses on that one
                      path (-1.95 ns); hold met except one shift-mode input,
                      ``smp_data[13]``, by 8.5 ps at the fast corner
electrical   open     slew: 14 pins at the slow corner, worst 4.37 ns on the
                      displaced path; capacitance: 30, 9 and 1 pins at the
                      slow, typical and fast corners (one SRAM output at 67.0
                      fF against 64 fF)
clocks       open     clock-pin slew over 150 ps at 69 of 16,637 pins at the
                      typical corner (108 on release run 3), worst 337 ps
size         open     103,173 cells against 96,000
drc          fail     one M1.e spacing at (2770.83, 1185.91) um, at the corner
                      of ``tile_bank_7``
ir           error    the sources were still the old outline's (2478.08 and
                      2498.08 um lie on no strap of the new one); rerun
                      alone with the sources of f32910b it passes: 1.02% on
                      VDD (12.3 mV), 1.01% on VSS (12.1 mV)
antenna,     fail     every item passed: nothing was left under their pending
record                rows, which 36114ef still had
others       pass     lock, design, bench, coverage, mutants, structure,
                      crossings, equiv, rtl, gatesim, placement, grid, macros,
                      lvs, parasitics, corners, power (178.4 mW), sdc,
                      constrained, exceptions, routing, goals
===========  =======  ==========================================================

The conversion stage, the worst path of release run 3, no longer appears
among the failing paths, and the total negative slack fell by a third. The
antenna rounds cleared every net, and the clock-pin slew misses fell from
108 to 69 pins without a change to the tree. ``runs/signoff.csv`` holds
this run's figures. The project's own checks on the ECO's database:
FINAL FLOORPLAN, TOPMETAL2, SCAN_SHIFT (ten chains), GATE_BIST,
GATE_FOURSTATE and FOURSTATE pass, the hand-off views were written (their
typical SPEF read back at 157,241 nets), and POWER WINDOWS fails::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     42.527      0.613     43.141  100.00
    prescan        6567.0    22972.0    101.259     20.555    121.813  100.00
    full_load     75165.0   165129.0    160.558     17.966    178.525  100.00

    idle/full_load standard-cell power 26.5% (over 15%)
    prescan/full_load standard-cell power 63.1% (over 40%)

ECO steps tried on release run 3's database
-------------------------------------------

While release run 4 ran, three new ECO steps were tried on the routed
database of release run 3 (7d392b9), each as a full ECO with its reroute at
three or four threads, the script frozen for the run:

* Nets over a slew or capacitance limit in the extracted timing get an
  ``sg13g2_buf_8`` at their driving pin. ``repair_design`` alone had left a
  clock-gate enable at 3.43 ns of slew, because it sees no extracted wires
  (EST-0027) and the placement estimate gave that net 0.06 pF of wire
  against 0.19 pF routed.
* Leaf clock buffers more than 150 um from the centre of their registers
  move there. The tree's legaliser had pushed them off the tile macros,
  up to 630 um from their registers, which made the clock-pin slew miss
  (414 ps against 150 ps at the typical corner).
* Nets on failing setup paths whose loads see more than 0.8 ns of slew get
  a buffer at their driver, unless a strong buffer drives them already.

==============================================  ==========  ==========  ==========  ==============
ECO on release run 3's database                 WNS (ns)    TNS (ns)    hold (ns)   antenna nets
==============================================  ==========  ==========  ==========  ==============
before (routed, flow's extraction)              -1.88       -473        -0.08       3
release run 3's ECO (c80d900)                   -1.89       -260        +0.05       3
ECO of 36114ef (electrical step, four rounds)    -1.92       -245        +0.02       0
all three steps                                 -1.52       -229        -0.34       0
==============================================  ==========  ==========  ==========  ==============

With all three steps, 156 leaf clock buffers moved and 59 electrical and
103 setup-wire buffers went in. The electrical step cleared every slew miss,
and three or four antenna rounds cleared the antennas in the router's
check. The ECO of 36114ef is the one that release run 4 ran. With all three
steps the worst setup path gained 0.36 ns, but hold broke: the moved clock buffers
change the registers' clock arrival, and hold repair runs before those nets
are routed and extracted again. The worst hold path is a scan path into
``stream_port.write_data[103]/SCD``, whose clock now arrives later. The
buffers at the SRAM outputs were legalised away from the macro's pins, so
``lane_0.cov_bank`` ``A_DOUT[32]`` went from 90 fF to 170 fF against its
64 fF limit. The first try also showed that OpenROAD reads a running script
as it goes, so a script edited during a run breaks it: every trial since
ran from a frozen copy.

Both problems need another ECO pass (hold repair on the rerouted clock nets
after their extraction) and SRAM output buffers placed at the pin, and
neither was done. Release run 4 ran with the ECO of 36114ef (the first
electrical step with a fault that skipped nets with bus bits, such as the
SRAM outputs, and four antenna rounds); the later steps were committed after
it had started its ECO stage.
