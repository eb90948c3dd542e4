First floorplan and placement of the full RTL
=============================================

This run took the RTL of commit c6e3bcd through synthesis, floorplan, power
grid, scan insertion and placement (ORFS stages up to ``3_place``, variant
``base``). The RTL was a snapshot of that commit's files under
``build/flow/``, given to the flow with ``FLOW_RTL_FILES``, because other
files were still being edited while the run went on. It was started as::

    make floorplan place FLOW_RTL_FILES="<the snapshot's files, in design.json order>"

The figures in this folder were first made by ``make floorplan-figures`` on
its ``3_place.odb``. They have since been remade from the CI flow at commit
d086590 (see the placement record after the lane pipelining), from the
release run at commit 895b619 (``runs/release_route.rst``), from release run
4 at commit 36114ef (``runs/release_freeze.rst``) and last from release run 5
at commit a834820 (``runs/placement_closure.rst``). Each names its run in its
title. The tables below are from the first run.

In release run 5 the channels between the lane banks hold 58.6% to 59.3% (lane 0 lowest, lane 3 highest), under
the 60% target: each lane channel is sized at 64% of the lane with its scan
flip-flops, and the lane's exclusive placement region at 55% widens it into
the gaps. The central band holds 59.2%, the strip below lane tile 2 54.3%, the
gaps 36.6% (west) and 43.2% (east) and the south strip 39.3%. The vertical
demand across the gaps peaks at 37.5% (west, y = 1,096 um) and 36.6% (east, y = 1,116 um) of the derated tracks. Release run 4
read 65.0% to 66.3% in the channels, with regions sized at 60%.

Synthesis
---------

Yosys maps against the slow corner with ABC's area script (``ABC_AREA = 1``),
which the notes on closing of the sign-off command (``signoff help closing``)
found faster on this kit than the default script.
``clockgate`` turned every register enable of eight or more flip-flops into an
``sg13g2_slgcp_1`` with SCE on ``test_mode``. The counts come from
``reports/synth_cells.txt`` and ``reports/floorplan_plan.txt`` of the run.

=======================================  ============  ==============
item                                     count         area (um2)
=======================================  ============  ==============
all cells                                252,053
ABC buffers (removed at the floorplan)   128,654       940,064
logic cells without buffers              123,381       1,682,638
flip-flops                               13,240
clock gates, all inferred                223
SRAM macros                              16            1,149,357
=======================================  ============  ==============

The logic is 2.3 times the plan's 0.74 mm2 and 3.9 times its 32,000 cells.
The locked limit allows 96,000 logic cells in the synthesised netlist (1.5
times 64,000), so the size check of sign-off will fail on this netlist. The
RTL instantiates no ``cwe_clock_gate``, so there are no unit-level gates yet.

Outline
-------

The floorplan hook sizes the core from the synthesised area, so the outline
follows the RTL until it is frozen::

    core area = (1,682,638 + 1,149,357) um2 / 0.46 = 6,156,512 um2
    width     = sqrt(2 x 6,156,512) = 3508.9 um -> 3511.20 um (multiple of 2.4 um)
    height    = 3511.20 / 2 = 1755.6 um         -> 1757.70 um (multiple of 3.78 um)
    die       = core + 9.60 um (x) and 11.34 um (y) on each side = 3530.40 x 1780.38 um

The width step of 2.4 um keeps the sites on the 0.48 um grid and lets the die
width divide into forty TopMetal1 pitches on the 0.005 um grid. The margins
put the core corner on a track and row position.

A lane's flip-flops keep their hierarchical names, but the logic between them
does not, so the hook counts a lane as its named cells plus the cone of
unnamed cells that ends at its registers and banks (shared cells split
between lanes)::

    lane channel = 242,677 um2 / (0.60 x 784.48 um) + 2 x 10 um keep-out
                 = 535.6 um -> 536.76 um (rows of 3.78 um)

The plan expected about 280 um. With 537 um the centre column (two lane tiles
and the 300 um central band) reaches down to 138 um above the core's lower
edge, which leaves no room between lane tile 2 and the south strip. The gaps
between the columns are 578.7 um wide instead of about 255 um.

========================  ======  ==========  ==========  ==========  ==========
SRAM                      orient  x0 (um)     y0 (um)     x1 (um)     y1 (um)
========================  ======  ==========  ==========  ==========  ==========
tile_bank_0               R0      9.600       1650.260    794.080     1769.040
tile_bank_4               MX      9.600       1481.480    794.080     1600.260
tile_bank_1               R0      9.600       1360.700    794.080     1479.480
tile_bank_5               MX      9.600       1191.920    794.080     1310.700
lane_0 cov_bank           R0      9.600       1125.560    794.080     1189.920
lane_0 inv_bank           MX      9.600       524.440     794.080     588.800
lane_1 cov_bank           R0      1372.800    1704.680    2157.280    1769.040
lane_1 inv_bank           MX      1372.800    1103.560    2157.280    1167.920
lane_2 cov_bank           R0      1372.800    739.200     2157.280    803.560
lane_2 inv_bank           MX      1372.800    138.080     2157.280    202.440
tile_bank_2, 3, 6, 7      as 0, 1, 4, 5 at x0 = 2736.320
lane_3 banks              as lane_0 at x0 = 2736.320
========================  ======  ==========  ==========  ==========  ==========

Pins, grid and scan
-------------------

