Lane buffers pushed out of the lane regions
===========================================

Release run 13 (8848af2) placed at -1.27 ns, TNS -49.8 ns after the
placement repair, against -0.03 ns for release run 12 (a43eb40), whose
RTL differs only in the pixel norm's multiplicand registers (a73b143).
Before that repair it had 912 failing endpoints against 86. This record
gives the cause, one attempt that made it worse, and the fix
(``flow/lane_buffers.tcl``, a7e1201).

Cause
-----

The worst path after the placement repair of release run 13 (slow corner,
placement estimate, ideal clock) runs inside lane 1, yet two of its buffers
lie far east of the lane's region (x 1315.2 to 2282.1 um)::

    Startpoint: lane_1.operand_b[0][15]$_DFFE_PP_
    Endpoint: lane_1.product_sum[2][23]$_DFFE_PP_
     2    0.142    0.720    0.752    2.548 v _100646_/Y (sg13g2_nand2_2)
     8    0.148    0.085    0.466    3.015 v place44772/X (sg13g2_buf_16)
     ...
     1    0.190    2.440    1.856    6.703 ^ _101787_/X (sg13g2_xor2_1)
     2    0.171    0.209    0.865    7.568 ^ place43239/X (sg13g2_buf_8)
                                    -1.224   slack (VIOLATED)

================  ===================  ==========================================
Cell              Place (um)           Its nets' other cells
================  ===================  ==========================================
``_100646_``      (1897.0, 1583.8)     driver of ``place44772``
``place44772``    (2598.7, 1583.8)     six loads at x 1984 to 2025, two buffers
``_101787_``      (1916.6, 1602.7)     driver of ``place43239``
``place43239``    (2968.3, 1602.7)     loads at (2073.6, 1644.3), (2153.3, 1598.9)
================  ===================  ==========================================

Both buffers are already in the global placement's database
(``3_3_place_gp.odb``), at (2614.7, 1589.1) and (2978.2, 1603.0), so the
resize and detailed placement steps did not move them there. Timing-driven
global placement keeps the buffers of its first ``repair_design``::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 276, overflow: 0.634, keep resizer changes at: 1, HPWL: 6365574521
    [INFO RSZ-0038] Inserted 10291 buffers in 2668 nets.

Those buffers join no group. The lane regions are exclusive
(``flow/lane_regions.tcl``), so the placer keeps every cell outside a group
out of them, and for the rest of global placement it pushed the new
buffers out of the lane channels, however near their lane's cells they had
started. A scratch count on ``3_3_place_gp.odb`` (buffers named
``place*`` in no group whose nets reach cells of one lane's group only):

==============================  ==================  ==================
Figure                          Release run 12      Release run 13
==============================  ==================  ==================
Buffers of global placement     13,398              11,470
On nets of one lane only        2,429               1,292
Outside that lane's region      0                   459 (lane 0: 92,
                                                    lane 1: 195,
                                                    lane 2: 63, lane 3: 109)
Mean distance outside           --                  87 um, 105 over 100 um
==============================  ==================  ==================

Release run 12's global placement (taken over from release run 11, d0c8f62,
the same placement scripts) kept all of them inside; why the two runs
differ there was not found. The mechanism is in both.

Attempt: no kept buffers (worse)
--------------------------------

With ``GPL_KEEP_OVERFLOW = 0`` the placer's repairs stay virtual and the
resize step buffers the nets afterwards, with the regions still in place.
On release run 13's floorplan (scratch clone, eight threads):

=========================================  ===================  ===================
Figure (slow corner, placement estimate)   Release run 13       No kept buffers
=========================================  ===================  ===================
Resize: buffers inserted                   3,636                13,579
Before the placement repair                -3.98 ns, -744.99    -7.99 ns, -7,777.11
Failing endpoints before the repair        912                  5,918
After the placement repair                 -1.27 ns, -49.81     -3.68 ns, -991.26
=========================================  ===================  ===================

Its worst path is the sequencer's broadcast, ``sequencer.slot_row[14]`` to
``lane_3.bank_address[5]`` at -3.63 ns, through a ``sg13g2_nand2_2`` that
drives 0.256 pF in 2.19 ns: without the buffers the placer spreads the
shared control nets as if they had none. The setting was dropped.

Fix
---

``flow/lane_buffers.tcl`` runs in the global placement hook after the SRAM
capture placement and before scan stitching. Each buffer of global
placement whose nets reach cells of one lane's group only (other such
buffers aside, so that chains are taken one buffer at a time) joins that
group and, when it lies outside the region, moves to the mean of its lane
pins, clamped into the region. Buffers on an SRAM pin are left to
``flow/sram_capture.tcl``. The regions are released before detailed
placement as before. On release run 13's global placement the step moved
2,953 buffers (675 mm in all; 5,772 joined their lane's group), and the
placement steps after it were run again (scratch clone, eight threads; the
same database is release run 14's, ``runs/release_run_14.rst``):

=========================================  ===================  ===================  ===================
Figure (slow corner)                       Release run 12       Release run 13       Lane buffers back
=========================================  ===================  ===================  ===================
Failing endpoints before placement repair  86                   912                  352
Before the placement repair                -0.59 ns, -16.43     -3.98 ns, -744.99    -2.54 ns, -226.07
After the placement repair                 -0.03 ns, -0.03      -1.27 ns, -49.81     -0.44 ns, -3.15
Delay buffers of the tree                  775                  828                  806
Hold cells after the tree's repair         2,908                2,967                1,645
After the tree's repair                    -0.54 ns, -9.91      -1.71 ns, -67.92     -0.56 ns, -14.07
=========================================  ===================  ===================  ===================

After detailed placement 18 endpoints fail at the slow corner; the worst,
``lane_0.drain_saturate`` to ``lane_0.fill_data[9]`` at -0.46 ns, is a
logic path of 25 cells with no buffer outside its lane.

The step ran in a scratch session on the saved global placement, after the
scan stitching that the flow runs after it. Stitching reads only the
flip-flops' places, which the step does not change, so the chains are the
same in both orders. Stitching does join scan inputs to flip-flop outputs,
so a buffer on such a net may be judged differently in the two orders; how
many are was not counted, and a run from a clean checkout gives the flow's
own figure.
