Port-register clock skew after the tree
=======================================

The port budgets count from the mean clock arrival at the port registers,
and sign-off holds every register on a port path within 0.5 ns of that mean
at every corner. Release run 6 missed it at all three corners (1.03 ns at
the slow corner, the stream port's beat counter at 5.15 ns against a mean
of 4.12 ns). We measured the current tree, found where the late and early
port registers hang, and added a step after the tree that moves them.

Measurement
-----------

We read the tree database of the current flow (``4_cts.odb`` of 41d967f,
built with eight threads) in one OpenSTA session for each corner, with the
functional constraints, propagated clocks and first placement parasitics,
then global-route parasitics. For the second we ran a global route of the
same database without any repair (the flow's layer adjustments, 50
congestion rounds, 1,441 overflows left, 42 minutes on four threads). A
port register is a register that a data, reset or scan input reaches
through logic, or that reaches an output, with ``test_mode`` and
``scan_en`` at 0. That gives 1,716 registers on ``clk`` (512 of the sample
port, 1,032 of the weight port, 144 of the stream port and 28 others) and
86 on ``hclk``. The script is a scratch script and is not committed.

With placement parasitics no port register of ``clk`` is more than 0.36 ns
from the mean at any corner. After the global route the spread is what
release run 6 saw:

=========  ==================  ==================  ============
corner     placement (ns)      global route (ns)   over 0.5 ns
=========  ==================  ==================  ============
slow       -0.342 to +0.286    -0.476 to +0.734    67
typical    -0.360 to +0.202    -0.322 to +0.614    35
fast       -0.335 to +0.157    -0.230 to +0.572    3
=========  ==================  ==================  ============

The figures are for flip-flops. The 18 clock gates on ``clk`` port paths
(the sample port's capture gate and its 15 copies among them) are not
registers to OpenSTA (``all_registers`` lists none of them), and with
placement parasitics they are 0.49 to 0.75 ns early at the slow corner,
since a gate sits above its own subtree. The beat counter of release run 6
is 0.17 ns late on this tree.

Cause
-----

Macros block Metal1 to Metal4 and Metal5 runs east-west, so a clock net
whose driver and sinks lie on the two sides of a macro column goes round
the end of the column. The placement estimate draws it straight across,
and the tree builder balances on that estimate. Two groups are late for
this reason (arrival at each cell's input at the slow corner, placement
against global route, with the step into it):

The reset synchroniser and ``host_reset_flag`` hang on register-tree
leaves below lane 0's inverse bank, which are fed from above it::

    clkbuf_3_0_0_clk_regs    (555, 438)  place 3.800 (+0.192)  grt 3.819 (+0.180)
    clkbuf_leaf_50_clk_regs  (29, 170)   place 4.207 (+0.407)  grt 4.596 (+0.777)
    reset_sync.stage_meta    (11, 170)   place 4.448 (+0.241)  grt 4.984 (+0.388)

The stream port's write data (gates ``_148684_`` and its copy, 64
registers in the channel of T2/T6) is fed from the channel of T3/T7 below::

    delaybuf_43_clk          (3060, 1293)  place 3.098 (+0.130)  grt 2.849 (+0.138)
    clkbuf_leaf_30_clk       (2947, 1610)  place 3.304 (+0.206)  grt 3.326 (+0.477)
    delaybuf_27_clk          (2933, 1595)  place 3.500 (+0.196)  grt 3.660 (+0.334)

Below that leaf there are still six delay buffers ahead of the gate, which
the builder added to balance it on the straight-wire estimate.

The early side has a different cause. The root net of the gates' tree runs
1.4 mm from the buffer at the clock pin (752, 491) to ``clkbuf_0_clk`` at
(1780, 888), and it takes 0.59 ns with placement parasitics but 0.38 ns on
its global route, which puts it on the upper layers. The register tree
(``clk_regs``) hangs from the delay chain next to that first buffer, so it
does not gain. Every register behind a gate then moves about 0.2 to 0.3 ns
earlier against the free-running ones, and the sample port, whose gates
have the shortest subtrees, ends 0.476 ns early. With placement parasitics
the earliest register is ``sequencer.walk_cycle[1]`` (-0.342 ns), which the
builder hung straight on the branch buffer ``clkbuf_3_1_0_clk_regs`` 310 um
away instead of on a leaf.

Fix
---

``flow/port_clock.tcl`` runs in ``flow/cts_repair.tcl`` after the SRAM
clock step and ahead of the electrical and timing repair. It collects the
port registers of ``clk`` as above and charges each hop of a register's
clock path 1.0 ps at the slow corner for every micron of detour that a
vertical run round the macros would need (``CWE_CTS_DETOUR_DELAY``). That
figure comes from the two late groups above, where it gives the extra
delay at global route within about 25%. Registers more than 0.25 ns from
the mean (``CWE_CTS_PORT_BAND``) are then treated in three ways:

* A late register below a delay-buffer chain names the lowest cell that a
  delay buffer drives. That cell moves up its chain, as the SRAM clock pins
  do, as long as no port register below it ends more than 0.25 ns early,
  and delay buffers left without a load are removed.
* A register still out of the band moves to a buffered clock net of its own
  gate within 250 um (``CWE_CTS_PORT_REACH``) that has room under the
  fanout limit and no detour. If none serves and the register hangs below
  a detour, the cell below the detour is moved the same way.
