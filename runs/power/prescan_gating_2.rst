Prescan gating after the Booth lane
===================================

The four RTL commits of this run are kept on branch ``prescan-gating`` and
are not on the main line. A clean-clone CI run with them (commit 70dbf27,
four flow threads) stopped in global placement with GPL-0307, a RePlAce
divergence, which the RTL before them had passed at four and at eight
threads. Their hashes below are those of the branch.

The lane's multipliers became radix-4 Booth products with 272 product
flip-flops a lane (`Booth multipliers in the lane <../lane_booth.rst>`_), and
the pixel norm, stream port, sequencer and rsqrt were restructured
(`Pixel norm, stream port, sequencer and rsqrt <../central_units.rst>`_).
Power had not been measured since. This run measures the RTL of commit
``11d0916``, finds where prescan power goes that PRESCAN does not need, and
cuts it in four commits. Every figure is an estimate on the synthesised
netlist: typical corner (1.2 V, 25 C), pin loads only with no wire estimate,
no clock tree, and SRAM power left out of the ratios.

What was run
------------

Each netlist comes from the flow's own synthesis of a copy of the RTL, and
each power run is the project's window script on that netlist::

   make synth FLOW_WORK_HOME=$PWD/build/power/flow_now FLOW_CORES=3
   python3 scripts/power/power_windows.py build/power/flow_now/results/ihp-sg13g2/zeballos_cwe/base/1_2_yosys.v --build build/power/gl_now --jobs 3

``FLOW_WORK_HOME`` must be an absolute path. With a relative one the flow's
make, which runs in the flow directory, finds none of the SRAM Liberty copies
and stops before synthesis. The steps were built the same way from copies of
the RTL (``FLOW_RTL_FILES``) into ``flow_A``, ``flow_M2``, ``flow_M3`` and
``flow_M4`` with their ``gl_`` folders. Every netlist passed the workload run
at gate level (``BENCH PASS``) and every cell pin got activity from each
dump.

Power by unit was split by instance name for flip-flops and clock gates, and
for other cells by the unit of the first flip-flops that they drive. The kind
of each flip-flop (free-running ``clk`` or gated clock) was read from its
clock net. This split is our own and is rough for logic between units.

Where the power went
--------------------

At ``11d0916`` the windows read 9.02 mW idle, 51.47 mW prescan and 88.26 mW
full load, so prescan was 58.3% of full load against the 40% limit and idle
10.2% against 15%. By kind, in mW:

==========  ==============  ===========  ===========  ======  ======
window      ungated flops   gated flops  clock gates  logic   total
==========  ==============  ===========  ===========  ======  ======
idle        7.47            0.86         0.64         0.04    9.01
prescan     8.05            20.63        1.90         20.88   51.47
full load   8.32            46.39        3.40         30.14   88.24
==========  ==============  ===========  ===========  ======  ======

The four lanes drew 44.6 mW of the prescan total against 63.0 mW at full
load, and the sample muxes in ``cwe_operands`` drew 2.7 mW. The sequencer
drew 2.1 mW, almost all of it in flip-flops on the free-running clock. In
one lane the largest prescan items were the logic of the four Booth
products (2.3 mW), the product registers (1.3 mW), the shifters in front of
``rounded_real`` and ``rounded_imag`` (0.8 mW) and the walk address stages
(0.45 mW). Much of it was work that PRESCAN does not need:

* A Booth digit of zero still took its sign from the bits of b, so its row
  was all ones or all zeros depending on the sign of each new sample. The
  top digit of a sign-extended 16-bit operand is always zero, so the top row
  of every product, and the sign bit t that the combine stage adds back,
  followed the sign of every x_j.
* x_j went to the b side, from which the Booth digits are taken, so every
  digit and its select lines (three for each of nine digits, each driving 19
  row cells) changed with every entry, while the a side held x_i.
* The sample muxes were 16:1 binary trees. Every step of the coil index
  switched a whole level of each tree and the buffered select lines that
  fan out to 256 cells a lane.
* The eight walk address stages (42 flops a lane) moved on every cycle of a
  walk, although the entries are two cycles apart.
* The scale shifter of the drain took ``pair_real[51:15]``, which changes
  with every prescan product, and bits 36 to 51 of ``pair_real`` and
  ``pair_imag`` were loaded for every prescan product, which fits in 33
  bits and is read only up to bit 35.
* The coil exponent tables (96 flops in the sequencer and 24 in each lane),
  the zero-norm Gray code (16) and the row-end stages (20) had enables of
  fewer than eight flops or none. Their 228 free-running flops drew about
  1.6 mW in every window.

