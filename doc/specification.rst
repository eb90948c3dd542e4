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
operands                  ``cwe_operands``        lane sample buses (two 8:1), pixel buses (16:1)
lane                      ``cwe_lane``            complex MAC, bank interface, accumulators (x4)
lane adders               ``cwe_combine_adder``,  combine, accumulate and magnitude sums inside
                          ``cwe_prefix_adder``,   each lane
                          ``cwe_magnitude``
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
column 15 if every pivot was at least 2^16 (else to IDLE with the pivot flag
set, at the column of the failed pivot),
and EMIT to IMAGING after row 15 has been taken. IMAGING runs until a command
changes phase.

The tile and inverse banks must stay off in PRESCAN, so the work in flight
when a command enters it is ended as follows. A pixel that has started runs
to its end without terms (see `EMIT and IMAGING`_). The lanes decide an
inverse bank access two stages before the bank sees it, so an EMIT write or a
pixel read decided in the cycle of the command is dropped at the bank pins in
the next cycle, by a registered copy of the command in each lane. Tile words
still in the stream port's and the pair channels' registers are dropped with
the tile that the command drops. A failed pivot drops no tile, so the words
of the beats taken up to the cycle after it are written, the last at the end
of the third cycle after the failure, and a command that reaches the
sequencer in the first two of those cycles is taken in the third. BIST drops
every kept tile, because March C- rewrites both tile buffers.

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
from there. The lane presents the pivot for one cycle with ``pivot_valid``
high, and its 48-bit ``pivot_value`` port is zero in every other cycle. In
the same cycle its flag ``pivot_accepted`` is high when the real half of the
pivot is at least 2^16 (bit 47 clear and bits 46 to 16 not all zero), and it
is low whenever ``pivot_valid`` is low. The lane registers the flag together
with ``pivot_valid``, from the values that load its total register, so the
flag always equals the test of the sum that the port carries. The
sequencer's test is unchanged in what it decides: in FACTOR, with no command
taken in that cycle, the lane with ``pivot_valid`` high (the highest-numbered
one, should there be more) has its pivot accepted when its flag is high, and
otherwise the pivot fails. The sum goes to the rsqrt as before, and the rsqrt
request is the same term as before. The phase change, the lane flush and the
region enables that follow a failed pivot then start from registers in the
lane and not from a 31-bit test of the sum, which was the worst setup path
in the sign-off of release run 15 (-0.58 ns; release run 15, section
Sign-off). Every other sum is clamped to 33 bits in a seventh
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

EMIT starts only when column 15 has ended with every pivot at least 2^16, so the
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

The combine sums, both accumulate halves and the row exponent's magnitude are
built by hand as carry-save rows and a Kogge-Stone carry tree
(``cwe_combine_adder``, ``cwe_prefix_adder`` and ``cwe_magnitude``). The
carries over windows of eight bits are kept through synthesis, because ABC's
area recovery otherwise turns the tree into a ripple chain. ``make
adder-proof`` proves each of them equal to the plain sum for the widths the
lane uses.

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
0           ``sample_low`` and ``sample_high`` (the sample bus, in
            ``cwe_operands``), ``walk_address[0]``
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
the diagonal bit, seven flops, load with ``sample_request``. They are fewer
than eight and on the lane's region clock, so they sit behind a hold mux and
are clocked in every cycle of PRESCAN (see `Region gates`_).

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

``cwe_operands`` drives each lane's 32-bit sample bus from two registers, one
for each half of the coils: ``sample_low`` holds a word of coils 0 to 7 and
``sample_high`` a word of coils 8 to 15, and the bus is their OR. When the
lane raises ``sample_request``, once every two cycles of a walk, both
registers load from the vector that the sample port holds for the walk: the
one whose half holds coil ``sample_index`` takes that coil's word, and the
other takes zero, because all eight of its select bits are clear. In the
cycle after a request the bus therefore carries the word of coil
``sample_index``, as it did from a single register, and the walk's timing is
unchanged. Both registers of a lane take ``sample_request`` itself as their
enable. A half that loaded only when its own half is selected would keep its
old word at every change of half (every walk starts in coils 0 to 3 and ends
in coils 11 to 14), and the bus would carry the OR of two coils' words. The
``sample_half_zero`` assertion checks that one of the two registers is zero
from the first request after an engine reset on, and ``sample_bus_selected``
that in the cycle after each request the bus equals the selected coil's word
of the held vector.

