Release run with the routed-database ECO
========================================

A clean clone of commit 7d392b9 was built with ``make signoff`` at eight
threads. Its RTL differs from 895b619 only in the stream port's beat states
(formed in ``always_comb``, so that Icarus re-evaluates them), and its flow
in the scan-out buffers' names, which no longer hold brackets. Before the new
ECO stage was reached the clone was fast-forwarded to c80d900, whose commits
change only ``flow/eco.tcl`` and the records, so every stage ran with the
files of c80d900.

Synthesis gave 102,449 logic cells without buffers and ties (16,513 flip-flops,
310 clock gates), and the outline came out as before: die 3,554.40 x
1,791.72 um, core 3,535.20 x 1,769.04 um.

=================================  ==========  ==========  ===============================
stage                              WNS (ns)    TNS (ns)    other
=================================  ==========  ==========  ===============================
placement                          -1.58       -172        ideal clock
clock tree and its repair          -1.32       -132        hold +0.04 ns, 3,843 hold buffers
global route, after repair         -1.94       -555        0 overflows, 59 hold buffers
routed, final report               -1.88       -473        hold -0.08 ns (flow, extracted)
ECO, final report                  -1.89       -260        hold +0.05 ns (flow, extracted)
=================================  ==========  ==========  ===============================

The placement is 0.32 ns better than that of 895b619 with nearly the same
netlist, and the tree's hold repair needed 3,843 buffers against 687, so the
spread between two placements of this design is of that order. Detailed
routing took 68 minutes, from 58,988 violations after the first round to 0
after the twelfth. Antenna repair put in 149 and 21 diodes and left 2 nets.

The ECO stage
-------------

``make eco`` (``flow/eco.tcl``) takes the routed database with the final
report's extracted parasitics, repairs slew and capacitance, sizes and swaps
for setup, repairs hold without taking setup slack, legalises only the new
and resized cells, takes the wires off every net whose pins changed or moved,
and routes those nets again with the flow's antenna rounds. Its database is
the routed database of the variant ``eco``, whose finish stage writes the
report, the netlist and the GDS that the checks read. On this run:

* ``repair_design``: 58 buffers in 105 nets; ``repair_timing``: 723 cells
  sized up, 479 hold buffers;
* 2,621 nets touched and 2,084 wires taken off; the router went from 12,043
  violations to 0 in seven rounds, then twice more after 69 and 5 diodes;
  3 nets kept an antenna violation in the router's check;
* after extraction, -1.89 ns and -260 ns for setup and +0.05 ns for hold,
  against -1.88, -473 and -0.08 ns before.

Two tries on the database of 895b619 came first. Extraction in the ECO's own
session rewrote the router's patches as slanted wires, and the detailed router
stopped on them (DRT-1010), so the stage now reads the final report's SPEF
and extracts only after it has written its database. With
``-allow_setup_violations`` on hold repair, four 0.7 ns delay cells went into
the pixel norm's partial sums and setup fell from -2.72 to -3.21 ns after the
reroute, so hold repair may no longer take setup slack.

The worst setup paths after the ECO are SRAM reads: ``tile_bank_6`` to
``tile_store.read_data[174]`` at -1.89 ns. The SRAM's clock pin is reached at
4.88 ns, behind 17 ``delaybuf`` cells of the tree's latency balancing, its
read takes 5.48 ns at the slow corner, and the capture register's clock is
earlier. The SRAM clocks need to be early, as the architecture asks, which
the flow does not yet build (``runs/clock_tree_trials.rst``). Slew stays over
its limit on two clock-gate enables (3.43 ns at ``_384901_/GATE`` against
2.51 ns), which ``repair_design`` did not touch, and on two SRAM address
pins; nine outputs stay over 300 fF by up to 60 fF.

The routed layout after the ECO, from the flow's own picture, is
``release_eco_final.png``.

.. image:: release_eco_final.png

Sign-off run
------------

``make signoff`` ran the sign-off command beside the project's own checks
with eight threads. The kernel stopped the sign-off command for lack of
memory (a 12.6 GB process, with the views, the gate-level runs and an
unrelated placement running beside it) after its first thirteen checks, so
``make signoff-run FLOW_VARIANT=eco SIGNOFF_CORES=6`` ran it again alone on
the same database, with the pending list of c80d900. Its figures:

===========  =======  ==========================================================
check        verdict  figures
===========  =======  ==========================================================
slack        open     setup -2.39 ns at the slow corner in func and mbist
                      (``lane_0.read_word[34]`` to ``lane_0.convert_imag[35]``,
                      1,086 of 35,704 endpoints, 454.6 ns in all); hold met at
                      every corner in every mode
electrical   open     slew: 25 pins at the slow corner (worst 3.84 ns at
                      ``_384901_/GATE`` against 2.51 ns); capacitance: 39, 24
                      and 3 pins at the slow, typical and fast corners (worst
                      395 fF against 300 fF)
clocks       open     clock-pin slew over 150 ps at 108 pins at the typical
                      corner (worst 414 ps)
antenna      fail     3 nets on Metal3, ratios 296, 243 and 228 against 200
size         open     102,449 cells against 96,000
ir           fail     1.05% on VDD (12.6 mV), 1.03% on VSS (12.4 mV), fed at
                      the five points per rail; only the stale pending row
                      failed
power,       fail     every item passed (178.5 mW at full load); only the
parasitics,           stale pending rows failed, since nothing was left under
routing               them
record       open     ``runs/signoff.csv`` has no row; a full run with
                      ``--record`` writes it
others       pass     lock, design, bench, coverage, mutants, structure,
                      crossings, equiv, rtl, gatesim, placement, grid, macros,
                      drc, lvs, corners, sdc, constrained, exceptions, goals
===========  =======  ==========================================================

The verdict was ``SIGNOFF FAIL zeballos_cwe (not signed off): 20 passed;
failed: routing, antenna, power, ir, parasitics; open: size, slack, clocks,
electrical, record``. The stale rows are removed and antenna now has a row.
With that list the same database should read as open, but no run was made
to show it.

The renamed scan-out buffers now come back from the SPEF, so parasitics,
power and ir ran, and the views' SPEF read back 158,656 nets. The project's
own checks on the ECO's database: FINAL FLOORPLAN PASS, TOPMETAL2 PASS,
SCAN_SHIFT PASS (ten chains, 16,513 flops), GATE_BIST PASS, GATE_FOURSTATE
PASS, FOURSTATE PASS, and POWER WINDOWS FAIL::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     42.936      0.613     43.549  100.00
    prescan        6567.0    22972.0    102.288     20.555    122.843  100.00
    full_load     75165.0   165129.0    160.743     17.966    178.710  100.00

    idle/full_load standard-cell power 26.7% (over 15%)
    prescan/full_load standard-cell power 63.6% (over 40%)

With the clock tree and its 482 delay buffers in, the idle window is about
a quarter of full load, against 10.2% on the synthesised netlist.
