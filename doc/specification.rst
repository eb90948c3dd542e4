Zeballos-CWE block specification
================================

Zeballos-CWE is the noise-decorrelation and SNR-combining weight engine of a
16-coil MRI receive processor. During the noise prescan it accumulates the
16 x 16 coil noise covariance from sample vectors, factors it with a complex
Cholesky decomposition (L L^H = R) and inverts the factor. The inverse factor
L^-1 is sent to the combiner. During imaging every pixel's coil sensitivity
vector s is whitened (y = L^-1 s) and turned into SNR-optimal weights
w = y / |y|^2, which leave as 16 complex 16-bit values.

The block is one flat level, ``zeballos_cwe``, in IHP SG13G2 at 136 MHz
(7.35 ns). The ports, registers, commands and reset behaviour are specified in
:doc:`interface`. This document covers the design inside: units, number
formats, memory maps, the phase schedule, the floorplan and the clocking.

Units
-----

========================  ======================  ==================================================
unit                      module                  job
========================  ======================  ==================================================
sample port               ``cwe_sample_port``     ``smp_*`` capture register at the pins, handshake
stream port               ``cwe_stream_port``     ``sens_*`` AXI4-Stream slave, beat packing, A/B state
tile store                ``cwe_tile_store``      eight 256x64 banks in four face-to-face pairs
operands                  ``cwe_operands``        per-lane sample and pixel buses (16:1 muxes)
lane                      ``cwe_lane``            complex MAC, bank interface, accumulators (x4)
row buffer                ``cwe_row_buffer``      row k of L broadcast to every lane
rsqrt                     ``cwe_rsqrt``           shared reciprocal square root, iterative, 8 cycles
pixel norm                ``cwe_pixel_norm``      lane reduction, norm, weight scaling
sequencer                 ``cwe_sequencer``       phases, column schedule, enables
weight port               ``cwe_weight_port``     512-bit staging register, two-entry output buffer
register file             ``cwe_ahb_regs``        AHB-Lite slave on ``hclk``
crossings                 ``cwe_cdc_handshake``,  command handshake, status synchronisers,
                          ``cwe_sync``,           ``rst_n`` synchroniser, reset flags
                          ``cwe_reset_sync``
memory BIST               ``cwe_mbist``,          March C- controller, one collar per bank group
                          ``cwe_mbist_collar``
clock gate                ``cwe_clock_gate``      ``sg13g2_slgcp_1`` with test enable on ``test_mode``
memories                  ``cwe_sram_64x64``,     wrappers of the IHP macros
                          ``cwe_sram_256x64``
========================  ======================  ==================================================

``LANES`` is the sizing parameter of the plan. The model shows that two lanes
cannot meet the 1,000-cycle factor latency (see `Cycle budget`_), so the RTL
is built for four lanes and stops at elaboration for any other value.

Phases
------

The sequencer runs the phases IDLE, PRESCAN, FACTOR, EMIT, IMAGING and BIST.
FACTOR computes L and L^-1 together (the inversion is folded into the
Cholesky column loop, see `Factor and inverse`_), so there is no separate
INVERT phase. Phase codes are given in :doc:`interface`.

============  ===============================================================
phase         what happens
============  ===============================================================
IDLE          nothing runs; clocks of every datapath are gated off
PRESCAN       2^n sample vectors accumulated into the covariance banks
FACTOR        coil exponents, then 16 Cholesky columns with the inverse
EMIT          the 16 rows of L^-1 leave on ``wgt_*`` with ``wgt_factor`` high
IMAGING       one weight beat per pixel of every tile that arrives
BIST          March C- on all 16 macros, in four groups
============  ===============================================================

PRESCAN moves to FACTOR after the last vector's walk, FACTOR to EMIT after
column 15 if every pivot was positive (else to IDLE with the pivot flag set),
and EMIT to IMAGING after row 15 has been taken. IMAGING runs until a command
changes phase.

Number formats
--------------

All arithmetic is integer and exactly defined, so the RTL and the model in
``model/`` agree bit for bit. Sums of products are accumulated exactly in
wide accumulators, so the order of the terms does not matter. Rounding and
saturation happen only at the points listed below.

Two helper operations are used throughout:

* ``rnd(v, t)`` is round half up by ``t`` bits: ``(v + 2^(t-1)) >> t``
  (arithmetic shift) for ``t > 0``, ``v`` for ``t = 0`` and ``v << -t`` for
  ``t < 0``. For a complex value it acts on each half.
* ``satW(v)`` clamps to the signed W-bit range. Every clamp that changes a
  value sets a sticky status flag (``ovf`` in PRESCAN, ``fsat`` in FACTOR
  and EMIT). The weight clamp in IMAGING sets no flag.

``bitlen(v)`` is the number of bits of a non-negative integer (0 for 0), and
``mag(z) = bitlen(max(|re z|, |im z|))``.

Samples, sensitivities and weights are signed 16-bit I (real, low half) and
Q (imaginary, high half).

Covariance accumulation
~~~~~~~~~~~~~~~~~~~~~~~

The register file gives ``n`` (5 to 10, N = 2^n vectors) and the product
shift ``s`` (0 to 15). For each vector x and each lower-triangle entry
(i, j), i >= j::

    p     = x_i * conj(x_j)                 exact, 33 bits per half
    A_ij  = sat32(A_ij + rnd(p, s))         32-bit real, 32-bit imaginary

A is zero before the first vector. The diagonal is real. The covariance
estimate is R = A * 2^(s-n), so the accumulator carries the scale 2^-g with
``g = n - s``.

Coil exponents
~~~~~~~~~~~~~~

Before column 0 each coil gets an exponent from its diagonal, which brings
every diagonal of the normalised matrix R' into [2^28, 2^30]. This removes the
spread of coil noise levels before the factor (design review R12)::

    b_i   = bitlen(A_ii.re)
    c_i   = floor((b_i - 29 - g) / 2)
    R'_ij = sat32(rnd(A_ij, c_i + c_j + g))

so that R = D R' D with D = diag(2^c_i). The shift is applied as each entry
is first read in FACTOR, and is mostly a left shift. It goes down to -28
bits while A_ii and A_jj are both 2 or more. A diagonal of 0 gives c_i = -10
for g = -10 and g = -9, and so does a diagonal of 1 for g = -9, so the shift
reaches -29, and -30 when both diagonals are zero at g = -10. A zero diagonal
gives a zero pivot, so FACTOR stops at that column with the pivot flag,
although the off-diagonal entries of that coil can be nonzero through
rounding (x_i = 127 and x_j = 150 at s = 15 add 0 to A_ii and 1 to A_ij).
The init read takes any left shift up to 33 bits, and beyond 31 bits only a
zero entry fits without saturating.

Factor and inverse
~~~~~~~~~~~~~~~~~~

