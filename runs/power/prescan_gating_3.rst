Prescan gating on the current multiply stage
============================================

The prescan gating of `Prescan gating after the Booth lane
<prescan_gating_2.rst>`_ never reached the main line. We ported its four
commits onto the RTL of e4651fe, whose multiply stage now writes a scale's
first product pre-shifted with its own correction row, together with the
narrowing of the walk to 33 bits and the fixes of design review P1 and P4.
The specification sections Lane datapath and Power describe the result.
Every power figure below is an estimate on the synthesised netlist: typical
corner (1.2 V, 25 C), pin loads only with no wire estimate, no clock tree,
and SRAM power left out of the ratios.

Commits
-------

=======  ====================================================================
commit   change
=======  ====================================================================
e96cd65  testbench: the nominal run offers each vector 0, 1, 2 or 3 cycles
         after the last cycle of a walk
e4e91c1  zero Booth digits positive, with the top sign t gated in both forms
         of the correction row
acb0492  coil exponent tables, zero-norm Gray code and row-end stages behind
         one gate each (as in c0b71fd)
f68c78d  prescan path: x_i on the Booth side, walk addresses every second
         cycle with ``walk_address[0]`` on its own load, the path above bit
         32 loaded only for wide operations, scale shifter input masked
5ca4b34  sample muxes as AND-OR over a one-hot select registered in
         ``cwe_operands``
=======  ====================================================================

What was run
------------

Each netlist comes from the flow's own synthesis, and each power run is the
project's window script on that netlist, with three threads::

   make synth FLOW_CORES=3 FLOW_WORK_HOME=$PWD/build/power/flow_before FLOW_RTL_FILES="<rtl/ of e4651fe, copied>"
   make synth FLOW_CORES=3 FLOW_WORK_HOME=$PWD/build/power/flow_after
   python3 scripts/power/power_windows.py build/power/flow_before/results/ihp-sg13g2/zeballos_cwe/base/1_2_yosys.v --build build/power/gl_before --jobs 3
   python3 scripts/power/power_windows.py build/power/flow_after/results/ihp-sg13g2/zeballos_cwe/base/1_2_yosys.v --build build/power/gl_after --jobs 3

The "after" synthesis is of 5ca4b34. Both netlists passed the workload run at
gate level (``BENCH PASS``, factor latency 851 cycles), and every cell pin got
activity from each dump. Synthesis took 2 to 3 minutes and each window run
about 7 minutes. The intermediate commits were not measured on their own.

Figures
-------

From ``windows.txt`` of the two runs::

   before  idle  10.405  prescan  45.584  full_load  78.573 mW   idle 13.2%  prescan 58.0%
   after   idle   7.924  prescan  33.605  full_load  73.144 mW   idle 10.8%  prescan 45.9%

=============  =======  =======  =========  ======  =======
netlist        idle mW  prescan  full load  idle    prescan
=============  =======  =======  =========  ======  =======
e4651fe        10.405   45.584   78.573     13.2%   58.0%
5ca4b34        7.924    33.605   73.144     10.8%   45.9%
=============  =======  =======  =========  ======  =======

Prescan fell by 11.98 mW (26%), full load by 5.43 mW and idle by 2.48 mW.
SRAM power stayed at 0.613, 20.555 and 17.966 mW. By the groups of OpenSTA's
power report, in mW:

==========  ================  ================  ===============
window      sequential        combinational     clock gates
==========  ================  ================  ===============
idle        9.751 to 7.231    0.016 to 0.016    0.637 to 0.677
prescan     31.191 to 24.856  12.437 to 6.927   1.957 to 1.822
full load   58.322 to 55.573  16.733 to 13.940  3.519 to 3.630
==========  ================  ================  ===============

Half of the prescan saving is logic. The Booth rows and select lines hold
along a row with x_i on the b side, zero digits no longer follow the sign of
each sample, and the AND-OR muxes and the upper adder bits stop switching.
Most of the rest is registers that no longer load in a walk or that left the
free-running clock.

From ``synth_cells.txt`` and the clock nets of the two netlists:

============================  ==========  ==========
figure                        e4651fe     5ca4b34
============================  ==========  ==========
logic cells without buffers   91,339      90,797
flip-flops                    17,864      17,835
clock gates                   308         327
free-running flip-flops       1,219       873
of them in ``lane_0``         177         122
of them in the sequencer      273         142
of them in the operands       16          21
============================  ==========  ==========

