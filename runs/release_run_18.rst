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
flow threads, started with an empty build, to be followed by the sign-off
run and the project's own checks of ``make signoff`` on the same database.
The clone was moved to 28dbfc9 during the route, which changes only the
testbench, its documents and the assertion cases (no RTL, constraint, flow
or sign-off file), so that the sign-off bench is that of the landing.

The run was in the antenna repair of its detailed route stage when this
record was written (22:05 by the machine's clock, three and a half hours
after its start), and the figures below stop there. The global route database
(``5_1_grt.odb``) is the restart point for the stages after it.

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

Not run
-------

At this writing the antenna repair of the detailed route stage, the ECO,
the sign-off run and the own checks of ``make signoff`` have not finished
or run on this RTL. The last sign-off
verdict is therefore release run 17's, on e592d38, which has none of the
mends.
