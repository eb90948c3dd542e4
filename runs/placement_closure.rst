Placed timing, size and lane channels
=====================================

Release run 4 at the RTL freeze (36114ef, ``runs/release_freeze.rst``)
missed three placement targets: setup after placement was -1.68 ns against
the goal of -0.37 ns, synthesis gave 103,173 logic cells against the bar of
96,000, and the lane channels held 65.0% to 66.3% against 60%. None of them
can be closed after placement, so the freeze was reopened for the RTL and the
synthesis settings. Every run below went through ``make place`` (synthesis,
floorplan, scan, placement) in a work folder of its own.

Paths after placement
---------------------

The worst groups of failing endpoints on release run 4's placed database,
read with ``report_checks`` after ``estimate_parasitics -placement``:

==========================================================  ==========  =========
start and end                                               worst (ns)  endpoints
==========================================================  ==========  =========
``lane_2.combine_shift`` to ``lane_2.pair_imag``            -1.68       29
``rsqrt.wide`` to ``rsqrt.wide``                            -0.78       13
``sequencer.factor_rsqrt_valid`` to ``rsqrt.estimate``      -0.56       11
``tile_bank_2`` ``A_DOUT`` to ``tile_store.pair_bist``      -0.40       1
``lane_0.rounded_real`` to ``lane_0.fill_data``             -0.35       6
==========================================================  ==========  =========

In all, 247 endpoints failed. On the worst path the register
``combine_shift`` drove the product select of about 200 adder inputs through
eight levels of repair buffers, 2.85 ns before the first gate of the adder.
The rsqrt paths are plain logic depth in its Newton step.

RTL
---

* The multiply stage now writes the first product of each half already
  moved up by 16 bits for a scale, and it writes the correction row, so
  the combine adder takes its five rows with no select (48b5d99). The
  product registers grow from 36 to 52 bits where a scale can shift them.
* The rsqrt of branch ``rsqrt-trees`` (47d4001, ``runs/central_units.rst``)
  replaces the old unit. It does one short step a cycle, with unchanged
  latency and results.
* Pressing both products of a half and the correction into two rows in the
  multiply stage (a6ae6d4) made the combine stage a plain add and saved 560
  flip-flops, but the multiply stage then became the slowest logic in the
  design. Before setup repair 1,602 endpoints failed, the worst by 6.08 ns
  at ``lane_3.pair_sum``, so it was reverted (192570d).

The bench passes at every one of these commits with 851, 72 and 48 cycles,
and at 192570d the mutants (30 of 30, control group 18 of 20, the same two
survivors as before) and coverage pass as well.

Mapping
-------

Yosys handed the logic to ABC with the flow's area script (``strash; dch;
map -B 0.9`` and sizing), which gave 103,173 logic cells, 10,790 of them
inverters. ABC's cut mapper ``&nf`` covers the same logic with the kit's
multiplexers and and-or-invert gates far more often, for about a sixth fewer
cells (85,176 in run C on the same RTL), but in its first trials it made placed timing worse.

Without a gate library ``&nf`` maps with unit delays. Its area recovery then
relaxes every path up to the deepest one in the design, 27 to 30 levels, and
the lane adders came out as chains of 36 gates (``lane_0.product_sum`` to
``pair_real``, -1.78 ns). A ``map`` run first derives the library with
load-dependent delays from the Liberty view, and ``&nf`` then maps against
it: the deepest path is 4.96 ns in ABC's model, and the others are relaxed
only up to that. Structural choices (``&dch``) ahead of ``&nf`` took setup
after placement from -0.78 to -0.12 ns. Barring ``sg13g2_mux4_1`` cost 8,954
cells with the script of run N (97,676), so the multiplexers stay. The script is ``flow/abc.script``.

Placement repair
----------------