The free-running count is the flops whose clock pin is on ``clk`` itself,
read from the netlist by a short script of ours that is not in the
repository. The five new ones in the operands are the select load and refresh
bits. In each lane the first walk address register and the diagonal bit
(seven flops) stay free-running, as the specification says.

Bounds
------

On these figures the bound of design review P2 reads differently. With all
of idle removed from both windows, prescan would be (45.9 - 10.8) / (100 -
10.8) = 39.4% of full load, just under the limit, against 51.6% before. With
idle held at 10.8%, the switching that only prescan does must still fall from
35.1% to 29.2% of full load, 5.9 points or 17%. These are figures without the
clock tree, which made idle 27.8% on release run 5's final netlist, so the
prescan target stays open until a placed netlist with a clock tree is
measured.

Timing
------

Unit synthesis (``make unit-timing``) before and after:

=================  ====================  ====================
unit               e4651fe               5ca4b34
=================  ====================  ====================
``cwe_lane``       +1.37 ns, 22,432      +1.37 ns, 22,607
                   cells                 cells
``cwe_operands``   +5.42 ns, 13,453      +5.49 ns, 11,461
                   cells                 cells
=================  ====================  ====================

The lane's worst path is still an SRAM output into a capture register. The
worst slack into each register group of the lane, read from the unit
netlists with OpenSTA (same clock, uncertainty and derate):

=======================  =======  =======
endpoints                before   after
=======================  =======  =======
``product_sum``          +2.89    +2.95
``product_carry``        +2.95    +3.14
``correction``           +4.27    +4.49
``pair_real``            +1.94    +1.81
``pair_imag``            +1.96    +2.11
``rounded_real``         +3.97    +4.24
``low_real``             +1.97    +2.25
``total_real``           +2.15    +2.17
``accumulator_low``      +1.89    +2.02
``access_op``            +2.60    +2.46
``walk_address``         +4.16    +4.70
=======================  =======  =======

Nothing was added behind the Booth tree. The combine adder of the real half
lost 0.13 ns and the imaginary half gained 0.15 ns with the same logic in
front of both, which we read as ABC's mapping. ``access_op`` lost 0.14 ns
through the walker's coil exponent slot, which now subtracts the report
count.

The unit runs insert no clock gates, so the gate enables were read on the
full synthesised netlists with their ``1_synth.sdc`` (slow corner, ideal
clocks, no wires and no buffering of high-fanout nets):

=============================================  ========  ========
gates, by the registers behind them            before    after
=============================================  ========  ========
``operands.sample_bus`` (from ``walk_start``)  +6.04     +5.98
``operands.sample_select``                     n/a       +6.56
``lane_*.walk_address``                        +4.39     +5.94
``lane_*.operand_b``                           +4.32     +6.38
``lane_*.product_sum`` (load and wide)         +6.21     +6.71
``lane_*.pair_real`` (load and wide)           +6.71     +6.71
``lane_*.total_real`` (both parts)             +6.26     +6.25
``lane_*.coil_exponent``                       n/a       +6.58
``sequencer.coil_exponent``                    n/a       +6.26
``sequencer.zero_norm_gray``                   n/a       +6.71
``sequencer.row_end_delay_row``                n/a       +6.44
=============================================  ========  ========

n/a marks registers that had no gate of their own before. The worst gate
enables of the whole netlist are elsewhere and fail in both: -6.38 ns from
``weight_port.read_pointer`` (fanout of 512 unbuffered), and from
``sequencer.column_start`` into the lanes' pipeline-stage gates -0.38 ns
before and -1.66 ns after. The last path runs through 21 cells of the
walker's task selection, which these commits did not change in its logic,
so we read the difference as ABC's mapping as well. None of these figures
includes the 1.2 mm from lane tile 1 to ``cwe_operands`` or the early arrival
of a gate in the clock tree.

Checks
------