The 8:1 mux in front of each register is an AND-OR over its half of a
one-hot coil select. Each coil's word is ANDed with its select bit and the 8
results are ORed, so when the select steps from coil c to coil c', only the
terms of c and c' change. A binary tree would switch a whole level and its
buffered select lines with every step. Each lane still sends four index
wires, and ``cwe_operands`` decodes them into one 16-bit select register a
lane, so the AND-OR sees a select that changes at one clock edge. Decoded
straight from the wires, which cross about 1.2 mm from lane tile 1, the
select would pass through other codes while the index bits arrive at
different times (coil 7 to 0 through 0110, for example), and the word of coil
6 would enter the OR tree for the skew time. The select's bits 0 to 7 serve
the low half and bits 8 to 15 the high half, and all 16 load with one enable
in the same cycles, so a missed load of one half cannot leave a select with
two bits set.

The split is for the layout. The sample port's vector registers stand in pin
order along the south strip, coils 0 to 7 in its west half and 8 to 15 in its
east half (`Floorplan`_). With one 16:1 mux a lane, the words of all 16 coils
(512 bits) converged on the muxes, which global placement put at the west end
of lane tile 2, so the words of coils 8 to 15 ran west along the strip under
the tile. In release run 14 (a7e1201) the first global route left 773
congested gcells, 715 of them in the strip under lane tile 2 (record Release
run 14, section Global route). With a register for each half, each half of
the strip reduces its own 256 bits to 32 bits a lane. The OR of a lane's two
registers is in the lane's logic cone, so it is placed in the lane's region,
and each lane receives 64 wires in place of 32. A scratch copy of the RTL with
registered half words (loaded in every cycle, not a correct design, and with
the OR ahead of a third register in ``cwe_operands``) ended its first global
route with 17 congested gcells (record Release run 14, section Trial: sample
muxes split by strip half). The split costs 32 flops a lane, which load with
every request in a walk, the OR gates, the request wire of each lane to both
halves, where the clock-gate split gives each half a gate of its own on the
one request net, and the select bits of the far half. The bus can change
twice at a change of half, once from each register, and nothing reads it in
that cycle.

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

Lane control copies
~~~~~~~~~~~~~~~~~~~

Every lane takes its phase and its flush from registers of its own in the
sequencer, ``lane_copy[k].phase_copy`` and ``lane_copy[k].flush_copy`` for
lane k. They are loaded with the next value of ``lane_phase`` and
``lane_flush``, so in every cycle each lane sees exactly the value that the
shared signal has, and the assertion ``lane_copies_equal`` checks this.
``lane_copy[k].cancel_copy``, loaded when the sequencer takes a command that
leaves a phase, equals ``weight_discard`` and drops the lane's inverse bank
access at the pins (see `Phases`_).
``lane_phase`` and ``lane_flush`` remain for the operands and the pixel norm.
Before the copies, one register drove all four lanes. At sign-off of release
run 6 (func mode, slow corner) the worst setup paths, at -2.42 ns, started at
``sequencer.lane_flush`` and ``sequencer.phase`` and ended at the bank
addresses, operation registers and clock-gate enables of every lane, through
a buffer driving 547 fF.

Flat synthesis merges registers that have the same inputs (the ``opt_merge``
pass of Yosys), so it would fold the four copies back into one flop. It does
the same with registers that every lane loads alike from the broadcast
inputs. In release run 6 the failing paths from ``lane_0.scale_amount[3]``
ended in lanes 1, 2 and 3, whose own ``scale_amount`` had been merged into
it. Such registers carry the attribute ``keep_copy`` in the RTL, and
synthesis puts ``keep`` on the flop cells that drive them, because a
``keep`` on the wire does not stop the merge. Synthesis stops if a marked
variable has not become a flop of its own. The attribute also keeps a
register whose last load has gone, so it must be removed with that load.

==============================  ===========  ====  ======================
register                        unit         bits  copies
==============================  ===========  ====  ======================
``lane_copy[k].phase_copy``     sequencer    3     4
``lane_copy[k].flush_copy``     sequencer    1     4
``lane_copy[k].cancel_copy``    sequencer    1     4
``lane_flush``                  sequencer    1     1, kept apart from the
                                                   flush copies
``walk_shift``                  lane         4     4
``walk_skip``                   lane         1     4
``scale_loaded``                lane         1     4
``scale_held``                  lane         1     4
``scale_h``                     lane         7     4
``scale_y``                     lane         17    4
``scale_amount``                lane         5     4
``selected``                    BIST collar  1     8 (4 lanes, 4 tile
                                                   pairs)
