Release run 7: stopped in global route
======================================

Release run 7 is ``make signoff FLOW_CORES=8`` from a clean clone of
3a0a46e: the weight port's two-entry output buffer and the BIST compare
from the capture registers (RTL changes 00ec3c8 and 0aa40ba), with clock
gates split by placement before the tree (first form of
``flow/clock_gate_split.tcl``). It did not have the clock fanout sharing,
the ``A_DOUT`` placement hook, the new ECO stage or the prescan gating.

==============================  ==========================  ==========================
stage                           release run 6 (e21029d)     release run 7 (3a0a46e)
==============================  ==========================  ==========================
floorplan utilisation           45.88%                      46.47%
detailed placement              -0.09 ns, TNS -0.13 ns      -0.07 ns, TNS -0.44 ns
after the tree and its repair   -0.67 ns, 39 endpoints      -0.22 ns, 37 endpoints
hold cells after the tree       about 3,300                 2,927
global route                    0 overflow                  0 overflow
after repair at global route    -1.17 ns, 485 endpoints     -1.03 ns, 351 endpoints
==============================  ==========================  ==========================

The tree stage's setup went from -0.67 to -0.22 ns: the ``wgt_ready`` paths
into the weight port's gate enables are gone. The worst endpoint after the
tree is ``stream_port.tlast_error``. At global route the worst paths are
in lane 0's combine sums (``lane_0.pair_real[51]``).

The run stopped in the flow's own global-route step, after its timing
repair::

   [INFO RSZ-0046] Found 1267 endpoints with hold violations.
   ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: global_route.tcl, 121 GRT-0232

The first global route had no overflow, and so had the route after the
electrical repair. The hold repair then kept adding and removing buffers on
one scan path (``lane_1.collar.expect_odd`` ``SCD`` at -38 ps, over 900
iterations), and the flow's incremental route after the repair, which runs
without ``-allow_congestion``, stopped on the congestion it found. Where
the congestion was is not known: the step wrote no congestion report before
it stopped. Next, the repair at global route should run in the project's
own hook with its incremental route allowed to end congested (the
detailed router clears a few overflows), and the hold repair's loop on
one endpoint needs its cause found.
