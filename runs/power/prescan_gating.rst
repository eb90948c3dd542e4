Prescan and idle gating
=======================

The first estimate left prescan at 93.8% and idle at 18.9% of full-load
standard-cell power. This run finds where that power goes in the RTL as it
stands after the lane was re-pipelined (commit ``800ef09``), and cuts it with
small changes in the RTL. Every figure below is an estimate on the
synthesised netlist: typical corner (1.2 V, 25 C), pin loads only with no
wire estimate, no clock tree, and SRAM power left out of the ratios.

What was run
------------

Each netlist comes from the flow's own synthesis (``flow/synth.tcl``, with
``clockgate`` on every enable of 8 or more flops) of a copy of the RTL. The
"before" copy is commit ``8ec1054`` and the "after" copy is the working tree
with the changes below::

   make synth FLOW_WORK_HOME=build/power2/flow_v5 FLOW_CORES=1 FLOW_RTL_FILES="<copied rtl/*.sv>"
   python3 scripts/power/power_windows.py build/power2/flow_v5/results/ihp-sg13g2/zeballos_cwe/base/1_2_yosys.v --build build/power2/gl_v5

The "before" run used ``flow_base`` and ``gl_base`` in the same way. Both
netlists passed the workload run at gate level (``BENCH PASS``), and every
cell pin got activity from each dump. Power by unit was split by instance
name for flip-flops, and for other cells by the unit of the first flip-flops
that they drive.

Where the power went
--------------------

A flip-flop on the ungated clock draws about 7 uW at 136 MHz with its data
still (the 24 ungated ``coil_exponent`` flops of lane 0 draw 0.175 mW in
every window), and 2,554 of the 15,399 flops were on the ungated ``clk``. In
idle, 19.5 of the 20.0 mW was flip-flop power. The largest groups were not
meant to be ungated. Synthesis had read the RTL so that their enables were
lost:

* The row buffer's ``next_row`` (576 flops) had its enable mux shared with
  the bypass mux of ``current_row``. Yosys takes no enable from a mux that
  drives other logic.
* The weight staging register (512 flops) and the upper half of each lane's
  ``result_data`` (36 flops) had a clear with priority over the enable. That
  becomes a synchronous reset that overrides the enable (``$_SDFFE_``), and
  ``clockgate`` leaves such flops alone.
* Registers with enables of fewer than 8 flops, such as the lane's walk
  address stages (one enable per 6-bit stage), or with no enable at all,
  such as the BIST collar pin and compare registers.

In prescan the lanes drew about as much as at full load. Their pipeline
flops are loaded once per entry, which is the function, but the logic around
them did needless work:

* The combine and accumulate adders had their controls cleared between
  operations, so their inputs fell to zero and came back for every entry.
* The accumulate adder was used twice per entry, once only to add the
  rounding constant 2^(s-1) to the product.
* The init and EMIT converter, the exponent bit counter, the drain shifter
  and the collar compare took ``read_word`` or ``rounded_real``, which change
  with every prescan read, although none of them is used in PRESCAN.
* ``operand_a`` was loaded with x_i for every entry, although x_i is held
  along a row.

Changes
-------

======================  ============================================================
file                    change
======================  ============================================================
``cwe_row_buffer.sv``   bypass into ``current_row`` written as AND-OR, so that
                        ``next_row`` keeps its enable
``cwe_weight_port.sv``  EMIT clear of ``staging`` moved inside the coil's enable
``cwe_lane.sv``         ``result_data[71:36]`` cleared inside its load; combine and
                        adder controls held between operations (a unit task still
                        clears them); prescan rounding done as
                        ((v >>> (s-1)) + 1) >>> 1 on the way into ``rounded``,
                        which takes one adder pass per entry off and drops
                        ``walk_begin``; converter, bit counter and drain shifter
                        fed zero outside their operations; one enable for the
                        walk address stages; ``operand_a`` loaded only by the
                        diagonal entry of a prescan row
