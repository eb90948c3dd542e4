Runs
====

One row for each run that decided something. Timing is at the slow corner
with the constraints of the run, hold at the fast corner, and area is the
standard-cell area without ABC's buffers unless noted.

=========================  ========  =============  ==========  ==========  ========  ========  ===========  ==============================
run                        RTL       stage reached  WNS (ns)    TNS (ns)    hold (ns) overflow  DRC count    area
=========================  ========  =============  ==========  ==========  ========  ========  ===========  ==============================
model schedule             fdd7e10   model          n/a         n/a         n/a       n/a       n/a          760 cycles at 4 lanes, 1,210 at 2
flow ``scratch``           none      placement      not read    not read    not read  n/a       n/a          scratch top for the scripts
flow ``base``, first try   c6e3bcd   3_5 failed     -12.73      -69,724     not read  n/a       n/a          1.683 mm2, 123,383 cells
flow ``base``              c6e3bcd   3_place        -6.51       -13,015     -0.69     n/a       n/a          1.683 mm2 synthesised, 2.494 mm2 placed
model schedule, pipelined  800ef09   model          n/a         n/a         n/a       n/a       n/a          788 cycles at 4 lanes, 1,234 at 2
CI flow                    19b359d   2_2 failed     n/a         n/a         n/a       n/a       n/a          MPL-0034, lane tile 2 below the core
CI flow                    1c109a6   3_place        -3.38       -4,325      not read  n/a       n/a          1.759 mm2, 124,333 cells
CI flow                    d086590   3_place        -3.36       -2,987      not read  n/a       n/a          1.876 mm2 with 15,807 tie cells
unit synthesis, lane       953a163   synthesis      +0.42       0           n/a       n/a       n/a          31,557 cells with buffers
clean clone ``base``       953a163   3_place        -2.13       -400        not read  n/a       n/a          120,119 cells, 54.4% placed
clean clone ``base``       953a163   4_cts          -2.53       -642        +0.05     n/a       n/a          4,148 hold buffers
clean clone ``base``       953a163   5_1 stopped    not read    not read    not read  12,981    n/a          global route did not converge
variant ``cts2``           953a163   4_cts          -1.85       -395        +0.05     n/a       n/a          no buffer move in setup repair
variant ``pass3``          953a163   5_1 stopped    -2.31 tree  -395 tree   +0.05     13,102    n/a          SRAM pin-edge alignment, reverted
variant ``cts2``           953a163   5_1 stopped    not read    not read    not read  4,433     n/a          adjustments 0.50/0.35, no convergence
trial ``chan90``           953a163   5_1            -2.91 tree  -351 tree   +0.05     3,190     n/a          90 um tile-pair channels (round 20)
=========================  ========  =============  ==========  ==========  ========  ========  ===========  ==============================

Records:

* ``model_schedule.rst``: the factor latency in the model and the choice of
  four lanes.
* ``floorplan/floorplan.rst``: the first floorplan and placement of the full
  RTL, with the outline's derivation, the region densities and the gap demand.
* ``power/first_estimate.rst``: the first idle, prescan and full-load power and
  the first static drop.
* ``power/prescan_gating.rst``: the gating that brought idle to 10.8% and
  prescan to 57.5% of full load on the synthesised netlist.
* ``placement_pipelined.rst``: the placement after the lane pipelining, the
  central band and the tie-cell count in the outline.
* ``grid_sram_supply.rst``: the macro grid that left ``VDDARRAY!`` of the
  covariance banks open, and its new pitch.
* ``lane_adder_split.rst``: the lane adder split and the later clamp, measured
  on the lane alone.
* ``first_full_pass.rst``: the first clock tree and global route, the reset
  bound, the repair's buffer chains and the SRAM pin edges.

In the first try of ``base`` detailed placement failed on 5,367 cells
(DPL-0036) under the partial blockages over the gaps, which were then
removed. The worst path of both ``base`` runs starts at the prescan shift
register and runs through the rounding constant into the lane accumulator,
13.3 ns through 70 cells; commit 800ef09 moved that constant and the operand
selection into registers of their own.
