Release run 18
==============

Release run 18 is the layout run of the RTL mends of b8de65a: the words of
the beats taken before a failed pivot reach the tile banks, BIST drops the
kept tiles, an inverse bank access decided in the cycle of a command is
dropped at the bank pins, a command in the two cycles after a failed pivot
is taken in the third, and ZERO_NORM no longer reads 0 right after
``hresetn``. The sign-off configuration of that commit also gives the SRAMs
the flow's Liberty copies, so every ``A_DOUT`` pin is held to 64 fF, and the
locked static IR limit is now 1.2%.

It is ``make gds`` then ``make eco`` from a clean clone of b8de65a at eight
flow threads, started with an empty build, followed by the sign-off run of
``make signoff`` on the same database. The clone was moved to 28dbfc9
during the route, which changes only the testbench, its documents and the
assertion cases (no RTL, constraint, flow or sign-off file), so that the
sign-off bench is that of the landing, and to ef9a198 before the ECO, whose
one change is the ECO's mend below.

The first session ended during the antenna repair of the detailed route
stage. The next restarted the flow at that stage from the global route
database (``5_1_grt.odb``, the same flow files), so the detailed route
below is a second full route of the same global route.

Placement to route
------------------

=====================================  ======================  ======================
stage (slow corner, flow)              release run 17          release run 18
=====================================  ======================  ======================
placement, after its repair            0.00 ns, TNS 0.00       -0.89 ns, TNS -255.7
tree, after its repair                 -0.07 ns, TNS -0.25     -1.04 ns, TNS -279.5
hold cells of the tree's repair        2,889                   2,990
global route, congested gcells         0                       8 (overflow 1 each)
global route, at the repair's end      -0.54 ns                -1.09 ns (205 endpoints)
global route report                    -1.35 ns, TNS -28.05    -1.08 ns, TNS -40.99
global route, hold repair              met                     -0.273 ns left at one
                                                               scan data pin, 2,249 s
detailed route                         0 violations, 58 min    0 violations in about
                                                               65 min (58,039 after the
                                                               first round)
antenna check after the route          repaired                902 violations; the
                                                               repair route at 4
                                                               violations at this stop
=====================================  ======================  ======================