``operand_square``,             pixel norm   1     2, the flag and the
``operand_square_copy``                            copy for the product
                                                   select (see `Pixel
                                                   norm`_)
==============================  ===========  ====  ======================

The top bits of ``scale_h`` and ``scale_y`` are always zero, and synthesis
still removes them. The keep does not stop clock gating. Each lane's
``scale_h`` and ``scale_y`` share one gate. The copies in the sequencer are
clocked in every cycle. In the lanes, ``walk_shift``, ``scale_amount`` and the
single-bit registers are on the lane's region clock behind a hold mux (see
`Region gates`_).

Pixel norm
----------

The pixel norm turns the sixteen whitened outputs of a pixel into its weights
by the formulas of `Weights`_. Each output arrives as four lane partial sums,
which are added, aligned to Xmin and rounded to an 18-bit complex mantissa m_k
with its exponent e_k. The entry goes into one of two pixel buffers, so the
next pixel can arrive while the last one is finished. The finish pass reads a
full buffer twice, one entry a cycle. The norm pass squares every m_k, and the
norm N goes to the rsqrt. The rsqrt mantissa yN then passes the multipliers
once to give the gain gN, and the weight pass multiplies every m_k by gN. All
reads go through one pipeline that never stalls, because the weight pass
starts only when the weight port can take all sixteen weights.

=========  ===============================================  =======================
stage      registers                                        loads
=========  ===============================================  =======================
operand    ``operand_real``, ``operand_imag``,              a read or the gain
           ``factor_real``, ``factor_imag``, kind, index    product
           and shift
partial    ``partial_real_sum``, ``partial_imag_sum``       ``operand_valid``
           (carry-save pairs of the two products)
product    ``product_real``, ``product_imag``               ``partial_valid``
result     ``norm_sum`` and ``norm_carry`` for a square,    a square, the gain or
           ``gain`` for the gain product, the weight        a weight at the
           output register for a weight                     product stage
=========  ===============================================  =======================

Both factors of every product come from flip-flops. The multiplicands
``factor_real`` and ``factor_imag`` are loaded with the operands:

=====================  ==============  ==============  ===============  ===============
read                   operand_real    operand_imag    factor_real      factor_imag
=====================  ==============  ==============  ===============  ===============
square (norm pass)     Re m_k          Im m_k          Re m_k           Im m_k
gain product           yN              held            yN               ``gain_next``
weight (weight pass)   Re m_k          Im m_k          gN               gN
=====================  ==============  ==============  ===============  ===============

The imaginary product of the gain read is not used. A weight read takes the
next value of the gain register (``gain_next``), because the weight pass
starts in the cycle in which gN leaves the product stage when ``weight_ready``
is high, and the register takes gN only at the end of that cycle.
``gain_next`` is written as an AND-OR, because synthesis would merge a mux
with the hold mux of ``gain``, and ``gain`` would then lose its enable and
its clock gate. The two
squares of a norm term are merged into the real carry-save pair, so
``partial_real_sum`` selects between the merged pair and the plain real
product. That 68-bit select has its own copy of the square flag,
``operand_square_copy``, and both flags carry ``keep_copy`` (see `Lane
control copies`_). The assertions ``square_copy_equal``,
``factor_real_selected`` and ``factor_imag_selected`` check in every cycle
with ``operand_valid`` high that the registers hold what a select behind the
operand registers would give, and ``make pixel-norm-proof`` proves it.

Before, the multiplicands were selected behind the operand registers. One
flip-flop, ``operand_square``, then drove the selects of both multiplicands,
whose outputs reach every partial-product row, and the 68-bit select after
them. On release run 10's placement with the clock tree of d0c8f62 (slow
corner, 5% OCV) the worst setup paths ran from ``operand_square`` to
``partial_real_sum``, at -0.35 ns after the tree and -1.86 ns at global route.
Placement had put eight buffer levels, about 2 ns, on that fanout ahead of
about 4.4 ns of product logic.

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
  repair buffer out of them. The buffers that timing-driven global placement
  keeps join no group either, so the regions push them out while global
  placement goes on. Each one whose nets reach only one lane's cells is
  therefore put into that lane's group and moved back to the mean of its lane
  pins at the end of global placement (``runs/lane_buffers.rst``).
