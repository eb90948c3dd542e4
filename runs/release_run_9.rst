Release run 9: lane copies through detailed routing
==================================================

Release run 9 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=6
SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record`` from a clean clone of ed987ba: the
RTL of release run 8 with the lanes' own copies of the sequencer's phase and
flush (ee6405c), and the flow with the hold repair at global route bounded
by passes. It has neither the lane prefix adders, the region gates nor the
lighter clock tree, which reached the main line while it ran.

==============================  ==========================================
stage                           figure
==============================  ==========================================
synthesis                       17,959 flip-flops, 331 clock gates, 45
                                register copies kept
floorplan                       utilisation 46.31% on the fixed outline
detailed placement              -0.54 ns, TNS -7.88 ns
clock tree and its repair       -0.83 ns, TNS -13.77 ns, 2,916 hold cells
global route                    0 overflow, 34.01% of the tracks
repair at global route          setup -1.56 ns, TNS -170.5 ns (666
                                endpoints before the repair); hold from
                                1,541 endpoints to -0.224 ns on one
detailed route                  0 violations
routed, the flow's extraction   setup -2.12 ns, TNS -243.6 ns, 802
                                endpoints; hold -0.038 ns on 27 endpoints;
                                91 slew, 59 capacitance and 39 fanout pins
                                over their limits (slow corner)
==============================  ==========================================

Against release run 8 (same RTL but for the copies, same outline), the total
negative slack after the tree fell from -22.7 to -13.8 ns and at global
route from -676 to -171 ns, and the route had no overflow where release run
8 kept 28. The gate-enable paths from the sequencer's broadcast registers
are gone from the worst paths. The worst endpoint at global route is the
combine sum of a lane (``lane_3.pair_imag[50]``), which the prefix adders
since then answer.

The hold repair at global route stayed at a TNS of -0.54 ns from about its
960th step on, on the scan input of ``tile_store.pair_bist[2].collar.checkerboard``
(-0.224 ns), adding a cell a step. Its bound of passes (starting endpoints
and a quarter, 1,217) did not bound those steps: it ended after 1,540 steps,
in 30 minutes for the whole global route stage. The flow now bounds the
repair's delay cells instead (3c76227).

The routed figures are the ECO's first report, on the flow's own
extraction (``6_final.spef``). The ECO was running, and sign-off still to
come, when this record was written.
