Lane adders as kept prefix adders
=================================

After the clock tree of release run 8 (RTL 7cdfc63, repair done, slow corner,
propagated clock, placement parasitics), every one of the 50 worst lane
endpoints sat behind one of the lane's adders. 35 were combine sums
(``pair_real``, ``pair_imag``), 13 the low accumulate half (``low_*``,
``accumulator_low_*``), one the high half and one the row exponent's
magnitude:

============================================================  ======  ================
endpoint and startpoint                                       slack   adder
============================================================  ======  ================
``lane_3.pair_imag[50]`` from ``product_carry[2][4]``         -0.674  combine
``lane_0.accumulator_low_real[22]`` from ``add_rounded``      -0.644  accumulate, low
``lane_0.pair_imag[48]`` from ``product_carry[2][7]``         -0.415  combine
``lane_0.accumulator_high_imag[23]`` from ``high_base_read``  -0.110  accumulate, high
``lane_1.report_magnitude[0]`` from ``report_real[1]``        -0.091  magnitude
============================================================  ======  ================

In the combine path, ABC's area recovery had turned the five-operand ``+``
into a chain of about 25 alternating ``o21ai`` and ``a22oi`` cells, one for
every two bits::

   0.466    4.952 v lane_3.product_carry[2][4]$_SDFFCE_PP0P_/Q (sg13g2_sdfrbpq_2)
   ...
   0.290    7.348 ^ _070959_/Y (sg13g2_a22oi_1)
   0.188    7.536 v _070961_/Y (sg13g2_a21oi_2)
   0.246    7.782 ^ _070989_/Y (sg13g2_o21ai_1)
   0.188    7.970 v _071017_/Y (sg13g2_a22oi_1)
   ...
   0.189   11.802 ^ _075583_/Y (sg13g2_xnor2_1)
  -0.674   slack (VIOLATED)

The accumulate halves (a carry-select of two 12-bit sums each) and the
magnitude (two 18-bit negations, a comparison and a select in series) were
mapped the same way. The rsqrt's Newton add had the same problem and was
fixed by writing the adder as carry-save rows and a prefix tree, with the
carries of the 8-bit windows marked ``keep`` so that ABC cannot fold the
tree. We did the same here.

Change
------

The lane now uses three new modules, each in its own file:

* ``cwe_prefix_adder`` adds two words and a carry in with a Kogge-Stone tree.
  Its generate and propagate signals over 8-bit windows carry the keep
  attribute. The accumulate stage uses four of them at 24 bits (low and high
  half, real and imaginary) in place of ``add_select``.
* ``cwe_combine_adder`` reduces the two products' sum and carry rows and the
  correction row with three carry-save levels, and adds the last two rows in
  a 52-bit ``cwe_prefix_adder``. It replaces both five-operand sums.
* ``cwe_magnitude`` forms ``|re|`` and ``|im|`` as (x xor sign) + sign on 18-bit
  prefix adders and takes the bit length of their OR, which is the bit length
  of the larger one. It replaces the lane's ``magnitude`` function.

Registers, controls and cycle timing of the lane are unchanged.

A first version of ``cwe_magnitude`` kept the comparison as the carry out of
a third prefix adder (``|re| + ~|im|``) and selected the larger value. It gained
in unit synthesis (+2.57 to +3.06 ns) but lost in the flow's synthesis
(+1.25 to +0.83 ns), because the comparison's carry drove the 18-bit select
with a fanout of 30, followed by the bit length. The OR needs neither.

Equivalence
-----------

``make adder-proof`` (``tests/formal/prove_adders.sh``) runs Yosys ``sat
-prove`` on one wrapper for each new adder, at the widths that the lane uses.
A proof passes only on the solver's ``SUCCESS`` line with exit 0. A
time-out, a crash or a missing line fails.

==================================  ===================================================  =======
wrapper                             proved equal to                                      time
==================================  ===================================================  =======
``prefix_adder_equivalence``        ``{0, a} + {0, b} + c`` (25 bits) and the former     0.1 s
                                    ``add_select``, at 24 bits
``combine_adder_equivalence``       the five-operand 52-bit ``+`` of the combine stage    16 s
``magnitude_equivalence``           the former ``magnitude`` function, word for word     0.1 s
==================================  ===================================================  =======

``make adder-proof-case`` applies ``tests/cases/adder_span_8_skipped.sed``,
which starts the upper tree at span 16, and every proof gave a
counterexample. A run by hand with a one-second solver limit on the combine
wrapper ended on ``TIMEOUT`` with exit 1, which the script reports as
undecided.

Results
-------

``make unit-timing UNIT=cwe_lane`` runs the flow's synthesis steps on the lane
alone (slow corner, ideal clock, no wires). ``make synth FLOW_CORES=2``
synthesises the whole design, and its netlist was timed flat with the flow's
SDC, again with an ideal clock and no wires. The adder rows give the worst
slack into each group of registers, read with OpenSTA from each netlist.
Before is 7cdfc63.