The factor works on R'. Its entries L'_ik are signed 18-bit complex values
(nominally below 2^15). The inverse is built as the lower-left block of the
Cholesky factor of [[R', I], [I, *]], which is M = (L'^-1)^H. Column k of M is
computed in the same pass as column k of L', from the same broadcast row, so
row k of L'^-1 is final at the end of column k. M entries are kept as signed
18-bit mantissas Mm with an exponent G_m for each row m of M.

In column k the row buffer holds L'_kp for p < k. Then:

* Pivot: ``d_k = R'_kk - sum_{p<k} |L'_kp|^2`` (exact). If ``d_k < 2^16``
  the factor stops with the pivot flag and the column number, and nothing is
  emitted. ``fsat`` is not specified after a pivot failure. The floor is
  2^-14 to 2^-12 of the coil's normalised variance: coils that are equal up to
  rounding leave a pivot of a few thousand, which must count as a failure.
* ``(y_k, h_k) = rsqrt(d_k)``, so that 1/sqrt(d_k) is about y_k 2^-h_k.
* For i > k: ``a = sat33(R'_ik - sum_{p<k} L'_ip conj(L'_kp))`` and
  ``L'_ik = sat18(rnd(a * y_k, h_k))``.
* For m < k: ``a = sat33(-sum_{p=m}^{k-1} Mm_mp conj(L'_kp))`` and
  ``Mm_mk = sat18(rnd(a * y_k, h_k))``.
* ``Mm_kk = rnd(y_k, 3)`` (real), and ``G_k = h_k - 3``, which leaves three
  bits of headroom above the diagonal for the rest of row k of M.

The product ``a * y`` is formed in the lane's four 18 x 18 multipliers as
``(a >> 16) * y * 2^16 + (a mod 2^16) * y``, which is exact.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt`` takes an integer 1 <= d < 2^40 and returns a 17-bit y and a shift
h. It is defined step by step, and the RTL follows the same steps::

    b  = bitlen(d)
    e  = 2 * floor((b - 1) / 2)                 even, so d / 2^e is in [1, 4)
    xf = floor(d * 2^(16 - e))                  18 bits, in [2^16, 2^18)
    y  = T[xf >> 13]                            seed, 24 entries (8 to 31)
    repeat twice:
        s1 = (y * y) >> 16
        t  = (xf * s1) >> 16
        u  = 3 * 2^16 - t
        y  = (y * u) >> 17
    h  = 16 + e / 2

The seed table is ``T[i] = round(2^16 / sqrt((i + 0.5) / 8))`` for i from 8 to
31 (round half up). ``floor`` of a negative shift count is a left shift. The
result is accurate to about 15 bits.

Emitted factor
~~~~~~~~~~~~~~

Row k of L^-1 leaves as 16 complex 16-bit entries Q_kj with one exponent X_k
for the row, chosen when the row is final (design review R12)::

    F_j   = G_j + c_j
    X_k   = 15 - max_{j<=k} (mag(Mm_jk) - F_j)
    Q_kj  = sat16(rnd(conj(Mm_jk), F_j - X_k))       j <= k
    Q_kj  = 0                                          j > k
    Q_kk.im = X_k

``conj`` negates the imaginary half before it is rounded. The diagonal of
L^-1 is real, so its imaginary half carries the row exponent as a signed
16-bit number: entry (k, j) of L^-1 is Q_kj 2^-X_k. L^-1 here is the inverse
factor of the covariance estimate R = A 2^(s-n).

Weights
~~~~~~~

The inverse banks hold the same Q_kj with a zero imaginary diagonal. For each
pixel with sensitivities s_j::

    Y_k   = sum_{j<=k} Q_kj s_j                       exact
    A_k   = rnd(Y_k, X_k - Xmin)                      Xmin = min_k X_k
    e_k   = max(0, mag(A_k) - 16)
    m_k   = rnd(A_k, e_k)                             18 bits
    emax  = max_k e_k
    N     = sum_k rnd(|m_k|^2, 2 (emax - e_k))

If N is zero every weight is zero and the zero-norm counter counts the pixel.
Otherwise, with ``(yN, hN) = rsqrt(N)`` and ``gN = rnd(yN * yN, 17)``::

    t_k   = 2 hN - 17 + 2 emax - e_k - Xmin - WX
    w_k   = sat16(rnd(m_k * gN, t_k))

where WX is the output shift of the register file, so the weight is
w_k 2^-WX. This is y_k / |y|^2 with y = L^-1 s.

Memory maps
-----------

Lane l owns rows S_l of L' and rows 15 - S_l of M::

    S_0 = {0, 7, 11, 12}     M rows {15, 8, 4, 3}
    S_1 = {1, 6, 9, 14}      M rows {14, 9, 6, 1}
    S_2 = {2, 5, 10, 13}     M rows {13, 10, 5, 2}
    S_3 = {3, 4, 8, 15}      M rows {12, 11, 7, 0}

Row i of L costs i(i+1)/2 multiply-accumulates over the whole factor and row
m of M costs (15-m)(16-m)/2, so every lane has 172 of each.

Covariance bank k (lane k) is 64 words of 64 bits, real half in bits 31:0 and
imaginary half in bits 63:32. Row i of S_k, in ascending order, takes i + 1
consecutive words from address 0 up (entry (i, p) at base_i + p), 34 words in
all. A row of L' is last read in column i. Row 15 - i of M has the same
length as row i of L', so for the two rows of S_k below 8 it reuses their
words (entry (m, k) at base_(15-m) + k - m), since it starts only at column
15 - i > i. The other two rows of M take words 34 to 58. Words 59 to 63 are
unused.

Inverse bank k holds Q at the same addresses as M in the covariance bank,
real half sign-extended in bits 31:0 and imaginary in 63:32. It is written in
EMIT and read in IMAGING only.

Tile buffer A is banks T0 to T3 and buffer B is T4 to T7. Beat b (0 to 3) of
pixel p writes two words to banks 2(b mod 2) and 2(b mod 2) + 1 of the buffer
at address 2p + (b div 2): coils 4b and 4b+1 in the first, 4b+2 and 4b+3 in
the second, each coil as 32 bits (I low). A pixel is read in two cycles
(addresses 2p and 2p+1, four banks each).

Cycle budget
------------

Prescan walk
~~~~~~~~~~~~

Each lane walks its 34 entries row by row, diagonal first, so that x_i is taken
from the lane's sample bus at the diagonal and held on the b side of the
multipliers for the row (see `Prescan path`_). Entry e is in walk stage s in
cycle 2e + s of the walk. Its sample is selected in stage 0, it is read in
stage 4 and written in stage 9, so reads and writes alternate on the bank
port. The walk of one vector takes 72 cycles, and the next vector is
accepted in the last cycle of the walk at the earliest, so a vector never
waits in a queue. A vector that is offered later is accepted in the cycle in
which it arrives, and its walk then starts while the last entry of the walk
before is still in the pipeline: one cycle late it is in stage 7, two cycles
late in stage 8 and three cycles late in stage 9. The first vector's reads
are skipped (A is taken as zero). The last entry of the last vector is
written in walk cycle 75, and the first read of FACTOR is in cycle 76.

Factor schedule
~~~~~~~~~~~~~~~

FACTOR starts with a 6-cycle pass, two cycles after the last walk ends, in
which every lane reads its four diagonal words and the exponents c_i are
formed. Then the 16 columns run one after the other. In column k each lane
works through its tasks in this order:

#. the pivot of column k, if it owns row k of L;
#. entry (k+1, k), if it owns row k+1 (its reads of L'_(k+1)p fill the next
   row buffer as they go by);
#. entries (i, k) of its other L rows i > k + 1, ascending;
#. entries (m, k) of its M rows m < k, ascending;
#. the diagonal Mm_kk, if it owns row k of M.

A task reads one word a cycle (the initial R_ik, then its operands). The
accumulator adds in two 24-bit halves one cycle apart, so a sum is complete
six cycles after the last read (the capture register, the operand
registers, the multiply stage that ends in radix-4 Booth sum and carry rows,
the combine stage and the two halves of the adder). A pivot goes to the rsqrt
from there. Every other sum is clamped to 33 bits in a seventh
cycle and then waits in a four-entry queue until y_k arrives, passes one a
cycle through the multipliers, and the result is written back to the bank.
Writes take the bank port ahead of reads. The column ends when every lane has
written every result and the next row buffer is complete.

The model in ``model/`` counts this schedule cycle by cycle. Its count, from
the last sample handshake to ``wgt_valid && wgt_factor && wgt_last`` with
``wgt_ready`` high, is recorded in ``runs/`` at four and at two lanes, and the
testbench measures the RTL's count in every run that reaches EMIT.

EMIT and IMAGING
~~~~~~~~~~~~~~~~

Row k of L^-1 and output k of a pixel both need, from lane l, one term for each
of its M rows m <= k. With the row sets above this is at most floor(k/4) + 1
terms for every lane, so both run in lock step in 40 cycles: rows or outputs 0
to 3 take one cycle each, 4 to 7 two, 8 to 11 three and 12 to 15 four.

EMIT starts only when column 15 has ended with every pivot positive, so the
combiner never receives part of a factor (design review R13). A pixel takes 48
cycles: the first tile read, 40 multiply cycles that start with the second
read, and the lane pipeline, whose pixel sums leave from the high half of the
adder without the clamp cycle. The pixel norm overlaps the next pixel.

Weight port
~~~~~~~~~~~

The weight port collects a beat coil by coil in a 512-bit staging register
and moves a complete beat into a two-entry buffer at the pins. Each entry
holds the data, ``wgt_factor``, ``wgt_last`` and a valid flag. The entry at
the read pointer drives ``wgt_*`` through one 2:1 mux. A complete beat goes
into the entry at the read pointer when the buffer is empty and into the
other entry when one beat waits, so it moves on in the next cycle unless
both entries are full. ``wgt_ready`` only clears the valid flag of the read
entry and advances the read pointer, so it reaches flip-flop inputs and no
clock-gate enable. Every load enable in the port becomes a gate in synthesis,
and the gates sit early in the clock tree, so an enable that depends on the
port cannot meet the port's input budget. After the clock tree of release
run 5 the paths from ``wgt_ready`` into 14 gate enables missed by 1.04 ns
(run record "Placed timing, size and lane channels", section "After the
tree").

Rows of L^-1 cannot wait in the lanes. A row that arrives while the staging
register holds a beat and both entries are full is dropped, and the sequencer
sends it again, which costs factor latency. An entry that is taken can take
the next beat only one cycle later, and the second entry covers that cycle,
so with ``wgt_ready`` high the buffer never fills. A command that aborts EMIT
or a tile drops the staged beat and the waiting entry, and the entry on the
bus stays until it is taken.

Memory reads and BIST
---------------------

An SRAM's clock-to-output is 5.15 to 5.3 ns at the slow corner in the kit's
model and grows with its load (5.47 ns on a placed trial in the run record
"Placed timing, size and lane channels"). Every ``A_DOUT`` bit therefore has
exactly one load, the capture register beside its macro: ``read_word`` and the
64-bit inverse capture in each lane channel, and in each tile-pair channel the
capture register behind the A/B mux, which the pair shares because its two
banks face each other. A BIST read passes through the same register. Each
collar makes the March C- pattern, loads the capture register of the member
under test in the cycle after each read and compares the captured word one
cycle later. The compare sets fail directly, so after the last read fail is
final in the cycle in which the collar's done rises, and a BIST run has the
length that the interface specification gives. In BIST the tile pairs' A/B
select holds the member under test from the collar start on.

Lane datapath
-------------

Every phase uses the same lane pipeline. An operation is decided, its bank
word is read through the address register at the macro pins and captured a
cycle later, and its operands are registered. The four multipliers then leave
their products as Booth sum and carry rows in the product registers, the
combine stage adds the two products of each half and a correction row into
``pair_real`` and ``pair_imag``, and the accumulate stage adds that to a base
in two 24-bit halves one cycle apart. A prescan entry passes the same stages at
the fixed times of `Prescan walk`_, and its sum goes back to the bank instead
of the accumulators.

The multiply stage takes one cycle, so the product registers are the only
registers between the operand registers and the combine sums. They load with
``multiply_load``, which is registered from the operand select and is set
for every operation that uses the multipliers: in stage 3 of every walk
entry, and in the multiply stage of every MAC, pivot term, pixel term and
scale. EMIT does not use the multipliers. A row of L^-1 is made by the
rounding unit that also serves the init reads, and the operand, product and
pair registers hold through EMIT.

In a walk the registers of the path load at the end of these stages:

==========  ===============================================================
walk stage  registers
==========  ===============================================================
0           sample bus (in ``cwe_operands``), ``walk_address[0]``
1           ``sample_operand``
2           ``operand_a``, ``operand_b`` (diagonal entry), ``multiply_negate``
3           product rows and correction rows, ``bank_address`` for the read
4           ``pair_real``, ``pair_imag``
5           ``rounded_real``, ``rounded_imag``, ``read_word``
6           ``low_*``, ``term_high_*``
7           ``total_real``, ``total_imag``
8           ``bank_address`` and ``bank_write_data`` for the write
==========  ===============================================================

Multipliers
~~~~~~~~~~~

Multiplier m takes one of the four a registers (``operand_a``) and one of the
two b registers (``operand_b``), and its Booth digits are formed from b. With a
and b as complex values the products are p0 = a_re b_re, p1 = a_im b_im,
p2 = a_im b_re and p3 = a_re b_im. The real half of a result is p0 + p1 and the
imaginary half p2 + p3, each product taken with the sign that the operation
needs.

=============  ==========================  ======================  ==========  ===============
operation      a side                      b side (Booth digits)   negated     result
=============  ==========================  ======================  ==========  ===============
prescan entry  x_j from the sample bus     x_i, held for the row   p2          x_i conj(x_j)
MAC            bank word (L'_ip or Mm_mp)  row buffer entry L'_kp  p0, p1, p2  -a conj(b)
pivot term     row buffer entry L'_kp      row buffer entry L'_kp  p0, p1, p2  -|L'_kp|^2
pixel term     Q_kj from the inverse bank  s_j from the pixel bus  p1          Q_kj s_j
scale          parts of the 33-bit sum     y_k in both registers   none        a y_k
=============  ==========================  ======================  ==========  ===============

For a scale, multipliers 0 and 1 take a_re >> 16 and a_re mod 2^16 of the
queued sum a, multipliers 2 and 3 take the same parts of a_im, and the result
of each half is the first product times 2^16 plus the second.

Each product is a radix-4 Booth product of an 18-bit a and an 18-bit b.
Digit i of b, for i from 0 to 8, is d_i = -2 b[2i+1] + b[2i] + b[2i-1] with
b[-1] = 0, and row i holds d_i a shifted left by 2i. When product m is
negated (its negate bit n_m is 1), the sign of every digit is flipped. The row
of a negative digit is written as the complement of its magnitude row, and the
one that completes the negation is added at bit 2i of row i + 1, so no row
needs a carry chain. Row 8 has no next row. Its one is left out, and t_m, the
sign of digit 8, is added back by the correction row. The rows carry a
constant that keeps them non-negative, so each product leaves the tree as a
sum row and a carry row that add up to (-1)^n_m a b + 2^35 - t_m 2^16.

A digit of zero always counts as positive. Its row is then the row of +0
whatever its sign bit and the negate bit, and it adds no one to the next row. A zero
digit taken as negative would give a row of ones and a one in the next row,
which has the same value, so the rule changes no sum. It matters for narrow
operands. A 16-bit b, sign-extended to 18 bits, has b[17] = b[16] = b[15], so
its digit 8 is zero and row 8 is the same for every such b. The top sign of
product m is::

    t_m = (b[17] xor n_m) and (d_8 != 0)

so t_m is zero for every 16-bit b, where without the rule it would follow the
sign of b in every product. The rule holds in every phase. In PRESCAN b is x_i
and in IMAGING it is s_j, both 16-bit.

The correction row of a half takes off the 2^35 of both its products and adds
back their t. For a scale the multiply stage writes the first product of each
half (product registers 0 and 2) already moved up by 16 bits, so that the
combine adder has no select, and that product's 2^35 and t move up with it.
Modulo 2^52 the correction row is::

    other operations   2^52 - 2^36 + (t_first + t_second) 2^16
    scale              2^52 - 2^51 - 2^35 + t_first 2^32 + t_second 2^16

For a scale, b holds y_k, which is positive, and no product is negated, so
both t are zero and the row is a constant.

Prescan path
~~~~~~~~~~~~

In PRESCAN the multipliers form one product p = x_i conj(x_j) per entry,
every second cycle. The diagonal entry of a row loads x_i into both sides.
Every later entry of the row loads only the a side, with x_j, while
``operand_b`` keeps x_i. The Booth digits of b and their select lines, which
reach the 19 cells of every row, therefore stay still for the whole row, and
only the rows of nonzero digits move with each x_j. With the zero-digit rule
row 8 and the correction row are the same in every prescan product. The b-side
mux passes the sample bus only for the diagonal entry. For example, in lane 0
the 12 entries of row 11 load ``operand_b`` once and ``operand_a`` 12 times.

The prescan numbers are narrow, and a walk uses only the bits that carry them.
Each half of p lies in [-2^31, 2^31] and fits in 33 bits. The largest value,
2^31, is the real half of x conj(x) for x = -32768 - 32768j. The sum of a
32-bit word and rnd(p, s) lies in [-2^32, 2^32 - 1] and fits in 33 bits as
well, so sat32 clamps exactly when bits 32 and 31 of that sum differ. The low
bits of a sum never depend on higher bits of its inputs, so a walk leaves the
bits above 32 of the registers in its path as the last wide operation left
them. Every other operation loads the full width. The registers of the path
load as follows:

========================================  ==========  ===================  =======================================
register                                  flops/lane  loads in a walk      reason
========================================  ==========  ===================  =======================================
``operand_b``                             36          diagonal entry only  x_i stays on the Booth side for the row
``operand_a``, ``multiply_negate``        76          every entry          x_j, with only p2 negated
product and correction rows, 32 to 0      270         every entry          the product, exact in 33 bits
product and correction rows, 51 to 33     92          never                loaded only with ``multiply_wide``
``pair_real``, ``pair_imag``, 32 to 0     66          every entry          the product
``pair_real``, ``pair_imag``, 51 to 33    38          never                loaded only with ``combine_wide``
``rounded_real``, ``rounded_imag``        74          every entry          rnd(p, s) above its round bit
``term_high``, 8 to 0                     18          every entry          bits 32 to 24 of the term
``term_high``, 23 to 9                    30          never                above bit 32 of the sum
``total_real``, ``total_imag``, 32 to 0   66          every entry          the sum for sat32 and the write back
``total_real``, ``total_imag``, 47 to 33  30          never                above bit 32 of the sum
``walk_address[0]``, ``walk_diagonal``    7           every entry          the entry in stages 1 and 2
``walk_address[1]`` to ``[3]``            18          every second cycle   entries are two cycles apart
========================================  ==========  ===================  =======================================

Every other operation that uses the multipliers loads the full width. The
wide enables are registered beside the ordinary ones from the same
conditions. ``multiply_wide`` is set with ``multiply_load`` for every
operand select except a walk entry's. ``combine_wide`` is set with
``combine_load`` for a scale, a MAC, a pivot term and a pixel term, which
read ``pair_*`` up to bit 51 (a MAC or pivot sum needs bits 36 to 33 as
well), and never for a walk entry. The upper bits of ``term_high_*`` load
whenever an operation other than a walk is in the low half of the adder, and
those of ``total_*`` whenever one is in the high half, so that pivots, MAC
sums, init reads and pixel sums keep all 48 bits.

The product rows of products 1 and 3 end at bit 35, so 12 of the 88 upper
product flops belong to them and 76 to products 0 and 2, which a scale fills
up to bit 51. Each correction row has three bits below bit 33 and two above
it that differ between operations (bits 16, 17 and 32, and 35 and 51). The
walk shifter takes bit 32 of ``pair_real`` and ``pair_imag`` as their sign.

The bank word enters the accumulate adder only in a walk. The low half adds
its bits 23 to 0 in stage 6, and the high half adds its bits 31 to 24, with
bit 31 as sign in bit 8 of that half, in stage 7. Both take them from
``read_word``, which in a walk holds its word for the two cycles, because the
next entry's word is captured only at the end of stage 7. The high half
takes nothing of the bank word above its bit 8, since a walk reads nothing
above bit 32 of the sum. FACTOR's initial R'_ik never uses this input. An
init read loads the rounded word into the accumulators, the low 24 bits into
the low one and bits 31 to 24, sign-extended to 24 bits, into the high one a
cycle later, so a negative R'_ik is right in all 48 bits. Bits 36 to
34 of ``rounded_real`` and ``rounded_imag`` are sign copies in a walk, but the
register still loads as a whole, because those six flops with an enable of
their own would stay on the free-running clock (see `Power`_). The scale
shifter of the drain takes ``pair_real`` and ``pair_imag`` ANDed with the
align stage of a drain, so it sees zero in a walk, where the combine sums
change with every entry. The accumulators, the scale queue, the conversion
shifters, the row and pixel operand registers and the inverse bank port never
load in PRESCAN.

The walk keeps each entry's bank address in four registers.
``walk_address[k]`` holds an entry in walk stages 2k + 1 and 2k + 2. The
first register loads the entry's address in stage 0 with an enable of its
own, together with ``walk_diagonal``. The other three move together after
stages 2, 4 and 6, so that their 18 flops share one enable and one gate, and
each takes its address from the register before it. The first register and
the diagonal bit, seven flops, load with ``sample_request``, which is also
the enable of the lane's sample bus in ``cwe_operands``, so synthesis puts
them behind that bus's gate (see `Region gates`_).

The moves are in step for every vector, including one that comes late. Let
the next vector be accepted g cycles after the last cycle of the walk, so
that its walk starts in walk cycle 72 + g, when the last entry of the walk
before is in stage 6 + g. That entry made its last move after stage 6, in
cycle 72, and needs ``walk_address[3]`` until stage 8, in cycle 74. The new
walk first loads ``walk_address[0]``, which no entry of the old walk still
uses, and makes its first move after its own stage 2, in cycle 74 + g. For g
= 0 every entry in flight has the same parity, and for g of 1 or more the
last old entry has left stage 8 by then. If the first register moved with the
other three, the load of a walk that starts in cycle 73 would also move
``walk_address[3]`` while the last old entry is in stage 7. That entry would
be written to another entry's word, and its own word would keep the previous
vector's sum. A walk can never start earlier than cycle 72, when the last old
entry is in stage 6, and the ``walk_parity`` assertion in the lane checks it.

The samples themselves stay 16-bit values sign-extended to 18 bits on the a
side, so bits 17 and 16 of a, and with them the top bits of every row of a
nonzero digit, follow the sign of x_j. This is kept, because the multipliers
must take 18-bit operands in FACTOR.

Sample buses
~~~~~~~~~~~~

``cwe_operands`` drives each lane's 32-bit sample bus from a register. When
the lane raises ``sample_request``, once every two cycles of a walk, the
register takes the word of coil ``sample_index`` from the vector that the
sample port holds for the walk. The 16:1 mux in front of it is an AND-OR over
a one-hot coil select. Each coil's word is ANDed with its select bit and the
16 results are ORed, so when the select steps from coil c to coil c', only
the terms of c and c' change. A binary tree would switch a whole level and
its buffered select lines with every step. Each lane still sends four index
wires, and ``cwe_operands`` decodes them into a 16-bit select register, so
the AND-OR sees a select that changes at one clock edge. Decoded straight
from the wires, which cross about 1.2 mm from lane tile 1, the select would
pass through other codes while the index bits arrive at different times
(coil 7 to 0 through 0110, for example), and the word of coil 6 would enter
the OR tree for the skew time.

The lane's index changes only at the end of a request cycle, or when a reset
or ``lane_flush`` returns the walk to its first entry. The select register of
a lane therefore loads in the cycle after each of its requests, when the
index already names the next entry, and in the cycle after an engine reset or
a flush. No request falls in any of these cycles. Requests of one walk are
two cycles apart, and a walk starts at least six cycles after the last
request of the walk before. The command that causes a flush holds
``smp_ready`` low in the cycle of the flush, and a walk starts in the cycle
after its vector is taken, so the first request after a flush or a reset
comes two cycles later at the earliest. The ``sample_select_ready``
assertion in ``cwe_operands`` checks that no request meets a load of the
select. The enable is the OR of two registers, and the 16 flops of a lane
share one gate. Both forms give the same bus. The pixel buses keep their
binary muxes. IMAGING steps them once a slot, and a saving in IMAGING alone
would lower full-load power and so raise both ratios.

Floorplan
---------

The outline is fixed at RTL freeze and is a constant of the flow
(``CWE_DIE_AREA`` and ``CWE_CORE_AREA`` in ``flow/config.mk``): a die of
3,597.60 x 1,799.28 um (2:1 within 0.03%, long side south), core 3,578.40 x
1,776.60 um from (9.60, 11.34) um, which is 46% utilisation of the
synthesised area at four lanes (standard cells without ABC's buffers but
with one tie cell for every flip-flop that has no reset, plus the SRAMs).
The floorplan hook no longer computes the outline from the netlist: it
reports the utilisation on the fixed outline and stops if it leaves 46% by
more than 1.5 points, and the floorplan check holds the die and core to the
settings and the utilisation to the same band. The sign-off limits lock the
die area as a goal.

Three macro columns, one macro wide (784.48 um), stand flush with the core's
west, east and north edges, and the two gaps between them are 612.52 um
wide.

* The west column holds, from the north edge down, the tile pairs T0/T4 and
  T1/T5, then lane tile 0. The east column holds T2/T6, T3/T7 and lane tile
  3. Beats 0 and 2 of a pixel go to the west pairs and beats 1 and 3 to the
  east pairs.
* A tile pair is Tk (R0, pins down) facing Tk+4 (MX, pins up) across a
  120 um channel with the A/B read mux, the capture register and the write
  registers. The channel's mouth at the gap carries the write data, both
  read words, the address and the controls. At 50 um it could not hold them
  (``runs/first_full_pass.rst``), and at 90 um the mouth of T3/T7 still
  overflowed after the clock tree (``runs/lane_regions.rst``). The side
  columns have height to spare.
* Every ``A_DOUT`` bit's load (the capture register, or at a tile pair the
  A/B mux with its register behind it) is placed after global placement at
  the pin's x, just outside the macro's 10 um keep-out, and a mux shared by
  the two banks of a pair in the middle of their channel, which keeps each
  SRAM output well under its 64 fF limit.
* A lane tile is the covariance bank (R0) over a lane channel over the
  inverse bank (MX), so both banks face the lane. The channel height is
  sized from the largest lane with its flip-flops at the size of their scan
  twins (``sg13g2_sdfrbpq_1``), at 64%, which is the most the centre column
  can give while keeping about 190 um below lane tile 2. In release run 5 (a834820)
  the largest lane holds 277,655 um2, and 277,655 um2 / (0.64 x 784.48 um)
  plus two 10 um keep-outs gives 574.56 um.
* Global placement holds each lane's registers and the logic cone that only
  that lane uses (about 17,000 cells) in an exclusive placement region over
  its channel, which keeps every other cell out of it. Without a region, part
  of each centre lane was placed across its banks in the central band, and
  global route took those nets straight over the SRAMs. The region is sized
  at 55%, because repair buffers and upsized cells add about four points to
  the channel in placement, so it widens into the gaps: both sides for a
  centre lane, the gap side for a side lane. In release run 5 (a834820) the regions
  hold 17,017 to 17,120 cells each in 960.16 to 967.84 x 554.56 um. The regions are
  released before detailed placement, because the detailed placer keeps every
  repair buffer out of them.
* The centre column holds lane tile 1 at the north edge, the central band
  (pixel register, row buffer, rsqrt, pixel norm, sequencer) and lane tile 2.
  The band takes the height left above the south strip, at least 150 um and
  at most 200 um, and the rest goes below lane tile 2, where the sample
  muxes and the weight staging meet the south strip. In release run 5 (a834820) the
  band is 200 um and lane tile 2 ends 188.94 um above the core's south edge
  (249.42 um in release run 4). With 121 um there, global route overflowed
  at both ends of the strip (``runs/lane_regions.rst``).
* The south strip, 100 um deep, holds the port registers in pin order.
* The west edge carries the register bus, clocks, resets and test pins, next
  to the register file and the crossings.

Only R0 and MX orientations are used, and every macro has a 10 um keep-out.
Signals route on Metal1 to Metal5. The first placement kept every lane
channel at or below 57% and the vertical demand across each gap at or below
43% of the derated tracks.

South pins follow the combiner's order from west to east: for each coil 0 to
15 its 32 sample bits, then its 32 weight bits, with the six ``smp_*`` and
``wgt_*`` handshake pins between coils 7 and 8 and the 131 stream pins at the
east end. That is 1,161 pins at about 3.0 um.

Power grid
----------

Metal1 rails feed the rows. TopMetal1 straps (6 um wide, a VDD and VSS pair
every W/40 = 89.52 um in release run 5) run north-south and are the block's supply pins.
Metal5 straps (2 um, 21 um pitch from 5 um above each macro's lower edge) run
east-west over the SRAMs only, where they cross the macros' Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` columns. The pitch puts a VDD strap across both
the ``VDD!`` columns (lower 38.8 um) and the ``VDDARRAY!`` columns (above
45.5 um) of a 64.36 um macro in R0 and in MX. Metal5 over the logic made the
grid tool fail, so the logic is fed from TopMetal1 through the rails.
Nothing is drawn on TopMetal2.

Supply enters at five feed points per rail on the long axis, y = H/2 =
899.64 um, at pair centres x = (i + 0.5) W/5 = 359.76, 1,079.28, 1,798.80,
2,518.32 and 3,237.84 um on the fixed die, with VDD 10 um west (349.76,
1,069.28, 1,788.80, 2,508.32 and 3,227.84 um) and VSS 10 um east of each
centre. A TopMetal1 strap of each rail passes under every feed point, and
the sign-off limits lock exactly these ten points as the power sources. The locked
limit is 1.6% static drop at full-load power (2% at 1.25 times that).

Clocking
--------

``clk`` (7.35 ns) enters on the west edge. Every register enable of eight or
more flip-flops becomes an ``sg13g2_slgcp_1`` gate in synthesis, with its
test enable on ``test_mode``, so every gate is transparent in scan shift. The
SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` on one net) stay ungated. The
tree, built after placement, keeps IHP's fanout limit of 8. Before it is
built, a gate whose registers lie in separate places (more than 200 um apart,
or on both sides of a macro) is copied, one copy beside each group, and a
group longer than 800 um is cut along its length, so that no leaf of the
tree reaches across a macro. Region gates above the unit gates are
specified for review in `Region gates`_. ``hclk`` (20 ns)
has its own small tree on the west side. In scan shift both clocks run at 25
MHz (40 ns). Scan uses ten chains, nine on ``clk`` and one on ``hclk``,
stitched by placement, and no chain ends on a synchroniser's first stage.

``clk`` and ``hclk`` are asynchronous. Every crossing goes through a
two-stage synchroniser (``cwe_sync``) or is held data qualified by the
command handshake, and each has a bounded delay in the constraints.

Power
-----

The power targets of the specification are ratios of standard-cell power over
the testbench's windows: idle at most 15% and prescan at most 40% of full
load. SRAM power is left out. The lanes draw most of full-load power and are
busy in PRESCAN as well. The datapath forms all four products for a diagonal
entry too, so a vector costs the lanes 136 x 4 = 544 real products in 72
cycles, 7.56 a cycle. A pixel costs the lanes the same 544 products (136
complex terms) in 48 cycles, 11.33 a cycle, and the pixel norm adds about 64
for the norm and the weights. Prescan therefore does 67% of the lanes' work
of imaging in a cycle, and 60% of all the multiplier work. Power that runs
in every window counts against both ratios (design review A1). The tile and
inverse banks are never enabled in PRESCAN, which the testbench's assertion
run checks.

Two rules follow. A register loads in PRESCAN only for work that PRESCAN
reads, and the inputs of logic whose result a walk does not read are held or
forced to zero where that is cheap (see `Prescan path`_). Registers that hold
share enables in groups of eight flops or more, so that synthesis puts each
group behind one clock gate (see `Clocking`_). A smaller group with an enable
of its own stays on the free-running clock behind a hold mux and is clocked in
every cycle of every window. The small tables are therefore written with one
enable for the whole table:

=====================  =========  =====  =================================================
group                  unit       flops  enable
=====================  =========  =====  =================================================
coil exponent table    sequencer  96     an exponent report from any lane
coil exponent table    each lane  24     the lane's exponent report
zero-norm Gray code    sequencer  16     ``zero_norm_moved``, set when the count changes
row-end stages 1 to 5  sequencer  20     a row end in any of stages 0 to 4
sample select          operands   16     in each lane, a request, reset or flush the cycle before
=====================  =========  =====  =================================================

The sequencer's table has six-bit entries, which hold every c_i (-20 to 6),
and an entry that no report names is written back unchanged through an AND-OR
hold. The lane's table is a shift register that takes each report at entry 3
and moves the others down, so slot s sits at entry s minus the number of
reports taken (modulo 4) during the pass, and at entry s after it. The count
of reports is cleared when the pass starts.

The row-end stages never stall. Their valid bits move on in every cycle, and
a row end that meets a full weight port is dropped with its row, which the
sequencer sends again (see `Weight port`_). The row stages move together
while a row end is in any of stages 0 to 4, and a stage with no row end may
take a stale row, which the weight port never reads.

The Gray code loads in the cycle after the count changes, so it still lags
the count by one cycle and changes one bit at a time. Because it holds
between changes, it is reset together with the count, and a PRESCAN command,
which clears the count, also sets ``zero_norm_moved``.

The enables of these groups and of the prescan path are formed from
registers on ``clk``, and no port reaches them. A gate sits at its unit's tap,
early in the clock tree, so a path from a port into a gate's enable has less of
the cycle than the port budget counts. A path from ``wgt_ready`` into a
clock-gate enable was the worst path after the clock tree of release run 5
(record Placed timing, size and lane channels, section After the tree), and
the weight port's output buffer removed it. The sample bus registers in
``cwe_operands`` keep ``sample_request`` as their enable. It is formed in the
lane from ``walk_start`` and the walk registers and crosses about 1.2 mm from
lane tile 1 to the gate. The select register's enable is local. On the
synthesised netlist, without wires or tree, the enables of every gate that
this section adds or regroups have at least 5.9 ns of slack, and the sample
bus gates 5.98 ns (record Prescan gating on the current multiply stage,
section Timing). The wire from lane tile 1 and the early arrival of the gate
in the tree are not in that figure, so it must be read again on a placed
netlist with the tree.

Region gates
~~~~~~~~~~~~

The unit gates stop their registers, but the tree above them, the gates
themselves and every register that no gate serves are clocked in every cycle
of every window. In the idle window of release run 5's final netlist that was
31.78 mW of tree and 7.18 mW of free-running registers out of 45.02 mW (record
Power breakdown of release run 5's final netlist). We therefore add a second
level of gates, one for each part of the datapath that has long stretches
without work: each lane, the tile store, and the pixel and weight datapath.
This section specifies them for design review. None of it is in the RTL yet.

A region gate is a ``cwe_clock_gate`` (``sg13g2_slgcp_1`` with its test
enable on ``test_mode``) at the region's tap in the balanced tree. It takes
the place of the branch buffer there, and the region's unit gates and
free-running registers hang below it. Three things stay out of every
region. The SRAM clock pins stay on the free-running clock, because the
inverse banks sit in the lane regions, which run in PRESCAN, and macro power
is not in the ratios. Port registers stay out, so that the port registers of
one interface keep one clock depth and no gate delay is spent against the
port skew budget. Registers that must count, hold a handshake or follow the
other clock while their region has no work stay out too.

=======  ==============================================  ===============================================
region   registers                                       kept outside
=======  ==============================================  ===============================================
lane k   every register of ``lane_k``: walk, walker,     the clocks of cov bank k and inv bank k, the
         bank pipeline, scale queue, accumulators, the   lane's sample bus and select registers in
         bank and inverse port registers,                ``cwe_operands`` and its read register in
         ``read_word``, ``inverse_capture`` and the      ``cwe_row_buffer``
         lane's BIST collar (2,354 to 2,386 flops)
tile     every register of ``cwe_tile_store``: the pair  the tile bank clocks and all of
         write registers, ``read_select``,               ``cwe_stream_port``: its write register at the
         ``read_pending``, the capture register behind   pins and ``sens_tready`` (port registers), the
         the A/B mux and the four collars (698 flops)    beat counter and the buffer state
pixel    every register of ``cwe_pixel_norm``, the       the weight port's two output entries, their
         pixel register, pixel selects and pixel buses   valid flags, the read pointer and
         of ``cwe_operands``, and the weight port's      ``factor_taken`` (port registers), and its
         staging register (3,120 flops)                  staging state and pixel count
=======  ==============================================  ===============================================

The weight port's pixel count stays out because it moves when a staged beat
enters the output buffer, which can happen long after the pixel datapath has
gone quiet, once the combiner takes a beat. The flop counts above are those of
the synthesised netlist of the RTL of 5ca4b34 (``make synth FLOW_CORES=2`` on
commit 7cdfc63), counted by a short script of ours that is not in the
repository. The regions hold 13,269 of its 17,835 flip-flops and 649 of the
873 on the free-running clock. The sequencer, the sample port, the stream
port, the output side of the weight port, the row buffer, the rsqrt, the
sample side of ``cwe_operands``, the BIST controller, the register file, the
crossings and the ``rst_n`` synchroniser stay on the shared tree with their
unit gates.

Enables
^^^^^^^

A region is open in every cycle at whose end one of its registers would
change, and it may be open in others. A closed region therefore changes no
value that the ungated design would change, so the gate cannot be seen at any
port or at any register outside the region. This stability rule is what the
assertion run must check, in every cycle and for every register of every
region. An enable that is held high breaks no port, so it is seen only by a
second check of that run: in the workload's idle window no command reaches
the engine and every region must stay closed, and in its prescan window the
tile and pixel regions must.

The enable must arrive early and settled. The gate's clock pin is at the tap,
ahead of the region's registers by the insertion delay below the tap, and the
latch of ``sg13g2_slgcp_1`` passes whatever arrives while the clock is low.
Each region's enable is therefore one flip-flop on the free-running clock
beside its gate (``lane_clock_open``, ``tile_clock_open``,
``pixel_clock_open``), set one cycle ahead from registered state, with at
most one wake register ORed in. A wake register is needed only where the
region's first load comes in the cycle after a port handshake, which no
register can know a cycle earlier. A region whose registers lie in two
places (the tile region in both side columns, the pixel region in the central
band and at the weight staging) gets a gate and an enable flip-flop in each.
The four lane flip-flops take the same input and need a ``keep`` attribute,
or synthesis merges them.

========  =======================================================  ================
region    enable flip-flop set for the next cycle when             wake register
========  =======================================================  ================
lane k    the phase is FACTOR, EMIT or BIST, or ``walk_active``,   ``walk_start``
          a bit of ``walk_drain``, ``pixel_busy``, a bit of
          ``pixel_tail``, ``command_valid`` or ``lane_flush`` is
          high
tile      ``write_enable`` or ``pixel_busy`` is high, the phase    ``write_enable``
          is IMAGING with ``tile_valid`` high, or the phase is
          BIST
pixel     the phase is EMIT, or FACTOR with column 15 running      none
          (``column_running`` high and ``column`` = 15), or
          ``pixel_busy``, a bit of ``pixel_tail`` or
          ``norm_busy`` is high
========  =======================================================  ================

``walk_drain`` is a new three-bit shift register in the sequencer that takes
``walk_active`` and ``walk_cycle`` = 71, so that its bits cover walk cycles
72 to 74. ``norm_busy`` is a new output of ``cwe_pixel_norm``, high while a
valid bit of its pipeline is set (``sum_valid``, ``aligned_valid``,
``operand_valid``, ``partial_valid``, ``product_valid``, ``norm_final``,
``norm_done``, ``weight_valid``), while a pixel buffer is busy or full, or
while the finish state is not FINISH_IDLE. The other inputs are registers of
the sequencer, the stream port and the command crossing. A walk cycle is
counted as in `Prescan walk`_, and pixel cycle c is the sequencer's
``pixel_cycle``, 0 in the cycle after ``pixel_start``.

=====================  ======================  ===================  =======================  ===================
region and work        first load              gate passes from     last load                gate passes until
=====================  ======================  ===================  =======================  ===================
lane, a walk           walk cycle 0            walk cycle 0, by     walk cycle 75 (the bank  walk cycle 75
                                               the wake register    enable and ``overflow``
                                                                    clear after the last
                                                                    write)
lane, a pixel          pixel cycle 2 (first    pixel cycle 1        two cycles after pixel   one cycle later
                       slot)                                        cycle 47 (the last
                                                                    partial sums leave)
lane, a flush in       cycle f                 cycle f              cycle f + 1 (the         cycle f + 1
cycle f                                                             multiply stage and the
                                                                    read captures)
tile, a beat taken in  cycle a + 1 (pair       cycle a + 1, by the  cycle a + 2              cycle a + 2
cycle a                write registers)        wake register        (``pair_write`` clears)
tile, a pixel          pixel cycle 0           pixel cycle 0        pixel cycle 2 (second    one cycle after
                       (``read_select``)                            word captured)           pixel cycle 47
pixel, a pixel         pixel cycle 2 (pixel    pixel cycle 1        last weight into the     one cycle after
                       register and selects)                        staging register         ``norm_busy`` falls
pixel, EMIT            first cycle of EMIT     column 15            last row into the        one cycle after
                       (staging cleared)                            staging register         EMIT
=====================  ======================  ===================  =======================  ===================

The lanes run through FACTOR, EMIT and BIST by phase, since these phases keep
the lanes busy for most of their length and lie in no power window. FACTOR
starts in walk cycle 72 of the last walk, while ``walk_drain`` still holds the
lanes open, and a command or a failed pivot flushes the lanes in the cycle
after it, which ``command_valid`` or the FACTOR phase opens. The flush does
not clear ``multiply_load``, ``combine_load`` or ``read_pending``, so the
product, pair and capture registers take one more step after it, and
``lane_flush`` keeps the lanes open for that cycle. In IMAGING the lanes, the
tile store and the pixel datapath follow the pixels, so they close while the
engine waits for a tile. The stream port takes beats only in FACTOR, EMIT and
IMAGING (see :doc:`interface`, section Sensitivity stream), and in each of
these it can stay ready for a long time with no beat arriving, so the tile
region follows the beats rather than the phase or ``sens_tready``.

We modelled these enables in a monitor bound into the RTL of 5ca4b34 (an
experiment that is not in the repository). At every edge that a closed gate
would stop, it compared every register of every region with its value a
cycle before. In the testbench's twelve runs it found no change. Left out one
at a time, ``lane_flush``, the lanes' ``pixel_tail``, either wake register,
``tile_valid``, the column 15 term and ``norm_busy`` each gave changes.
``walk_drain`` cut to two cycles gave changes only in a copy of the nominal
run with vectors up to 11 cycles late, since no run of the testbench leaves
a gap of four cycles or more after a walk: ``bank_enable`` and
``bank_write`` then stay high for a second cycle, and the bank would write
the entry again.

One register breaks the stability rule as the RTL stands. ``pair_buffer`` in
``cwe_tile_store`` takes ``write_buffer`` in every cycle, and
``write_buffer`` moves whenever the stream port is ready, with or without a
beat. It is used only with ``pair_write``, so it must load only with a write,
as ``pair_address`` does. Every bank access stays the same. The monitor did
not see it, because it moves only when the stream opens again after a
command has aborted a tile of buffer B and no beat is written in the first
ready cycle.

Timing and the tree
^^^^^^^^^^^^^^^^^^^

Every enable path ends at a gate whose clock arrives ahead of the region's
registers by the insertion delay below the tap, so it has the period less
that delay, the clock-to-output of its register, its wire and the setup of
the latch. The enable flip-flop sits beside its gate. The two wake paths are
long: ``walk_start`` runs from the central band to each lane tap (about 1.7
mm to lane tiles 0 and 3), and ``write_enable`` from the stream port at the
east end of the south strip to the taps in both side columns (about 4.6 mm
to the west pairs). Both must be read after the tree. If one cannot meet its
setup, its region opens a cycle earlier on its port's ready flag instead (a
copy of ``smp_ready`` or ``sens_tready``), and then runs while the port
waits.

A region gate adds a cell to its branch. The tree builder must take it as
the branch buffer at the tap. If it balances the gate by padding the other
branches instead, the latency-balancing buffers, which took 11.78 mW in every
window of release run 5, grow and give part of the saving back. Their number
and power must be read after the tree.

A unit gate serves one region or none. Yosys ``clockgate`` groups registers
by enable net across units, and in the synthesised netlist of 5ca4b34 four
gates cross a region's edge: the gate of each ``lane_k.sample_request`` holds
the lane's ``walk_address[0]`` and ``walk_diagonal`` (seven flops) and the
lane's 32-bit sample bus in ``cwe_operands``. The flow must split such a gate
by region, not only by placement. Synthesis also merges equal registers of
different lanes (``walk_shift``, ``walk_skip``, ``scale_held``, ``scale_y``,
``scale_h``, the collars' ``selected`` and part of ``scale_amount`` exist
once for the four lanes). A merged register serves four regions, which is
safe only while the four lane gates have the same enable, as here.

Reset, BIST and scan
^^^^^^^^^^^^^^^^^^^^

The engine reset sets the enable flip-flops rather than clearing them. Every
region then runs while ``rst_n`` holds the engine and in the first cycle
after, as the ungated design does, so registers without a reset
(``combine_load``, for example, or the read registers that Yosys makes for
the scale queue) leave reset with the same values as they would without the
gates, and the stability rule needs no exception. A region's registers with a
reset are cleared whatever its gate does. A pulse that the gate cuts short as
``rst_n`` falls reaches only registers that the reset clears or that settle
in the following cycles of the reset. ``hresetn`` alone reaches no region.

In BIST the lane and tile regions are open for the whole phase, because their
collars, capture registers and the drivers of the macros' BIST pins are in
them. The pixel region takes no part in BIST and opens only to finish a pixel
that the BIST command interrupted. In scan shift and capture ``test_mode`` is
high, so every region gate is transparent like the unit gates and every
register shifts and captures. The enable flip-flops and the wake OR are
ordinary logic on ``clk`` and sit on the chains. A region gate's enable pin
cannot be observed with ``test_mode`` high, so a stuck enable is found only by
the functional runs. The netlist check that every gate's test pin is on
``test_mode`` (design review R8) must cover the region gates.

Cases for review
^^^^^^^^^^^^^^^^

Each case must leave every port as the ungated design would, and satisfy the
stability rule in every cycle.

=============================================  ================================================
case                                           what to check
=============================================  ================================================
AHB reads and writes in IDLE, CONFIG, ignored  no region opens, except the lanes for one cycle
command codes                                  after a command that reaches the engine
a vector offered in IDLE or BIST, a beat       not taken, and the lane and tile regions stay
offered in IDLE, PRESCAN or BIST               closed
vectors 0 to 11 cycles after the last cycle   every entry written; the lanes close after walk
of a walk, and vectors 100 or more cycles      cycle 75 and open again with ``walk_start``
apart
beats in FACTOR, EMIT and IMAGING with gaps,   each beat reaches its bank, ``pair_write`` is
and the last beat of a tile                    never high for two cycles, ``tile_valid`` timing
                                               unchanged
STOP in IDLE, in PRESCAN (in a walk and in     the flush lands, no bank enable is left high, a
walk cycles 72 to 75), in FACTOR (exponent     pixel in flight finishes and its weights are
pass, a column, column 15), in EMIT with a     dropped, a held weight beat stays on the bus
row held, in IMAGING (in a pixel, between
pixels, with a tile waiting) and in BIST
PRESCAN in FACTOR, EMIT and IMAGING, BIST in   as for STOP, and BIST length unchanged
IMAGING in the middle of a pixel
a failed pivot                                 the lanes are flushed, IDLE with the pivot flag
``wgt_ready`` low through EMIT and through a   staging, output buffer and pixel norm hold, and
long stretch of IMAGING                        nothing is lost while the pixel region is closed
BIST from IDLE and after IMAGING               collar results and the BIST length of
                                               :doc:`interface` unchanged
scan shift and capture                         every region gate transparent, the scan shift
                                               simulation passes through every chain
``rst_n`` in walk cycles 70 to 76, in pixel    every region open in reset; the next prescan and
cycles 45 to 47 and the two cycles after, in   tile match the model
the cycle of a pair write, in BIST; both
resets; ``hresetn`` alone
=============================================  ================================================

Registers with an enable on the free-running clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In the synthesised netlist of 5ca4b34, 456 of the 873 free-running
flip-flops have an enable in the RTL. Yosys ``clockgate`` left 443 of them
because their group is below ``CWE_CLOCKGATE_MIN_FLOPS`` (eight flops on one
enable net), in 157 groups of one to seven, and 13 because their clear does
not wait for their enable (``add_base_accumulator``, ``add_pair`` and
``add_rounded`` in each lane and bit 0 of the sequencer's ``read_address``),
which ``clockgate`` cannot gate. The other 417 have no enable in the
netlist. They are valid bits, state that is written in every cycle,
synchronisers, and 32 registers that Yosys makes in its state machine and
memory passes.

==============  =====  ======  ===============================================  ===========================================
unit            flops  region  groups                                           proposal
==============  =====  ======  ===============================================  ===========================================
each lane       59-68  lane    BIST collar 22, ``bank_address`` 6,              none for idle, where the region closes;
(248 in all)                   ``inverse_address`` 6, walker 5, walk entry 6,   see below for prescan
                               exponent pass 4, queue pointers 4, drain entry
                               2, ``scale_amount`` 3, adder controls 4
tile store      66     tile    four collars of 16, ``read_select``              none
pixel norm      23     pixel   buffer state, read count, finish flags           none
operands        12     pixel   pixel selects, three flops a lane                none
sequencer       78     none    walk cycle 7, pixel loop 25, column and emit     regroup 70 under four enables with AND-OR
                               state 22, slot state 10, settings 6, phase and   holds: the walk counter with
                               status flags 8                                   ``vectors_taken``, the output shift with
                                                                                the prescan settings, the pixel loop, and
                                                                                the column and emit state with the slots
BIST            9      none    group, done, fail, collar members                one enable for all nine
controller
weight port     18     none    pixel count 7, staged row and flags 10,          none, since their enables come from the
                               ``emit_drop`` 1                                  output buffer's valid flags and read
                                                                                pointer
stream port,    2      none    ``commit_buffer``, ``acknowledge``               none, buffer state and crossing
crossing
==============  =====  ======  ===============================================  ===========================================

We keep the threshold at eight. On the figures of release run 5 a closed gate
(0.65 mW for 312 gates) costs less than half of one free-running register
with an enable (4.45 mW for 753), so power alone would gate every group of
two or more (98 more gates, 384 flops). But each new gate turns its register
enable into a gate enable on an early clock, and most of the small groups in
the lanes take their enables from the walker and pipeline logic, whose paths
into gate enables already miss setup (record Prescan gating on the current
multiply stage, section Timing). The sequencer and BIST groups are therefore
regrouped in the RTL, as the exponent tables were, with enables formed from
registers.

In the lanes, 40 flops or so of each (the collar and the registers that only
FACTOR loads) sit still through a walk but are clocked in every cycle of
PRESCAN, where the lane region is open. Grouped behind gates they would save
prescan power, but they are idle in IMAGING too, and the collar module is
shared with the tile store, whose region is open at full load. On the figures
of the estimate below the change would take 2.3 mW from prescan and 3.4 mW
from full load, which moves prescan from 62.1% to 61.9% but idle from 17.4%
to 17.7%. We leave them for the work on the prescan datapath.

Estimate
^^^^^^^^

This is an estimate from the tables of the record Power breakdown of release
run 5's final netlist (typical corner, extracted wires, clock tree), not a
run. Its windows are 45.02, 103.40 and 161.96 mW. The region savings are the
record's own (section Remedies): 13.90 mW in the four lanes, 0.91 mW in the
tile store (which the record counts with the stream port's datapath, here all
port registers) and 1.49 mW in the pixel and weight datapath in idle, and the
last two in prescan. Eight gates and eight enable flip-flops are counted at the
record's averages (2.1 uW for a gate, and 16.6 uW for a free-running register
with its share of the register-only buffers), 0.15 mW in every window. The
sequencer's 70 flops are priced at its own figure of 9.8 uW a flop (1.90 mW
for 194) and the BIST controller at its 0.05 mW. A group saves only in the
windows in which its enable stays low: the walk counter runs in PRESCAN, the
pixel loop and the column, emit and slot state in IMAGING. The monitor above
found every region closed through the workload run's idle window, the lanes
open and the tile and pixel regions closed through its prescan window, and
every region open through its full-load window, as the estimate assumes.

===========================================  =======  =======  =========  =====  =======
step                                         idle     prescan  full load  idle   prescan
                                             (mW)     (mW)     (mW)       ratio  ratio
===========================================  =======  =======  =========  =====  =======
release run 5's final netlist, as measured   45.02    103.40   161.96     27.8%  63.8%
region gates                                 28.86    101.15   162.11     17.8%  62.4%
and the sequencer and BIST groups regrouped  28.12    100.48   161.93     17.4%  62.1%
===========================================  =======  =======  =========  =====  =======

Idle stays 3.8 mW over its limit of 15%, and prescan stays far over 40%,
because the lanes are open and busy through PRESCAN and the shared tree above
the taps (14.52 mW in the record) runs in every window. The prescan gating
(e4e91c1 to 5ca4b34) came after the record's netlist. It took the sequencer's
free-running flip-flops from 273 to 142 in synthesis (record Prescan gating on
the current multiply stage), all outside every region, which at 9.8 uW a flop
would take about 1.3 mW more from idle. The largest items left are the
latency-balancing buffers (11.78 mW) and the random data that the testbench
drives on the idle buses (6.00 mW). The estimate assumes that the region gates
add no delay buffers to the tree, which only a run can show.

Bounds
~~~~~~

The measures of this section cannot take prescan to 40% by themselves, and
cutting the power that runs in every window cannot close the rest either. With
prescan at P and idle, the always-on part, at D of full load, removing all of
D from both windows leaves a ratio of (P - D) / (1 - D). On the synthesised
netlist of the earlier form of these measures (P = 51.0%, D = 9.2%, record
Prescan gating after the Booth lane) that is 46.0%, and on release run 5's
placement without them (60.0% and 13.3%, record Power and IR estimate on
release run 5's placement) it is 53.9%. On release run 5's final netlist
with the clock tree (63.8% and 27.8%, record Power breakdown of release run
5's final netlist) it is 49.9%. The RTL of this section, on the synthesised
netlist, gives prescan 45.9% and idle 10.8% against 58.0% and 13.2% before
it, which puts the bound at 39.4% (record Prescan gating on the current
multiply stage).

The remaining cut must therefore come from the switching that only prescan
does, without lowering full load. With D held at 9.2%, prescan at 40% needs
that part to fall from 41.8% to 30.8% of full load, 11 points or 26%. With D
at zero it must still fall by 13%. On the synthesised figures of this RTL,
with D held at 10.8%, it must fall from 35.1% to 29.2%, 5.9 points or 17%. On release run 5's final netlist with the
clock tree, the lanes' prescan datapath (gated registers, the tree below
their gates, logic and buffers) must lose 48% to 59% of its power even after
region gates and the gating of registers that have enables (same record,
section Remedies). The largest items there are the
Booth product registers and their tree, which load at 79% of imaging's power,
and the read-modify-write registers that only prescan loads. No measure that
makes this cut has been designed, so the prescan target stays open. The RTL
of this section must also be measured on a placed netlist with a clock tree
before its figures are relied on, since synthesised figures carry neither
the tree nor wires.