* The centre column holds lane tile 1 at the north edge, the central band
  (pixel register, row buffer, rsqrt, pixel norm, sequencer) and lane tile 2.
  The band takes the height left above the south strip, at least 150 um and
  at most 200 um, and the rest goes below lane tile 2, where the weight
  staging meets the south strip. Until the sample buses were split by coil
  half, the sample muxes met it there too. In release run 5 (a834820) the
  band is 200 um and lane tile 2 ends 188.94 um above the core's south edge
  (249.42 um in release run 4). With 121 um there, global route overflowed
  at both ends of the strip (``runs/lane_regions.rst``). With the current
  RTL the lane regions are 565.90 um high (554.56 um in release run 5) and
  lane tile 2 ends 147.36 um above the edge, and global route kept 715
  congested gcells there in release run 14.
  A band of 157.35 um with 190 um below lane tile 2 moved the congestion into
  the band (``runs/release_run_14.rst``).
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
the sign-off limits lock exactly these ten points as the power sources. The
requirement of 2% at 1.25 times full-load power is 1.6% at full-load power,
shared between the block's grid and the chip's grid from its pads to the feed
points, whose drops add. The block takes 1.2% and leaves 0.4% to the chip,
and the sign-off limit is the block's 1.2%.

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
tree reaches across a macro. Region gates sit above the unit gates (see
`Region gates`_), and that rule does not apply to them. ``hclk`` (20 ns)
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
sample bus halves      operands   64     in each lane, its request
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
lane tile 1 to the gate. Since each bus is split into a low and a high half
(`Sample buses`_), every request wire reaches a gate in each half of the
strip, up to about 2.3 mm from its lane. The select register's enable is
formed in ``cwe_operands``. On the
synthesised netlist, without wires or tree, the enables of every gate that
this section adds or regroups have at least 5.9 ns of slack, and the sample
bus gates 5.98 ns (record Prescan gating on the current multiply stage,
section Timing), measured before the split. The wire from lane tile 1 and the early arrival of the gate
in the tree are not in that figure, so it must be read again on a placed
netlist with the tree.

Region gates
~~~~~~~~~~~~

