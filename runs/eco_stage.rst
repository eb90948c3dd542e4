ECO stage with a displacement bound and hold on rerouted wires
===============================================================

The routed-database ECO is the stage that fixes the last violations, so it
must not make a path worse than it found it. On release run 4 it did: setup
repair sized up two gates of a BIST compare (``_372942_`` and ``_372962_``,
``sg13g2_a21oi_1`` to ``_2``), and with every other cell locked the
legaliser found room for them only below ``lane_1.inv_bank``, 113 um from
their old place. Sign-off read that path at -8.59 ns against -1.75 ns for
the next one. The trial of the leaf clock moves on release run 3 showed the
second fault: hold was repaired before the moved clock nets were routed and
extracted, so the new clock arrivals reached the final report unrepaired
(hold -0.34 ns).

Fix
---

The stage now runs in two OpenROAD sessions, each from a copy of its
scripts taken when it starts. Extraction inside a session rewrites the
router's patches as slanted wires that the detailed router then refuses
(DRT-1010), and hold must be repaired on an extraction made after the first
route, so the sessions split there.

#. ``flow/eco.tcl`` reads ``6_final.odb`` and the final report's SPEF for
   each corner, buffers the drivers of nets over a slew or capacitance limit,
   runs ``repair_design``, buffers slow wires on failing paths and repairs
   setup by sizing and pin swaps. It then checks displacement, moves the far
   leaf clock buffers to their registers and checks displacement again,
   routes the changed nets incrementally, writes ``eco_route.odb`` and
   extracts it.
#. ``flow/eco_hold.tcl`` reads that database and its SPEF for each corner,
   repairs hold, checks displacement, routes the changed nets with the
   antenna rounds, fills, writes ``5_route.odb`` of the variant ``eco`` and
   extracts it again for the final figures.

The displacement check (``eco_legalise`` in ``flow/eco_steps.tcl``) records
every cell before the step, locks the unchanged cells around
``detailed_placement`` and sets them back to PLACED after it, and measures
how far each new, resized or moved cell went from where the step put it. A
change over ``CWE_ECO_MAX_DISPLACEMENT`` is undone: a resized cell gets its
old master and place back, a moved clock buffer its old place, and a new
buffer is removed and its two nets joined. The undone cells are legalised
again with everything else locked. The count, the worst distance and every
name go to the log and to ``eco_displacement.rpt``.

The bound is 30 um. A buffer put at an SRAM pin has to leave the 10 um
keep-out and one row (3.78 um) before it finds a site, which leaves about
four rows for the legaliser to search. The shortest way across a 64x64
bank and its two keep-outs is 84.36 um, so no cell can reach the far side
of a macro within the bound. Hold delay cells have a bound of their own,
``CWE_ECO_MAX_HOLD_DISPLACEMENT`` of 60 um, for the reason given below.

Each repair says in the log which parasitics it saw: electrical and setup
repair the flow's extraction, hold repair the extraction of the ECO's first
route, and in both cases the nets that a repair adds have no extracted wires
(EST-0027). ``eco_slack.rpt`` puts the slack of each corner after the ECO
beside the flow's, on the flow's extraction, so the margin left for
sign-off's own extraction can be read from it.

Runs
----

Both ECOs ran on the routed database of release run 5 (a834820), with the
final report's ``6_final.spef``, at three threads. That final report had
written its database and SPEF and stopped during its IR analysis, so the
flow's own figures for this database come from the ECO's first report.
The ECO before the change is ``flow/eco.tcl`` of fe21dec, run from a frozen
copy with the Makefile's settings. The ECO after it ran ``make eco`` at
d4ae4dd. Its hold session stopped on GRT-0703 when ``remove_buffers`` joined
the nets of far hold buffers, and it ran again with ``make eco-hold`` at
56bb1e0, which removes them by database edits. The first session's database
was not touched by that stop. The last column is the hold session of
bc705c8, with 60 um for hold delay cells, run with ``make eco-hold`` on the
same first-session database in the variant ``eco_hold60``.

=================================  ==============  ==============  ==============  ==============
figure                             routed (flow)   earlier ECO     new ECO         hold at 60 um
=================================  ==============  ==============  ==============  ==============
setup WNS, slow (ns)               -1.400          -1.224          -1.220          -1.220
setup TNS, slow (ns)               -94.08          -87.82          -77.06          -76.78
failing setup endpoints            305             302             263             262
hold WNS, slow (ns)                -0.169          +0.074          +0.016          +0.084
hold WNS, fast (ns)                -0.136          +0.011          -0.007          +0.046
failing hold endpoints             83              0               2               0
slew / capacitance / fanout pins   22 / 13 / 28    1 / 1 / 6       1 / 0 / 7       1 / 0 / 7
changes undone                     n/a             none            42              27
largest legaliser move kept        n/a             103.5 um        30 um or less   56.2 um (hold)
runtime at three threads           n/a             91.5 min        36 + 89 min     36 + 133 min
=================================  ==============  ==============  ==============  ==============