``make function SIGNOFF_CORES=1`` on 5ca4b34 (one thread, because two were
taken by the proofs below; 27 min) passed lock, design, bench (16 items),
coverage (6 points in constant functions not counted) and mutants, with the
bench's figures unchanged (``bench_factor_latency_cycles=851``,
``bench_sample_interval_cycles=72``, ``bench_pixel_interval_cycles=48``). The
mutant run caught 29 of 30 of the main draw and 18 of 20 in control logic.
The survivors are mutant 18 (``A_REN`` of tile bank 3 stuck at 1) and control
mutants 94 (tile bank 4 enabled) and 101 (``read_issue`` in the pixel norm).
They are the three mutations that survive on the main line's RTL, where the
draw numbers the control ones 93 and 99; the new control logic of these
commits moved the numbers. No new survivor came up, so no test was added for
one. ``make function SIGNOFF_CORES=3`` on e4782d2, which adds only documents
to 5ca4b34, gave the same verdicts, figures and survivors in 8 min 22 s.

``make model``, ``make bench-assert`` (12 runs), ``make bench-assert-case``
(all three cases fail on their own checks), ``make fourstate``, the lane
unit bench (runs nominal, full_scale and shifted, every covariance word) and
the sequencer unit bench (both runs) pass on 5ca4b34. The new cases of
``tests/cases`` fail as they must (testbench notes, Gating checks):

* ``walk_address_shared_enable.sed``: the nominal run fails with ``16 factor
  rows missing 3800 cycles after the last vector`` and ``STATUS pivot failed
  1, expected 0``; the other 11 runs pass.
* ``assert_walk_early.sed``: 11 runs stop on ``walk_parity``; the nominal
  run, whose vectors come 72 or more cycles apart, passes.
* ``assert_sample_request_every_cycle.sed``: all 12 runs stop on
  ``sample_select_ready``.

Proofs
------

The proof files were kept in the build folder and are not in the repository.
Yosys (``read_slang``, ``proc``, ``flatten``, ``expose -input``) cut the
multiply and combine stages out of the lane of e4651fe and of 5ca4b34, with
the operand, negate, load and scale-placement registers as inputs and
``pair_real`` and ``pair_imag`` as outputs. A harness held the loads high and
asserted that the low 33 bits agree two cycles later, and all 52 bits when
``multiply_wide`` and ``combine_wide`` were set.

==============================================  ========================  ===================================
run                                             engine                    result
==============================================  ========================  ===================================
all inputs (SBY prove, depth 4)                 smtbmc z3                 undecided, stopped after 58 min at
                                                                          step 2 of base case and induction
all inputs                                      abc pdr, aigsmt z3        undecided, frame 2 timed out,
                                                                          stopped after 13 min
copy with the rule on the rows but not on t     smtbmc z3                 fails in 1 s (``low_real``)
inputs without a Booth digit that is a zero     abc pdr, aigsmt z3        proved in 19 min 20 s
with its sign set                               smtbmc z3                 undecided, stopped after 30 min
==============================================  ========================  ===================================

So the stages are proved equal to the main line's wherever the zero-digit
rule changes no row and no t, which covers the walk's narrowing to 33 bits,
the wide enables, the scale placement and both correction forms. On the
other inputs, where the rule replaces a row of ones and the next row's one
by the row of +0, the equivalence is not proved. As a simulation only, not a
proof, every 18-bit b on both b registers with 16 random a, negate and
placement sets each (4,194,304 sets through the two cut-out netlists) gave no
difference, and the copy above gave 786,049.

``cwe_operands`` cannot meet Yosys ``equiv_make`` and ``equiv_induct`` with
the main line's, because the select register has no counterpart, so we ran
a sequential equivalence in SBY instead. Both versions, with their registers
exposed, sit in a harness that models the lane: an index that changes only at
the end of one of its request cycles or to any value on a flush or reset, and
no request in the cycle after a request, a flush or a reset. It asserts equal
sample and pixel buses once loaded, and that the select is one-hot on the
index whenever no load is pending. SBY prove (smtbmc z3, depth 3) passed by
k-induction in 28 s. With depth 4 its base case stalled at step 3 for 30 min
and was stopped. A copy with the words of coils 6 and 7 swapped in the AND-OR
failed the same prove in its induction and failed a BMC of depth 6 from
reset at step 4 (``sample_bus`` of lane 0 differs), in 22 s.

Not run
-------

* Placement, clock tree and the final netlist. The power figures and gate
  slacks above carry no wires and no tree. CI through global placement was
  not run; global placement once diverged (GPL-0307) on the earlier form of
  these commits, so CI on a clean clone must pass before they land.
* The power of each commit on its own.
* The full equivalence of the multiply and combine stages, which no engine
  decided. It stays open with the restricted proof and the simulation above.