The unit gates stop their registers, but the tree above them, the gates
themselves and every register that no gate serves are clocked in every cycle
of every window. In the idle window of release run 5's final netlist that was
31.78 mW of tree and 7.18 mW of free-running registers out of 45.02 mW (record
Power breakdown of release run 5's final netlist). A second level of gates
therefore stops each part of the datapath that has long stretches without
work: each lane, each pair channel of the tile store, the pixel datapath and
the weight staging register. Each region gate is a ``cwe_region_gate`` in
``zeballos_cwe``, a ``cwe_clock_gate`` with an enable flip-flop of its own.
Because the gates are RTL instances, every region's registers sit on their
own clock net in synthesis, and the unit gates that Yosys ``clockgate`` adds
hang below them.

Three kinds of register stay out of every region. The SRAM clock pins stay on
``clk``, because the inverse banks sit in the lane regions, which run in
PRESCAN, and macro power is not in the ratios. Port registers stay out, so
that the port registers of one interface keep one clock depth and no gate
delay is spent against the port skew budget. Registers that must count, hold
a handshake or follow the other clock while their region has no work stay out
too. The sequencer, the sample port, the stream port, the weight port's
output entries and staging state, the row buffer, the rsqrt, the sample side
of ``cwe_operands``, the BIST controller, the register file, the crossings and
the ``rst_n`` synchroniser are therefore on ``clk`` with their unit gates.

=============  ==================  ==============================================  =========
region         gate                registers                                       flops
=============  ==================  ==============================================  =========
lane k         ``lane_region[k]``  every register of ``lane_k``, its BIST collar   2,389
                                   included (the clocks of cov bank k and inv
                                   bank k stay on ``clk``)
tile pair p    ``tile_region[p]``  channel p of ``cwe_tile_store``: the write      182
                                   registers, its copy of the read select and
                                   pending flag, the capture register behind the
                                   A/B mux and the pair's collar
pixel          ``pixel_gate``      every register of ``cwe_pixel_norm``, and the   2,606
                                   pixel register, pixel selects and pixel buses
                                   of ``cwe_operands``
staging        ``staging_gate``    the weight port's 512-bit staging register      512
=============  ==================  ==============================================  =========

The flop counts are those of the synthesised netlist of this RTL (record
Region gates in the RTL), in which the regions hold 13,402 of the 17,978
flip-flops. The registered multiplicands of `Pixel norm`_ add 38 flops to the
pixel region in a synthesis of the pixel norm alone with the flow's
``keep_copy`` step: 36 multiplicand bits, the square copy and one bit of
``partial_real_sum`` that synthesis found constant while a square multiplied
the operand register by itself. Each channel of the tile store keeps its own copy
of ``read_select`` and ``read_pending``, because each channel has its own
clock. The channel's buffer bit (``pair_buffer`` before) now loads only with
a write. It used to take ``write_buffer`` in every cycle, and that moves
whenever the stream port is ready, so it changed while no beat was written
when the stream opened again after a command had aborted a tile of buffer B.
Every bank access is the same as before.

Enables
^^^^^^^

A region is open in every cycle at whose end one of its registers would
change, and it may be open in others. A closed region therefore changes no
value that the ungated design would change, so the gate cannot be seen at any
port or at any register outside the region. We call this the stability rule.

The enable pin of a region gate sees only the region's enable flip-flop
(``open_now``, on ``clk``), at most one wake register and the OR between
them. The latch of ``sg13g2_slgcp_1`` is closed while the clock is high and
the output is low while the clock is low, so a glitch on the pin does no harm,
and only setup and hold at the gate's clock pin matter. That pin is early by
the insertion delay below the tap, so no port and no combinational term may
reach the enable pin, which is the lesson of the ``wgt_ready`` paths of
release run 5. A wake register is needed only where a region's first load
comes in the cycle after a port handshake, which no register can know a
cycle earlier. ``walk_start`` wakes the lanes for walk cycle 0, and the stream
port's ``write_enable`` wakes the tile channels for the cycle in which the
pair write registers load. If a wake path cannot meet setup after the tree,
the port's ready flag (a copy of ``smp_ready`` or ``sens_tready``) is added to
the input of the enable flip-flop, never to the pin, so that the region opens
in every cycle after a ready cycle and runs while the port waits.

``cwe_region_control`` forms the inputs of the enable flip-flops from
registered state. A region's flip-flop is set for the next cycle while any of
the region's activity terms is high, and for ``HOLD`` = 8 cycles after the
last one. The hold covers the pipeline tails after a command, a flush, a walk
and a pixel, so no tail needs a register of its own, and it costs nothing in
the power windows, which have no such tail. The copies of a region share that
input, and each copy's flip-flop carries the ``keep_copy`` attribute, so that
synthesis does not merge them.

===========  ===============================================================  ================
region       activity terms, any of                                           wake register
===========  ===============================================================  ================
lane k       ``command_valid``, ``lane_flush``, ``phase_move``,               ``walk_start``
             ``walk_active``, ``pixel_busy``, a bit of ``pixel_tail``, the
             phase FACTOR, EMIT or BIST
tile pair p  ``command_valid``, ``lane_flush``, ``phase_move``,               ``write_enable``
             ``pixel_busy``, a bit of ``pixel_tail``, ``write_enable``, the
             phase IMAGING with ``tile_valid`` high, the phase BIST
pixel and    ``command_valid``, ``lane_flush``, ``phase_move``,               none
staging      ``pixel_busy``, a bit of ``pixel_tail``, ``busy`` of the pixel
             norm, the phase EMIT, FACTOR with column 15 running
===========  ===============================================================  ================

``phase_move`` is high in every cycle at whose end the sequencer's phase
register moves, so every region is open in the first cycle of a new phase.
That covers the changes that no command causes as well: FACTOR to EMIT,
FACTOR to IDLE after a failed pivot, EMIT to IMAGING and BIST to IDLE. The
pixel norm's ``busy`` is high while a valid bit of its pipeline is set, while a
pixel buffer is busy or full, or while its finish pass runs. Every term is a
register of the sequencer, the stream port or the command crossing, or is
formed from such registers and the lanes' ``pivot_valid`` and
``pivot_accepted`` registers.

A command that reaches the engine opens every region for the next cycle and
the hold after it. The state that the enables follow behaves as follows after
a command. A pixel that has started runs to its end, so ``pixel_busy``,
``pixel_tail`` and the pixel norm finish as they would without the command,
and ``lane_flush`` is pulsed only when no pixel runs. The tile channels'
pending flags load ``read_enable`` in every cycle and no command clears them.
No command acts on ``pixel_tail`` or on the hold counters, which only
``rst_n`` clears or fills. A walk cycle is counted as in
`Prescan walk`_, and pixel cycle c is the sequencer's ``pixel_cycle``, 0 in
the cycle after ``pixel_start``.

=====================  ======================  ====================  ===========================
region and work        first load              gate passes from      gate passes until
=====================  ======================  ====================  ===========================
lane, a walk           walk cycle 0            walk cycle 0, by the  walk cycle 72 + ``HOLD``
                                               wake register         (last load in walk cycle 75)
lane, a pixel          pixel cycle 2           pixel cycle 1         ``HOLD`` cycles after
                                                                     ``pixel_tail`` clears
lane, a command in     cycle c + 1             cycle c + 1           cycle c + 1 + ``HOLD``
cycle c
tile, a beat taken in  cycle a + 1 (pair       cycle a + 1, by the   cycle a + 2 + ``HOLD``
cycle a                write registers)        wake register
tile, a pixel          pixel cycle 0           pixel cycle 0         ``HOLD`` cycles after
                       (``read_select``)                             ``pixel_tail`` clears
pixel, a pixel         pixel cycle 2           pixel cycle 1         ``HOLD`` cycles after
                                                                     ``busy`` falls
pixel, EMIT            first cycle of EMIT     column 15             ``HOLD`` cycles after EMIT
=====================  ======================  ====================  ===========================

The rule is checked by running the gated design beside a twin built with
``REGION_GATES`` = 0, which ties every region enable high, and comparing every
port and every region register in every cycle (testbench, section Lockstep
run). An enable that is held too long breaks no port, so the same run also
requires every region to stay closed through the workload's idle window, the
IMAGING wait of ``slow_source`` and the register traffic of
``idle_commands``, and the tile and pixel regions through the workload's
prescan window. With ``HOLD`` at 1 and at 2 the lockstep run finds lane
registers that differ from the twin (``walk_stage`` and ``bank_enable`` after
the last walk cycle), and with 4 it passes, so 8 leaves four cycles to spare
over the longest tail that the runs reach.

The workload's idle window lies in IDLE, after the configuration writes and
with no command, because that is where the testbench's power runs measure it.
The requirement's idle also covers an engine that has emitted its factor and
waits in IMAGING for a tile. The regions follow beats and pixels rather than
the phase, so they are closed there too, which the IMAGING wait of
``slow_source`` checks. Power was not measured in that state.

Timing and the tree
^^^^^^^^^^^^^^^^^^^

Every enable path ends at a gate whose clock arrives ahead of the region's
registers by the insertion delay below the tap, so it has the period less that
delay, the clock-to-output of its register, its wire and the setup of the
latch. The enable flip-flop must be placed beside its gate. The wake paths
are long. ``walk_start`` runs from the central band to each lane tap (about
1.7 mm to lane tiles 0 and 3), and ``write_enable`` from the stream port at
the east end of the south strip to the channels in both side columns (about
4.6 mm to the west pairs). The west channels are the most likely to fail, so
their fallback (``sens_tready`` into the enable flip-flops of tile pairs 0 and
1) is planned from the start. Neither path has been timed.

The RTL gives each lane, each tile channel, the pixel datapath and the
staging register a gate with its own enable flip-flop, ten in all. A lane's
leaves span more than 800 um (its placement region is 960 to 968 um wide), so
the flow's rule for unit gates would cut a lane gate into copies that share
one enable net from one flip-flop. The flow must therefore leave region gates
out of that step and cut a region by giving it more RTL copies, each with its
own flip-flop. The flow has no such step yet.

OpenROAD's tree builder does not swap a netlist gate into the place of a
branch buffer. The region gate's clock pin becomes a sink of the tree above,
and a new tree is built from its output, and ``sg13g2_slgcp_1`` is a drive-1
cell, so a region leaf gains the gate and at least one buffer level of
latency. The other sinks are then padded with latency-balancing buffers,
which run in every window, or left early, which costs skew. The covariance
and inverse bank address, data and enable registers (lane regions) and the
pair write registers (tile regions) launch later than the free-running
``A_CLK``, which takes setup from the macro pins, and wide buses cross between
region and shared branches: the staging register to the output entries, the
sample bus registers to the lanes, the lanes to and from the row buffer, the
tile capture registers to the pixel register, the lanes to the pixel norm and
the stream port's write register to the pair write registers. Before the
estimate is relied on, a run with the tree must report at both corners the
latency of each region and of the shared tree, the number and power of the
latency-balancing buffers against release run 5, the worst setup at the macro
input pins and at the ``A_DOUT`` captures of each region, hold repair on those
buses in functional and scan shift modes, and the slew at every region gate
output. None of this has been run.

Because each region's registers have their own clock net, ``clockgate`` makes
no unit gate across a region's edge, and ``opt_merge`` no longer merges equal
registers of different lanes (``walk_shift``, ``walk_skip``, ``scale_held``,
``scale_y``, ``scale_h``, the collars' ``selected`` and part of
``scale_amount`` now exist in every lane). The ``keep_copy`` marks of `Lane
control copies`_ are therefore not what keeps these lane registers apart any
more, and the 16 ``walk_shift`` flops no longer share one gate, because each
lane's four are on their own clock and stay behind a hold mux.
``walk_address[0]`` and ``walk_diagonal`` load with the lane's
``sample_request``. The seven flops are fewer than
``CWE_CLOCKGATE_MIN_FLOPS``, so they are clocked behind a hold mux in every
cycle in which the lane region is open, which is every cycle of PRESCAN (28
flops in the four lanes).

Reset, BIST and scan
^^^^^^^^^^^^^^^^^^^^

The engine reset sets the enable flip-flops and fills the hold counters. Every
region then runs while ``rst_n`` holds the engine and for ``HOLD`` + 1 cycles
after, as the ungated design does, so registers without a reset (``combine_load``,
for example, or the read registers that Yosys makes for the scale queue)
leave reset with the values they would have without the gates. Three
conditions follow. The enable flip-flops have an asynchronous set from the
synchronised engine reset, so their recovery and removal must be timed, and
they must map to a cell that can sit on a chain. Synthesis makes each an
``sg13g2_dfrbpq_1`` that holds the inverted value, the cell of every other
register with a reset, so the scan replacement treats it like them. Before the first reset edge
the enable, the latch and the gated clock are unknown, and the four-state run
requires every region clock to be known from the second ``clk`` edge of the
reset on. A register without a
reset settles during reset only if the chain of such registers between it and
a register with a reset is shorter than the cycles that the engine spends in
reset at the minimum ``rst_n`` length (eleven ``clk`` cycles) plus the hold.
The longest such chain in each region has not been derived.

In BIST the lane and tile regions are open for the whole phase, because their
collars, capture registers and the drivers of the macros' BIST pins are in
them. The pixel and staging regions take no part in BIST and open only to
finish a pixel that the BIST command interrupted.

In scan shift and capture ``test_mode`` is high, so every region gate is
transparent like the unit gates and every register shifts and captures. The
enable flip-flops and hold counters are ordinary flops on ``clk`` and sit on
the chains. With the test pin on ``test_mode`` the gate is transparent in both
shift and capture, so scan cannot find a defect on the OR, the enable net or
the enable pin. BIST exercises the lane and tile gates, because their collars
sit behind them, but a stuck-at-0 on the enable of the pixel or staging gate
would stop every weight and escape production test. Capturing each region
gate's enable net in a scan flip-flop would observe it. That is not in the
RTL, and the escape is recorded in the integration notes. The netlist check
that every gate's test pin is on ``test_mode`` (design review R8) covers the
region gates.

Cases
^^^^^

Each case must leave every port and every region register as the ungated
twin has them, in every cycle, which the lockstep run checks.

=============================================  ================================================  =================
case                                           what else is checked                              run
=============================================  ================================================  =================
AHB reads and writes in IDLE                   every region closed throughout                    ``idle_commands``
ignored command codes, STOP and IMAGE in IDLE  IDLE kept, every region open for ``HOLD`` + 1      ``idle_commands``
                                               cycles after each
a vector offered in IDLE                       not taken                                         ``idle_commands``
vectors 0 to 3 cycles after the last cycle of  every factor row against the model                ``nominal``,
a walk; 4, 5, 11, 72 and 100 to 500 cycles                                                       ``slow_source``
and random gaps up to 20
beats with random gaps and with silent         every weight against the model, every region      ``slow_source``,
stretches of up to 600 cycles; a wait of       closed in the wait                                ``tlast``
1,000 cycles in IMAGING with no tile
STOP at every third walk cycle of a walk,      phase IDLE, no factor row                         ``abort_sweep``
with and without a late next vector; STOP
at every 40th cycle of FACTOR
STOP at each of 60 successive cycles after     the weights of the stopped tile dropped, the      ``abort_sweep``
the first weight of a tile                     next tile right
PRESCAN at every 7th cycle of the pixel loop   the next prescan and tile right                   ``prescan_in_pixels``
BIST in a pixel, and BIST directly after BIST  BIST_RESULT clear                                 ``abort_sweep``
PRESCAN and STOP in BIST                       ignored, BIST_RESULT clear and the BIST length    ``bist``
                                               of the interface specification
a tile of buffer B cut by STOP, the stream     the tile after the cut one right                  ``abort_sweep``
opened again with no beat in its first ready
cycle
``wgt_ready`` low through EMIT and long        nothing lost                                      ``nominal``,
stretches of IMAGING                                                                             ``abort``
``rst_n`` of minimum length at every fifth     PRESCAN taken at the earliest cycle, the next     ``resets_short``
walk cycle, every third pixel cycle, after     prescan and tile against the model
the last beat of a part tile and in BIST
=============================================  ================================================  =================

Beats offered in IDLE, PRESCAN or BIST, a BIST run
after one that found a fault in a tile bank, the scan shift and BIST
simulations of a netlist with the region gates, and the lockstep comparison
on the synthesised netlist have not been run.

Registers with an enable on the free-running clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Inside the regions, the registers whose enable group is smaller than
``CWE_CLOCKGATE_MIN_FLOPS`` are now clocked only while their region is open.
Outside them, the synthesised netlist of this RTL has 234 flip-flops
directly on ``clk``, where the netlist before the region gates had 873. We keep the threshold at eight, because each
new unit gate turns a register enable into a gate enable on an early clock,
and most small groups take their enables from logic whose paths into gate
enables already miss setup. Regrouping the sequencer's walk counter, pixel
loop, column and emit state and slot state (70 flops) and the BIST
controller's nine under four enables formed from registers was proposed, and
is not in the RTL. At the record's 9.8 uW a flop it would take about 0.7 mW
from idle. Putting the walk counter under the enable of ``vectors_taken``
would clock ``vectors_taken`` in every walk cycle instead of once a vector,
which must be counted against prescan before it is built.

Estimate
^^^^^^^^

This is an estimate from the tables of the record Power breakdown of release
run 5's final netlist (typical corner, extracted wires, clock tree), not a run
on a netlist with the region gates. Its windows are 45.02, 103.40 and 161.96
mW, and its table by unit partitions each window. The region savings are the
record's own (section Remedies): 13.90 mW in the four lanes, 0.91 mW in the
tile store and 1.49 mW in the pixel norm, the operands' pixel side and the
weight staging in idle, and the last two in prescan. What stays in a region is
the part of its tree that drives the SRAM clock pins. The ten region gates
are counted closed (2.1 uW each) and the ten enable flip-flops and twelve hold
counter flops at the record's 16.6 uW for a free-running register with its
share of the register-only buffers, 0.39 mW in every window. Every tree
buffer of the record belongs to one of its units, so the 11.78 mW of
latency-balancing buffers are inside the rows below (the record does not
split them further) and are not an item of their own.

======================================================  ============  ============
idle item                                               release run   with region
                                                        5 (mW)        gates (mW)
======================================================  ============  ============
shared clock above the unit taps                        14.52         14.52
four lanes                                              15.43         1.53
tile store                                              2.47          1.56
pixel norm, weight port and operands                    1.62          0.13
sample and stream ports (mostly the idle bus data)      6.11          6.11
sequencer                                               3.37          3.37
row buffer and rsqrt                                    0.57          0.57
register file, BIST controller and crossings            0.79          0.79
shared logic                                            0.14          0.14
region gates, enable flip-flops and hold counters       0             0.39
idle                                                    45.02         29.11
prescan                                                 103.40        101.39
full load                                               161.96        162.35
idle ratio                                              27.8%         17.9%
prescan ratio                                           63.8%         62.5%
======================================================  ============  ============

The region gates alone leave idle 2.9 points over its limit of 15%, so the
idle target stays unmet after this change. At this full load every 1 mW that
runs in every window is 0.62 points of idle, so about 4.8 mW more must go.
The next measure is in the flow: the clock tree's latency-balancing buffers
(11.78 mW in every window of release run 5) are being cut, and the estimate
does not count that. The 6.00 mW of random data that the testbench drives on
the idle sample and stream buses is stimulus. It may be changed only with a
written reason that the new stimulus represents the digitizer and combiner at
rest, and not in order to meet the ratio. The estimate also assumes that the
region gates add no latency-balancing buffers to the tree, which only a run
with the tree can show. Until a placed netlist with the tree measures the
ratios, both stay listed as misses with their figures. Prescan stays far over
40%, because the lanes are open and busy through PRESCAN.

On the synthesised netlist, without wires or tree, the region gates take idle
from 7.92 to 2.81 mW and from 10.8% to 3.8% of full load, and prescan from
45.9% to 44.9%, while full load rises by 1.38 mW to 74.53 mW (record Region
gates in the RTL). Those figures have no tree above the taps, which is where
most of the idle power of the final netlist is, so they bound nothing for it.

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
