Scan shift and BIST with SDF delays
===================================

The hand-off asks for scan shift and memory BIST shown by simulation of the
final netlist. Until now those runs were zero-delay, because the top-level
testbench cannot take SDF delays (Integration notes, section Timing-annotated
simulation).

We ran both on release run 6's final netlist (``variant eco``, 137,457 cells)
in Icarus Verilog 13.0 with the SDF that OpenSTA writes for the slow and the
fast corner, from the final database and the corner SPEF of the hand-off
views. The bench is a new one in plain Verilog, ``tb/gate/zeballos_cwe_sdf_tb.v``,
and the target is ``make gate-sdf`` (Gate-level simulation, section
Timing-annotated runs).

What Icarus needed
------------------

OpenSTA writes 88.9 MB for each corner (``write_sdf -divider .``, under a
minute in one session with one corner loaded): delays for 120,361 cells and 314,267
interconnects, 180,934 conditional paths and 17,579 timing-check blocks.
Icarus could not take that file on the flat netlist, for four reasons.

* Time. With chains of kit buffers in one module, annotation took 0.71 s for
  2,000 cells and 7.15 s for 8,000, so it grows with the square of the cells
  in a scope. For 137,000 cells and their interconnects that is some hours
  for each corner (an estimate, not run). The earlier attempt on the flat
  netlist had reached line 200,919 of 2,245,345 after 86 minutes (Hand-off
  views of release run 6 read back, section Timing-annotated simulation).
* Names. Icarus splits the escaped names of the flat netlist at their dots
  (``Submodule lane_0 in port path not found!``).
* Interconnects across a module boundary. On a netlist cut into modules,
  every interconnect between cells of two modules failed
  (``VPI error: Could not insert intermodpath!``), while those inside one
  module were annotated.
* Syntax. Icarus stops reading the file after the first conditions written
  with ``&``, as the kit's Liberty has them (``SDF ERROR: slow.sdf:321020:
  Invalid/malformed COND`` and ``Too many errors: syntax error``), and it
  reads no bus bit in an ``IOPATH`` (``SDF ERROR: slow.sdf:1104553:
  Invalid/malformed IOPATH`` at ``(IOPATH A_CLK A_DOUT[0] ...)``).
  Interconnects that end on an output port are refused too (``Could not find
  intermodpath!`` and ``Error: Could not find net.``).

``scripts/gatesim/sdf_netlist.py`` answers these with a copy of the netlist
and of the SDF. Every cell is renamed and placed in one of 364 tiles of
about 376 cells, cut by location from the database. The 562 cells that
drive output ports stay at the top. Each net that enters a tile passes a
feed buffer there (56,868 ``sg13g2_buf_1`` without SDF entries), from whose
output the net's wire delays in that tile are annotated. Of the 314,267
interconnects, 210,651 lie inside one scope and 102,265 are taken from a
feed buffer. The script leaves out 562 interconnects to output ports (at
most 0.43 ns, on ``scan_out[1]`` at the slow corner, which the bench samples
20 ns after the edge) and 789 to antenna diodes, which are not in the
netlist.

Icarus annotates no ``COND`` entry, not even where the cell model has the
matching conditional path (a flop with only conditional clock-to-Q entries
kept its zero delay in a trial on four cells). Each path is therefore written
once, with the earliest and the latest value of all its entries, as static
timing takes them. This matters: of the 91,808 paths with conditional
entries, 26,586 have a conditional late value more than 10 ps above the
unconditional one at the slow corner (at most 165 ps, ``sg13g2_xor2_1``
``B`` to ``X``), and the earliest conditional value lies up to 790 ps
below the unconditional one (``sg13g2_xnor2_1`` ``B`` to ``Y``). The slow
corner runs on the late values (``-Tmax``) and the fast corner on the early
ones (``-Tmin``).

The 64 ``A_DOUT`` paths of each SRAM become one path with the range of
their values (5.20 to 5.30 ns rising at the slow corner for a 64x64 bank),
because the model has one path for the whole bus. Icarus reports this as
``sorry: multi-bit module path delays are currently not fully supported.``
at every read (407,747 times in a BIST run) and uses that one value for
every bit. The kit's Liberty has no arc from
``A_BIST_CLK``, and in BIST the model clocks the array from that pin, so
its path to ``A_DOUT`` takes the ``A_CLK`` delays. Without that, a BIST read
would come out after the model's own 1.0 ns.

The kit's models are compiled from copies with a 1 ps timescale. Icarus
drops their edge paths under ``ifnone`` (``sorry: ifnone with an
edge-sensitive path is not supported.``), but the SDF's unconditional
clock-to-Q value lands on the conditional paths that remain, for either
value of ``SCE`` (checked on the same four cells).

