Clock tree latency, delay buffers and tree power
================================================

The ``clk`` tree reached the registers about 4.2 ns after the clock port at
the slow corner, and on release run 5's final netlist the tree above the
unit clock gates took a fifth of full-load cell power in every window
(``power/breakdown_release5.rst``). We traced where the builder puts
its levels and its delay buffers, and changed the tree settings, the gate
split and the SRAM clock pins. On release run 8's placement the register
latency falls from 4.25 to 3.26 ns at the slow corner, the delay buffers
from 489 to 194, the tree power above the gates from 33.7 to 18.9 mW and
the hold cells after the tree's repair from 3,025 to 2,034.

Cause
-----

The builder (``clock_tree_synthesis``) builds two trees for ``clk``, each
over the whole die from its centre. One takes the free-running registers
(``clk_regs``), the other every clock gate and the 32 SRAM clock pins
(``clk``, "macros"). Each gate's registers then get a subtree of their own
below the gate, and a balancing step pads every branch with
``delaybuf_*`` cells up to the latest one. On release run 8's placement
with the settings of 7cdfc63::

    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
    [INFO CTS-0021]  Distance between buffers: 2 units (100 um).
    [INFO CTS-0098] Clock net "clk"
    [INFO CTS-0102]  Path depth 17 - 18
    [INFO CTS-0098] Clock net "clk_regs"
    [INFO CTS-0102]  Path depth 17 - 18
    [INFO CTS-0036]  inserted 488 delay buffers

Three things made the tree deep.

* The two die-wide trees repeat the clock every 190 um or so, which gives
  18 and 19 ``sg13g2_buf_16`` in a row at about 0.13 ns each. A buffer of
  that size drives 300 um of wire with little more delay than 100 um. On
  release run 6's placement a repeater every 190 um cost about 0.7 ns per
  mm at the slow corner, and one every 415 um about 0.45 ns per mm.
* The subtrees under the gates were 2 to 6 buffers deep. Of the 424 gated
  subtrees, 260 were 2 deep, 82 were 4 or 5 deep and 2 were 6 deep
  (``CTS-0102``), because the builder branches in two at each level. A
  gate with 64 to 130 registers spread over a lane made 4 or 5 levels, and
  one with 592 registers made 6. The deepest set the latency of the whole
  tree. A gate over a 2-deep subtree got 3 to 7 delay buffers above it,
  and the register tree got 9 at its root.
* The gates' tree clustered up to four gates within 1.6 mm on one leaf
  (``CTS-0029`` above), which put gates up to 600 um from their leaf
  buffer, and the balance padded the rest of the tree to the latest of
  them.

All of these were ``sg13g2_buf_16``, the only buffer that the builder picks
on its own (``CTS-0050``, ``CTS-0051``). The delay buffers carry the clock
no distance, and on the tree of 7cdfc63 the 489 of them take 12.6 mW at
the typical corner with clock activity alone (9.6 mW of it internal).

The clock gates also got their clock early. A gate sits at the top of its
subtree, so it was clocked two to six buffers before its registers, and
each gate enable launched by a register lost that time.

Changes
-------

* ``flow/config.mk`` gives the tree command all its options in
  ``CTS_ARGS``: repeaters 300 um apart, gates and SRAM pins clustered up to
  eight within 200 um (``-macro_clustering_size``,
  ``-macro_clustering_max_diameter``), and ``sg13g2_buf_8`` as the only
  tree buffer.
* ``flow/clock_gate_split.tcl`` halves each group of a gate's registers at
  its median along its longer side until no part has more than
  ``CWE_CTS_GATE_SINKS`` (32) registers, and each part gets its own copy of
  the gate. The builder clusters about four registers to a leaf within
  60 um, so 32 registers make about eight leaves, which the subtree's root
  drives directly at a repeater distance of 300 um. Every gated subtree
  is now two buffers deep.
* ``flow/sram_clock.tcl``, sourced from ``flow/cts_repair.tcl`` after the
  SDC is read again, moves each SRAM's clock pins up its own chain of
  delay buffers until they lead by at most ``CWE_CTS_SRAM_EARLY``
  (0.25 ns) at the slow corner, and removes the delay buffers left
  without a load.

