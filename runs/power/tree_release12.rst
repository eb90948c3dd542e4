Power windows on release run 12's clock tree
============================================

The power windows of the workload run were measured on release run 12's
database after the clock tree and its repair (a43eb40, RTL of 14c6ded with
the lane copies and adders, region gates split like unit gates, the clock
tree of ``clock_tree_latency.rst``, 2,908 hold cells). This is the first
figure of the current RTL with a built clock tree. The wires are the
placement estimate, not an extraction, and the pixel norm change of
a73b143 is not in it. Command::

    scripts/power/power_windows.py build/flow/results/ihp-sg13g2/zeballos_cwe/base/4_cts.odb --jobs 3

Typical corner, 7.35 ns, ``+test=workload``, 99.95% of the pins annotated
in each window::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     15.755      0.613     16.369   99.95
    prescan        6567.0    22972.0     66.779     20.555     87.333   99.95
    full_load     75165.0   165129.0    125.978     17.966    143.944   99.95

    idle/full_load standard-cell power 12.5% (within 15%)
    prescan/full_load standard-cell power 53.0% (over 40%)

=====================================  ==========  ==========  =========
Database                               idle        prescan     full load
=====================================  ==========  ==========  =========
release run 6, final, extracted        27.5%       64.2%       159.6 mW
release run 12, tree, placement wires  12.5%       53.0%       126.0 mW
=====================================  ==========  ==========  =========

Idle is within its 15% here for the first time on a database with a clock
tree. Prescan falls by eleven points and stays thirteen over its limit. In
the specification's section Power, prescan is about i + 0.59 k (1 - i) of
full load with idle at i, so these figures give a prescan product's cost k
of about 0.78 of an imaging product's, and even with no always-on power
prescan would stay near 46%. The lanes' prescan datapath must get cheaper
for the limit to be met. Extracted wires add wire capacitance to every
window, so the final figures will differ; the final-netlist run
(``make power-final``) has not been made on this RTL.

By kind of cell
---------------

The committed breakdown (``make power-breakdown``) needs extracted wires,
so it was not run. A scratch script (not committed) summed the same run's
per-instance power by cell type and name: ``clkbuf``, ``delaybuf`` and
``wire`` cells as the tree, ``lgcp`` cells as clock gates, ``dlygate``
cells as hold cells. Standard cells only, mW:

=====================  ======  =======  =========
kind                   idle    prescan  full load
=====================  ======  =======  =========
clock tree buffers     9.50    23.22    36.58
clock gates            0.59    2.68     3.30
registers              3.56    25.28    54.89
hold cells             0.81    0.62     1.24
logic and repair       1.29    14.99    29.97
total                  15.76   66.78    125.98
=====================  ======  =======  =========

The tree is 60% of idle, and in prescan the tree and the registers
take 35% and 38% of the window. Prescan still clocks 63% of the full-load
tree and 46% of the full-load register power, so the next cuts are the
lane registers that prescan loads without need and the tree below the lane
region gates.
