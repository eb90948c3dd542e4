ECO total negative slack on release run 6
=========================================

On release run 6's routed database the ECO's first session (``make eco`` at
f99309e) raised the worst setup slack at the slow corner from -2.577 to
-1.861 ns, but the total went from -125.23 to -301.19 ns and the failing
endpoints from 452 to 486. All figures here are the ECO's own, on the
flow's extraction. The loss came from the fanout buffers that
``repair_design`` put in, not from the leaf clock moves.

Where the slack went
--------------------

We timed the routed database (``6_final.odb`` with the final report's SPEF)
and the first route's database (``eco_route.odb`` with its SPEF) in two
OpenROAD sessions with only the slow corner loaded and clocks propagated.
Each session wrote every setup endpoint within 0.3 ns of failing with its
worst path, and the clock arrival at every register clock pin. Both gave the
ECO's own totals, -125.23 and -301.19 ns. Across the route, 418 endpoints
lost 263.8 ns in all and 378 gained 87.8 ns. The losing endpoints are
grouped here by the cells on their path after the route that the ECO had
added or changed:

===================================================  =========  ============
changed cells on the path after the route            endpoints  TNS lost (ns)
===================================================  =========  ============
``repair_design`` fanout buffers only                332        237.08
fanout buffer and a resized cell                     30         22.38
fanout buffer and an electrical buffer               11         3.44
resized cells only                                   5          0.18
none (loads and rerouted wires)                      40         0.69
===================================================  =========  ============

The endpoints that lost most, with the new buffers on their worst path
after the route (a slack over +0.3 ns was not written):

=======================================  ==========  ==========  =====================================
endpoint                                 before      after       new cells on the path
=======================================  ==========  ==========  =====================================
``_144745_/GATE``                        +0.102      -1.861      ``fanout65911``
``_144741_/GATE``                        over +0.3   -1.506      ``fanout65911``
``lane_2.bank_address[4]`` (D)           -0.141      -1.480      ``fanout65911``
``lane_2.bank_address[3]`` (D)           -0.124      -1.417      ``fanout65911``
``lane_1.rounded_imag[13]`` (D)          over +0.3   -1.308      ``fanout65923``, ``fanout65921``
=======================================  ==========  ==========  =====================================

``repair_design`` added 54 fanout buffers, 51 of them ``sg13g2_buf_1``.
It sizes new buffers on wire loads (EST-0027), which see no routed wire, so
the smallest buffer looked good enough. After the route three of them carry
most of the loss. ``fanout65911`` sits on ``sequencer.phase[0]`` and
``fanout65923`` and ``fanout65921`` in series on ``lane_0.scale_amount[3]``.
They lie on the worst path of 318 losing endpoints, which lost 233.0 ns.
The worst path after the route::

    Fanout      Cap     Slew    Delay     Time   Description
                       0.436    0.033    6.912 ^ fanout65911/A (sg13g2_buf_1)
         8    0.406    2.547    1.981    8.893 ^ fanout65911/X (sg13g2_buf_1)
                       2.547    0.017    8.910 ^ place49802/A (sg13g2_buf_1)
    ...
                                        -1.861   slack (VIOLATED)

The same endpoint, ``_144745_/GATE``, had +0.102 ns before the ECO.

The split nets did not need splitting for sign-off. The flow's fanout
count takes antenna diodes as loads, and sign-off's electrical check leaves
them aside. In the final report's SPEF, 38 nets have more than eight input
pins, and 37 of them have eight or fewer without their
``sg13g2_antennanp`` diodes. The 38th is the clock net
``clknet_0__071165_`` with 16 sinks, which ``repair_design`` does not touch.

The leaf clock moves (98 leaf buffers moved, 27 moved cells put back by the
displacement check) changed register clock arrivals by -0.12 to +0.25 ns:
875 registers are clocked more than 20 ps earlier and 333 more than 20 ps
later. On the endpoints that fail after the route this cost 1.42 ns of
slack on 133 of them and gave 0.66 ns on 23, under 1% of the loss, so the
leaf moves were left as they are. Hold is repaired after them in the
second session.

Fix
---

``flow/eco.tcl`` now does two things around ``repair_design``:

#. Before it, every net in the fanout report whose count is within the
   limit once its antenna diodes are left out gets ``set_dont_touch``, which
   is taken off again right after ``repair_design``. On this database that
   was 37 nets.
#. After it, every buffer that ``repair_design`` added and that is smaller
   than ``CWE_ECO_ELECTRICAL_BUFFER`` (``sg13g2_buf_8``) is swapped for
   that buffer, for the same wire-load reason. On this database that was
   the 8 buffers it still added.

The change was run with ``make eco FLOW_CORES=3`` on a copy of the same
inputs (release run 6's ``base`` results). A first try with the swap alone
was stopped right after ``repair_design`` (62 buffers swapped) to make room
for the combined change, so only the combined change was routed. Its first
session took 34 minutes. The hold session put in its delay cells (306
endpoints at the start, +0.047 ns at the end of repair, every cell within
52.6 um) and was stopped after 128 minutes at the start of its third
antenna round, with 3 nets still over the antenna rule, so this change has
no final ECO figures.

Results
-------

=================================  ========  ===========  ===========  ===========
figure (flow's extraction)         routed    first route  first route  ECO
                                              f99309e      this change  f99309e
=================================  ========  ===========  ===========  ===========
setup WNS, slow (ns)               -2.577    -1.861       -1.147       -1.858
setup TNS, slow (ns)               -125.23   -301.19      -23.88       -310.93
failing setup endpoints            452       486          100          494
hold WNS, slow (ns)                -0.049    -0.049       -0.057       +0.113
hold WNS, fast (ns)                -0.050    -0.050       -0.050       +0.046
failing hold endpoints             9         14           12           0
slew / capacitance / fanout pins   67/79/38  32/14/2      2/8/38       33/10/9
=================================  ========  ===========  ===========  ===========

The fanout count of this change stays at 38 because the flow counts the
diodes. In the first route's SPEF, 37 of those 38 nets are again within
eight without their diodes, and the 38th is the same clock net.
``repair_timing`` read -0.862 ns and -13.9 ns over 44 endpoints at its end
in both runs. Without the fanout buffers the first route's total came out
close to that (-23.88 ns), where before it was 22 times larger.

The same per-endpoint comparison on this change's first route (one slow
corner, same script) finds 32 endpoints worse than on the routed database,
by 0.72 ns in all and 0.061 ns at most
(``lane_0.bank_write_data[5]``, +0.010 to -0.061 ns), and 432 better by
102.07 ns.

Not run or not checked
----------------------

* Sign-off was not run on either ECO database. Every figure is the flow's
  OpenRCX extraction.
* The hold session, the antenna rounds and the finish stage of this change
  did not complete, so its hold, antenna and final setup figures are
  unknown. Hold after its first route (-0.057 ns slow, 12 endpoints) is
  what the hold session starts from.
* The error branches of the new fanout step (a report name that is neither
  pin nor port, a pin without a net) were not met on this database.
* The clock net ``clknet_0__071165_`` drives 16 sinks against sign-off's
  limit of 8, before and after either ECO. Neither ECO repairs clock nets.
* The diode pins ``ANTENNA_248`` to ``ANTENNA_256`` on the ``rst_n`` net are
  setup endpoints of its maximum delay (-2.46 ns each on the routed
  database), so they count in every TNS here.