The placer's ``repair_design`` buffers nets for slew, capacitance and fanout
only, in chains of small buffers. ``flow/place_repair.tcl`` now repairs setup
after it, with the ideal clock and the moves that the repair after the tree
uses (sizing, buffer removal, pin swaps, cloning and load splitting), before
detailed placement. No logic is restructured.

Mapping runs
------------

==========  ========  ==============================  =======  ========  ==========  ==========  =========  ==========
run         RTL       mapping                         threads  cells     flip-flops  WNS (ns)    TNS (ns)   endpoints
==========  ========  ==============================  =======  ========  ==========  ==========  =========  ==========
release 4   36114ef   stock area script               8        103,173   16,637      -1.68       -102       247
C           36114ef   ``&dch; &nf``, unit delays      7        85,176    16,637      -2.84       -315       413
N           48b5d99   ``&syn2; &dch; &nf``, unit      7        88,722    17,252      -1.78       -80        208
P           48b5d99   ``map``, then ``&nf``           7        90,103    17,252      -0.78       -8.1       not read
Q           48b5d99   ``map``, then ``&dch; &nf``     7        90,855    17,252      -0.12       -0.28      4
R2          a6ae6d4   as Q, with placement repair     7        91,092    16,692      -3.97       -1,261     1,493
==========  ========  ==============================  =======  ========  ==========  ==========  =========  ==========

Cells are the synthesised logic cells without buffers and ties. Timing is
after detailed placement, except for R2, whose figures are from the end of
its setup repair, with 1,493 endpoints still failing. C and N kept the
channel of release run 4 (537 um at 60%), P and Q had the taller channel
described below. The RTL of 192570d is that of 48b5d99.

Lane channels
-------------

Each lane channel was sized at 60% of the synthesised lane, and the lane's
placement region at the same 60%. Scan flip-flops, repair buffers and other
cells then put the channels at 65% to 66% in placement. Five arrangements
were placed, all from the same synthesis (192570d with the new mapping):

=====  ===================================  ========  ==============  ==========  ========  =========  ===========
run    channel sizing                       channel   below lane      region      WNS (ns)  TNS (ns)   channels
                                                      tile 2
=====  ===================================  ========  ==============  ==========  ========  =========  ===========
Q      60% of the lane with scan twins      612 um    121 um          60%, incl.  -0.12     -0.28      63.9-64.2%
R3     60% of the synthesised lane          537 um    265 um          53%, incl.  -1.97     -26.1      52.9-57.6%
S1     60% of the lane with scan twins      612 um    121 um          58%, excl.  -0.08     -0.70      61.3-62.0%
S2     60% of the synthesised lane          537 um    265 um          57%, excl.  -0.31     -1.33      60.0-61.6%
S3     64% of the lane with scan twins      575 um    189 um          58%, excl.  -0.12     -0.86      62.0-62.3%
S4     64% of the lane with scan twins      575 um    189 um          54%, excl.  -0.28     -1.32      57.5-59.0%
S5     64% of the lane with scan twins      575 um    189 um          55%, excl.  -0.19     -1.50      58.6-59.3%
S6     60% of the synthesised lane          537 um    265 um          54%, excl.  -3.63     -173       not read
=====  ===================================  ========  ==============  ==========  ========  =========  ===========

Q placed before the setup repair was added. R3 to S6 include it, and S6 was
stopped after the repair. With a wide inclusive region (R3), the lane's own
cells spread across 1,071 um, and the BIST compare behind each covariance
bank missed by 1.97 ns: the macro's output arrives 5.47 ns after the clock
at the slow corner, and one gate of the compare drove 131 fF of wire. An
exclusive region keeps other cells out, so it can stay narrower for the same
channel density. S6 shows that 1,050 um is too wide even so.

A 612 um channel leaves lane tile 2 121 um above the core's edge, where
global route overflowed at both ends of the south strip
(``runs/lane_regions.rst``), and a 537 um channel needs a region too wide
for timing. The channel is therefore sized at 64% of the lane with its
flip-flops at the size of their scan twins (575 um, 189 um below lane
tile 2), and the region is exclusive and sized at 55% (S5). About four points
of the channel's density come from cells that join no region: the repair
buffers and the cells that setup repair sizes up.