Annotation of the tiled SDF takes about 4 minutes (237 s alone) with no
``SDF ERROR``, ``SDF WARNING`` or ``VPI error`` line. The tiled SDF is
about 49 MB.

Results
-------

Each part was run with ``scripts/gatesim/gate_sdf.sh`` on two threads in all,
with ``--corners`` and ``--parts`` to choose the part, because the whole
target takes about an hour and had to share the threads with the cases.
The first whole run (``make FLOW_VARIANT=eco gate-sdf``) ran its slow BIST
and slow shift side by side. It was stopped after the BIST had passed, so
that the fast corner would not start, and the slow shift was left to
finish. Those two slow runs came before two later changes. Their SDF had
the unconditional values alone, without the conditional range, and their
bench had the BIST check without the run-time window (the shift part of the
bench is unchanged). The slow shift gave::

   chain 0  sequence back after 1897 cycles, as traced
   ...
   chain 9  sequence back after 168 cycles, as traced
   GATE_SDF PASS

=====  ======  ===================================================  ============  ========
part   corner  result                                               SDF and bench run time
=====  ======  ===================================================  ============  ========
shift  slow    ``GATE_SDF PASS``, all ten chains back after their   earlier       3,165 s
               traced lengths (3,812 cycles at 40 ns)
BIST   slow    ``GATE_SDF PASS``, done after 12,841 cycles counted  earlier       376 s
               from before the write to after the read
BIST   slow    ``GATE_SDF PASS``, done seen 12,835 cycles after     final         513 s
               the command, STATUS 0x100, BIST_RESULT 0
BIST   fast    ``GATE_SDF PASS``, done seen 12,835 cycles after     final         525 s
               the command, STATUS 0x100, BIST_RESULT 0
shift  fast    ``GATE_SDF PASS``, all ten chains back after their   final         3,253 s
               traced lengths
=====  ======  ===================================================  ============  ========

The run times of the final runs are the script's own and include the
netlist trace, the tiling, the compile and about 4 minutes of annotation.
Those of the earlier runs are of the simulation alone, annotation included. No run printed an ``SDF ERROR``, ``SDF
WARNING`` or ``VPI error`` line.

The shift takes so long because in shift mode every flop's output changes
the functional logic behind it, and with delays each change spreads
through it in many steps. The zero-delay scan run takes about 10 minutes.

Cases
-----

Both cases were run with the script's arguments from ``make
gate-sdf-cases``, each at one corner (the target itself was not run), and
each failed on its own miss:

==================================  ======  ==============================================  ========
case                                corner  result                                          run time
==================================  ======  ==============================================  ========
``gatesim_sdf_clock_late.py``       fast    ``GATE_SDF FAIL (fast shift: 1 chain does not   3,418 s
                                            shift)``: chain 4 comes back after 1,896
                                            cycles where the trace gives 1,897, the other
                                            nine chains as traced
``gatesim_bist_stuck_bit.tcl``      slow    ``GATE_SDF FAIL (slow bist: BIST failed,        520 s
                                            groups 0001)``, BIST done seen after 12,835
                                            cycles
==================================  ======  ==============================================  ========

The clock case moves the clock of ``lane_3.operand_op[4]$_DFFE_PP_``, flop
700 of chain 4, 5 ns later in the SDF. The flop then takes the bit that its
neighbour has just shifted out, so the chain loses one place. A zero-delay
run cannot show this, so the case also shows that the interconnect delays
reach the simulation. Its run is also the fast shift of the other nine
chains, which all came back as traced.

Whole target
------------

``make FLOW_VARIANT=eco gate-sdf`` then ran in one piece on the same
netlist (scripts of 3d32706, two jobs) and passed in 4,375 s: at both
corners every chain came back after its traced length (1,897 or 1,898
cycles, chain 9 after 168), and the BIST reported done 12,835 cycles after
the command with ``STATUS 00000100`` and ``BIST_RESULT 00000000``. The
slow shift took 3,534 s and the fast shift 3,713 s. This run includes the
slow shift with the final SDF processing, which the runs above had not.

Not checked
-----------

* Icarus has no timing checks (``Timing checks are not supported.``), so
  the 17,579 timing-check blocks are left out. The runs show the chains and
  the BIST working with the annotated delays, and a race only where the
  delays make one. A setup or hold time that is missed by less than the
  cell's own setup or hold time is not seen.
* The typical corner. OpenSTA leaves the typical field empty, and Icarus
  then annotates nothing (``Chosen value not defined``, seen in the earlier
  trial).
* Capture in scan mode, and any functional run other than the BIST.
* Whether ``write_sdf`` carries the constraints' 5% on-chip variation was
  not checked. The clock arrival in the simulation was not compared with
  static timing.
* The reset and the ``rst_n`` synchroniser are exercised in the BIST run,
  but with the test pins low only.