The routed column is the new ECO's first report on ``6_final.spef``. The
earlier ECO's column is its final database with its ``eco_after.spef`` read
again for each corner in a session of its own (its own report, reading the
SPEF once, printed -1.22 ns, -87.82 ns and +0.02 ns as the worst hold over
both corners). The new ECO's column is ``eco_slack.rpt``, and sessions with
only the slow or only the fast corner loaded gave the same figures to the
picosecond. The finish stage of the new ECO (final report and GDS, 12
minutes) read -1.22 ns, -77.06 ns, 263 setup and 2 hold endpoints.

The earlier ECO spent 91.5 minutes in one session with four antenna rounds
allowed (it used two). The new one spent 36 minutes in the first session,
whose route went from 6,155 violations to 0 in five rounds without antenna
rounds, and 89 minutes in the hold session, of which two antenna rounds (57
and 2 diodes) took about 50. The hold session at 60 um needed all four
antenna rounds (55, 16, 2 and 2 diodes), so it took 133 minutes. All three
ended with no routing violation and no antenna net in the router's check.

Displacement report of the new ECO::

    ECO setup: 377 changed cells legalised, worst displacement 73.9 um (max_cap58953)
    ECO setup: 12 over 30 um, 12 undone (5 back to their old master or place, 7 buffers removed), 0 left over the bound
    ECO setup: undone cells moved up to 0.0 um when legalised again
      max_cap58953                                       73.9 um  sg13g2_buf_8 back to sg13g2_buf_4
      fanout66787                                        70.9 um  new sg13g2_buf_1 removed
      fanout66788                                        70.3 um  new sg13g2_buf_1 removed
      eco_drive_3166836                                  60.5 um  new sg13g2_buf_8 removed
      _138444_                                           55.4 um  sg13g2_nor4_2 back to sg13g2_nor4_1
    ECO clock leaves: 133 changed cells legalised, worst displacement 103.5 um (clkbuf_5_12_0__071359_)
    ECO clock leaves: 15 over 30 um, 15 undone (15 back to their old master or place, 0 buffers removed), 0 left over the bound
    ECO hold: 247 changed cells legalised, worst displacement 56.2 um (hold66957)
    ECO hold: 15 over 30 um, 15 undone (0 back to their old master or place, 15 buffers removed), 0 left over the bound

Slack by corner (``eco_slack.rpt``)::

    figure                       flow    first route            ECO
    setup_wns_slow             -1.400         -1.220         -1.220
    setup_tns_slow             -94.08         -75.52         -77.06
    hold_wns_slow              -0.169         -0.162          0.016
    hold_tns_slow               -1.59          -1.53           0.00
    setup_wns_fast              1.679          1.776          1.792
    setup_tns_fast               0.00           0.00           0.00
    hold_wns_fast              -0.136         -0.132         -0.007
    hold_tns_fast               -3.90          -3.73          -0.01
    setup_endpoints               305            254            263
    hold_endpoints                 83             73              2
    slew_pins                      22              1              1
    cap_pins                       13              0              0
    fanout_pins                    28              2              7

The earlier ECO has no displacement check. Comparing its database with the
routed one, 5 of its 278 resized cells moved more than 30 um, the worst
``_138444_`` (``sg13g2_nor4_1`` to ``_2``) by 55.4 um. The moves of its new
buffers cannot be read back from the databases. The new ECO undid the same
five resized cells.

What the bound costs
--------------------

Of the 87 leaf clock moves, 14 leaf buffers and one dummy load went back
to their old places, because the legaliser found no site within 30 um of
their registers' centre. Setup lost the five resizes and a buffer on a slow
wire, and the new ECO still ends 10.8 ns of TNS better than the earlier
one.

Hold lost 15 of its 247 delay cells. Two SRAM data inputs miss at the fast
corner (``lane_1.cov_bank`` ``A_DIN[36]`` by 7 ps and ``lane_0.cov_bank``
``A_DIN[17]`` by 0.3 ps), on the same path and slack that they had before
the hold session. The report of this run named the removed cells but not
the pins they drove, which it does from 991f07c on.

That commit's hold session was then run again on the same first-session
database (variant ``eco_hold2``) with a second hold pass after the undo,
and stopped once that pass had been legalised. Its first pass gave the same
247 cells and removed the same 15. The removed cells drove the scan inputs
of ``weight_port.staging`` flip-flops in the south strip, a few lane
registers, and the delay cells already on the two SRAM paths (``hold66909``
drove ``hold64868``, on the ``A_DIN[36]`` path, and ``hold66916`` drove
``hold65093``, on the ``A_DIN[17]`` path), so the removed cells are what left
both paths short.
The second pass found 16 endpoints short of the 50 ps margin, put 15 new
cells at the same places, and the bound removed all 15 again, so a second
pass gains nothing and was not kept.