The 1,161 south pins stand on Metal2 at a 2.88 um step in the combiner's
order, and the 113 other pins on Metal3 on the west edge from 100 um above
the core's lower edge. The TopMetal1 straps (6 um, pitch W/40) put a VDD
strap centre exactly 10 um west and a VSS strap centre exactly 10 um east of
each of the five feed points. The Metal5 straps (2 um, 30.24 um pitch) lie
over the SRAMs only, in their macro grids. With Metal5 straps in the core
grid, pdngen stopped with PDN-0179 ("Unable to repair all channels") on the
channels between the columns. The logic area therefore gets its supply from
the Metal1 rails and the TopMetal1 straps alone. Static IR drop has not been
analysed.

``scan_replace`` swapped all 13,240 flip-flops before the grid, and the
stitching hook built ten chains after global placement, ordered along a
serpentine through the placed flip-flops. No chain ends on a synchroniser's
first stage.

=====  =====  =======  =============================
chain  clock  flops    estimated length (um)
=====  =====  =======  =============================
0-8    clk    1,452-3  22,961 to 34,838
9      hclk   168      5,023
=====  =====  =======  =============================

Placement
---------

The first attempt put partial blockages (30% density) over the gaps, as the
plan asks to keep them for north-south wiring. Global placement honoured
them, but the detailed placer treats a blockage as hard and could not move
the cells out of gaps this wide::

    Total Placement Failures:       5367
    [ERROR DPL-0036] Detailed placement failed.

The blockages were removed. The demand figure below shows that the gaps keep
ample tracks without them, since they are more than twice as wide as
planned. No soft blockage was set either, since every channel between SRAMs
here is meant to hold its own logic.

=====================================  ====================  ====================
figure                                 with gap blockages    without
=====================================  ====================  ====================
cells failing legalisation             5,367                 0
placed cells (area)                    not legal             193,257 (2.494 mm2)
placed utilisation (cells and SRAMs)   59%                   59%
lane channel density                   n/a                   45% to 57%
worst vertical demand across a gap     n/a                   43%
=====================================  ====================  ====================

The placed cells include 56,679 buffers (0.52 mm2) and about 13,200 tie cells,
most of which tie the reset pins of flip-flops without a reset.

Timing at placement, with placement parasitics and ideal clocks, read from
the committed SDC in flow mode (``scripts/report_timing.tcl``):

==========================  ===============  ===============
figure                      slow             fast
==========================  ===============  ===============
setup WNS                   -6.51 ns         0.00 ns
setup TNS                   -13,015 ns       0.00 ns
hold worst                  -0.69 ns         -0.29 ns
==========================  ===============  ===============

The worst setup paths are logic, not wire. The worst one starts at
``sequencer.product_shift[0]`` and ends at ``lane_1.queue_real[2][19]`` after
13.3 ns at the slow corner, through 70 cells, 32 of them a chain of
two-input NAND gates with the shape of a ripple carry. Cross-lane paths are
as long. In the first attempt ``lane_2.scale_h[5]`` reached
``lane_3.report_magnitude[3]`` after 19.5 ns. These need pipelining in the
RTL and cannot be closed by placement. The hold misses are at the SRAM data
inputs (A_DIN needs 0.99 ns at the slow corner) and are left for the hold
repair after the clock tree.

Two constraint faults showed up on the way:

* With ``test_mode`` and ``scan_en`` free, the first attempt timed them at
  136 MHz into 13,240 scan enables (-6.47 ns at the slow corner). They change
  only in test, so the flow now bounds them to 20 ns, half the shift period,
  which the second attempt used. Sign-off still times them in shift mode and
  holds them constant elsewhere.
* ``hresetn`` reaches the engine's view of the bus reset, a synchroniser on
  ``clk``. Its 10 ns register bus budget counted against the 7.35 ns crossing
  bound, so that path missed by 3.0 ns at every corner in the second attempt.
  The crossing from ``hresetn`` to ``clk`` now has the budget plus one ``clk``
  period. The timing table above was read with this fixed file on the
  second attempt's database, whose own ``3_place.sdc`` still has the old
  bound.

Checks
------

``make check-floorplan`` passed all 82 checks on this database, and ``make
check-floorplan-cases`` showed it failing on each of its three bad inputs (a
tile bank turned to R180, one clock gate with SCE on a constant, a settings
file that routes up to TopMetal1).

``signoff run signoff/zeballos_cwe.toml --early`` on ``3_place.odb``, with the
fixed SDC, gave ``SIGNOFF PARTIAL`` with lock, constrained, exceptions and sdc
passing in all three modes. It notes that ``rst_n`` is timed by its
``set_max_delay`` alone.

Not run or not met
------------------

* Clock tree, routing, parasitic extraction and the IR drop analysis were not
  run.
* The logic cell count (123,381) is over the limit of 96,000.
* Setup misses by 6.5 ns at the slow corner on RTL logic depth.
* The kit's SRAM Liberty views give A_DOUT a load limit of 6.4e-14 in pF,
  which stops the resizer (RSZ-0169). The flow uses run-time copies with
  0.064 pF, the end of the load tables. Sign-off reads the kit's views and will
  flag every A_DOUT pin unless they are listed under ``[[timing.macro_pin]]``.
* The gap demand figure is an estimate from pin spans at placement, not a
  global route, and leaves clock nets out.
