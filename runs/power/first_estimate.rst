First power and IR-drop estimate
================================

This is the first estimate of the three workload windows and of the static IR
drop, made on the placed netlist before the outline is fixed. Every figure
below is an estimate: typical corner (1.2 V, 25 C), SRAM power from the kit's
typical Liberty, wire loads estimated from placement with no extraction, and
no clock tree yet.

What was run
------------

The RTL was that of commit ``c6e3bcd``, synthesised from the working tree just
before the commit. The flow ran into the power build folder with the flow
scripts of that time::

   make place FLOW_WORK_HOME=build/power/flow FLOW_CORES=4
   python3 scripts/power/power_windows.py build/power/flow/results/ihp-sg13g2/zeballos_cwe/base/3_5_place_dp-failed.odb --build build/power/place
   python3 scripts/power/ir_drop.py build/power/legal/legal_detached.odb --power build/power/place --build build/power/detached_ir

Detailed placement failed on 5,536 of the 192,300 instances (DPL-0036), so
the window run used ``3_5_place_dp-failed.odb``, in which those cells keep
their global-placement positions. The netlist passed the workload run at gate
level (``BENCH PASS``) and every cell pin got activity from each dump. The
full-load window came out 15 ns later than in the RTL run (74,320 to
164,284 ns), which the bench accepts.

An earlier run on the synthesised netlist of a slightly older working tree
(285,514 cells, 144,248 of them buffers that the flow removes) is the
"before" column below.

Windows
-------

=====================================  ===========  ==========
figure                                 synthesised  placed
=====================================  ===========  ==========
idle standard-cell power (mW)          19.29        19.52
prescan standard-cell power (mW)       66.36        97.06
full-load standard-cell power (mW)     84.87        103.43
SRAM power, full load (mW)             17.98        17.97
idle / full load (limit 15%)           22.7%        18.9%
prescan / full load (limit 40%)        78.2%        93.8%
=====================================  ===========  ==========

From ``build/power/place/prescan_power.log`` and ``full_load_power.log``::

   prescan    Combinational   2.3453e-02 4.3003e-02 2.3817e-05 6.6479e-02  56.5%
   full_load  Combinational   2.2325e-02 4.2248e-02 2.3965e-05 6.4596e-02  53.2%

Both ratios miss their targets. In idle, 16.3 mW of the 19.5 mW is flip-flop
power with no data switching, so those registers are still clocked. The
synthesised run counted 3,224 of its 14,247 flip-flops clocked in idle. By
unit the largest are the row buffer (3.4 mW), the weight port (3.2 mW), the
sequencer (1.5 mW), the sample port (1.4 mW), the tile store (1.3 mW) and each
lane (1.2 mW). The idle budget needs every one of them gated off except the
sequencer state and the handshakes.

In prescan the combinational switching power is as high as at full load
(43.0 against 42.2 mW), and each lane's named cells draw 9.6 mW against 8.8 mW
at full load. This suggests that the lane datapath toggles as much in a
prescan MAC as in an imaging MAC, although x_i is held along a row. From the
synthesised to the placed netlist, prescan power rose by 46% and full-load
power by 22%, mostly from the placement wire loads, which points at the
wire-bound sample broadcast to all four lanes. The savings have to come
from the lanes and the broadcast, because the SRAMs are not counted.

IR drop
-------

The grid could not be solved on the flow's database. ``analyze_power_grid``
stopped with PSM-0069 on the cells that detailed placement had left off the
rows, and, with those cells legalised, on ``VDDARRAY!`` of the four cov banks
(``lane_0.cov_bank.memory`` to ``lane_3.cov_bank.memory``), whose Metal4 pin
shapes no Metal5 strap crosses (PSM-0039, 256 shapes in PSM-0038). For an
estimate we made a scratch copy in ``build/power/legal/``: the failed
database legalised with ``detailed_placement -max_displacement {3000 600}``
(largest move 1,043 um, wire length +20%, ``check_placement`` clean), and
those four ``VDDARRAY!`` pins taken off VDD, so that the banks draw their
current through ``VDD!``. Neither change belongs in the flow.

==========  ==========  =======  =======  =======  ===============================
rail        load        drop mV  drop %   limit %  worst instance (x, y in um)
==========  ==========  =======  =======  =======  ===============================
VDD         1.00 x      11.50    0.958    1.60     ``_475858_`` (1525.2, 347.4)
VDD         1.25 x      14.40    1.200    2.00     ``_475858_`` (1525.2, 347.4)
VSS         1.00 x      14.40    1.200    1.60     a lane 0 flip-flop (15.8, 880.9)
VSS         1.25 x      18.10    1.508    2.00     a lane 0 flip-flop (15.8, 880.9)
==========  ==========  =======  =======  =======  ===============================

Full load was 121.4 mW (cells and SRAMs), and the feed points lay at
y = 888.3 um on the 3,523 x 1,777 um die. Both rails are within their
limits on this scratch copy. The worst VSS drop sits at the west edge, about
350 um from the nearest VSS feed point.

Bad inputs
----------

Each check was seen to fail on a bad input:

* ``--window full_load=164284:164284``: window full_load is empty.
* ``--window full_load=200000:260000``: the run ended before window
  full_load closed.
* the synthesised database without a grid: no net VDD.
* the scratch database with the VDD strap under feed point 2 removed:
  VDD feed point 2 at (1751.600, 888.300) um lies on no TopMetal1 strap.
* the flow's database: PSM-0069, as above.

Not checked
-----------

The clock tree is not built, so its power is missing from every window. Since
it toggles in idle as well, the idle ratio will rise once it is there. Only
the typical corner was run. The design has 192,300 instances against the
32,000 that the outline assumes, so the outline, the grid and these figures
will all move. The full-load dump is 1.1 GB, and the three window runs and
reports took 18 minutes with the simulator build.