* An early register that no net serves gets up to three ``sg13g2_buf_2``
  of its own (``insert_buffer -load_pins``).

``hclk`` is left out (``CWE_CTS_PORT_CLOCKS``). Its port registers are
within 0.07 ns of their mean with placement parasitics and within 0.40 ns
after the global route, while the detour charge puts them 0.8 ns apart,
so for that tree the charge is about three times too high and the step
would move registers that need no move.

Trial
-----

The tree stage ran on the copied ``3_place.odb`` of 41d967f with four
threads::

    make --no-print-directory -C /opt/orfs/flow DESIGN_CONFIG=/work/h_skew/flow/config.mk \
        CWE_KIT_DIR=/work/h_skew/build/flow/kit FLOW_VARIANT=base WORK_HOME=/work/h_skew/build/flow \
        NUM_CORES=4 DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" do-cts

It logged::

    port clocks: 4 subtrees moved up, 6 delay buffers removed, 6 registers moved to another leaf, 2 buffers added

and wrote ``port_clock.txt`` among the stage's reports::

    clk: 1716 port registers, mean 4.564 ns, -0.492 to +0.535 ns before
      clkbuf_leaf_64_clk moved up by 0.368 ns (96 port registers below, +0.402 to +0.413 ns)
      clkbuf_leaf_54_clk moved up by 0.484 ns (224 port registers below, +0.418 to +0.456 ns)
      _148684_ moved up by 0.424 ns (32 port registers below, +0.430 to +0.446 ns)
      _148684__split_1 moved up by 0.534 ns (32 port registers below, +0.530 to +0.535 ns)
      host_reset_flag.stage_meta$_DFF_P_ +0.476 ns, no leaf of its gate in reach
      reset_sync.stage_meta$_DFF_PN0_ +0.481 ns, no leaf of its gate in reach
      stream_port.sens_tready$_DFF_PN0_ +0.294 ns moved to delaynet_184_clk (+0.021 ns)
    clk: mean 4.455 ns, -0.224 to +0.482 ns after

These are the step's own estimates.

The port registers of ``clk`` (flip-flops), measured as above on the base
tree and on the trial tree, each after its own global route without repair
(the trial's took 51 minutes and left 1,436 overflows), and the tree
stage's repair from ``4_1_cts.log``:

==============================  ==================  ==================
figure                          base tree           trial
==============================  ==================  ==================
slow, placement (ns)            -0.342 to +0.286    -0.404 to +0.340
typical, placement (ns)         -0.360 to +0.202    -0.243 to +0.202
fast, placement (ns)            -0.335 to +0.157    -0.220 to +0.127
slow, global route (ns)         -0.476 to +0.734    -0.372 to +0.612
typical, global route (ns)      -0.322 to +0.614    -0.234 to +0.460
fast, global route (ns)         -0.230 to +0.572    -0.165 to +0.404
over 0.5 ns at global route     67, 35, 3           3, 0, 0
worst late, global route        host_reset_flag     host_reset_flag
setup after repair (ns)         -0.56, TNS -14.07   -0.50, TNS -11.84
hold after repair (ns)          +0.02               +0.02
hold cells                      1,645               1,634
delay buffers from the tree     806 (788 left)      806 (782 left)
==============================  ==================  ==================

The three registers over 0.5 ns at the slow corner after the trial are the
reset synchroniser's two stages and ``host_reset_flag.stage_meta``, which
the step reports with no net of their tree in reach. Next come
``tile_store.channel[1].data[63]`` at +0.420 ns and the stream port's
write data at +0.258 ns (typical). The earliest register is
``weight_port.entry_data[826]``. The base tree was built with eight
threads and the trial with four.

What was not checked
--------------------

* Sign-off was not run. The figures are from our own OpenSTA script on
  placement and global-route parasitics, not from extracted wires, and the
  global routes had no repair and kept over 1,400 overflows.
* The clock-pin slew was read at the typical corner with placement
  parasitics only (our own script, every sink pin of a clock net). Both
  trees have 33 pins over 150 ps with the same worst pin
  (``operands.select_load[3]``, 756 ps), and no clock net over a fanout of
  8. The new buffer ahead of ``sequencer.walk_cycle[1]`` reads 125.5 ps at
  its input, and the register's clock pin fell from 128.6 to 22.4 ps.
  Slew on the routed trial was not read.
* The reset synchroniser and ``host_reset_flag`` are still 0.61 ns late at
  the slow corner after global route. Their leaves below lane 0's inverse
  bank are fed across it, and no net of the register tree lies within
  250 um on their side. This needs a change in the tree itself (a leaf fed
  from below the bank), which was not tried.
* The detour charge is calibrated on two groups of one tree, and it reads
  about three times too high on ``hclk``, which the step therefore leaves
  alone. Its port registers were 0.39 ns early at worst after the base
  tree's global route.
* Clock gates on port paths were not counted, and with placement
  parasitics they are up to 0.75 ns early at the slow corner.
* The step stops when a clock in ``CWE_CTS_PORT_CLOCKS`` has no port
  registers. With ``nosuch`` in place of ``clk`` it stopped with
  ``port_clock.tcl: clock nosuch has no port registers`` on the base tree.
* No global route with repair, detailed route or release run was made with
  the step.
