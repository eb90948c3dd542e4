Release run 14
==============

Release run 14 is the first run of the current RTL (every change under RTL
freeze in the README, the pixel norm's multiplicand registers included)
with the lane buffers put back into their lanes (a7e1201,
``runs/lane_buffers.rst``). It was not started from an empty build. Synthesis,
floorplan and global placement are release run 13's (8848af2, whose flow
inputs up to global placement equal a7e1201's apart from the new step), the
new step ran on that global placement in a scratch session, and the
placement and tree steps ran again from there in a scratch clone at eight
threads. From global route on it is ``make signoff SIGNOFF_RECORD=--record``
in a clone of a7e1201, with the results up to the tree copied in, and the
clone was moved to 41d967f (the ECO's hold fallback) before the ECO began.

Placement and tree
------------------

=====================================  ======================
Stage (slow corner)                    Figure
=====================================  ======================
Placement, before its repair           -2.54 ns, TNS -226.07 ns, 352 endpoints
Placement, after its repair            -0.44 ns, TNS -3.15 ns
Clock tree, after its repair           -0.56 ns, TNS -14.07 ns
Delay buffers of the tree              806
Hold cells of the tree's repair        1,645 (3,167 endpoints found)
=====================================  ======================

Global route
------------

The first route did not converge. Its congestion reports counted 1,157,
603, 625, 613 and 603 congested gcells after rounds 10 to 50, and the route
ended with 773, 715 of them under lane tile 2 (x of 1,250 to 2,350 um, y
below 300 um), where the south strip runs beneath ``lane_2.inv_bank``::

    Metal3         1106671        603594           54.54%            10 /  0 / 240
    Metal4         1067962        251584           23.56%             1 /  4 / 566
    Metal5         1404143        424504           30.23%            10 /  0 / 290
    Total          4283788       1623523           37.90%            24 /  7 / 1310
    global_route: 773 congested gcells in .../congestion.rpt

Most are vertical overflow at zero capacity over the bank's south edge
(y of 150 to 200 um) and horizontal overflow in the strip, on repair-buffer
nets, the sample vector to the operand muxes (``operands.sample_vector``)
and the weight outputs (``wgt_data``). The nets from the strip to the
central band must go round the 785 um wide bank, and the strip is full.
Release run 12 had the same floorplan and ended its first route with 45
congested gcells, 40 of them at the mouth of the channel between tile banks
7 and 3 (331, 47 and 52 after rounds 10 to 30), so the strip under lane
tile 2 is at its limit, and lane tile 2 ends 147.36 um above the core's south edge
(188.94 um in release run 5, which routed without overflow).

The strip's horizontal traffic converges under lane tile 2, because the
sample muxes and the weight staging sit there and the port registers of all
16 coils lie along the whole strip in pin order. A scratch count on the tree
database gives the nets with a pin below y = 160 um whose pins lie on both
sides of the bank's west end (x = 1,406 um), and of its east end
(x = 2,191 um):

=====================================  ===============  ===============
Nets across the bank's end (tree db)   Release run 12   Release run 14
=====================================  ===============  ===============
West end, x = 1,406 um                 637              733
East end, x = 2,191 um                 379              399
Of these at the west end: buffer nets  296              368
``operands.sample_vector``             252              188
=====================================  ===============  ===============

The count takes each net's pins, not its route, so a net that also has pins
north of the bank may cross above it, and the figure is an upper bound. The
137 um between the core's edge and the bank's keep-out hold about 490
horizontal tracks on Metal3 and Metal5 after the global-route adjustments
(0.35 and 0.15: 212 and 277 tracks), besides the strip's own wiring, so a
few hundred of these nets can have no room there. Release run 12 had fewer and ended close to
the limit.

The repair at global route found setup at -3.50 ns (1,088 endpoints) and
ended at -1.57 ns, TNS -308.3 ns; its worst endpoint,
``weight_port.staging[63]``, lies in that strip.

Detailed route
--------------

Detailed routing ran its 12 rounds in 3 h 22 min (12,146 s) and ended with
1,488 violations, 1,487 of them under lane tile 2 (x of 1,250 to 2,350 um, y
below 300 um): 1,246 shorts and 230 metal spacing, 1,391 on Metal4 and 84 on
Metal5. The counts by round were 62,709, 17,743, 16,349, 2,201, 1,754,
1,668, 1,643, 1,634, 1,631, 1,619, 1,544 and 1,488. From round 9 on, the
router worked on one thread for most of each round, on that area. The
antenna check then found 816 violations, and the antenna rounds were
running when this record was written::

    [INFO DRT-0199]   Number of violations = 1488.
    Took 12146 seconds: detailed_route ... -droute_end_iter 12 -verbose 1 -drc_report_iter_step 5
    [INFO GRT-0012] Found 816 antenna violations.

Trial: lane tile 2 raised to 190 um
-----------------------------------

A scratch clone raised lane tile 2 so that it ends at least 190 um above the
core's edge, with the central band giving up the height (157.35 um instead
of 200 um), and ran floorplan, placement, tree and global route at three
threads. The congestion moved into the band:

=============================================  ==============  ==============
Figure                                         Release run 14  Trial, 190 um
=============================================  ==============  ==============
Central band                                   200.00 um       157.35 um
Lane tile 2 above the core's edge              147.36 um       190.00 um
Placement, after its repair                    -0.44 ns        -1.03 ns, TNS -38.40 ns
Clock tree, after its repair                   -0.56 ns        -0.94 ns, TNS -229.54 ns
Congested gcells, round 10                     1,157           991 (86 under lane tile 2)
Congested gcells, round 20                     603             473 (446 in the band, 12 under lane tile 2)
=============================================  ==============  ==============

After the tree the trial's worst 80 endpoints were mostly the pixel norm's
(``partial_real_sum``, ``operand_imag``, ``product_real``), which the
smaller band crowds. The trial was stopped after round 20 and the change
was not taken. The centre column has no height for both a 200 um band and
190 um below lane tile 2 with the lane channels sized as they are, so the
fix must come from elsewhere (the plan's gap-demand budget, the Metal5
straps over the strip, or what is placed in the strip).

Trial: sample muxes split by strip half
---------------------------------------

The west end of lane tile 2's bank carries nearly twice the nets of the
east end because the sample muxes sit there: a scratch count on the tree
database puts ``operands.sample_select`` (122 cells) at x of 1,000 to
1,500 um, so the sample words of coils 8 to 15 travel west along the strip
from x of 1,800 to 3,500 um. A scratch clone of 3ce95e8 changed
``cwe_operands`` so that each lane's sample word is the OR of two registered
half words, one over coils 0 to 7 and one over coils 8 to 15, and ran
synthesis to global route at eight threads. The change adds a cycle to the
sample path and loads the half words in every cycle, so it is not a correct
design: the testbench was not run on it, and it served only to see where
the placer puts the muxes and what global route makes of it.

================================================  ================  ========================
Figure                                            Release run 14    Trial, split muxes
================================================  ================  ========================
Floorplan utilisation                             46.94%            47.20%
Placement, after its repair                       -0.44 ns          -0.60 ns, TNS -8.84 ns
Clock tree, after its repair                      -0.56 ns          -0.63 ns, TNS -23.04 ns
Congested gcells, rounds 10, 20, 30               1,157, 603, 625   476, 52, 9
Congested gcells at the end of the first route    773               17
Overflow at the end of the first route            1,310             20
Under lane tile 2 at round 10                     604               1
================================================  ================  ========================

With the words of each half reduced in that half, the strip under lane
tile 2 routes, and the first route ends with 17 congested gcells, most at
the mouth of the channel between tile banks 7 and 3 (x of 2,700 to 2,900 um,
y of 1,100 to 1,300 um), as in release run 12. A real change must keep the
sample path's timing against the lanes' requests (or move the requests by
the added cycle) and goes through the testbench, mutants, coverage, the
assertion and four-state runs and a design review first.
