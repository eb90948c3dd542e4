Release run 4 at the RTL freeze
===============================

A clean clone of commit 36114ef was built with ``make signoff FLOW_CORES=8
SIGNOFF_CORES=6 SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record``. Its RTL differs
from release run 3 (7d392b9) only in the lane conversion, which takes the
conjugate as a one's complement (``runs/lane_convert.rst``, main-line commit
56b9f62), and this RTL is the one frozen. Its flow differs in the ECO
stage's first electrical step and its four antenna rounds.

Synthesis gave 103,173 logic cells without buffers and ties (16,637
flip-flops, 310 clock gates). The floorplan hook sized the core at 46% of
1.733 mm2 of cells and 1.149 mm2 of SRAM: core 3,540.00 x 1,772.82 um from
(9.60, 11.34) um, die 3,559.20 x 1,795.50 um.

=================================  ==========  ==========  ===============================
stage                              WNS (ns)    TNS (ns)    other
=================================  ==========  ==========  ===============================
placement                          -1.68       -102        ideal clock
clock tree and its repair          -2.36       -147        hold +0.05 ns, 3,545 hold buffers
global route, after repair         -2.09       -518        0 overflows, 17 hold buffers
routed, final report               -2.38       -315        hold -0.32 ns (flow, extracted)
=================================  ==========  ==========  ===============================

The placement is the same as that of the branch run in
``runs/lane_convert.rst`` (-1.68 and -102 ns), so the flow repeats at a
fixed thread count. After the tree the worst path runs from the
``wgt_ready`` port to a clock gate's enable (-2.36 ns): the gates sit early
in the tree while the port budget counts from the registers' mean clock
arrival, and the port drives the gates of the weight port over a long
wire. The tree inserted 494 delay buffers to balance latencies.
Detailed routing went from 61,269 violations after the first round to one
after the twelfth, then the two antenna rounds put in 140 and 17 diodes and
left two nets and one violation. The stage times at eight threads: synthesis
2 minutes, floorplan 6, placement 16, tree 8, global route 50, detailed
route 76, final report 11.

ECO steps tried on release run 3's database
-------------------------------------------

While release run 4 ran, three new ECO steps were tried on the routed
database of release run 3 (7d392b9), each as a full ECO with its reroute at
three or four threads, the script frozen for the run:

* Nets over a slew or capacitance limit in the extracted timing get an
  ``sg13g2_buf_8`` at their driving pin. ``repair_design`` alone had left a
  clock-gate enable at 3.43 ns of slew, because it sees no extracted wires
  (EST-0027) and the placement estimate gave that net 0.06 pF of wire
  against 0.19 pF routed.
* Leaf clock buffers more than 150 um from the centre of their registers
  move there. The tree's legaliser had pushed them off the tile macros,
  up to 630 um from their registers, which made the clock-pin slew miss
  (414 ps against 150 ps at the typical corner).
* Nets on failing setup paths whose loads see more than 0.8 ns of slew get
  a buffer at their driver, unless a strong buffer drives them already.

==============================================  ==========  ==========  ==========  ==============
ECO on release run 3's database                 WNS (ns)    TNS (ns)    hold (ns)   antenna nets
==============================================  ==========  ==========  ==========  ==============
before (routed, flow's extraction)              -1.88       -473        -0.08       3
release run 3's ECO (c80d900)                   -1.89       -260        +0.05       3
electrical step and four antenna rounds         -1.92       -245        +0.02       0
all three steps (156 clock buffers moved,       -1.52       -229        -0.34       0
59 electrical and 103 setup-wire buffers)
==============================================  ==========  ==========  ==========  ==============

The electrical step cleared every slew miss, and three or four antenna
rounds cleared the antennas in the router's check. With all three steps the
worst setup path gained 0.36 ns, but hold broke: the moved clock buffers
change the registers' clock arrival, and hold repair runs before those nets
are routed and extracted again. The worst hold path is a scan path into
``stream_port.write_data[103]/SCD``, whose clock now arrives later. The
buffers at the SRAM outputs were legalised away from the macro's pins, so
``lane_0.cov_bank`` ``A_DOUT[32]`` went from 90 fF to 170 fF against its
64 fF limit. The first try also showed that OpenROAD reads a running script
as it goes, so a script edited during a run breaks it: every trial since
ran from a frozen copy.

Both problems need another ECO pass (hold repair on the rerouted clock nets
after their extraction) and SRAM output buffers placed at the pin, and
neither was done. Release run 4 ran with the ECO of 36114ef (the first
electrical step with a fault that skipped nets with bus bits, such as the
SRAM outputs, and four antenna rounds); the later steps were committed after
it had started its ECO stage.