Changes
-------

======================  ============================================================
file                    change
======================  ============================================================
``cwe_lane.sv``         A zero Booth digit is always positive. The sign bit t kept
                        for the combine stage is zero for a zero top digit.
``cwe_lane.sv``         In a walk x_i goes to the b side and is held in
                        ``operand_b`` along the row, and x_j goes to the a side.
                        The imaginary half negates product 2 instead of 3.
``cwe_lane.sv``         Walk addresses move every second cycle through four
                        registers with one enable.
``cwe_lane.sv``         The scale shifter sees zero outside ``drain_align``.
``cwe_lane.sv``         ``pair_real[51:36]`` and ``pair_imag[51:36]`` load only
                        with ``combine_wide``, which a walk never sets.
``cwe_lane.sv``         The coil exponent table is a shift register, read at the
                        slot minus ``exponent_count``.
``cwe_sequencer.sv``    The coil exponent table has six-bit entries and loads as a
                        whole with an AND-OR hold.
``cwe_sequencer.sv``    ``zero_norm_gray`` loads in the cycle after the count
                        moves.
``cwe_sequencer.sv``    The row-end stages move together while any row end is in
                        flight.
``cwe_operands.sv``     The sample muxes are AND-OR over a decoded coil select.
======================  ============================================================

Every sum stays exact. A zero digit with the sign set gave a row of ones
plus the carry-in of the next row, which equals the row of a positive zero,
and the product's sum and carry add to the same value. The walk address
registers stay in step only while every entry in flight has the same parity,
so ``walk_parity`` asserts that a walk never starts while an entry is in
stages 1 to 5. The sequencer accepts the next vector so that the previous
walk's last entry is in stage 6 by then. The swap of the multiplier sides
alone took about 0.9 mW off prescan, in one of the re-runs described under
`Not checked`_.

Synthesis maps every new enable to an ``sg13g2_slgcp_1`` with its test
enable on ``test_mode``. The groups are 24 flops for each lane's table, 96
for the sequencer's table, 16 for the Gray code, 20 for the row-end stages,
18 for each lane's walk addresses, 72 and 32 for the two parts of
``pair_real`` and ``pair_imag``, and 75 and 36 for ``operand_a`` and
``operand_b``. None of them has a clear over its enable. This was read from
each netlist by a script of ours, kept outside the repository, which
reported both kinds of table as a miss on the netlist of commit
``9a1d068``. A first try with the lane's table written as an AND-OR hold by
slot did not gate, because ABC turned the hold into a mux that Yosys then
folded into one enable per entry again.

Figures
-------

From ``build/power/gl_now/windows.txt`` (before) and the ``windows.txt`` in
``gl_A``, ``gl_M2``, ``gl_M3`` and ``gl_M4``, one for each commit:

=========  ==============================================  =======  =======  =========  =======  =======
commit     change                                          idle mW  prescan  full load  idle     prescan
=========  ==============================================  =======  =======  =========  =======  =======
11d0916    before                                          9.016    51.474   88.257     10.2%    58.3%
9a1d068    zero Booth digits positive                      9.013    48.304   84.885     10.6%    56.9%
c0b71fd    exponent tables, Gray code, row-end stages      7.432    46.328   83.033     9.0%     55.8%
4dab5ff    lane prescan datapath                           7.469    43.292   81.155     9.2%     53.3%
960eca8    sample muxes as AND-OR                          7.470    41.532   81.375     9.2%     51.0%
=========  ==============================================  =======  =======  =========  =======  =======

SRAM power in prescan stayed at 20.555 mW, since no bank access changed.
From ``prescan_power.log`` in ``gl_now`` and ``gl_M4``::

   before  Sequential           2.7917e-02 7.6102e-04 8.2751e-06 2.8686e-02  39.8%
   before  Combinational        1.3077e-02 7.7877e-03 2.1934e-05 2.0887e-02  29.0%
   after   Sequential           2.4709e-02 9.6227e-04 8.2071e-06 2.5679e-02  41.4%
   after   Combinational        8.8544e-03 5.1168e-03 2.1873e-05 1.3993e-02  22.5%

Full load rose by 0.22 mW with the sample-mux change, although IMAGING does
not use those muxes. ABC maps the rest of the netlist a little differently
in each run, so the steps are best read from the prescan column.

By kind after the changes, in mW:

==========  ==============  ===========  ===========  ======  ======
window      ungated flops   gated flops  clock gates  logic   total
==========  ==============  ===========  ===========  ======  ======
idle        5.91            0.86         0.67         0.04    7.47
prescan     6.49            19.19        1.86         13.99   41.53
full load   6.58            45.76        3.43         25.59   81.35
==========  ==============  ===========  ===========  ======  ======

