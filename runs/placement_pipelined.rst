Placement after the lane pipelining
===================================

The CI flow (``make ci`` in a clean clone) took RTL 1c109a6, with the
pipelined lanes but before the power gating, through detailed placement.

The lane registers grew by about 700 flip-flops each, so the lane channel rose
from 536.76 um to 627.48 um. With the fixed 300 um central band, lane tile 2's
inverse bank then fell below the core::

    [ERROR MPL-0034] Cannot place lane_2.inv_bank.memory at (1395.84, -20.68) (2180.32, 43.68),
    outside of the core (9.6, 11.34) (3566.4, 1791.72).

The band now takes the room that is left above the south strip (157.97 um in
this run); its logic also spreads into the two gaps, which are 601.76 um wide.
The placed design then missed the floorplan check on utilisation (47.7% at the
floorplan against 46%), because the floorplan gives every load of a tie net its
own ``sg13g2_tiehi`` (15,807 cells, 114,720 um2 for the flip-flops without a
reset) and the outline had not counted them. The floorplan hook now counts one
tie cell per load, which gives 45.9% on RTL 03bb57e.

=======================  ===============  ===============
figure                   RTL c6e3bcd      RTL 1c109a6
=======================  ===============  ===============
logic cells, synthesis   123,381          124,333
lane channel             536.76 um        627.48 um
placed WNS, slow         -6.51 ns         -3.38 ns
placed TNS, slow         -13,015 ns       -4,325 ns
=======================  ===============  ===============

The pipelining removed the named path classes (operand select into the
multipliers, scale shift into the exponent magnitude). The worst paths now
all end in the lane's 52-bit accumulate adder and what follows it in the same
cycle (saturation into the finished-sum queue and the bank write data). The
3,000 worst endpoints at the slow corner, read with OpenSTA on the placed
database with placement parasitics:

========  =====  ==========================================
slack     paths  start -> end
========  =====  ==========================================
-3.38     3      lane.round_constant -> lane.saturated
-2.98     448    lane.round_constant -> lane.queue_imag
-2.92     132    lane.add_rounded -> lane.queue_real
-2.84     63     lane.add_rounded -> lane.bank_write_data
-2.35     72     lane.combine_low -> lane.pair_imag
-2.35     14     pixel_norm.read_output -> pixel_norm.product_real
========  =====  ==========================================

The adder is mapped by ABC's area script into a near-ripple chain, although
the flow offers a Kogge-Stone map. The next round is a fast adder mapping in
synthesis and a register between the adder and the saturation, which the
schedule can absorb (the factor latency is 813 cycles against a budget of
930).

With the power gating (RTL 03bb57e) and the tie-cell count in the outline,
the CI flow at commit d086590 placed the design with WNS -3.36 ns and TNS
-2,987 ns, on a die of 3,648.00 x 1,837.08 um with a 184.44 um central band.
The lane channels are 34% to 55% dense and the worst gap demand is 41%; the
figures and the layout picture in ``runs/floorplan`` now come from this run.