Result
------

Release run 5 (``make signoff`` from a clean clone of a834820, eight threads)
placed exactly as S5. Setup repair after placement took the worst slack from
-0.41 to -0.17 ns and the total from -12.66 to -0.59 ns (85 failing
endpoints, of which it works on the worst fifth), with 28 cells sized up and
5 pin swaps. After detailed placement the figures are:

===============================================  ================  ================
figure                                           release run 4     release run 5
===============================================  ================  ================
synthesised logic cells (bar 96,000)             103,173           90,855
flip-flops                                       16,637            17,252
setup after placement, WNS (goal -0.37 ns)       -1.68 ns          -0.19 ns
setup after placement, TNS                       -102 ns           -1.50 ns
failing endpoints                                247               22
lane channels (target 60%)                       65.0% to 66.3%    58.6% to 59.3%
gap vertical demand, peak (at most 70%)          33.9%             37.5%
die                                              3,559.20 x        3,580.80 x
                                                 1,795.50 um       1,806.84 um
===============================================  ================  ================

The worst endpoints left are the BIST compares behind the covariance banks
of lanes 3 and 0 (-0.19 and -0.12 ns), the pivot and row exchange from lane 0
into the sequencer (-0.15 and -0.12 ns), and a few lane-to-pixel-norm and
combine paths within 0.06 ns. All three placement targets are met.


After the tree
--------------

The worst path of release run 5 after the tree ran from the ``wgt_ready``
port to the enable of a clock gate (-3.81 ns, read with the SDC sourced
after ``clock_tree_built``): its last gate, an ``sg13g2_o21ai_1``, drove
340 fF at a slew of 5.0 ns. The tree had moved that gate (``_144819_``)
from (1288.8, 404.5) to (2851.2, 37.8) um, next to its registers, while its
enable driver stayed, and no step after the tree buffers nets for slew. With ``repair_design`` ahead of the setup
repair in ``flow/cts_repair.tcl`` (a trial on a copy of release run 5's
placement, five threads), 20 buffers went into 15 nets, and setup after the
tree's repair went from -3.79 to -1.02 ns (TNS -30.10 to -19.78 ns), hold
again +0.05 ns with 3,088 hold buffers. Of 83 failing endpoints after the
tree, the worst groups are:

==============================================================  ==========  =========
start and end                                                   worst (ns)  endpoints
==============================================================  ==========  =========
``wgt_ready`` to clock-gate enables                             -1.04       14 gates
``lane_0.cov_bank`` ``A_DOUT`` to ``lane_0.collar.mismatch``    -0.91       8
``lane_0.fill_data`` to ``pixel_norm.sum_real``                 -0.41       8
==============================================================  ==========  =========

The port budget counts from the registers' mean clock arrival, and the gates
sit early in the tree, so the ``wgt_ready`` paths need the enable taken from
a register rather than from the port. Release run 5 itself was started before
this change and runs without it.

Not checked
-----------

None of the trial runs was routed. Release run 5 went on: after the tree
and its repair the flow's own report read -3.79 ns of setup (3,088 hold
buffers), and global route ended without overflow (32.96% of the resources
used, Metal3 the fullest at 48.37%), with setup at -1.15 ns and 574 endpoints
failing after the repair at global route (release run 4: -2.09 ns). So the
189 um below lane tile 2 routes globally, where 121 um had overflowed.
Detailed routing went from 54,405 violations after its first round to none
after the twelfth, and one antenna round (9 diodes, after 143 at global
route) left no net over the ratio and no violation. The run was writing its
final report when this record was written and has no sign-off verdict, so the sign-off figures of release run 4, which belong to
the old RTL, are the latest. The paths after the tree were not read. The new
lane and rsqrt were compared with the model through the bench only, not by
a formal check against the old RTL.