A hold cell placed far away adds wire delay to a path that needs delay, and
only that path's setup slack can suffer, so hold cells got a bound of their
own (bc705c8). At 60 um, still under the 84 um across a bank, all 247 cells
stayed, the furthest at 56.2 um, and hold is met at both corners
(+0.084 ns slow, +0.046 ns fast) with setup as at 30 um (-1.220 ns,
-76.78 ns, 262 endpoints).

The fanout count rose from 2 after the first route to 7 after the hold
route because the flow's check counts antenna diodes as loads:
``place53481`` drives 5 gates and 14 diodes. Sign-off's electrical check
leaves antenna diodes aside.

One make eco on release run 6
-----------------------------

``make eco FLOW_CORES=4`` then ran from the start, with the scripts of
7cdfc63, on a copy of release run 6's routed database (e21029d, variant
``base``, ``6_final.odb`` and its ``6_final.spef``), in a scratch checkout.
Both sessions and the finish stage ran to the end in about two hours, and
the finish stage wrote the report, netlist and GDS of variant ``eco``. The
first session added 93 electrical buffers and 75 setup-wire buffers, undid
35 of 507 changed cells at the 30 um bound, and moved 99 leaf clock buffers
to their registers, the furthest 1,176 um. The hold session put 254 delay
cells, the furthest 52.6 um away, and undid none::

   figure                       flow    first route            ECO
   setup_wns_slow             -2.577         -1.861         -1.858
   setup_tns_slow            -125.23        -301.19        -310.93
   hold_wns_slow              -0.049         -0.049          0.113
   hold_wns_fast              -0.050         -0.050          0.046
   setup_endpoints               452            486            494
   hold_endpoints                  9             14              0
   slew_pins                      67             32             33
   cap_pins                       79             14             10
   fanout_pins                    38              2              9

Hold is met at both corners and most slew and capacitance misses are gone,
but the total negative slack grew 2.4 times while the worst slack improved
by 0.72 ns. Release run 6 had been built without gate splitting, so its
tree had far more leaves away from their registers than the current flow
leaves. The cause was then found (``eco_tns.rst``): repair_design split 37 nets that
were over the fanout limit only through their antenna diodes, with
``sg13g2_buf_1`` buffers sized on wire loads, and three of them sat on the
worst paths of 318 of the endpoints that got worse. The leaf moves cost
under 1% of the loss.

Not run or not checked
----------------------

* Sign-off was not run on any ECO database. Every column is the flow's
  OpenRCX extraction with one rules file for both corners, where sign-off
  extracts each corner with its own wire corner.
* Hold was repaired with both corners loaded in one session. The
  constraints create only ``clk`` and ``hclk`` on ports, so no generated
  clock's latency mixes the corners, and the final figures were the same
  with one corner loaded. The repair itself was not run one corner at a time.
* The finish stage was not run for the earlier ECO nor for the hold
  session at 60 um, and no ECO database went through the project's own
  gate-level checks.
* ``make eco`` at bc705c8 was not run from the start (7cdfc63's was, on
  release run 6, above). Its first session
  differs from that of d4ae4dd only in passing the bound to the check as an
  argument, so the 60 um column reuses d4ae4dd's first session.
* The hold session found no wires left to take off its 472 touched nets
  after hold repair, and the router routed them all. Hold repair's own
  count (RSZ-0032) gave 5 buffers, the last pass alone; the legaliser saw
  247.
* The undo was tried on one buffer put inside ``lane_1.inv_bank`` on the
  first session's database (legalised 60.5 um away and removed); the case of
  a buffer on a port's net was not met in either run.

Parasitics scaled per corner
----------------------------

Until 25b318a both sessions read the flow's nominal extraction at both
corners, while sign-off times its slow corner with the capacitance times
1.12 and its fast corner times 0.88. On release run 18 after its ECO the
ECO's last figure was -0.45 ns and sign-off's -0.93 ns on the same database;
the flow's timing of the extraction scaled by 1.12 gave -0.930 ns, so the
whole gap was that factor. Each session now reads copies scaled by
``flow/spef_corner.py`` (resistance left as extracted), and the margins are
10% on slew and capacitance and 0.1 ns on setup, which cover only the wires
of what the ECO adds until the next extraction. A second round from the
first round's database is part of ``make layout``, followed by the Metal1
keep-out at the macro edges (``make macro-edge``); release run 18's second
round and that stage are in ``runs/release_run_18.rst``.
