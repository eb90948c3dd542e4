SRAM read data captured at the pins
===================================

Every ``A_DOUT`` pin of the sixteen SRAMs is held to 64 fF at every corner
(the limit of the SRAM Liberty views). The RTL that takes each bit into
exactly one load, its capture register (or, at the tile banks, the A/B mux
in front of it), is not in yet. With the present RTL a bank's read word
feeds its capture register and the BIST collar's compare:

* cov banks: the capture register and two compare gates on every bit,
* inv banks: the same on the 32 bits that the lane captures, and only the
  compare on the other 32,
* tile banks: the A/B mux (one ``sg13g2_mux2_1`` for both banks of a pair)
  and two compare gates on 56 bits, and on 8 bits a mux that synthesis
  merged into other gates, so that no one cell sits in front of the
  capture register.

Hook
----

``flow/sram_capture.tcl`` is the ``POST_GLOBAL_PLACE_TCL`` hook, so that the
repair after placement sees the new places, and it sources
``scan_stitch.tcl`` at its end, so that the chains are stitched through the
registers where they now stand. It finds every ``A_DOUT`` net of every macro,
takes its load and places it at the pin's x in the first free row outside
the macro's halo (``CWE_MACRO_HALO``) on the pin's side. A load on the pins
of both banks of a tile pair goes to the middle of the channel between them.
The register behind a mux follows it in the next rows, together with any
buffer that timing-driven global placement put between them. Detailed
placement then legalises all of them.

The hook stops on a net without a load (``FLW-0951``) and, while
``CWE_SRAM_CAPTURE_ONE_LOAD`` is 1 (the setting in ``flow/config.mk``), on a
net with more than one load (``FLW-0952``). Both stops were seen on copies of
release run 6's global placement, the second one on the present RTL::

    [ERROR FLW-0952] lane_0.cov_bank.memory/A_DOUT[32] (lane_0.bank_read_data\[32\]) has 3 loads, one is allowed
    [ERROR FLW-0951] lane_2.inv_bank.memory/A_DOUT[40] (lane_2.collar.read_data_1\[40\]) has no load

With the setting at 0 it places the capture register, or the mux in front
of it, and lists every other load in ``sram_capture.txt`` of the placement
reports::

    second load  lane_0.cov_bank.memory/A_DOUT[32]  sg13g2_nand4_1         _140146_
    no capture   tile_store.tile_bank_0.memory/A_DOUT[32] 3 loads, none placed
    608 A_DOUT loads placed at their pins, 224 capture registers behind them, 2080 second loads left in place

The 608 are 256 cov captures, 128 inv captures and 224 tile muxes. Behind
the muxes 224 registers and 97 buffers were moved.

Results
-------

Release run 6 (e21029d, eight threads) is the placement before. The trial
``cap_r7`` ran global placement, repair and detailed placement (3_3 to 3_5)
from the same ``3_2_place_iop.odb`` at three threads with the setting at 0.
Global placement gave the same places as the release run: the hook put every
cell where it put it on the release run's own ``3_3_place_gp.odb``. Figures
come from ``scripts/sram_output_figures.tcl`` with placement parasitics on
all 1,024 ``A_DOUT`` nets.

=====================================================  ================  ================
``A_DOUT`` nets                                        before            after
=====================================================  ================  ================
capacitance at the slow corner, mean / worst           21.6 / 55.1 fF    20.1 / 37.2 fF
capacitance at the fast corner, mean / worst           22.7 / 56.4 fF    21.3 / 38.4 fF
nets over 64 fF                                        0                 0
half-perimeter wire length, mean / worst               79.5 / 273.0 um   71.1 / 167.0 um
pin to the placed load, mean / worst                   78.4 / 273.0 um   48.4 / 89.4 um
after the tree: slow worst, fast worst                 57.6 / 58.8 fF    38.9 / 40.1 fF
after the tree: wire length, mean / worst              81.5 / 282.6 um   74.9 / 177.0 um
setup after placement repair, slow: WNS, TNS           -0.07 / -0.23 ns  -0.08 / -0.14 ns
=====================================================  ================  ================

"After the tree" is the release run's ``4_cts.odb`` against ``cap_r7_tree``,
the tree stage with the gate split of ``runs/clock_tree_macros.rst`` on the
trial's placement. The worst nets after are held by the compare gates that
stay where global placement put them (``lane_0.cov_bank`` ``A_DOUT[63]``,
37.2 fF with three loads). The shared tile muxes sit about 60 um from each
of their two pins, in the middle of the 120 um channel.

Detailed placement moved the 929 placed cells by 9.5 um on average and
29.1 um at most (435 by more than 10 um), and after the tree stage they
stood 9.7 um on average and 38.7 um at most from where the hook put them.
The later stages hardly move them, so they are not marked as fixed. The
project's floorplan check (``make check-floorplan``) on the trial's
``3_place.odb`` ended with ``86 checks, 0 misses`` and ``CHECK PASSED``.

On the trial's placement the tree stage ended at -0.61 ns and -32.95 ns of
setup (hold +0.04 ns, 2,554 hold buffers), against -0.66 and -7.43 ns on
release run 6's placement with the same tree. The difference is in the
pixel norm's partial sums (-0.46 to -0.61 ns), whose data path came out
0.65 ns longer after repair with clock arrivals within 30 ps of the other
run. It was not traced further.

Not checked
-----------

The RTL with one load on each bit was not available, so the one-load rule
was seen only to stop on the present RTL. The 128 inv bits that only the
collar reads and the 8 bits of each tile bank without a single mux cell
were not placed. No trial was routed, so the figures are placement
estimates, not the extracted load that sign-off reads at each corner.
