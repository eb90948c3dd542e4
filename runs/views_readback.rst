Hand-off views of release run 6 read back
=========================================

The hand-off views of release run 6 (e21029d after its ECO, ``variant
eco``) were copied into a build folder with their final database and read
back with ``make FLOW_VARIANT=eco views-readback``, two threads at a time.
The SDC views were first written again with the changed
``scripts/views/constraints.tcl``, and the timing models with the unchanged
``scripts/views/timing_model.tcl`` (``make FLOW_VARIANT=eco views``, 3 min
43 s). The three models came out byte for byte as release run 6 wrote them.
The read-back takes about 3 min 10 s and its six cases (``make
FLOW_VARIANT=eco views-readback-cases``) about 2 min 20 s. Each case failed
on its own miss.

Constraint views
----------------

The timing models were already written one corner per session, from the
``func`` SDC with every ``set_driving_cell`` dropped. The SDC views were not.
``constraints.tcl`` loaded all three corners, and the written SDC kept
``sg13g2_buf_8`` on ``clk`` and ``hclk``, so a model written from it would
count the driver into every arc. The script now loads the slow corner alone
and drops the driving cell on the clock ports only. The data inputs keep
``sg13g2_buf_4``, which is part of the budgets.

==================================  ==============================  ================================
SDC view                            release run 6                   rewritten
==================================  ==============================  ================================
corners in the session              slow, fast, typical             slow
driving cell on ``clk`` and         ``sg13g2_buf_8``                none
``hclk``
``clk`` reference register          ``lane_3.total_imag[20]``       ``lane_1.convert_imag[0]``
``hclk`` reference register         ``flag_sync.data_out[2]``       ``flag_sync.data_out[3]``
read-back of the ``func`` SDC       FAIL (driving cell on both)     PASS
==================================  ==============================  ================================

The new reference registers lie 0.2 ps (``clk``) and 5.6 ps (``hclk``) from
the mean clock arrival at the slow corner, 19.1 and 7.7 ps at the fast
corner and 12.7 and 1.4 ps at the typical corner.

Results
-------

::

   LEF READBACK PASS
   GDS READBACK PASS
   SDC READBACK PASS (func)
   SDC READBACK PASS (shift)
   SDC READBACK PASS (mbist)
   LIBERTY READBACK FAIL (slow: 18 of 20 beyond 50 ps, first: hsel setup slack +119.0 ps)
   LIBERTY READBACK FAIL (fast: 17 of 20 beyond 50 ps, first: hrdata[0] early arrival +60.9 ps)
   LIBERTY READBACK FAIL (typ: 18 of 20 beyond 50 ps, first: hsel setup slack +74.4 ps)
   VIEWS READBACK FAIL (liberty slow, liberty fast, liberty typ)

The abstract is 3,597.60 x 1,799.28 um with 1,161 south pins on Metal2 in
the combiner's order and 113 west pins on Metal3. Its single obstruction
rectangle on each of Metal1 to Metal5 and TopMetal1 reaches (3,592.465,
1,788.57) um, and no Metal1 to Metal5 shape of the GDS lies outside it. The
GDS has one top cell, the die as its box, no TopMetal2 and eight instances
of each SRAM. Each SDC has no unmatched name, no driving cell on a clock
port and no unconstrained endpoint on the netlist with the slow SPEF.

The models at the slow corner, against the netlist, the slow SPEF and the
``func`` SDC in a session of their own (block), and alone with the slow
cells (model)::

   interface     port           check          clock  block ns  model ns   diff ps
   register bus  hsel           setup slack    hclk      7.825     7.944     119.0  MISS
   register bus  hsel           hold slack     hclk      0.777     0.822      44.3  ok
   register bus  hrdata[0]      late arrival   hclk      1.331     1.360      28.6  ok
   register bus  hrdata[0]      early arrival  hclk      1.190     1.335     144.6  MISS
   sample port   smp_data[0]    setup slack    clk       1.702     2.012     309.6  MISS
   sample port   smp_data[0]    hold slack     clk       1.196     1.390     194.6  MISS
   sample port   smp_ready      late arrival   clk       5.504     5.329    -175.2  MISS
   sample port   smp_ready      early arrival  clk       4.864     5.194     330.0  MISS
   stream port   sens_tdata[0]  setup slack    clk       1.169     1.414     244.6  MISS
   stream port   sens_tdata[0]  hold slack     clk       1.030     1.229     198.9  MISS
   stream port   sens_tready    late arrival   clk       7.203     6.872    -331.6  MISS
   stream port   sens_tready    early arrival  clk       6.437     6.788     351.0  MISS
   weight port   wgt_ready      setup slack    clk      -0.074     0.285     359.6  MISS
   weight port   wgt_ready      hold slack     clk       0.417     0.565     148.7  MISS
   weight port   wgt_data[0]    late arrival   clk       4.536     4.411    -124.9  MISS
   weight port   wgt_data[0]    early arrival  clk       4.091     4.387     295.8  MISS
   test port     scan_in[0]     setup slack    clk       3.661     3.909     248.4  MISS
   test port     scan_in[0]     hold slack     clk       0.649     0.841     192.0  MISS
   test port     scan_out[0]    late arrival   clk       5.873     5.680    -192.7  MISS
   test port     scan_out[0]    early arrival  clk       5.151     5.496     345.0  MISS

