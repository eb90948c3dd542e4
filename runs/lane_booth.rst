Booth multipliers in the lane
=============================

The lane was the size problem and the first timing problem at once. Unit
synthesis of lane 0 (``make unit-timing UNIT=cwe_lane``) at commit a22ed75
gave 31,557 cells with buffers (24,842 without buffers, ties and macros),
2,314 flip-flops and +0.42 ns of register-to-register slack without wires,
while placed runs read about -2 ns on the multiplier paths. The four
18 x 18 products were built as eight 18 x 9 partial products, each with its
own adder, and the combine stage added four 52-bit terms per half; that block
alone was 8,775 cells. Each half of the conversion also had its own 34-bit
left and right shifter, and two registers (``held_sample``, ``pivot_value``)
copied others in the only cycle they were read.

The multipliers are now radix-4 Booth products left in carry-save form, with
one adder per half in the combine stage, and the conversion uses one shifter
for both directions. The duplicated registers are gone, and the pivot port is
held at zero between pivots so that it does not toggle with every sum on its
long wires to the sequencer. No cycle count changed.

=========  ==========================================  ================  ======  ==========
commit     change                                      cells (without)   flops   slack (ns)
=========  ==========================================  ================  ======  ==========
a22ed75    before                                      31,557 (24,842)   2,314   +0.42
90613c5    Booth products in carry-save form           22,861 (21,021)   2,368   +1.66
4aae813    duplicated registers removed                22,646 (20,777)   2,288   +1.69
45c9396    Dadda tree, one conversion shifter          21,925 (20,157)   2,292   +1.84
4b3fd29    row-wise tree again, four written levels    22,063 (20,282)   2,286   +1.70
dfb46df    pivot port held at zero between pivots      22,219 (20,425)   2,286   +1.64
=========  ==========================================  ================  ======  ==========

The Dadda tree saved about 190 cells a lane but made the testbench's
simulation about three times slower, so the row-wise tree came back. Area
mapping moves these unit figures by about 0.2 ns and 100 cells between
otherwise equal runs. The whole design synthesised to 101,667 logic cells
and 16,284 flip-flops at dfb46df (``make synth`` in a separate clone),
against 120,119 and 16,396 before. That is still 5,667 cells over the bar
of 96,000.

Sharing a multiplier across cycles was not tried, because FACTOR uses the
multipliers every cycle and drains only fill its gaps. The worst unit path is
now +0.85 ns from an SRAM output into the BIST collar's compare, and the
lane's combine adder, conversion and accumulators sit at about 5.3 ns. The
product registers grew from 216 to 272 flip-flops and load on every
multiply, and prescan power was not estimated again.