``cwe_mbist_collar.sv`` pin registers loaded only in a run and the cycle after it,
                        compare registers only around a read, compared word held
                        at zero outside a check
======================  ============================================================

Outputs are unchanged, and no latency moved. The rounding identity
floor((floor(v / 2^(s-1)) + 1) / 2) = floor((v + 2^(s-1)) / 2^s) holds for
every integer v and s of at least 1, and the bench catches the rounding
when the increment is left out (factor words differ in ``+test=workload``
and ``+test=nominal``).

Figures
-------

From ``build/power2/gl_base/windows.txt`` and ``build/power2/gl_v5/windows.txt``:

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
idle standard-cell power (mW)          20.000      9.083
prescan standard-cell power (mW)       76.109      48.612
full-load standard-cell power (mW)     97.884      84.477
SRAM power, prescan (mW)               20.552      20.552
idle / full load (limit 15%)           20.4%       10.8%
prescan / full load (limit 40%)        77.8%       57.5%
flops on the ungated ``clk``           2,554       1,040
clock gates                            234         290
=====================================  ==========  ==========

::

   before  prescan  Sequential     3.6366e-02   Combinational  3.8342e-02
   after   prescan  Sequential     2.3742e-02   Combinational  2.3347e-02
   before  idle     Sequential     1.9479e-02
   after   idle     Sequential     8.4455e-03

By unit, in mW of flip-flops plus the logic that feeds them, before and
after. Logic is given to the unit of the first flops that it drives, and
what the search did not reach is listed apart, so the split of logic between
units is rough:

==================  ==============  ==============  ==============
unit                idle            prescan         full load
==================  ==============  ==============  ==============
four lanes          6.85 / 4.48     46.24 / 35.90   53.45 / 53.17
row buffer          4.21 / 0.05     4.21 / 0.05     6.04 / 1.49
weight port         3.88 / 0.18     3.88 / 0.18     4.66 / 0.64
tile store          1.14 / 0.46     1.14 / 0.46     1.39 / 0.71
sequencer           2.11 / 2.11     2.14 / 2.14     3.01 / 2.98
operands            0.13 / 0.13     3.01 / 3.87     2.34 / 2.34
logic not reached   0.06 / 0.07     14.20 / 4.72    12.61 / 9.94
==================  ==============  ==============  ==============

Idle now meets its limit. Prescan is still well over, at 57.5%.

Not checked
-----------

Prescan misses 40% by about 15 mW. Most of what is left is the prescan
work itself: per lane and per entry, about 600 pipeline flops are loaded
(``product_high`` and ``product_low`` 220, ``pair_real`` and ``pair_imag``
104, ``rounded`` 72, ``read_word`` and ``bank_write_data`` 128,
``operand_b`` and ``sample_operand`` 68), and the eight partial-product
multipliers switch with every new x_j. A prescan product fits in 33 bits, so
the sign bits above that in ``pair_real``, ``pair_imag`` and the adders could
be held, which is the next thing to try. Beyond that the budget needs a
cheaper prescan datapath, not more gating.

The figures rest on the synthesised netlist without wire loads. The first
estimate saw prescan rise by 46% and full load by 22% from the synthesised
to the placed netlist, so the placed ratios will be worse. They were not
rerun. The
clock tree is not built.

Timing was not checked. The changes put an AND or a mux in front of the
drain shifter, the converter and the bit counter, and the new rounding path
(``pair_real`` through a shift and an increment into ``rounded``) replaces a
path through the 52-bit adder.

Only the lock, design and bench items of sign-off were run, and they pass.
Mutants, coverage and gate-level sign-off runs were not. The lane and BIST
collar unit benches pass. The tile store unit bench no longer builds against
the current tile store (``write_open`` and ``bank_active``), which predates
these changes, so it was not run.

The sequencer still has 266 flops on the ungated clock, 96 of them in
``coil_exponent`` (16 entries of 6 flops, each with its own enable, under
the 8-flop minimum), and it draws 2.1 mW in every window. Each lane keeps
about 140 such flops.