============================================  ==============  ==============
figure                                        before          after
============================================  ==============  ==============
lane worst slack, unit (``A_DOUT`` capture)   +1.37 ns        +1.37 ns
combine (``pair_*``), unit                    +1.81 ns        +3.60 ns
accumulate low half, unit                     +2.00 ns        +3.95 ns
accumulate high half, unit                    +2.01 ns        +4.14 ns
magnitude (``report_magnitude``), unit        +2.57 ns        +4.10 ns
lane cells, unit                              22,607          24,195
lane area with its banks, unit                299,982 um2     308,196 um2
combine, flow netlist                         +0.94 ns        +3.53 ns
accumulate low half, flow netlist             +0.11 ns        +3.00 ns
accumulate high half, flow netlist            +0.19 ns        +3.26 ns
magnitude, flow netlist                       +1.25 ns        +3.64 ns
logic cells, flow synthesis                   90,797          95,012
all cells, flow synthesis                     91,410          95,737
area with macros, flow synthesis              2,810,551 um2   2,844,554 um2
flip-flops                                    17,835          17,835
============================================  ==============  ==============

The four lanes gain 4,215 logic cells (4.6%) and 34,003 um2, about 0.5
points of utilisation on the fixed outline.

Bench, mutants and coverage
---------------------------

``make function SIGNOFF_CORES=3`` passes on 7cdfc63 and on 2b8a950.
``make bench-assert`` (twelve runs) and ``make fourstate`` pass on 2b8a950,
and so does the lane's unit bench (``tests/unit/cwe_lane_tb.sv``, runs
``nominal``, ``full_scale`` and ``shifted``, built with Verilator as in the
RTL notes), which covers the walk through the combine and accumulate adders
but not the magnitude.

=================================  =====================  =====================
figure                             7cdfc63                2b8a950
=================================  =====================  =====================
bench runs                         12 of 12               12 of 12
factor latency                     851 cycles             851 cycles
sample and pixel interval          72 and 48 cycles       72 and 48 cycles
line coverage                      99.53% (2,304/2,315)   99.52% (2,288/2,299)
branch coverage                    98.31% (872/887)       98.30% (866/881)
mutants caught, all                29 of 30               28 of 30
mutants caught, control            18 of 20               18 of 20
=================================  =====================  =====================

Three survivors are the same in both runs: ``A_REN`` of tile bank 3 stuck at
1 (mutant 18 before, 21 after) and the two control survivors (94 and 101). The new one,
mutant 18, inverts bit 1 of the constant ``b + 1`` in the bit length of
``cwe_magnitude`` in lane 0 for b below 3. It changes ``report_magnitude``
only for an entry whose ``|re|`` and ``|im|`` are both below 8, and a port sees that
only if such an entry sets a row exponent, which means it gives the largest
mag(Mm_jk) - F_j of its column. The diagonal entry of every column has a
magnitude of 13 or 14, so that takes a coil whose F_j is about ten below the
F_k of a later coil, together with a nearly zero entry in that coil's row.
No bench case has this. In the model the smallest magnitude of any entry is
3 (``full_scale``, where all coils share one scale) and at least 8 in every
other case, and every entry that sets an X_k has a magnitude of 12 or more. The proof does catch
it: a copy of ``cwe_magnitude`` with the constant changed for b below 3 gives
the counterexample re = 1, im = -1 in ``make adder-proof``. That proof does
not count towards the sign-off bar, though, and the better bench test has not
been written. It needs a case with one coil about 2^10 quieter than a later
one and nearly orthogonal samples, and a bench run beyond the twelve that the
bench may have. The first version of ``cwe_magnitude`` left a survivor of the
same kind (bit 2 of ``|re|`` stuck at 1 before the select), which the same case
would catch.

That case was then written (``quiet_coils``, a second prescan at the end of
the ``noise_spread`` run, no new run): coils 0 to 3 at 1 LSB and the rest at
8,000 LSB, each loud coil correlated with one quiet coil by 2^-13 to 2^-9.6,
so that rows 4 to 15 take their exponent from entries below 8. On the RTL of
98bd8e4 with it, ``make function`` catches mutant 18 in ``noise_spread``
(``factor row 4: coil 3 word is 0000f000, expected 0000c000``) and gives 29
of 30 and 18 of 20, with survivors 21, 94 and 101; the twelve runs take 5.4 s
together. That the case also catches the same change in lanes 1 to 3 is
reasoned, not run.

Not run
-------

* Placement, the clock tree and routing. The gains above carry no wires, and
  the -0.67 ns of the tree stage has not been measured again.
* Power. The new adders add about 4,200 cells in the lanes, which run in
  PRESCAN, and their share of the prescan and idle ratios has not been
  estimated.
* CI (``make ci``) on a clean clone. Of its chains only ``make ci-assert``
  was run (in the working clone at f4f2518, 13 min 29 s): the assertion run,
  its three cases, the adder proofs and their case all gave the expected
  result. Global placement and ``make model`` were not run.