The fast and typical tables are in ``build/views/readback.txt``. Their worst
optimism is 144 and 223 ps of setup slack, 105 and 138 ps of hold slack,
154 and 217 ps of late arrival and 163 and 230 ps of early arrival.

Cause
-----

We took the differences apart at the slow corner by hand, with the same two
scripts on copies of the ``func`` SDC view, first without its
``set_driving_cell`` lines and then without those and its
``set_timing_derate`` lines (difference model minus block, ps):

==================  ==============  ==============  ===================
path                SDC as handed   without         without drivers
                    off             drivers         and derates
==================  ==============  ==============  ===================
hsel setup          119.0           103.5           0.0
hsel hold           44.3            57.9            0.0
smp_data setup      309.6           240.9           0.0
smp_data hold       194.6           240.9           0.0
wgt_ready setup     359.6           267.4           0.0
wgt_ready hold      148.7           214.2           0.0
hrdata late         28.6            28.6            92.0
hrdata early        144.6           144.6           81.9
smp_ready late      -175.2          -175.2          86.9
smp_ready early     330.0           330.0           74.0
sens_tready late    -331.6          -331.6          11.4
sens_tready early   351.0           351.0           12.2
==================  ==============  ==============  ===================

Without drivers and derates every input arc equals the block's timing to
0.1 ps, so the models hold the corner's nominal delays with an ideal edge
at each pin. Three things separate them from the block's own timing:

* ``write_timing_model`` leaves out ``set_timing_derate``. The slow model
  written with the derates set to 1.0 after the SDC has the same arcs and
  values as the one written with 0.95 and 1.05 (only the order of the
  ``hresetn`` arcs differs), although the same session reads the capture
  clock of ``smp_data[0]`` at 3.563 ns derated and 3.751 ns without. The
  missing 5% of about 4 ns of clock latency is most of each difference.
* The setup and hold arcs are single values, taken with an ideal edge. With
  ``sg13g2_buf_4`` on port nets of up to 139 fF (``wgt_ready``) the cells
  behind the pin are slower in the block, which costs up to 92 ps of setup
  slack here.
* Each output has one clock-to-output table, used for the early arrival as
  well. At nominal delays its value at 20 fF is also 11 to 92 ps above the
  block's. Part of that is the model's output pin capacitance, which the
  timer adds to the load (5.3 fF on ``wgt_data[0]``). The rest was not
  traced.

The tolerance stays at the specification's hold uncertainty of 50 ps, and
the miss stands in ``signoff/pending``. The integration notes give the
margins that the chip level needs until the models carry the variation.

Timing-annotated simulation
---------------------------

OpenSTA wrote an SDF file of the hand-off netlist for each corner in a
session of its own (netlist, corner SPEF, ``func`` SDC, ``write_sdf
-divider .``): 240,724 cells and 2,245,345 lines, 88.9 MB at the slow
corner. Neither simulator can run the BIST run of the testbench with it:

* Verilator 5.046 on a bench with ``$sdf_annotate`` and the kit's cell
  models: ``%Warning-SPECIFYIGN: tb.v:6:11: Ignoring unsupported:
  $sdf_annotate`` and ``%Warning-SPECIFYIGN: .../sg13g2_stdcell.v:95:15:
  Ignoring unsupported: specify block construct``.
* Icarus Verilog 13.0 on the testbench: ``tb/cwe_tb_bus.svh:13: Sorry: Queue
  of type `11netstruct_t` is not yet supported.`` (also in
  ``cwe_tb_checks.svh`` and ``cwe_tb_cases.svh``) and
  ``tb/zeballos_cwe_tb.sv:279: sorry: "inside" expressions not supported
  yet.``
* Icarus on the netlist with a stimulus of clocks and resets only: after 30
  minutes the annotation had reached line 132,439 of the SDF with 44,846
  errors, 29,508 of them ``Submodule lane_0 in port path not found!`` and
  the like, since it splits the escaped names of the flat netlist
  (``lane_0\.cov_bank\.memory``) at their dots, and 14,304 ``Could not find
  handles for both ports!``. It was stopped after 86 minutes at line
  200,919 of 2,245,345.
* Icarus on five kit cells (two buffers, a scan flop, a clock gate and a flop)
  annotates path and interconnect delays (clock to Q of the scan flop 0.28
  ns, from the conditional paths) only with ``-gspecify -ginterconnect
  -Tmax``. With the default typical values it reports ``Chosen value not
  defined`` and annotates nothing, because OpenSTA leaves that field empty.
  It drops eight ``ifnone`` edge paths of the scan flops (``sorry: ifnone
  with an edge-sensitive path is not supported.``) and every timing check
  (``Timing checks are not supported. Delayed reference and data signals
  become copies of the original reference and data signals.``, ``SDF
  WARNING: ... TIMINGCHECK not supported.``).

No make target was added. The benches and stimuli of these trials are not
in the repository.

Not checked
-----------

* The order of the west pins, which the specification does not give, and
  the order of bits inside a coil and of the six handshakes, which the
  checks take from the pin plan.
* The models on ports other than the ten compared, and the ``shift`` and
  ``mbist`` timing, for which there are no models.
* The SDC views at the fast and typical corners, and the netlist view
  against the layout (LVS is the sign-off command's).
* The power netlist view, and the antenna data of the abstract, which has
  none.
* Any view of a later commit, since none has a routed database.
