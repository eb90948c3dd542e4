Pixel norm, stream port, sequencer and rsqrt
=============================================

After placement these units held most of the failing endpoints outside the
lanes: ``pixel_norm.product_real`` and ``product_imag`` (-2.82 ns after the
tree's repair in the release run), the stream port's inputs into
``sens_tready`` and its write register, the sequencer's ``column_max`` and
the rsqrt's Newton steps. The unit-timing script had created its clock on a
port named ``clk`` only, so the pixel norm and rsqrt, whose clock is named
``clock``, read INF slack. It now takes either name and stops when there is
neither; a copy of the pixel-norm netlist with its clock renamed made it stop.

* Pixel norm: carry-save products with the final add in the next stage, a
  carry-save norm sum and no select in front of the product. The finishing
  pipeline never stalls, because the weight pass starts only when the weight
  port can take all 16 weights, and ``pixel_ready`` releases a buffer once
  its weight pass reaches read 8. Before this, ``pixel_ready`` fell for a
  cycle every second pixel, so pixels came 48 and 49 cycles apart, and the
  bench's rounded mean hid it (the bench now reports the longest interval).
* Stream port: the next beat state is formed three ways from registers, and
  ``sens_tvalid`` and ``sens_tlast`` only select among them. The write
  register loads whenever ``sens_tready`` is high, so ``sens_tvalid`` no
  longer drives its 138 enables.
* Sequencer: each lane's report difference is registered and folded into
  ``column_max`` by a tree instead of a chain.
* Rsqrt: both operands are loaded a step ahead into 18-bit and 16-bit
  registers, and the product is a carry-save tree with one final add. A side
  simulation matched the old unit on 300,000 operands.

Unit synthesis at the slow corner without wires, before and after:

============================  ===========  ==========  ============  ===========
unit                          slack (ns)   after       cells before  after
============================  ===========  ==========  ============  ===========
pixel norm                    +0.73        +2.11       15,807        17,316
stream port, 4.0 ns inputs    +1.61        +2.23       430           481
sequencer                     +0.75        +3.11       5,923         6,109
rsqrt                         +0.93        +1.70       3,377         3,482
============================  ===========  ==========  ============  ===========

The four units grew by about 1,850 cells. Inside the pixel norm the rsqrt
request leaves one cycle later and each pixel's weight beat three cycles
later, which the interface does not specify; the bench figures stayed at
851, 72 and 48 cycles. The early buffer release assumes that a pixel's first
partial sum arrives 11 cycles after the sequencer starts it, and assertions
in the pixel norm fire if the lane's result latency moves. None of this has
been placed yet.

Rsqrt in short steps
--------------------

In the release run at 895b619 the rsqrt's Newton step became the worst
endpoint after placement (``rsqrt.narrow`` to ``rsqrt.wide``, -1.90 ns,
``runs/release_route.rst``). A rework on branch ``rsqrt-trees`` (from commit
11d0916) gives every cycle one short step, either a carry-save tree of at
most six levels or a short tree and one add, keeps products as two rows
between cycles, feeds a Booth y·t tree from digits loaded a cycle ahead,
holds every tree operand in two or four copies and finds the normaliser's
leading bit pair by a tree. Latency, interval and results are unchanged: a
side-by-side simulation against the unit of 11d0916 matched every cycle of
all 196,608 normalised fractions and 200,000 random operands, and the bench,
mutants (30 of 30, control 18 of 20) and coverage (99.50% of lines, 98.27% of
branches) pass at its last commit 47d4001.

=========  ===============================================  ==========  ======  ==========
commit     change                                           slack (ns)  cells   flip-flops
=========  ===============================================  ==========  ======  ==========
11d0916    before                                           +1.70       3,482   104
435d364    products kept as two rows, operands copied       +2.35       6,535   244
4971dac    four blocks, one step per cycle                  +3.02       10,103  435
24c1d0b    Booth y·t tree, square as byte sums              +3.10       9,060   437
76acc15    second copy of the square's carries used         +3.24       9,111   439
47d4001    normaliser tree                                  +3.70       9,910   439
=========  ===============================================  ==========  ======  ==========

It stayed off the main line while the design was over its size bar. Once
the ``&nf`` mapping had brought the design well under the bar, the unit of
47d4001 went in with commit 48b5d99, and no rsqrt path fails after placement
any more (``runs/placement_closure.rst``). The cheaper step at 435d364 was
not placed.