The four lanes now draw 37.0 mW in prescan, the sample muxes 1.3 mW and the
sequencer 1.2 mW. In one lane the Booth product logic fell from 2.3 to
1.2 mW. Flip-flops on the free-running clock went from 1,025 to 810, clock
gates from 310 to 321, flip-flops from 16,513 to 16,426 and logic cells
without buffers from 102,544 to 101,468.

Unit synthesis of the lane (``make unit-timing UNIT=cwe_lane``) gives
22,468 cells against 22,219 before. Its worst slack stays at +0.85 ns, from
an SRAM output into the BIST collar's compare, as before. The worst
register-to-register slack, which is the +1.64 ns of the earlier lane
record, is now +1.77 ns (``read_word`` into the low accumulator). The
multiplier stage, which the zero-digit gate lengthens, went from +3.04 to
+3.00 ns.

Idle meets its limit at 9.2%. Prescan is still well over, at 51.0%.

Not checked
-----------

Prescan misses 40% by about 9 mW. What is left is mostly the prescan work.
Per lane and per entry about 840 flops load, among them the product
registers (268), ``read_word`` and ``bank_write_data`` (128), ``total_real``
and ``total_imag`` (96), ``rounded`` (74), ``operand_a`` (72) and the low
half of ``pair`` (72), and the four products, the walk shifter and the
adders switch with each new x_j. The sign-extension bits of the prescan path
(``term_high``, ``rounded`` and the upper adders) follow the sign of each
product. Of the 810 flops still on the free-running clock (about 115 in each
lane, 142 in the sequencer and 58 in the tile store's BIST collars), most
are control registers with enables of fewer than eight flops or none, and
together they draw 5.9 mW in every window. These were not changed.

The figures rest on the synthesised netlist without wire loads or clock
tree. The earlier placed estimate saw prescan grow more than full load from
synthesis to placement, so the placed ratio will be worse. Placement was
not run.

Two intermediate runs that are not in the table (one with an earlier form
of the exponent tables, one with the swapped multiplier sides before the
last table change) stopped in OpenSTA's ``read_vcd`` with ``Error: stoll``.
The reader takes a real-valued bench variable whose identifier code begins
with ``#`` for a time stamp, and where such a code falls moves with the
netlist's net count. For those two we re-ran the window step ourselves on
dumps without the real-valued lines, which belong to bench variables and to
no cell pin, only to decide whether to keep the change. On the final
netlist that re-run gives the script's three figures to the last digit.
Every run in the table went through the script as it is.

The sign-off bench builds without ``--assert``, so it does not evaluate
``walk_parity``. We built the same bench with ``--assert`` and ran all 12 of
its runs on the final RTL, and each passed with no assertion failure. The
assertion fired on a copy of the sequencer that accepts the next vector
three cycles early.

The sample-mux change was proven equivalent to the old ``cwe_operands`` with
Yosys (``equiv_simple`` and ``equiv_induct``, 788 cells proven), and the same
proof fails on a copy with one coil select swapped. The other changes
rename or reshape registers, so only simulation covers them. A port trace of
``+test=workload`` (every output and ``smp_valid``, each cycle for 28,674
cycles) is identical before and after, and differs on the copy with the
early acceptance. In ``+test=nominal`` the run takes 19,764 instead of 19,437
cycles after the sample-mux change, with every check passing. The trace
shows that ``smp_valid`` from the bench changes first, with every output
equal up to that cycle. The bench's sample, stream and ``wgt_ready`` drivers
draw from one random state in the same clock edge, and Verilator orders them
differently for the new netlist, so the stimulus moved and not the design.

The sign-off items lock, design, bench, mutants and coverage pass on the
final RTL (``build/signoff/function``). Mutants leave two survivors: the
write term of tile bank 4 stuck at 1 in its enable (``cwe_tile_store.sv``
line 80) and ``read_issue`` stuck at 1 in the pixel norm (line 432). The
same two survive at ``11d0916``, so they do not come from these changes, and
neither got a better test here. The first is a tile bank enabled in PRESCAN,
which ``prescan_banks_off`` catches in ``+test=workload`` at 6,486 ns in our
``--assert`` build, but the sign-off bench does not evaluate assertions.
Coverage leaves out 6 points in constant functions or code that constants
switch off.

Timing was checked only by unit synthesis of the lane. The sample muxes,
sequencer and full design were not timed.
