Release run 15
==============

Release run 15 is ``make signoff SIGNOFF_RECORD=--record`` from a clean
clone of ac85eb2 at eight flow threads, started with an empty build. It is
the first layout run of the sample buses split by coil half (specification,
section Sample buses), whose reason is release run 14's global route.

Placement and tree
------------------

=====================================  ======================  ======================
Stage (slow corner)                    Release run 14          Release run 15
=====================================  ======================  ======================
Floorplan utilisation                  46.94%                  47.05%
Placement, before its repair           -2.54 ns, TNS -226.07   -1.02 ns, TNS -242.4
Placement, after its repair            -0.44 ns, TNS -3.15     -0.01 ns, TNS -0.12
Clock tree, before its repair          not recorded            -4.94 ns (a split gate's
                                                               ``SCE``)
Clock tree, after its repair           -0.56 ns, TNS -14.07    -0.44 ns, TNS -19.92
Hold cells of the tree's repair        1,645                   2,867 (2,935 endpoints)
=====================================  ======================  ======================

The lane buffer step put 7,260 buffers into their lane's group and moved 13
back into a lane region. The port clock step (flow/port_clock.tcl) ran for
the first time in a release run: 5 subtrees moved up, 2 delay buffers
removed, 6 registers moved to another leaf and 48 buffers added.

The hold cells of the tree's repair were traced forward to what they feed.
Of the chains, about 880 end at a scan input (``SCD``), spread over every
unit (lanes 78 to 97 each, the weight port 113, the row buffer 93), 132 at
the weight port's data inputs, 120 at the lanes' data inputs and about 100
at the BIST pins of the tile banks. Scan hops between registers on
different region clocks make up most of them, as the ``SCD`` count shows.