Synthesis gave 97,133 cells with 18,170 flip-flops (the flow's synthesis
report). The placement's setup repair stopped at -0.89 ns with 299 cells resized.
The worst path at placement and after the tree runs inside lane 3, from
``rounded_real[0]`` through the drain's rounding and saturation (17 gates)
into ``bank_write_data[7]``, over about 450 um, with an ``o21ai_1`` on 52 fF
and a ``nand4_1`` on 53 fF (scratch session of OpenSTA on the placement and
tree databases with placement wires). The same logic ended at
``lane_0.fill_data`` at -0.48 ns in release run 17's sign-off, so this is a
path that the previous placement happened to place better, not one that the
mends lengthened. None of the mended logic (the command wait, the cancel
copies, the tile store's cancel) appears among the 30 worst endpoints after
the tree, which are lane 3's and lane 0's drain registers, lane 1's product
sums and clock-gate enables in the lanes.

Global route left 8 gcells with an overflow of 1 on the horizontal layers,
six of them in a column at x = 2,146 to 2,167 um, y = 878 to 1,058 um, over
lane 1's and lane 2's result buses and the pixel norm's sum registers, and
two on one net at y = 1,130 um. The antenna repair was left to the detailed
route stage, as the flow does with congestion. The hold repair at global
route could not mend ``lane_2.report_magnitude[0]``'s scan data pin
(-0.273 ns) and took 37 minutes to give up, against a few minutes in release
run 17.

Detailed route
--------------

The restarted detailed route took 2 h 27 min: the first route 64 minutes
(5,788 violations after its first round, 0 after its seventh), then two
rounds of antenna repair, each with a full route again: 902 antenna
violations after the first route and 85 after the first round (1,863
diodes in all), and 11 nets with 12 pins left after the second, which is
where the flow's rounds end. The second round's route stood at 4 shorts on
Metal3 (four nets at about (1,406, 1,072) um) for its stubborn-tile rounds
and then reached 0. Fill and the flow's final report followed (8 min 40 s);
with the flow's extraction the routed database reads -4.43 ns, TNS
-408.8 ns, 715 failing endpoints, 89 slew and 69 capacitance pins (the
ECO's first figures), where release run 17's read -2.10 ns.

ECO
---

The ECO's first session stopped with signal 11 in
``global_route -end_incremental`` (``updateDirtyRoutes``), after its
electrical and setup repair and its displacement check, which had undone
34 changes and removed 14 buffers by database edits, destroying their
nets inside the open incremental route. A scratch session of the same
script on the same database stopped at the same point. A scratch session
that removed five buffers of the routed database and destroyed their nets
inside an incremental route passed, so the crash needs the ECO's own
edits as well; the cause was not narrowed further. With the emptied nets
kept (their wires taken off) until the incremental route is closed and
destroyed after it (ef9a198, ``flow/eco_steps.tcl``), the session passed
that point and routed. ``make eco`` was then run again from the routed
database.

======================  =====================  =====================
figure (flow)           routed                 after the first
                                               session
======================  =====================  =====================
setup, slow corner      -4.433 ns, TNS -408.8  -0.451 ns, TNS -13.2
setup endpoints         715                    75
hold, slow and fast     -0.213, -0.263 ns      -0.220, -0.179 ns
slew pins               89                     4
capacitance pins        69                     4
======================  =====================  =====================

The first session added 89 buffers at drivers of nets over a slew or
capacitance limit, 121 buffers by repair_design and 246 at drivers of slow
wires on failing paths, and resized 861 cells and swapped pins on 495 in
its setup repair; its route touched 2,705 nets and took about 45 minutes.
The hold session legalised 527 changed cells (worst 46.4 um, none over its
60 um bound) and routed 1,001 nets; its route found 86 nets over an antenna
ratio, 8 after the first repair round and none after the second. The ECO
took about 2 h 30 min from its restart (release run 17: about an hour), most
of it in the three detailed routes.

======================  =====================  =====================
figure (flow)           after the first        after the hold
                        session                session
======================  =====================  =====================
setup, slow corner      -0.451 ns, TNS -13.2   -0.450 ns, TNS -12.2
setup endpoints         75                     70
hold, slow and fast     -0.220, -0.179 ns      -0.087, -0.038 ns
hold endpoints          119                    1
slew pins               4                      4
capacitance pins        4                      4
======================  =====================  =====================

Sign-off before the ECO
-----------------------

The routed database before its ECO was signed off on its own
(``signoff run signoff/zeballos_cwe.toml -D variant=base -j 6``, beside the
ECO), which makes it the first verdict on the mended RTL::

    SIGNOFF FAIL zeballos_cwe (not signed off): 24 passed; failed: antenna, drc, record;
    open: slack, clocks, electrical

====================  =====================================================
check                 release run 18, routed database before its ECO
====================  =====================================================
setup, slow corner    -2.79 ns in func and mbist, 1,481 of 39,590 endpoints,
                      579.9 ns in all; worst ``lane_1.total_kind[2]`` into a
                      lane clock gate's enable (``_149772_/GATE``) behind a
                      ``nand4_1`` on about 134 fF of wire
hold                  -0.354 ns slow, -0.251 ns typical, -0.221 ns fast,
                      39 to 48 endpoints a mode, scan data pins in the lanes
removal               -0.075 ns typical, 4 endpoints (``reset_sync`` into
                      ``lane_2.collar.data_odd``)
port-register skew    0.343 ns at the slow corner (limit 0.5 ns): passes
clock-pin slew        306 ps at 1 of 18,166 pins, typical corner,
                      ``sequencer.lane_copy[1].cancel_copy``
slew, capacitance     152 slew and 138 capacitance pins at the slow corner,
                      13 and 61 typical, 7 and 19 fast
antenna               11 nets (worst ratio 452.3 against 200 at a lane clock
                      gate's enable on Metal4)
DRC                   2 markers of M1.e, at the top edges of tile banks 5
                      and 7 (y = 1189.6 um), x = 399.2 and 3,192.3 um: a
                      Metal1 jog 0.18 um above each edge, drawn by the
                      detailed router for the pin access of
                      ``tile_store.bank_enable[5]`` (``A_MEN``) and
                      ``tile_store.bank_write[7]`` (``A_WEN``) (read in the
                      DEF)
static IR drop        0.96% on VDD, 0.88% on VSS (limit 1.2%)
SRAM ``A_DOUT``       no ``A_DOUT`` pin among the capacitance violators of
                      any corner (``max_capacitance.rpt`` of each corner
                      in func read)
record                5 figures differ from release run 17's in
                      ``runs/signoff.csv`` (not a release record)
====================  =====================================================

LVS, equivalence, the bench (16 of 16), coverage, mutants, crossings, the
gate-level runs, the grid, routing, the SDC checks, parasitics and power
pass. In this run the pending rows were still release run 17's, and the
report marked every failing item of slack, clocks and electrical open under
them, hold and removal too, so those checks stood OPEN although no row named
those items; ``signoff/pending`` now carries that as a ``tool:`` row, and
``make pending-items`` lists such items (31 here under release run 17's
rows, none under the rows written from this run).

Sign-off after the ECO
----------------------

``make FLOW_VARIANT=eco signoff-run SIGNOFF_CORES=14 SIGNOFF_RECORD=--record``
on the ECO database (the clone at 7251940, whose rows of
``signoff/pending`` were those written from the sign-off before the ECO)::

    SIGNOFF FAIL zeballos_cwe (not signed off): 24 passed; failed: antenna, slack, record;
    open: drc, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

====================  =====================================================
check                 release run 18 after its ECO
====================  =====================================================
setup, slow corner    -0.93 ns in func and mbist, 339 of 39,590 endpoints,
                      75.45 ns in all (flow's extraction: -0.45 ns)
hold                  met in func and mbist; shift -0.049 ns slow, -0.031 ns
                      typical and fast at one endpoint, the input port
                      ``sens_tdata[126]`` into ``stream_port.write_data[126]``
removal               met
port-register skew    passes
clock-pin slew        310 ps at 1 of 18,166 pins, typical corner,
                      ``sequencer.lane_copy[1].cancel_copy``
slew, capacitance     20 slew and 50 capacitance pins at the slow corner,
                      4 capacitance pins at the typical corner, none at the
                      fast corner
antenna               passes
DRC                   5 markers of M1.e on y = 1189.7 um, at the top edges
                      of the SRAMs there (x = 31.3, 399.2, 3,088.8 um and
                      two more); the three that the ECO's routes added were
                      not read
static IR drop        0.96% on VDD, 0.87% on VSS
====================  =====================================================

The worst setup path runs from ``lane_1.entry_position[3]`` into
``lane_1.walk_odd``: the register, a drive-1 scan flip-flop, carries 221 fF
and its ``inv_2`` 424 fF of routed wire at 1.3 to 1.4 ns transitions, and a
``buf_16`` on 938 fF follows, which the ECO's setup repair (sizing and
swapping only) leaves. Against release run 17's sign-off (-0.74 ns, 107
endpoints) setup is 0.19 ns worse, while the port-register skew and
removal now pass.

The verdict's failed items include two of the pending rows themselves:
the antenna and removal rows written from the sign-off before the ECO have
nothing under them after it ("remove the row"). ``signoff/pending`` was then
rewritten from this run, item by item, and each row has a failing item of
this run under it. ``make pending-items`` on its report, with the new rows,
lists only the three items that report the removed rows (``pending/nets``,
``pending/removal/*``, ``pending/*``) and finds every other failing item
named (that check was taken out at 13fee0c, below).

Sign-off under the new rows
---------------------------

``signoff run signoff/zeballos_cwe.toml -D variant=eco -j 10 --out
build/signoff/eco_rows`` on the same database, in the clone at d2d567c::

    SIGNOFF OPEN zeballos_cwe (not signed off): 26 passed; open: drc, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

Every failing item carries its own row: setup -0.930 ns (339 endpoints, TNS
-75.45 ns), hold in shift -0.049 ns, clock-pin slew 310 ps, 20 slew and 50
capacitance pins at the slow corner and 4 capacitance pins at the typical
corner, 5 M1.e markers; the figures are those of the sign-off before.

Own checks after the ECO
------------------------

``make -k -j 4 FLOW_VARIANT=eco SIGNOFF_REPORT=build/signoff/eco_rows/report.json
views views-readback region-clocks check-floorplan final-floorplan topmetal2
scan-shift gate-bist gate-fourstate fourstate power-final gate-sdf
pending-items`` in the clone at d2d567c (66 minutes, the SDF runs the
longest):

=============================  =================================================
check                          release run 18 after its ECO
=============================  =================================================
views and their read-back      pass (LEF, GDS, SDC in three modes; Liberty never
                               optimistic and at most 25 ps pessimistic)
region clocks, floorplans,     pass
TopMetal2
scan shift                     passes, 10 chains, 18,166 of 18,166 scan flops
gate-level BIST, four-state    pass (gate level and RTL)
SDF runs                       shift and BIST pass at the slow and fast corners
power on the final netlist     idle 13.8% of full load (within 15%); prescan
                               55.2% (over 40%): 78.5 of 142.1 mW of cell power;
                               full load 160.0 mW with the SRAMs
pending items                  pass (since taken out)
=============================  =================================================

So ``make signoff``'s parts have all given their verdict on this database:
SIGNOFF OPEN from the sign-off command, and every own check passes except
the prescan power window, which is the pending row ``power_prescan_ratio``.

Pending row ``pending_items`` tried again
-----------------------------------------

The sign-off under the new rows annotated each failing item with its own
row, where the sign-off before the ECO had put every item of a check under
the first row that named the check. ``signoff run --only electrical -j 6``
on the ECO database, in a scratch clone whose ``signoff/pending`` lacked
the typical-corner capacitance row, failed those three items with no row
under them (SIGNOFF FAIL, 17 minutes). The fault was not seen again, so the
``tool:`` row and ``make pending-items`` were removed (13fee0c).

Second ECO round
----------------

The sign-off's worst path, read against the flow's timing of the same
database, showed where the ECO's slack of -0.45 ns and sign-off's -0.93 ns
part: the same cells, with 200 against 221 fF on the register's net and 381
against 424 fF on its inverter's. Sign-off times its slow corner with the
extracted capacitance times 1.12 (and the fast corner times 0.88); the flow's
timing of ``6_final.spef`` scaled by 1.12 gives -0.930 ns on that path and
TNS -75.70 ns (sign-off: -0.9297 and -75.45 ns). The ECO's margins of 25% and
0.3 ns had stood in for that gap. 25b318a makes the ECO read copies scaled
per corner (``flow/spef_corner.py``), sets the margins to 10% and 0.1 ns,
gives a register whose clock-pin slew at the slow corner is over 0.2 ns a
leaf buffer of its own, and makes ``make signoff`` run the ECO twice.

``make eco FLOW_VARIANT=eco ECO_VARIANT=eco2 FLOW_CORES=6`` ran at 25b318a
on the database above, beside its own checks (4 h 37 min; the first detailed
route alone about two hours, 12 iterations ending at 50 violations, which the
hold session's route cleared; two antenna rounds to none). Its figures on the
scaled extraction (``eco_slack.rpt``)::

    figure               start    first route        ECO
    setup_wns_slow      -0.930         -0.554     -0.597
    setup_tns_slow      -75.70         -28.30     -29.01
    hold_wns_slow       -0.082         -0.298      0.074
    hold_wns_fast       -0.045         -0.166      0.021
    setup_endpoints        341            173        174
    hold_endpoints           1             12          0
    slew_pins               20              0          0
    cap_pins                52              7          6

The round put 57 buffers at drivers of nets over a slew or capacitance
limit and 92 on slow wires of failing paths; the displacement check undid
42 of 422 changed cells (26 new buffers, 16 sizings), most of them in lane
1's dense rows; ``sequencer.lane_copy[1].cancel_copy`` (463 ps at the slow
corner) went behind a leaf of its own. Hold repair took 263 cells, none
undone.

Sign-off after the second round
-------------------------------

``make FLOW_VARIANT=eco2 signoff-run SIGNOFF_CORES=10 SIGNOFF_RECORD=--record``
in the clone at bb0fc5a (51 minutes)::

    SIGNOFF FAIL zeballos_cwe (not signed off): 25 passed; failed: slack, clocks,
    electrical; open: drc; not applicable: frozen, rebuilt, levels, faults, record

Slack, clocks and electrical failed only on the rows for hold in shift,
clock-pin slew and pin slew, under which nothing fails any more; those rows
were removed and the others rewritten from this run. It was not run again
under the new rows. Setup -0.597 ns at 172 of 39,590 endpoints (TNS -28.75
ns), equal to the ECO's own figure on its scaled extraction; hold +0.021 ns
(fast corner) in every mode; clock-pin slew 93 ps; port-register skew
0.321 ns; 6 capacitance pins at the slow corner and 1 at the typical
corner, no slew pin; the same 5 M1.e markers; static IR 0.96%; LVS,
antennas, routing and the gate-level runs pass.

The own checks (``make -k -j 2 FLOW_VARIANT=eco2 views views-readback
region-clocks check-floorplan final-floorplan topmetal2 scan-shift gate-bist
gate-fourstate fourstate power-final gate-sdf``, beside the sign-off) pass
except the prescan power window: idle 13.8%, prescan 55.2% (78.5 of 142.2 mW
of cell power), full load 160.2 mW with the SRAMs.

Metal1 keep-out at the macro edges
----------------------------------

The five M1.e markers of the sign-off DRC (Metal1 space 0.18 um where 0.22 um
is asked beside a line wider than 0.30 um over a parallel run of more than
1 um) were all read in the second round's database and its checked GDS.
Each marker pairs the macro's own Metal1, a comb 0.6 um deep along the pin
edge (the top edge of the mirrored tile banks 5 and 7, y = 1,189.6 um), with
a routed Metal1 wire 0.18 um above it:

=================================  ==============================  ==========================
marker (x on y = 1,189.7 um)       net                              Metal1 beside the edge
=================================  ==============================  ==========================
31.3 um (tile bank 5)              ``net63609``                     12.5 um of wire and jogs
399.2 um (tile bank 5)             ``tile_store.bank_enable[5]``    5.3 um, ``A_MEN`` access
3,088.8 um, two (tile bank 7)      ``net63581``                     22.7 um of wire and jogs
3,192.3 um (tile bank 7)           ``tile_store.bank_write[7]``     1.7 um, ``A_WEN`` access
=================================  ==============================  ==========================

The route of ``tile_store.bank_write[7]`` shows the pattern: from the pin on
Metal2 it drops to Metal1 0.18 um above the edge, runs there and climbs back
to Metal2 some 2 um away, round the neighbouring pins' Metal2 stubs. The
global router's lowest layer is Metal1, so its guides give these nets Metal1
in the gcells along the edge, and the detailed router holds only the
0.18 um minimum to the macro's Metal1 blockage, which is one rectangle over
the whole macro in its abstract. A scan of every net's wires
(``flow/macro_edge.tcl``) found 18 nets with Metal1 within 0.3 um of a
macro: the four above at 0.18 um, three more at 0.185 to 0.200 um beside
lanes 1 and 2's covariance banks (on edges whose Metal1 is not wide, so no
marker), and eleven whose Via1 boxes lie 0.215 to 0.235 um from lane 2's
inverse bank.

``make FLOW_VARIANT=eco2 EDGE_VARIANT=edge FLOW_CORES=8 macro-edge`` at
2ef38b2, in a clone of main with the run's build, on the second round's
database (25.6 minutes: the route session 13.5, finish 10.8, GDS 0.3):

* 64 Metal1 obstructions, one along each edge of the 16 macros, from 0.1 um
  inside to 0.1 um outside the edge;
* the 18 nets' wires taken off and routed again (incremental global route
  with the existing guides, then the detailed route: 175 violations after
  the first iteration, 4, 1, then 0 after the fourth); no antenna violation,
  so no antenna round; no cell added, moved or resized;
* afterwards no net has Metal1 within 0.24 um of a macro; the nearest is
  ``operands.sample_high[83]`` at 0.28 um from lane 2's inverse bank (the
  same scan at 0.5 um: 302 nets with Metal1 near a macro before, 288 after).

The flow's own timing of the finished database (``6_report``, nominal
extraction) is within a picosecond of the second round's: setup -0.3197 ns
(second round -0.3196), TNS -2.741 ns (-2.736), hold +0.0015 ns (+0.0014). The stage's comment was reworded after the
run (7dad6c0, comment only).

The stage's stop was seen to fail on a bad input: ``make macro-edge-case
FLOW_VARIANT=eco2`` (96af2bd; the stage's scan and stop, taken from
``flow/macro_edge.tcl``, on the second round's database) stops with 18 nets
that keep Metal1 within 0.24 um of a macro, and on the variant ``edge`` the
same scan passes.

make signoff on the final database
----------------------------------

``make signoff SIGNOFF_CORES=10 SIGNOFF_RECORD=--record`` in a clone of main
at 7dad6c0 with the run's build; the final database was there, so the
layout was not built again. The sign-off command took 48.5 minutes on ten
threads (CI shared the machine for its first 20)::

    SIGNOFF OPEN zeballos_cwe (not signed off): 27 passed; open: slack,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ===============================  ===============================
figure                                 second round (sign-off)          final database (make signoff)
=====================================  ===============================  ===============================
setup, slow corner, func and mbist     -0.597 ns, 172 endpoints,        -0.598 ns, 172 endpoints,
                                       TNS -28.75 ns                    TNS -28.77 ns
setup in shift                         met                              met (+24.3 ns)
hold, worst (fast corner)              +0.021 ns                        +0.022 ns
clock-pin slew, typical corner         93 ps                            93 ps
port-register skew                     0.321 ns                         0.321 ns
capacitance, slow / typical corner     6 / 1 pins (370.3 / 331.9 fF)    6 / 1 pins (371.0 / 332.5 fF)
pin slew                               none over                        none over
DRC                                    5 M1.e markers                   clean (590 rules)
LVS, antennas, routing                 pass                             pass
static IR drop, VDD / VSS              0.96% / 0.87%                    0.96% / 0.87%
power, workload, typical corner        159.9 mW                         159.9 mW
=====================================  ===============================  ===============================

The same two setup items and six capacitance items fail as in the second
round, each under its own row of ``signoff/pending``; no row is left with
nothing under it. The rows were written before the run with the second
round's figures and the keys they have now; after it, their reasons were
given this run's figures (keys unchanged). ``runs/signoff.csv`` was
written from this run.

The own checks (``make -k -j 4 FLOW_VARIANT=edge``, after the sign-off
command; ``make signoff`` took 1 h 57 min in all, the SDF runs last):

=============================  =================================================
check                          final database
=============================  =================================================
views and their read-back      pass (LEF, GDS, SDC in three modes; Liberty never
                               optimistic and at most 25 ps pessimistic)
region clocks, floorplans,     pass
TopMetal2
scan shift                     passes, 10 chains, 18,166 of 18,166 scan flops
gate-level BIST, four-state    pass (gate level and RTL)
SDF runs                       shift and BIST pass at the slow and fast corners
                               (each shift run about 53 minutes)
power on the final netlist     idle 13.8% of full load (within 15%); prescan
                               55.2% (over 40%): 78.5 of 142.2 mW of cell power;
                               full load 160.2 mW with the SRAMs
=============================  =================================================

So ``make signoff`` has given its verdict on the final database: SIGNOFF
OPEN from the sign-off command, and every own check passes except the
prescan power window, the pending row ``power_prescan_ratio``; make
stopped with an error on that check (exit status 2).
