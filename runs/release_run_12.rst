Release run 12: hold repair at global route to zero
===================================================

Release run 12 is ``make signoff FLOW_CORES=8`` in a clone of a43eb40, the
RTL of release run 10 with two flow changes: the hold repair at global
route mends misses under 0 ns (``CWE_GRT_HOLD_MARGIN``) instead of 0.05 ns,
and region gates are split like unit gates again after the trial of
``region_gate_tree.rst``. Its synthesis, floorplan and placement were
taken from release run 11 (d0c8f62), whose inputs to those stages are the
same files; the flow started at the clock tree. It ran beside the helpers'
simulations and one CI run.

==============================  ==========================================
stage                           figure
==============================  ==========================================
placement                       as release run 10: utilisation 47.06%,
                                -0.08 ns, TNS -0.12 ns
clock tree and its repair       -0.54 ns, TNS -9.91 ns, 2,908 hold cells,
                                775 delay buffers (as release run 10)
global route, first route       85 overflows after 50 rounds, 35.05% of the
                                tracks, 1,310 s
repair at global route          setup -1.161 ns (729 endpoints before, 331
                                after); hold 505 endpoints under 0 ns,
                                -0.121 ns and TNS -0.187 ns after it; both
                                repairs 2,496 s
antenna repair at global route  624 diodes in its first round, then its
                                incremental route on one thread for more
                                than 45 minutes with no output; stopped
==============================  ==========================================

The hold repair at global route now ends. With the zero margin it starts
from 505 endpoints instead of 958 and stops at -0.121 ns, where release
run 10 had added 409 cells in about 35 minutes and was still going. The
endpoint that it leaves is a scan input
(``sequencer.lane_copy[3].flush_copy/SCD``), which the ECO's hold session
takes with its 0.05 ns margin.

The first route keeps 85 overflows in 45 congested gcells, 40 of them at
the west mouth of the channel between tile banks 7 and 3 (x 2,801 to
2,822 um, y 1,174 to 1,332 um), where the stream data, the tile channel's
write data and the operand buses turn into the channel along the macros'
edges. Release run 9, with 4,200 fewer cells, had none there.

The run was stopped in the antenna repair, as the trial on release run 8's
placement had been, since its detailed route could not have ended within
the session. From 8848af2 on, the flow leaves the antenna repair to the
detailed route stage when the global route kept congested gcells. In
8848af2 the count fell back to zero after each incremental route, because
those routes write no congestion report even when they end congested, so
the skip could not act. A trial on this run's tree database showed it: 47
congested gcells after the first route, zero after the route that follows
the electrical repair, and the trial was stopped there. d7267f5 keeps the
last count that a report gave.

Release run 13
--------------

Release run 13 is ``make signoff FLOW_CORES=8`` from a clean clone of
8848af2: the RTL with the pixel norm's multiplicand registers (a73b143) and
the flow with the antenna repair meant to be left to detailed routing
when global route keeps overflows, which in that commit does not act (see
above). It was started in the same session and was still running when
this record was written.

==============================  ==========================================
stage                           figure
==============================  ==========================================
floorplan                       utilisation 46.94% on the fixed outline
placement, before its repair    912 endpoints failing (release run 12: 86)
placement after repair          -1.273 ns, TNS -49.8 ns at
                                ``lane_1.product_sum[2][23]``
clock tree and its repair       -1.71 ns, TNS -67.92 ns, 2,967 hold cells,
                                828 delay buffers
==============================  ==========================================

Placement is 1.2 ns worse than release run 12's, and not at the pixel
norm. On the worst path a lane 1 ``sg13g2_xor2_1`` (``_101787_``, at
x = 1,917 um) drives 0.19 pF to a repair buffer that was legalised at
x = 2,968 um, and an earlier buffer of the same path sits at 2,599 um,
while lane 1's region ends at 2,282 um. The cause was found later: the
buffers that timing-driven global placement keeps join no lane group, and
the exclusive lane regions pushed 459 of them out of their lane
(``runs/lane_buffers.rst``). The run died with the session in global
route's first route, after 36 of its 50 extra rounds. Its congestion
reports did not converge: 5,145, 3,660 and 4,330 congested gcells after
rounds 10, 20 and 30 (release run 12: 331, 47 and 52).
