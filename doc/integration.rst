Integration notes
=================

Zeballos-CWE is one flat hard block with its supply pins on TopMetal1 and its
signal pins on the south and west edges. This note lists what the chip level
must provide. Port behaviour is in :doc:`interface`.

Placement and pins
------------------

The block is a 2:1 rectangle, long side south, fixed at RTL freeze: the die
is 3,597.60 x 1,799.28 um with its origin at (0, 0), and the core is 3,578.40 x
1,776.60 um from (9.60, 11.34) um. Every wide bus lands on the south edge in the combiner's order, coil 0
at the west end, each coil's 32 sample bits next to its 32 weight bits, the
``smp_*`` and ``wgt_*`` handshakes between coils 7 and 8 and the sensitivity
stream at the east end. The register bus, clocks, resets and test pins are on
the west edge. Signals use Metal1 to Metal5 inside the block. TopMetal2 is
left to the chip.

Timing budgets
--------------

Budgets count from the mean clock arrival at the block's port registers, in
the ``func`` and ``mbist`` modes:

==========================  ===============  ===============
interface                   input delay      output delay
==========================  ===============  ===============
``smp_*``, ``wgt_*``        3.3 ns           2.9 ns
``sens_*``                  4.0 ns           4.0 ns
register bus (``hclk``)     10.0 ns          10.0 ns
==========================  ===============  ===============

In ``shift`` every port has 25% of the 40 ns period each way. Inputs are
assumed driven by ``sg13g2_buf_4`` (clocks by ``sg13g2_buf_8``), and every
output drives 20 fF. ``clk`` and ``hclk`` are asynchronous to each other and
need no relation at the chip level.

Resets and test
---------------

``rst_n`` may be asserted asynchronously and must stay low for at least 80 ns.
``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires, and
stay low for at least four ``hclk`` cycles. ``test_mode`` must be 0 in
functional use and 1 throughout scan; ``scan_en`` selects shift. The ten scan
chains are ``scan_in[i]`` to ``scan_out[i]``, chain 9 on ``hclk``.

Production test does not cover the enables of the region clock gates. Every
gate is transparent while ``test_mode`` is high, so scan cannot see a defect
on a region gate's enable. BIST runs through the lane and tile gates, but a
stuck-at-0 on the enable of the pixel or staging gate stops every weight and
passes both scan and BIST. A functional test that runs one tile through the
block finds it.

Power
-----

Supply enters at five feed points per rail on the block's long axis (y =
H/2), at x = (i + 0.5) W/5 for i = 0 to 4, VDD 10 um west and VSS 10 um east
of each centre, where the chip's TopMetal2 straps cross. On the fixed outline
they lie on y = 899.64 um:

=====  ==================================================
rail   x of the feed points (um)
=====  ==================================================
VDD    349.76, 1,069.28, 1,788.80, 2,508.32, 3,227.84
VSS    369.76, 1,089.28, 1,808.80, 2,528.32, 3,247.84
=====  ==================================================

A TopMetal1 strap of each rail passes under every feed point. The two straps
of a feed pair are 20 um apart, so the chip's TopMetal2 straps over them can
be at most 15 um wide, because the kit's TM2.bR rule asks for 5 um between
TopMetal2 lines wider than 5 um that run side by side for over 50 um. The drops of the two levels add.
The specification allows 2% at 1.25 times full-load power, which is 1.6% at
full load, and the block's grid is sized for 1.2%, so the chip's grid from its
pads to the feed points must stay below 0.4% at full-load power.

Hand-off views
--------------

GDS, LEF abstract, Liberty for each corner, netlist, SPEF for each corner and
SDC for each mode are built by the Makefile once the block is routed. They do
not exist yet.