On the tree database with placement wires (a scratch session of OpenSTA in
the flow's environment, slow corner for setup and fast for hold), the paths
from ``sample_low`` and ``sample_high`` of each lane have 4.03 to 5.52 ns of
setup slack to the lanes' ``sample_operand`` and 0.07 to 0.30 ns of hold
slack, and the clock-gate enables reached from the lanes' walk registers
have at least 0.57 ns (findings S3 and S4 of the design review). The
sample registers sit at x of 750 to 1,250 um (``sample_low``) and 1,250 to
2,500 um (``sample_high``) after global placement.

Global route
------------

================================================  ==============  ==============
Figure                                            Release run 14  Release run 15
================================================  ==============  ==============
Congested gcells, round 10                        1,157           360
Congested gcells at the end of the first route    773             0
Overflow at the end of the first route            1,310           0
First route                                       about 43 min    2 min 29 s
Setup at the end of the repair (its log)          -1.57 ns        -0.71 ns
Startpoint TNS at the end of the repair           -308.3 ns       -277.8 ns
Stage report after the antenna repair             -1.55 ns        -1.67 ns
TNS in that report                                -77.52 ns       -53.21 ns
Hold after the repair                             -0.25 ns        -0.43 ns
Antenna violations before the detailed route      856             0
================================================  ==============  ==============

The strip under lane tile 2 routes. At round 10 the congested gcells were
over the east column (x of 3,250 to 3,600 um, y of 1,000 to 1,200 um, over
lane 3's covariance bank and tile bank 7) and along y = 1,130 um in the
centre column, and the first route ended with none and no overflow. The
repair at global route took setup from -1.68 ns to -0.71 ns (worst at a
clock-gate enable, ``_148592_/GATE``). Hold stayed at -0.43 ns at
``sequencer.lane_copy[2].phase_copy[0]``'s scan input, from
``pixel_norm.operand_index[2]``, and the repair inserted 15 delay cells
(RSZ-0066). The antenna repair took four rounds of jumpers and diodes (766
violations to 0).

The global route report, after the antenna repair, gives -1.67 ns and TNS
-53.21 ns, so the antenna repair or the incremental routes after the setup
repair lost about 1 ns on one path (release run 14 lost nothing there). The
worst path runs from ``lane_2.fill_data[16]`` into
``pixel_norm.sum_real[35]`` through a placement buffer, ``place51152``
(``sg13g2_buf_1``), which drives 0.42 pF with a 2.61 ns transition and
2.03 ns of delay::

     3    0.13    0.80    0.87    4.78 ^ lane_2.fill_data[16]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     3    0.42    2.61    2.03    6.81 ^ place51152/X (sg13g2_buf_1)
                                 -1.67   slack (VIOLATED)

Detailed route
--------------

Detailed routing started from 53,724 violations (release run 14: 62,709),
was at 15,815 after its first round (17,743) and reached none in its
seventh round. The two antenna rounds after it (114 violations found by
global route's check, repaired, routed again to none each time) left one
antenna net in the router's own check. The route stage took 57 minutes
(release run 14: 3 h 22 min for 12 rounds that ended at 1,488).

The final report stopped at first on the extracted SPEF (STA-1670, a
syntax error at ``tile_clock\_0\_split_1``). The clock-gate split step
builds the names of its copies from the gate's and the net's names with the
brackets replaced, and the backslashes that escape them in the database
stayed in, which the SPEF reader rejects. No run before this one with the
region gates had reached the final report. A step before the final report
(flow/net_names.tcl, 24feb2b) now drops such backslashes from every net and
instance name: 86 names here (28 nets, 58 instances). The run was restarted
from its final report with that step, so its names from the tree to the
fill differ from those that the step writes; the layout is the same.

Flow extraction of the routed database (6_finish.rpt, slow corner): setup
-2.74 ns, TNS -128.64 ns, 69 slew and 48 capacitance violations. The worst
path runs from ``lane_1.total_op[34]`` through an ``sg13g2_nand3_1`` and an
``sg13g2_nand2_1`` that each drive a long wire (3.45 ns transitions) into
a lane clock gate's enable (``_148712_/GATE``)::

     3    0.25    3.45    3.31    8.18 v _142625_/Y (sg13g2_nand3_1)
     5    0.33    2.73    3.45   11.74 ^ _142626_/Y (sg13g2_nand2_1)
                                 -2.74   slack (VIOLATED)

Sign-off of the routed database before the ECO
-----------------------------------------------

While the ECO ran, the sign-off command was run on the routed database of
the flow's own variant, with an output folder of its own::

    signoff run signoff/zeballos_cwe.toml -D variant=base -j 6 --out /var/cache/zeballos/so_r15_base

    SIGNOFF FAIL zeballos_cwe (not signed off): 25 passed; failed: antenna, record;
    open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

This is the first verdict on the current RTL. Its figures:

==========================  ===================================================  =============================================
check                       release run 15, before the ECO                       release run 6, after its ECO
==========================  ===================================================  =============================================
setup, slow corner          -3.76 ns, 606 of 39,559 endpoints, 297.6 ns in all   -2.42 ns, 846 of 37,179 endpoints
                            (``lane_1.total_op[34]`` to ``_148712_/GATE``)
hold                        -0.32 ns slow, -0.21 ns fast (17 and 24 endpoints,   -49 ps fast (4 endpoints)
                            scan inputs)
port-register skew          0.375 ns (passes, at most 0.5 ns)                    1.03 ns
clock-pin slew, typical     526 ps at ``operands.select_load[1]/CLK``, 8 pins    344 ps, 4 pins
slew, slow corner           102 pins, worst ``_148697_/GATE`` 4.89 ns            34 pins
capacitance, slow corner    76 pins, worst ``place51152/X`` 563 fF               54 pins
antenna                     1 net: ``_148735__split_1/SCE`` on Metal3 (426.55)   none
DRC, LVS                    pass                                                 pass
static IR drop              0.93% VDD, 0.87% VSS (at most 1.6%)                  1.03%
power (sign-off, workload)  154.2 mW                                             177.4 mW recorded
==========================  ===================================================  =============================================

The record check fails because ``runs/signoff.csv`` holds release run 6's
figures, and a run of the flow's variant before the ECO was not meant to
match them. Port-register skew passes for the first time, with the port
clock step in the flow. The antenna net is the test-mode input of a copy of
a split clock gate, which the router's two antenna rounds left over.

ECO
---

``make eco`` took 52 minutes. Figures of the flow's own
extraction at the slow and fast corners:

===========================  =======================  ========================  =======================
figure                       routed (6_final.spef)    after the first session   after the hold session
===========================  =======================  ========================  =======================
setup, slow corner           -2.740 ns, TNS -128.64   -0.291 ns, TNS -2.71      -0.283 ns, TNS -3.09
setup endpoints              262                      24                        30
hold, slow corner            -0.314 ns                -0.292 ns                 +0.055 ns
hold, fast corner            -0.210 ns                -0.197 ns                 +0.043 ns
slew pins                    69                       0                         0
capacitance pins             50                       3                         2
===========================  =======================  ========================  =======================

The hold session legalised 334 changed cells (worst move 52.9 um, none over
the 60 um bound, none undone), its fallback inserted 2 delay cells, and two
antenna rounds after its route left no antenna net.

Own checks of make signoff
--------------------------

===========================  ==========================================================
check                        result on the ECO database
===========================  ==========================================================
``views-readback``           pass: LEF, GDS, the three SDC views and the Liberty of
                             each corner (never optimistic, at most 25 ps pessimistic)
``region-clocks``            pass
``check-floorplan``          pass
``final-floorplan``          pass
``topmetal2``                pass (no shape on TopMetal2)
``scan-shift``               pass: every chain shifted end to end on the final netlist
``gate-bist``                pass: BIST done, and the bench passes on the final netlist
``fourstate``                pass (RTL)
``gate-fourstate``           failed to compile: the bench named the RTL's region clock
                             nets, which the netlist does not keep (see below)
``power-final``              fail: prescan 55.2% of full load (limit 40%), idle 13.6%
                             (limit 15%)
``gate-sdf``                 pass: scan shift and BIST with SDF delays at the slow and
                             fast corners (each shift run about 40 minutes)
===========================  ==========================================================

Power windows on the final netlist (typical corner, wires extracted into
the hand-off view's SPEF, ``+test=workload``, 100% of the pins annotated)::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     18.595      0.613     19.208  100.00
    prescan        6567.0    22972.0     75.511     20.555     96.066  100.00
    full_load     75165.0   165129.0    136.749     17.966    154.715  100.00

    idle/full_load standard-cell power 13.6% (within 15%)
    prescan/full_load standard-cell power 55.2% (over 40%)

Idle meets its limit on a final netlist for the first time (release run 6:
27.5%). Prescan is 55.2% (release run 6: 64.2%).

The gate-level four-state bench sampled ``dut.lane_clock`` and the other
region clock nets by their RTL names, and the final netlist has none of
them (the gates' outputs are named after the nets they drive, such as
``lane_0.collar.clk``). No earlier release run with the region gates had
reached this check. The bench now samples the outputs of the ten region
gates themselves in a netlist run (b5904fe). On this run's final netlist it
then passes, and with ``test_mode`` left undriven it fails with 378 unknown
region clock samples, as it must. The copies made by the clock-gate split
are not sampled.

The sign-off command inside make signoff was killed by the kernel for
memory (12 GB resident) while the power and gate-level runs compiled their
netlists beside it, and was run again on its own with the same
configuration (``make signoff-run FLOW_VARIANT=eco SIGNOFF_RECORD=--record``).
make signoff now runs the sign-off command alone before the other checks
(6d874b5).

Sign-off
--------

::

    make signoff-run FLOW_VARIANT=eco SIGNOFF_RECORD=--record

    SIGNOFF OPEN zeballos_cwe (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Every check passes except three, and each of these is on a row of
``signoff/pending``, which is rewritten from this run. ``runs/signoff.csv``
holds this run's figures.

==========================  ===================================================  ===================================================
check                       before the ECO                                       after the ECO
==========================  ===================================================  ===================================================
setup, slow corner          -3.76 ns, 606 endpoints, 297.6 ns in all             -0.58 ns, 208 of 39,559 endpoints, 34.0 ns in all
hold                        -0.32 ns slow, -0.21 ns fast, func and shift         -33 ps in shift at the fast corner, 25 endpoints
clock-pin slew, typical     526 ps, 8 pins                                       531 ps, 8 pins
slew, slow corner           102 pins                                             5 pins (2.552 against 2.507 ns)
capacitance                 76 slow, 43 typical, 18 fast                         20 slow, 2 typical, 0 fast (340.6 against 300 fF)
antenna                     1 net                                                none
port-register skew          0.375 ns                                             passes
DRC, LVS, IR, grid          pass                                                 pass
==========================  ===================================================  ===================================================

The worst setup path runs from ``lane_1.total_real[36]`` into a copy of a
lane's clock gate (``_148479__split_1/GATE``), and the enables of those
gates see the gate's clock early in the tree. The hold miss is in shift
alone, from ``smp_data[127]`` into ``sample_port.vector[127]``: the flow
reads the constraints without a mode and gets func's 0.1 ns minimum input
delay, while shift has none, so the flow's hold repair did not see it. The
constraints give the flow no minimum input delay from a403b89 on. The
clock-pin slew comes from registers on a level-3 trunk net,
``clknet_3_5_0_clk_regs``, about 600 um from its buffer
(``operands.select_load[1]`` and ``[3]`` in the south strip, and two more).

Not done in this run: an ECO for the shift hold and the trunk registers,
which would need the ECO to read the shift mode's constraints and the tree
to be mended.

Stricter antenna deck
---------------------

The kit's antenna deck, made stricter as ``signoff help closing`` gives it
(a gate counts as unprotected unless a diode of more than 0.16 um^2 is on
its net), was run once on this run's final GDS after the sign-off, in
KLayout on one thread (34 min 45 s, 7.6 GB)::

    klayout -b -r strict.drc -rd input=.../eco/6_final.gds -rd topcell=zeballos_cwe -rd report=antenna.lyrdb

It reports two nets, each on two gate polygons, both within the ratio of
220 that the guidance lets stand against the limit of 200:

===================================  ============================  =====================
gate (final database)                rule                          cumulative ratio
===================================  ============================  =====================
``lane_3.fill_data[0]`` (flop)       Ant.b, Metal1 to Metal3 and   201.01 (Metal3 198.85)
                                     up
``_148690__split_1`` (clock gate)    Ant.b, Metal1 to Metal4 and   200.37 (Metal3 184.94)
                                     up
===================================  ============================  =====================

``lane_3.fill_data[0]`` is one of the registers that the tree hung about
600 um from its clock driver, which flow/clock_reach.tcl now puts behind a
leaf buffer of its own. Release run 6's GDS gave one net at 200.65.
