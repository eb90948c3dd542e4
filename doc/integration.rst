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

=========  =========  ==============================================================
edge       layer      pins
=========  =========  ==============================================================
south      Metal2     ``smp_*``, ``wgt_*`` and ``sens_*``, 1,161 pins
west       Metal3     register bus, ``clk``, ``hclk``, resets and test pins, 113 pins
whole die  TopMetal1  ``VDD`` and ``VSS``, the north-south straps of the grid
=========  =========  ==============================================================

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the block, supply
straps included, and nothing on TopMetal2.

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
pads to the feed points must stay below 0.4% at full-load power. The
sign-off of release run 18's final database gave 0.96% on VDD and 0.87% on
VSS at full-load power from the five feed points of each rail.

Power by window
---------------

The windows are those of the workload run of the testbench: idle is the
clock running with no prescan and no pixels, prescan the accumulation of the
sample vectors, and full load imaging with every lane busy while the next
tile loads. The figures come from release run 18's final database in its
``make signoff`` (``make power-final``: typical corner, extracted wires,
clock tree, every pin annotated; ``runs/release_run_18.rst``):

==========  ============  ============  ===========  ==============
window      cells (mW)    macros (mW)   total (mW)   cells against
                                                     full load
==========  ============  ============  ===========  ==============
idle        19.6          0.6           20.2         13.8%
prescan     78.5          20.6          99.1         55.2%
full load   142.2         18.0          160.2        100%
==========  ============  ============  ===========  ==============

The specification's limits are 15% for idle and 40% for prescan, so idle
passes and prescan is open. The inverse and tile banks are never enabled in
prescan (the assertion run checks it at their pins). Release run 6, before
the region gates, the lane changes and the lighter clock tree, gave 27.5%
and 64.2%.

Open items
----------

Each item stands in ``signoff/pending`` with its figure. The block is not
signed off. The figures are those of ``make signoff`` on release run 18's
final database (``runs/release_run_18.rst``), the layout of the RTL of
b8de65a, whose sign-off verdict is SIGNOFF OPEN:

* Setup at the slow corner in ``func`` and ``mbist``: -0.598 ns at 172 of
  39,590 endpoints. The worst path runs from ``sequencer.prescan_log[0]``
  over buffered select nets of 485 and 756 fF into
  ``sequencer.coil_exponent[1][3]``.
* Capacitance over its limit at 6 pins at the slow corner and 1 at the
  typical corner, in every mode (worst ``lane_2.collar.bist_write``,
  371.0 fF against 300 fF). No SRAM ``A_DOUT`` pin is over its 64 fF.
* The prescan power ratio, as above (55.2%).

Hold in every mode, removal, clock-pin slew, pin slew, the port-register
skew (0.321 ns), DRC, LVS, antennas and the static IR drop (0.96%, limit
1.2%) pass on that database.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/views``:

===================  ========================================  ==================================================
view                 file                                      written by
===================  ========================================  ==================================================
layout               ``zeballos_cwe.gds``                      the flow's final stream
abstract             ``zeballos_cwe.lef``                      ``write_abstract_lef -bloat_occupied_layers``
netlist              ``zeballos_cwe.v``, and                   ``write_verilog`` without fill and tap cells
                     ``zeballos_cwe_power.v`` with
                     supplies
parasitics           ``zeballos_cwe_CORNER.spef``              ``extract_parasitics``, one session a corner
timing models        ``zeballos_cwe_CORNER.lib`` (late)        ``write_timing_model`` and measurement on the
                     and ``zeballos_cwe_CORNER_early.lib``     block with its derates, one session a corner
constraints          ``zeballos_cwe_MODE.sdc``                 ``write_sdc`` with the slow corner loaded, no
                                                               driving cell on ``clk`` and ``hclk``
===================  ========================================  ==================================================

CORNER is ``slow``, ``fast`` or ``typ`` and MODE is ``func``, ``shift`` or
``mbist``. The platform has one set of extraction rules, so the three SPEF
files hold the same wires. Each port budget in the SDC counts from one
register clock pin, the one nearest the mean clock arrival at the slow
corner. On release run 15's views those registers lie 0.1 ps (``clk``)
and 42.4 ps (``hclk``) from the mean at the slow corner, 2.7 and 18.4 ps at
the fast corner and 1.8 and 26.8 ps at the typical corner.

Read-back
~~~~~~~~~

``make views-readback`` reads every view back once and writes the comparison
to ``build/views/readback.txt``. ``make views-readback-cases`` runs each check
on a spoiled copy of one view, where it must fail.

=============  ==========  =============================================================================
view           tool        passes when
=============  ==========  =============================================================================
abstract       OpenROAD    the macro is the fixed die, every signal pin lies on the die edge of its
                           side on the layer above, the south pins are in the combiner's order, the
                           supply pins are on TopMetal1 only, the obstructions cover the core on Metal1
                           to Metal5 and none is on TopMetal2
layout         KLayout     one top cell ``zeballos_cwe`` whose box is the die, no shape on TopMetal2,
                           eight instances of each SRAM, and no Metal1 to Metal5 shape outside the
                           abstract's obstructions and pins
constraints    OpenSTA     each SDC on the netlist and the slow SPEF: no name that matches nothing, no
                           driving cell on a clock port, no unconstrained endpoint