The repeater distance alone does not work. At 300 um the builder leaves
out the buffers of branches shorter than that distance, so the root of a
gated subtree of 64 registers drove 16 leaves. ``flow/clock_fanout.tcl``
then shared 78 nets over 114 copies of their root buffer, each fed from
the gate's output, and 382 tree pins read over 150 ps at the slow corner
(worst 944 ps at a copy's input). With the gate groups at 32 registers one
net was over the limit.

With the new settings::

    clock gates: 185 of 327 split, 525 copies added
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 8 and with maximum cluster diameter of 200.0 um.
    [INFO CTS-0021]  Distance between buffers: 7 units (300 um).
    [INFO CTS-0102]  Path depth 8 - 9
    [INFO CTS-0036]  inserted 218 delay buffers
    clock fanout: 1 nets over 8 loads shared out over 3 buffer copies
    SRAM clocks: 14 moved ahead by 0.205 ns on average, 24 delay buffers removed

Runs
----

Every variant ran the flow's tree stage, with its repair
(``flow/cts_repair.tcl``), on a copy of release run 8's ``3_place.odb``
and ``3_place.sdc`` (7cdfc63), from a copy of the checkout, at four
threads, one at a time, while release run 8 went on with eight threads
until it was stopped in its global route::

    make -C $FLOW_HOME DESIGN_CONFIG=<checkout>/flow/config.mk CWE_KIT_DIR=build/flow/kit \
        FLOW_VARIANT=<variant> WORK_HOME=build/flow NUM_CORES=4 \
        DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" <settings> do-4_1_cts

``base`` had the settings of 7cdfc63. ``short`` had ``CTS_ARGS`` without
``-buf_list`` and ``CWE_CTS_GATE_SINKS=32``. ``short8`` added
``-buf_list sg13g2_buf_8``, and ``short8_sram`` added
``CWE_CTS_SRAM_EARLY=0.25``. A fifth run from the committed checkout,
with no settings on the command line, gave the figures of ``short8_sram``
to the last digit in 500 s.

The figures come from ``scripts/clock_tree_figures.tcl`` on each
``4_1_cts.odb`` with its ``4_cts.sdc`` and placement parasitics, one
session for each corner with one thread::

    TREE_ODB=... TREE_SDC=... TREE_CORNER=slow|typ|fast [TREE_POWER_REPORT=<file>] \
        openroad -no_init -exit -threads 1 scripts/clock_tree_figures.tcl

Latency is the mean of the early and late arrival at each clock pin, with
the SDC's 5% derates. Port-register skew is, for each interface, the
largest distance of a port register's latency from the mean latency of all
registers of its clock, where the port budgets count from. The tree power
is the sum of ``report_power -instances`` over every cell of the clock
network (buffers, delay buffers and gates, traced from the clock ports)
at the typical corner, with the activity of every data net set to zero,
so that only the clocks toggle and every gate counts as open. It is each
cell's internal power and the switching power of the net it drives,
without leakage and without the registers' own clock pins. The hold cells
are the ``hold*`` cells in the database after the repair, and setup is
read at the slow corner after it.

=============================================  ==============  ==============  ==============  ==============
release run 8's placement, tree stage          base            short           short8          short8_sram
=============================================  ==============  ==============  ==============  ==============
register latency, slow: mean, spread           4.247, 0.677    3.199, 0.634    3.255, 0.700    3.255, 0.700 ns
register latency, typical: mean, spread        3.016, 0.524    2.358, 0.502    2.335, 0.533    2.335, 0.533 ns
SRAM clock latency, slow: mean, spread         4.330, 0.203    3.217, 0.191    3.267, 0.197    3.101, 0.277 ns
SRAM clock latency, typical: mean              3.067           2.380           2.353           2.249 ns
clock gates                                    427             852             852             852
tree buffers above / below the gates           612 / 5,198     488 / 4,627     488 / 4,627     488 / 4,627
delay buffers                                  489             215             218             194
tree power above the gates, typical            33.68 mW        28.43 mW        19.17 mW        18.89 mW
- internal, switching                          22.99, 10.69    16.91, 11.52    10.27, 8.90     10.03, 8.85
tree power below the gates, typical            146.13 mW       128.31 mW       76.97 mW        76.97 mW
register clock pins over 150 ps, typical       0 (93 ps)       0 (120 ps)      0 (130 ps)      0 (130 ps)
register clock pins over 150 ps, slow          0 (120 ps)      0 (143 ps)      7 (176 ps)      7 (176 ps)
tree pins over 150 ps, typical                 24              39              34              34
port-register skew, worst interface, slow      0.234 ns        0.267 ns        0.236 ns        0.236 ns
- typical, fast                                0.226, 0.202    0.260, 0.237    0.233, 0.219    0.233, 0.219 ns
hold cells after the repair                    3,025           2,174           2,200           2,034
setup after the repair, slow: WNS, TNS         -0.746, -22.66  -0.778, -16.25  -0.721, -16.54  -0.721, -16.53 ns
- failing endpoints                            102             83              82              82
hold after the repair, fast                    +0.050 ns       +0.049 ns       +0.048 ns       +0.045 ns
tree stage, wall time at four threads          424 s           438 s           406 s           459 s
=============================================  ==============  ==============  ==============  ==============

The worst clock-pin slew is in parentheses. "Tree buffers" counts the
``clkbuf_*`` cells with the fanout copies and the one wire buffer of the
builder's own repair. The worst tree pin is the input of the root of the
gates' tree in every variant (559 ps in ``base``, 511 ps in
``short8_sram``, typical), on the 1.3 mm wire from the builder's wire
buffer at about (852, 548) to the centre.

