Integration notes
=================

Zeballos-CWE is one flat hard block with its supply pins on TopMetal1 and its
signal pins on the south and west edges. This note lists what the chip level
must provide. Port behaviour is in :doc:`interface`.

Placement and pins
------------------

The block is a 2:1 rectangle, long side south. The outline follows the cell
area until RTL freeze, so take it from the latest run record, not from this
note. Every wide bus lands on the south edge in the combiner's order, coil 0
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

Power
-----

Supply enters at five feed points per rail on the block's long axis (y =
H/2), at x = (i + 0.5) W/5 for i = 0 to 4, VDD 10 um west and VSS 10 um east
of each centre, where the chip's TopMetal2 straps cross. A TopMetal1 strap of
each rail passes under every feed point. The drops of the two levels add.
The specification allows 2% at 1.25 times full-load power, which is 1.6% at
full load, and the block's grid is sized for 1.2%, so the chip's grid from its
pads to the feed points must stay below 0.4% at full-load power.

Hand-off views
--------------

GDS, LEF abstract, Liberty for each corner, netlist, SPEF for each corner and
SDC for each mode are built by the Makefile once the block is routed. They do
not exist yet.
