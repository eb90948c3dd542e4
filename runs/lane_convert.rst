Lane conversion without a carry in front of the shifter
=======================================================

The init read and EMIT share one conversion unit per half in the lane. The
operand stage shifts the word from ``read_word``, the multiply stage rounds
and saturates, and the combine stage hands the result to the accumulator or
the inverse bank. EMIT sends ``conj(Mm)``, so the imaginary half used to be
negated in the operand stage, in front of the shifter. In the sign-off run on
the routed release database of 895b619 that was the worst setup path of the
design::

    Startpoint: lane_0.read_word[35]$_DFFE_PP_
    Endpoint: lane_0.convert_imag[35]$_DFFE_PP_
    ...
         2   15.5993    0.3284    0.3792    5.4845 v _280663_/Y (sg13g2_nand4_1)
    ...
         1   32.2183    0.8947    0.8523   13.5204 ^ _372188_/Y (sg13g2_nor4_1)
    ...
                                           -3.3145   slack (VIOLATED)

Bit 35 of ``convert_imag`` is the fit flag of a left shift. Behind the
negation's carry (about 16 nand and nor stages) came four repair buffers and
then a chain that counted the sign bits of the negated word one bit at a
time and compared the count with the shift. On the unit alone the same path
was the lane's worst register-to-register path, only 0.02 ns ahead of the
combine stage, because there are no wires.

Fix
---

The operand stage now takes the one's complement u = ~v of the imaginary
half and adds the missing one later, exactly:

* On a right shift by t, floor((u + 1) / 2^(t-1)) is one more than
  floor(u / 2^(t-1)) only when the t - 1 bits shifted out of u are all ones.
  In that case the round bit is set, and the rounded result is the same.
  For example v = 2 and t = 2 give u = -3, which shifted right by one is
  -2, a truncated -1 with round bit 0. The bit shifted out of u is 1, so
  the round bit is set and the result is -1 + 1 = 0 = rnd(-2, 2).
* On a left shift, ones are shifted in and the rounding stage adds the one
  as its round bit, so the left result also goes through the rounding
  stage's incrementer.
* The left-shift clamp is decided from a mask that the capture stage sets up
  from the shift, with no count of sign bits. For the conjugate it is
  decided for -v from u. The most negative v that fits then clamps, and
  the value one above the largest v that fits does not.

The schedule, the registers between stages and every cycle count stay as
they were. The change was made on branch ``lane-convert`` as 63ebcbb and
landed on the main line as 56b9f62 with the same RTL, and it is the last RTL
change before the freeze. The capture stage's setup register grows by the 33-bit mask.

Side-by-side check
------------------

We compiled the conversion functions and input selection of 7d392b9 next to
the new ones in one Verilator run and compared the 33-bit results of both
halves. The run is not kept in the repository, because it needs the old
revision's functions.

==========================================================  ===========  ==========
inputs                                                      words        mismatches
==========================================================  ===========  ==========
EMIT, every 18-bit value in both halves, every shift        67,108,864   0
init and EMIT, 193 edge values in each half, every shift    19,071,488   0
init and EMIT, random words and shifts                      4,000,000    0
==========================================================  ===========  ==========

EMIT reads only 18 bits a half, so its inputs are covered in full. Init
words are 32 bits a half, and for them only the edge values (zero and every
power of two, negated and not, each with its neighbours) and the random
words were run. The check failed as it must on two planted faults. When the
round bit was no longer set from the shifted-out bits, 196,608 EMIT words
differed. When the clamp case for one above the largest value was dropped,
16 EMIT words and 8,894 edge words differed.

Results
-------

Unit synthesis is ``make unit-timing UNIT=cwe_lane`` (lane 0, slow corner,
ideal clock, 200 ps uncertainty, 5% late derate, no wires). Its own report
lists only the 20 worst endpoints, which are all SRAM outputs, so the slack
of each register group was read with ``report_checks`` on the netlist that it
writes, under the same constraints.

===========================================  =============  =============
figure                                       7d392b9        63ebcbb
===========================================  =============  =============
unit worst slack (SRAM into BIST collar)     +0.85 ns       +0.85 ns
worst register-to-register path              +1.64 ns       +1.61 ns
that path's endpoint                         convert_imag   pair_imag
``convert_imag``                             +1.64 ns       +3.32 ns
``convert_real``                             +2.38 ns       +3.37 ns
``converted_imag`` (rounding stage)          +3.02 ns       +3.16 ns
``pair_real`` and ``pair_imag`` (combine)    +1.66 ns       +1.61 ns
accumulator and adder halves                 +1.66 ns       +1.73 ns
cells with buffers                           22,219         22,285
flip-flops                                   2,286          2,317
bench factor latency                         851 cycles     851 cycles
bench sample and pixel interval              72 and 48      72 and 48
===========================================  =============  =============

The conversion gains 1.68 ns on the unit and is no longer among the lane's
worst paths. The lane's own figure did not improve, because the unit's worst
slack is the macro's read into the BIST collar compare and the combine stage
and the adder halves sit at +1.6 to +1.7 ns. Area mapping moves the combine
and adder figures by a few tens of picoseconds between runs. The new worst
conversion path starts at ``operand_kind``, whose decoded select drives the
input muxes of both halves through a tree of small buffers (2.3 ns of the
3.6 ns).

At 63ebcbb the bench (all sixteen items, 851, 72 and 48 cycles) and the
assertion runs (12 runs) pass. Mutants caught 30 of 30 (18 of 20 in the
control group, both survivors outside the lane), though none of the drawn
mutants fell in the conversion. Coverage is 99.48% of lines (2,088 of 2,099)
and 98.23% of branches (832 of 847), against 99.47% and 98.23% at 7d392b9
with the same points left uncovered.

Placement
---------

The change was taken through placement on the main line's flow (branch
``lane-convert`` at 8f337a5, four lanes, three threads), beside the release
run on the main line's RTL, which was placed with the same scripts:

=========================  ==============  ==============  ===============
placement                  die (um)        WNS (ns)        TNS (ns)
=========================  ==============  ==============  ===============
main line, release run     3554.40 x       -1.58           -171.60
                           1791.72
``lane-convert``           3559.20 x       -1.68           -102.16
                           1795.50
=========================  ==============  ==============  ===============

The 103,173 logic cells (main line 102,544) give a die 4.8 um wider. The
total negative slack falls by two fifths, while the worst figure moved the
other way by 0.1 ns, which is within the spread between two placements of
equal RTL on this design (-1.90 and -1.58 ns for the release runs at 895b619
and at 7d392b9).

Not checked
-----------

The change was not routed, so the gain on the routed database is not
known. The -3.31 ns path had about 4.3 ns of carry and buffers in
front of the sign-bit chain, and both are gone, but the repair and the
wires will differ. The combine stage and the adder halves, which
also fail after routing, were not changed. Init words were checked on edge
values and random words only, not exhaustively. The clamp branches of the
conversion's rounding stage and the clamped shift amounts (t above 34 or
below -33) are not reached by the bench, as before. Prescan power was not
estimated again.
