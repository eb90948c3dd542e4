Power and IR-drop estimates
===========================

Both scripts run from the project root on a flow database (the placed one
until the design is routed):

.. code-block:: sh

   python3 scripts/power/power_windows.py build/flow/results/ihp-sg13g2/zeballos_cwe/base/3_place.odb
   python3 scripts/power/ir_drop.py build/flow/results/ihp-sg13g2/zeballos_cwe/base/3_place.odb

The first writes ``build/power/`` and must run before the second, which
writes ``build/power/ir/``. Each prints its table and exits with 1 when a
target is missed or anything it needs cannot be run, read or parsed.
``power_windows.py`` also takes a gate-level netlist (``1_synth.v``) in place
of the database, and ``--reuse`` keeps the netlist and simulator of the last
run.

Windows
-------

``power_windows.py`` writes the database's netlist, builds it in Verilator
with cell models that Yosys derives from the kit's typical Liberty (our own
model of ``sg13g2_slgcp_1``, which Yosys leaves out, and the kit's functional
SRAM models), and runs the testbench's ``+test=workload`` on it. The run must
end in ``BENCH PASS`` and print the six window bounds. The wrapper
``power_top.sv`` then runs the same workload once for each window and dumps
the activity of every cell pin from the window's start to its end. OpenROAD
reads each dump with the SDC, estimates wire loads from placement and reports
power at the typical corner (1.2 V, 25 C).

The targets are on standard-cell power, which is the total less the SRAMs:

===================  ==========================================  =====
ratio                window                                      limit
===================  ==========================================  =====
idle / full load     ``idle_start_ns`` to ``idle_end_ns``        15%
prescan / full load  ``prescan_start_ns`` to ``prescan_end_ns``  40%
===================  ==========================================  =====

A run also fails when a window is empty or ends after the bench, when fewer
than 99% of the cell pins get activity from the dump, or when the SDC's
``clk`` period differs from the simulated one. ``--window NAME=FROM:TO``
replaces a window that the bench prints, to check such a case.

Breakdown
---------

``power_breakdown.py`` splits the standard-cell power of each window of a
final database by kind of cell (the clock tree above and below the gates,
free-running and gated registers, hold buffers, other buffers, logic, fill
cells) and by unit, with internal, switching and leakage power. It reads the
activity dumps and ``windows.json`` that ``power_windows.py`` left in
``build/power/final``, so ``make power-final`` runs first, and ``make
power-breakdown`` writes ``build/power/breakdown/breakdown.txt``. The run fails
when a cell fits none of its rules, when the window run was made on another
database or SPEF, or when the kinds of a window do not sum to the window
script's figure within 0.01%. ``make power-breakdown-cases`` shows both
failures on the cases in ``tests/cases``.

IR drop
-------

``ir_drop.py`` feeds each rail at the chip's five feed points on the long
axis (y = H/2, x = (i + 0.5) W/5, VDD 10 um west and VSS 10 um east of each
centre), each of which must lie on a TopMetal1 strap of its rail, and TopMetal1
must be the rail's top layer. Every instance draws the power that the
full-load window gave it (``build/power/full_load_instances.tsv``), and the
grid is solved with ``analyze_power_grid`` at that power and at 1.25 times
that power. The worst drop of each rail, in percent of 1.2 V, is held to 1.6%
and 2.0%. Because the grid is linear, the worst drop must grow by exactly
1.25, which checks that the solver took the instance power as set. A grid
with any unconnected shape or instance fails.

First figures
-------------

All figures are estimates: typical corner, SRAM power from the kit's typical
Liberty, placement wire estimates without extraction, and no clock tree. They
come from the run in `First power and IR-drop estimate <first_estimate.rst>`_,
on the RTL of commit ``c6e3bcd``.

==============================  ============  ===========
figure                          estimate      target
==============================  ============  ===========
full load, cells and SRAMs      121.4 mW
idle / full load                18.9%         at most 15%
prescan / full load             93.8%         at most 40%
VDD drop at 1.0 and 1.25 times  0.96%, 1.20%  1.6%, 2.0%
VSS drop at 1.0 and 1.25 times  1.20%, 1.51%  1.6%, 2.0%
==============================  ============  ===========

Both power ratios are over their targets. The IR figures come from a scratch
copy of the database, because detailed placement failed on 5,536 cells and
``VDDARRAY!`` of the four cov banks is not reached by the grid, so the
flow's own database cannot be solved yet.

Gating
------

`Prescan gating after the Booth lane <prescan_gating_2.rst>`_ measures the
RTL after the lane's Booth multipliers and gates it again: prescan 58.3% to
51.0% and idle 10.2% to 9.2% of full load on the synthesised netlist. Its RTL
is kept on branch ``prescan-gating``, because global placement diverged on it.
`Prescan gating on the current multiply stage <prescan_gating_3.rst>`_ ports
that gating onto the main line's RTL with the walk narrowed to 33 bits and a
registered sample select: prescan 58.0% to 45.9% and idle 13.2% to 10.8% of
full load on the synthesised netlist.
`Prescan and idle gating <prescan_gating.rst>`_ regates the RTL after the
lane was re-pipelined. On the synthesised netlist (no wire loads), idle went
from 20.4% to 10.8% of full load and prescan from 77.8% to 57.5%, so idle
meets its limit and prescan does not. The placed netlist has not been rerun.

`Power and IR estimate on release run 5's placement <placed_estimate_5.rst>`_
runs both scripts on the placement of the current RTL and mapping: idle
13.3% and prescan 60.0% of full load without the clock tree, and a static
drop of 0.97% on VDD and 1.28% on VSS at 1.25 times full load.

`Power breakdown of release run 5's final netlist <breakdown_release5.rst>`_
runs both on release run 5's routed database: idle 27.8% and prescan 63.8%
of full load, k = 0.846, with 31.8 of the 45.0 mW of idle in the clock tree
above the gates.

`Power windows on release run 14's clock tree <tree_release14.rst>`_ runs
the windows on the current RTL's tree database with placement wires: idle
12.4% and prescan 53.4% of full load, where release run 12's tree gave
12.5% and 53.0% (``tree_release12.rst``).
