Hand-off views of release run 6 read back
=========================================

The hand-off views of release run 6 (e21029d after its ECO, ``variant
eco``) were copied into a build folder with their final database and read
back with ``make FLOW_VARIANT=eco views-readback``, two threads at a time.
This was done twice.

The first time, the SDC views were written again with the changed
``scripts/views/constraints.tcl``, and the timing models with the unchanged
``scripts/views/timing_model.tcl`` (``make FLOW_VARIANT=eco views``, 3 min
43 s). The three models came out byte for byte as release run 6 wrote them.
The read-back took about 3 min 10 s and its six cases (``make
FLOW_VARIANT=eco views-readback-cases``) about 2 min 20 s. Each case failed
on its own miss, and the timing models failed (sections Results and Cause).

The second time, the models were written by the new ``timing_model.tcl``,
which measures every arc on the block with its derates (section Timing
models with the block's variation). ``make FLOW_VARIANT=eco views-readback``
rewrote the three pairs of models (99 to 103 s a corner) and read every view
back in 9 min 45 s in all, the SDC views having been written again from the
same scripts. Every view passed.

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

The first read-back::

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

The tolerance then stayed at the specification's hold uncertainty of
50 ps, and the miss stood in ``signoff/pending``.

Timing models with the block's variation
----------------------------------------

``write_timing_model`` has no option for derates or for early and late
arcs (``-scene``, ``-library_name`` and ``-cell_name`` only). Derated copies
of the cell libraries would not do either, because one cell is on the clock
path and on the data path at once, and sign-off derates the two in
opposite directions. A model made pessimistic by a fixed margin would have
needed 360 ps. So ``timing_model.tcl`` now keeps ``write_timing_model`` for
the pins, their capacitance and the list of arcs, and measures every arc on
the block again with the ``func`` SDC's derates and propagated clocks:

* Each input and output gets a delay of zero against the clock of its arcs,
  and an arc is read from the port's slack and the required time of its
  clock. ``rst_n``, whose worst path is its recovery bound, is read from its
  path ends. Without derates the measured setup and hold arcs equal
  ``write_timing_model``'s to 0.01 ps at every corner, which the script
  checks before it goes on.
* Clock-to-output is the port's late and early arrival with the load set at
  the port, at each load of the table. The load index is thus the load
  outside the block, and each output pin's capacitance is written as zero.
  ``write_timing_model``'s tables rise with the load as if the port wire
  were a lumped load without resistance, which is likely most of the 11 to
  92 ps left in the table above. That was not traced further. The arrival
  read from each output's slack equals its path end to 0.00 ps.
* The clock tree arcs are ``write_timing_model``'s latencies times 0.95 and
  1.05.

Four things came up on the way.

OpenSTA keeps only the first of two ``rising_edge`` arcs between the same
pins. A model with a late and then an early group read back the late
arrival as the early one (``smp_ready`` early arrival 497.9 ps late), and
with the groups swapped the early one as the late one (552.2 ps early). Each
corner therefore has a late model, ``zeballos_cwe_CORNER.lib``, and an early
one, ``zeballos_cwe_CORNER_early.lib``, which the read-back loads with
``read_liberty -max`` and ``-min``.

The input pin capacitance is the whole port wire, up to 566 fF on the
stream inputs, so a driver at the top sees a lumped load where the block
has a resistive wire. With setup and hold tables taken behind an ideal ramp
at the port, every port of the slow model was compared with the block
(below): behind ``sg13g2_buf_4`` setup was up to 154.3 ps pessimistic
(``sens_tdata[100]``) and hold up to 184 ps optimistic (``sens_tdata[109]``),
before any guard band. Shifting each table so that ``sg13g2_buf_4`` gave the
block's timing made the model exact behind that buffer, but behind
``sg13g2_buf_1`` it was still 68.6 ps optimistic on setup and 118.2 ps on
hold, and behind ``sg13g2_buf_16`` 84.4 ps on setup, again before any guard
band. The tables are now taken with each of
``sg13g2_buf_1``, ``_2``, ``_4``, ``_8`` and ``_16`` driving every input in
turn. Each buffer gives one point, at the slew that it makes into the lumped
pin capacitance, so each table has its own slew index.

The buffer's delay and slew into the pin are read from its Liberty tables.
With the full delay the first fit left setup 81 to 96 ps optimistic on
every input. OpenSTA counts only the part of a driving cell's delay above
its delay into no load, and with that the arcs equal the block's to the
rounding of the file.

Between the buffers the tables interpolate. A driver on none of their
points, ``sg13g2_buf_4`` behind a 0.5 ns ramp at its input on every data
input, was compared on every input at the slow corner (below): setup came
out up to 5.7 ps optimistic and hold at most 1.2 ps, before any guard band.
Every arc is therefore moved 10 ps towards pessimism. The read-back now
fails where a model is optimistic at all, or more than 25 ps pessimistic,
which is the guard band with the 8 ps of interpolation between the loads of
a clock-to-output table that the comparison of every port showed. Two
cases were added: the early clock-to-output of ``wgt_data[0]`` 0.3 ns late,
and the hold arc of ``smp_data[0]`` cut to 1.0 ns, each in the slow early
model. The eight cases took 4 min 52 s, and each failed on its own miss::

   tests/cases/views_liberty_clock_to_output.sed: fails as it must (register bus  hrdata[0]      late arrival   hclk      1.331     1.985     653.8  MISS)
   tests/cases/views_liberty_early_arrival.sed: fails as it must (weight port   wgt_data[0]    early arrival  clk       4.091     4.485    -393.4  MISS)
   tests/cases/views_liberty_hold_arc.sed: fails as it must (sample port   smp_data[0]    hold slack     clk       1.196     2.837   -1641.2  MISS)

The second read-back::

   LEF READBACK PASS
   GDS READBACK PASS
   SDC READBACK PASS (func)
   SDC READBACK PASS (shift)
   SDC READBACK PASS (mbist)
   LIBERTY READBACK PASS (slow, never optimistic, at most 25 ps pessimistic)
   LIBERTY READBACK PASS (fast, never optimistic, at most 25 ps pessimistic)
   LIBERTY READBACK PASS (typ, never optimistic, at most 25 ps pessimistic)
   VIEWS READBACK PASS (lef gds sdc liberty)

The slow table, with pessimism as the model's loss of slack or how much
later its late and earlier its early arrival are (ps)::

   interface     port           check          clock  block ns  model ns pessimism
   register bus  hsel           setup slack    hclk      7.825     7.815      10.0  ok
   register bus  hsel           hold slack     hclk      0.777     0.767      10.0  ok
   register bus  hrdata[0]      late arrival   hclk      1.331     1.348      17.2  ok
   register bus  hrdata[0]      early arrival  hclk      1.190     1.186       4.1  ok
   sample port   smp_data[0]    setup slack    clk       1.702     1.692      10.0  ok
   sample port   smp_data[0]    hold slack     clk       1.196     1.186      10.0  ok
   sample port   smp_ready      late arrival   clk       5.504     5.514      10.0  ok
   sample port   smp_ready      early arrival  clk       4.864     4.854      10.0  ok
   stream port   sens_tdata[0]  setup slack    clk       1.169     1.159      10.0  ok
   stream port   sens_tdata[0]  hold slack     clk       1.030     1.020      10.0  ok
   stream port   sens_tready    late arrival   clk       7.203     7.214      10.6  ok
   stream port   sens_tready    early arrival  clk       6.437     6.428       9.5  ok
   weight port   wgt_ready      setup slack    clk      -0.074    -0.084      10.0  ok
   weight port   wgt_ready      hold slack     clk       0.417     0.406      10.0  ok
   weight port   wgt_data[0]    late arrival   clk       4.536     4.546      10.0  ok
   weight port   wgt_data[0]    early arrival  clk       4.091     4.081      10.0  ok
   test port     scan_in[0]     setup slack    clk       3.661     3.651      10.0  ok
   test port     scan_in[0]     hold slack     clk       0.649     0.639      10.0  ok
   test port     scan_out[0]    late arrival   clk       5.873     5.883      10.0  ok
   test port     scan_out[0]    early arrival  clk       5.151     5.141      10.0  ok

Worst optimism and pessimism of the ten compared ports before and after,
in ps (optimism negative):

==========  ==========  ==========  ===========  ===========  ==========  ==========
corner      setup       hold        late         early        worst       worst
            before      before      before       before       after       after
                                                              optimism    pessimism
==========  ==========  ==========  ===========  ===========  ==========  ==========
slow        -360        -199        -332         -351         none        17.2
fast        -144        -105        -154         -163         none        12.8
typical     -223        -138        -217         -230         none        14.6
==========  ==========  ==========  ===========  ===========  ==========  ==========

Every port
~~~~~~~~~~

The read-back compares ten ports. To see the rest, copies of its two
sessions (not in the repository) compared every port at each corner with
the SDC's drivers and loads, 2,478 paths a corner. Left out were 24 inputs
of the register bus and five bits of ``hrdata``, which have no timed path
in the block and no arc in the models, and ``hresetn`` and ``rst_n``. With
the final models no path was optimistic at any corner:

==========  ============  ============  ============  ============
corner      setup         hold          late          early
            pessimism     pessimism     arrival       arrival
==========  ============  ============  ============  ============
slow        9.8 to 10.0   10.0 to 10.9  5.9 to 18.2   3.3 to 13.7
fast        9.9 to 10.0   10.0 to 10.3  4.7 to 13.3   7.3 to 14.9
typical     9.9 to 10.0   10.0 to 10.5  5.3 to 15.2   5.9 to 14.4
==========  ============  ============  ============  ============

At the slow corner the inputs were also compared with every data input
driven, in the SDC of both sessions, by ``sg13g2_buf_1``, by
``sg13g2_buf_16`` and by ``sg13g2_buf_4`` behind a 0.5 ns ramp at its input.
The first two are points of the tables, and setup and hold came out 10.0 ps
pessimistic on every input. The third lies between them: setup came out 4.3
to 11.9 ps pessimistic and hold 8.8 to 30.3 ps, which is over the read-back's
25 ps on two inputs (``smp_data[208]`` the worst). The read-back itself
uses the SDC's ``sg13g2_buf_4`` with an ideal edge.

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

On 17 outputs (``smp_ready``, ``scan_out[0]`` and 15 bits of ``wgt_data``
between 484 and 510) the block's own arrival is the same for every load
from 1 to 180 fF and then jumps. ``smp_ready`` is driven by
``sg13g2_buf_1`` through 164 fF of wire, and OpenSTA gives it 5.504 ns and a
1.166 ns slew at the port for each of those loads, and 5.777 ns at 250 fF.
The models copy this, so their tables are flat there too. Whether the
block's own delay calculation is right on these nets was not checked.

Not checked
-----------

* The order of the west pins, which the specification does not give, and
  the order of bits inside a coil and of the six handshakes, which the
  checks take from the pin plan.
* ``hresetn`` and ``rst_n`` against the block, and the ``shift`` and
  ``mbist`` timing, for which there are no models.
* Output loads other than the SDC's 20 fF, which fall between the tables'
  points like this one, and clock slews at the block's clock pins, which
  the models take as an ideal edge.
* The models in any timer but OpenSTA, in particular whether another
  reads the late and early pair as it does.
* The SDC views at the fast and typical corners, and the netlist view
  against the layout (LVS is the sign-off command's).
* The power netlist view, and the antenna data of the abstract, which has
  none.
* Any view of a later commit, since none has a routed database.
