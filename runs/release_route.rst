Release run to global route without overflow
============================================

A clean clone of commit 895b619 (RTL with the lane's Booth multipliers and
the central units' timing changes, central band held to 200 um, tile-pair
channels of 120 um, non-default rules off before global route) was built
with ``make signoff`` at eight threads. Synthesis gave 102,544 logic cells
without buffers and ties, and the floorplan hook sized the outline from it::

    core at 46%            6245185 um2 -> 3535.20 x 1769.04 um
    die                             3554.40 x 1791.72 um
    lane channel  241599 um2 / (0.60 x 784.48 um) + 2 x 10.0 um keep-out = 536.76 um
    central band 200.00 um, gaps 590.72 um, lowest macro edge 249.42 um

Lane tile 2 now ends 249 um above the core edge (121 um before), so the
strip under it has about 138 um for the sample muxes and the weight staging
above the port registers. The lane regions hold 18,721 to 18,787 cells each
at 60% in regions of 932.80 to 940.00 x 516.76 um.

=============================  ==============  ==============  ==============
stage                          WNS (ns)        TNS (ns)        other
=============================  ==============  ==============  ==============
placement                      -1.90           -216            ideal clock
clock tree and its repair      -1.23           -197            hold +0.05 ns, 687 hold buffers
global route, before repair    n/a             n/a             0 overflows at round 12
global route, after repair     -1.84           -588            global-route parasitics
=============================  ==============  ==============  ==============

Global route judged on the placed database before the tree (four threads,
the same adjustments) also ended without overflow, at round 12, against 262
in the previous release run. After the tree, the first ten rounds left 422
overflows and the route converged two rounds later. The congestion report
after repair is ``congestion_post_repair_design.rpt`` of the run.

The worst endpoints after placement were the rsqrt's Newton step
(``rsqrt.narrow`` to ``rsqrt.wide``, -1.90 ns, 55 endpoints), where the first
1.7 ns are one operand flip-flop driving 0.198 pF into a buffer of fanout 8,
then lane 0 (-1.74 ns, its bank write data, conversion and combine
registers), lanes 3, 2 and 1 (-1.36 to -0.90 ns, mostly ``pair_real`` and
``pair_imag``) and the pixel norm's partial sums (-0.97 ns). The tree's
repair left ``rsqrt.estimate`` as the worst endpoint. Global-route parasitics
read about 0.6 ns worse than those after the tree. The tree has 4.67 ns of
source latency at its deepest register and 687 hold buffers, against 4,146
in the first release run.

Detailed routing and the final report
-------------------------------------

The same run went on through detailed routing, antenna repair and fill at
eight threads. The router's violation count fell from 58,365 after its first
round to 17,663, 16,086, 564, 21, 2, 2 and 0 after the eighth, in 69
minutes for the stage (9.8 GB at most). Antenna repair found 61 nets and
then 4, inserted 91 and 7 diodes, and each time routing ended at 0
violations; the router's antenna check then read 0 net and 0 pin
violations. ``5_route_drc.rpt`` holds no violation.

=============================  ==============  ==============  ==============
stage                          WNS (ns)        TNS (ns)        other
=============================  ==============  ==============  ==============
final report, slow corner      -2.72           -401            253 hold violations in the flow's count
=============================  ==============  ==============  ==============

Setup came out 1.5 ns worse than after the tree's repair. The worst path runs
from ``lane_0.read_word[35]`` to ``lane_0.convert_imag[35]``, the conversion
stage that the unit synthesis already put near 5.3 ns, and the flow's
``period_min`` reads 10.07 ns for ``clk``. The worst hold paths start at the
scan inputs (``scan_in[2]`` to ``lane_2.fill_data[9]``, -0.25 ns) and at
``rst_n`` (-0.39 ns). The flow loads both corners in one session, which
the notes on closing of the sign-off command warn can misstate hold, so
these are read as the flow's figures only. The routed layout, from the
flow's own picture of the final database, is ``release_final.png``.

.. image:: release_final.png

Checks on the routed database
-----------------------------

``make signoff`` went on to the sign-off command and the project's own
checks side by side. What had ended when this record was written:

=================================  ==========================================================
check                              result
=================================  ==========================================================
sign-off ``lock``, ``design``      pass
sign-off ``bench``, ``coverage``   pass
sign-off ``equiv``                 pass (compared with ``scan_en`` and ``test_mode`` at 0);
                                   failed only on its stale pending row, since removed
sign-off ``antenna``               pass; failed only on its stale pending row, since removed
sign-off ``size``                  open, 102,544 cells against 96,000
sign-off ``structure``             open, 5 constant ``hrdata`` bits and 24 unread inputs
                                   not listed with reasons
final floorplan check              FINAL FLOORPLAN PASS
TopMetal2 check                    TOPMETAL2 PASS
gate-level BIST                    GATE_BIST PASS
gate-level four-state              GATE_FOURSTATE PASS
gate-level scan shift              SCAN_SHIFT PASS
RTL four-state run                 FOURSTATE FAIL (348 unknown samples, ``sens_tready``)
SPEF views                         failed their read-back check (see below)
=================================  ==========================================================

Later in the same sign-off run: ``mutants`` passed; ``placement``,
``gatesim``, ``grid``, ``corners`` and ``lvs`` passed except for their stale
pending rows (LVS with the SRAMs as black boxes); ``slack`` read -3.31 ns of
setup at the slow corner (``lane_0.read_word[35]`` to
``lane_0.convert_imag[35]``, 1,490 endpoints) and hold misses of up to
-0.24 ns at 34 to 173 endpoints per corner, mostly tile-bank data inputs;
``electrical`` found 84 pins over the slew limit and 54 over 300 fF at the
slow corner; ``parasitics`` found 20 loaded nets without full parasitics;
``crossings`` found 56 crossings without an entry; ``power`` and ``ir`` could
not run, because the scan-out buffers that ``flow/scan_stitch.tcl`` names
``scan_out[N]_scan_buffer`` do not come back from the SPEF under that name.
``drc``, ``rtl``, ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
``macros`` had not ended. The gate-level scan shift passed (SCAN_SHIFT PASS,
all ten chains, 559 s).

The RTL four-state run has failed since the stream port's change in commit
662f6a3: three continuous assignments call a function that reads the port's
registers, and Icarus re-evaluates such an assignment only when the
function's arguments change, which are constants. ``sens_tready`` then stays
unknown after reset in Icarus, while Verilator and synthesis read the logic
as intended (the gate-level four-state run passes). Forming the three states
in ``always_comb`` makes the run pass; that change is on branch
``stream-port-comb`` and has not been through the bench yet.

The SPEF views' read-back check stopped on the unread input ports (fixed in
commit 285394c) and on 40 nets whose names hold brackets, such as the
scan-out buffers and some flip-flop outputs, which the written SPEF does not
give back under the same names. The timing views, which need the SPEFs, and
the power windows on the final netlist were therefore not made.