Port-register skew for each interface, ``base`` against ``short8_sram``,
in ns at the slow, typical and fast corners:

==========================  ====  ===================  ===================
interface                   regs  base                 short8_sram
==========================  ====  ===================  ===================
samples (``smp_*``)         522   0.234, 0.226, 0.202  0.200, 0.209, 0.202
weights (``wgt_*``)         1032  0.226, 0.219, 0.195  0.199, 0.209, 0.203
stream (``sens_*``)         144   0.218, 0.210, 0.187  0.236, 0.233, 0.219
register bus (``hclk``)     57    0.073, 0.050, 0.031  0.165, 0.105, 0.071
==========================  ====  ===================  ===================

The register bus is worse because the ``hclk`` tree of 128 registers is
smaller than the repeater distance: its root drove 32 leaves, which
``flow/clock_fanout.tcl`` shared over copies of the root buffer, and its
registers now spread over 0.22 ns at the slow corner against 0.11 ns.

The latency fell by 1.0 ns at the slow corner and 0.7 ns at the typical
corner. The register spread stayed within 0.03 ns of ``base``, and so did
the setup WNS, while the setup total fell from -22.7 to -16.5 ns. The
worst endpoint of ``base`` was a gate enable (``_141283_/GATE``, -0.75 ns),
which reads -0.58 ns in ``short8_sram``. Its worst is now
``pixel_norm.sum_imag[35]`` from ``lane_0.result_data[37]`` (-0.72 ns,
-0.60 ns in ``base``), where the capture register's gate copy is clocked
0.55 ns before the launch register's.

With ``sg13g2_buf_8`` the tree power above the gates fell by a third
against ``short``, and below the gates by 40%, for 0.06 ns more latency at
the slow corner, and seven register clock pins read over 150 ps at the
slow corner (none at the typical corner, where the limit applies). Moving
the SRAM clocks took 166 more hold cells out, since their address and data
registers now launch after the SRAM's own clock. It costs the SRAM inputs
the same time: at the slow corner after the repair the worst of them
(``tile_bank_2`` ``A_WEN``) goes from +0.80 to +0.64 ns. The worst read
path (``tile_bank_3`` to ``tile_store.read_data[244]``, +0.87 ns) did not
gain, because tile banks 1 and 3 hang on a leaf buffer of the gates' tree
with their delay buffers above it, which ``flow/sram_clock.tcl`` does not
pass, so 14 of the 16 SRAMs moved.

Tried and not taken
-------------------

These ran the tree command alone at the slow corner (no repair) on the same
placement, in a scratch session that is not committed, with the figures
above. Its ``base`` gave the same tree figures as the flow's tree stage.

=================================================  ==========  ==========  ===================================================
setting                                            latency     delay       result
                                                   slow        buffers
=================================================  ==========  ==========  ===================================================
repeaters 300 um apart, nothing else               3.390 ns    385         78 nets over fanout 8, 382 tree pins over 150 ps
the same, branch buffers down to 50 um             4.518 ns    650         every short branch buffered, deeper than ``base``
the same, register clusters 100 um wide            3.385 ns    386         leaves under the gates 5,198 to 4,373, 380 tree
                                                                           pins still over 150 ps