timing models  OpenSTA     the late and early model of a corner with its cells, against the netlist, SPEF
                           and ``func`` SDC of the same corner in a session of its own: the setup and hold
                           slack of one input, and the late and early arrival at one output, of each
                           interface never better than the block's and at most 25 ps worse
=============  ==========  =============================================================================

The compared ports are ``hsel`` and ``hrdata[0]``, ``smp_data[0]`` and
``smp_ready``, ``sens_tdata[0]`` and ``sens_tready``, ``wgt_ready`` and
``wgt_data[0]``, and ``scan_in[0]`` and ``scan_out[0]``. On the views of
release run 18's final database every check passes, and the models of every
corner are never optimistic and at most 25 ps pessimistic (``make
views-readback`` in its ``make signoff``, ``runs/release_run_18.rst``). Release run 6's views gave
the same result with at most 18 ps (``runs/views_readback.rst``).

Timing models
~~~~~~~~~~~~~

Each corner has two models of the cell ``zeballos_cwe``. The late model
(``zeballos_cwe_slow.lib``) holds the latest clock-to-output of every output
and serves setup, and the early model (``zeballos_cwe_slow_early.lib``, library
``zeballos_cwe_slow_early``) holds the earliest and serves hold. Both hold
the same setup and hold arcs. In OpenSTA the pair is read as::

   read_liberty -max zeballos_cwe_slow.lib
   read_liberty -min zeballos_cwe_slow_early.lib

Two files are needed because OpenSTA keeps only the first of two
clock-to-output arcs between the same pins, and on the compared outputs the
early arrival is 0.14 to 0.77 ns before the late one at the slow corner.

The models carry the block's own timing as sign-off sees it: propagated
clocks, the 5% early and late derates on every cell and wire, and the
extracted wires of the corner. ``write_timing_model`` gives the pins and the
list of arcs but leaves the derates out, so the script measures every arc
again on the block:

* A setup or hold arc is the data delay from the pin less the capture
  clock's delay plus the register's setup time, or the clock delay less the
  data delay plus the hold time, each with its derate.
* A clock-to-output arc is the arrival at the port, with the port's own wire
  and the load added at the port. Its load index is the load outside the
  block, so each output pin has a capacitance of zero.
* The clock tree arcs on ``clk`` and ``hclk`` are write_timing_model's
  latencies times 0.95 (earliest) and 1.05 (latest).

Without derates the measured setup and hold arcs equal write_timing_model's
to 0.01 ps, which the script checks before it writes the models.

An input pin's capacitance is its whole port wire, so a driver at the top
sees it as one lumped load, while in the block the wire's resistance shields
part of it. For the longest stream inputs (566 fF at ``sens_tdata[109]``)
that makes ``sg13g2_buf_4`` about 150 ps slower on the model at the slow
corner. The setup and hold tables are therefore taken behind real drivers.
Every input is driven in turn by ``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and
``_16`` with an ideal edge at the buffer's input, and each gives the table a
point at the slew that the buffer makes into the lumped pin. The model then
gives the block's timing behind each of these buffers, the budget's
``sg13g2_buf_4`` among them, and interpolates between them for other
drivers.

Every arc is then moved 10 ps towards pessimism. That covers the
interpolation between the loads of a clock-to-output table (up to 8 ps on
release run 6) and between the buffers of a setup table (up to 5.7 ps
behind ``sg13g2_buf_4`` with a 0.5 ns ramp at its input).

A top that times the block against the models must:

* read both models of a corner as above,
* give the block's instance a cell derate of 1.0 early and late
  (``set_timing_derate -early -cell_delay 1.0`` and ``-late``, on the
  instance), because the models already carry the block's variation and the
  top's own 5% would count it twice.

On release run 6's views, the last compared over every port in this way,
every port of the block was compared at every corner with the SDC's drivers
and loads (``runs/views_readback.rst``). No arc
was optimistic, and the models were at most 18 ps pessimistic (a
clock-to-output). At the slow corner the inputs were also compared behind
``sg13g2_buf_1``, ``sg13g2_buf_16`` and ``sg13g2_buf_4`` with a 0.5 ns ramp
at its input. None was optimistic, and the last, which lies between the
points of the tables, was up to 30 ps pessimistic on hold.

The models leave out the slew of the clock at the block's clock pins. They
are measured with an ideal edge at ``clk`` and ``hclk``, as the SDC views have
no driving cell there. ``hresetn`` and ``rst_n`` were left out of the
comparison over every port, because the comparison takes one path end for
each port and check, which these two resets do not give.

Timing-annotated simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan shift and the BIST also run on the final netlist with the SDF
delays that OpenSTA writes for the slow and the fast corner (``make
gate-sdf``, Gate-level simulation, section Timing-annotated runs). The top-level
testbench cannot be used for this. Verilator ignores both ``$sdf_annotate``
and the specify blocks of the kit's cell models (``%Warning-SPECIFYIGN``),
and Icarus Verilog 13.0 does not compile the testbench (``Sorry: Queue of
type `11netstruct_t` is not yet supported.`` and ``sorry: "inside"
expressions not supported yet.``). A small bench in plain Verilog drives
the ports in Icarus instead, on a copy of the netlist cut into tiles so that
Icarus can place every SDF entry.

Icarus has no timing checks (``Timing checks are not supported.``), so
these runs show that the chains and the BIST work with the real delays and
that no race is made by them, not that every setup and hold time is met.
That remains the work of static timing.