300 um, gates at 32, default gate clusters         3.333 ns    266         gates' leaf buffers up to 466 um from their gates
``-buf_list`` of ``buf_4 buf_8 buf_16`` on base    4.247 ns    489         the builder still picked ``buf_16`` for every cell
``sg13g2_buf_8`` alone on ``base``                 4.325 ns    483         tree power above the gates 33.7 to 20.5 mW
``short`` with ``buf_8`` leaves only               3.181 ns    221         ``buf_8`` only at 308 register leaves, 25.0 mW
``short`` with repeaters on the port wire          3.313 ns    215         0.11 ns later than ``short``
=================================================  ==========  ==========  ===================================================

Repeaters on the 852 um wire from the port to the builder's wire buffer
were slower than the port's own driver on it, and the wire from that
buffer to the root of the gates' tree (1.3 mm) is balanced by the builder
against a chain of delay buffers on the register tree's side, so it was
left as it is. A chain placed from the port to the centre before the tree
made the builder lose the clock's two trees altogether (no ``clk`` or
``clk_regs`` net in ``CTS-0011``), and was dropped.

Global route
------------

``short8_sram`` then ran the flow's global route stage from its tree
(``do-4_cts do-5_1_grt``, four threads, the same settings). Release run 8
had run the same stage from its own ``base`` tree on the same placement at
eight threads, and it was stopped during its hold repair, so its figures
below end there. Setup and hold are the repair's own lines with
global-route parasitics, both corners loaded. The first route of each, and
the last lines of the setup and hold repair of ``short8_sram``::

    base         Total          4281675       1498103           34.99%             3 /  2 / 28
    short8_sram  Total          4285503       1479038           34.51%             3 /  1 / 37

    [INFO RSZ-0094] Found 714 endpoints with setup violations.
    final |       1 |     481 |        0 |      0 |   297 |    +0.1% |   -1.685 |     -619.5 |     -172.4 |    474 | pixel_norm.sum_imag\[35\]$_DFFE_PN0P_/D
    [INFO RSZ-0046] Found 869 endpoints with hold violations.
    final |       0 |       2 |            0 |    +0.5% |  -0.209 |  -0.279 | lane_1.reserved[0]$_DFF_PN0_/SCD
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==============================================  ========================  ========================
global route stage, release run 8's placement   ``base``                  ``short8_sram``
==============================================  ========================  ========================
first route: overflow, wire length              28, 13.58 m               37, 13.39 m
setup before repair: WNS, TNS, endpoints        -2.236, -538.2, 942       -1.914, -373.5, 714
setup after repair                              -1.903, -236.8, 616       -1.685, -172.4, 474
hold before repair: WNS, TNS, endpoints         -1.209, -214.1, 2,145     -0.605, -83.5, 869
hold after repair: WNS, TNS                     not reached               -0.209, -0.279
worst hold endpoint before repair               ``lane_0.inv_bank``       ``sample_port``
                                                ``A_BIST_ADDR[2]``        ``vector[280]/D``
==============================================  ========================  ========================

Times are in ns. The worst setup endpoint at global route is
``pixel_norm.sum_imag[35]``, as after the tree, and the worst of ``base``
before its repair was a gate enable (``_141236_/GATE``). With the SRAM
clocks early, the worst hold endpoint before the repair is no longer an
SRAM input. The hold left after the repair is at scan inputs (``SCD``),
which the repair could not fix within its margin.

The stage did not end. After the timing repair (2,860 s) the antenna
repair inserted 539 diodes, and its reroute of the nets around them ran
on one thread for about 90 minutes in the maze router
(``GlobalRouter::repairAntennas``, ``FastRouteCore::mazeRouteMSMD``) on a
route that had ended with overflow. It was stopped after 3 h 1 min, so no
``5_1_grt.odb`` was written, and the tree was not read with global-route
parasitics (slew, latency and skew at global route are not known). Release
run 8's own stage did not reach that step, so whether ``base`` would stall
there too is not known either.

Not checked
-----------

Placement parasitics miss much of the routed slew (``clock_tree_macros.rst``),
and no variant was routed in detail, extracted or signed off, so the
clock-pin slew, the port-register skew and the tree power on a routed
database are not known. The tree power is the clock-activity figure above,
not a power window of the workload. The 525 gate copies pass the same
enable and test enable to their registers, as before, but sign-off's
equivalence and the scan shift simulation were not run on a netlist with
them. The ``hclk`` tree, the long wire into the root of the gates' tree and
the two SRAMs behind a leaf buffer were not improved, and the 34 tree pins over 150 ps at the typical corner
are all inside the tree (none is a register clock pin). Only one
placement was used, so how much of the difference between ``short`` and
``short8`` in setup and hold is the buffer and how much is chance in the
repair was not separated.
