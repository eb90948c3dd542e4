Power windows on release run 15's clock tree
============================================

The power windows of the workload run on release run 15's database after
the clock tree and its repair (ac85eb2: the sample buses split by coil
half, 2,867 hold cells in the tree's repair). The wires are the placement
estimate, not an extraction. Command, in a scratch clone holding a copy of
that ``4_cts.odb``::

    scripts/power/power_windows.py build/flow/results/ihp-sg13g2/zeballos_cwe/base/4_cts.odb --jobs 6

Typical corner, 7.35 ns, ``+test=workload``, 99.96% of the pins annotated
in each window::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     15.269      0.613     15.883   99.96
    prescan        6567.0    22972.0     67.779     20.555     88.334   99.96
    full_load     75165.0   165129.0    124.118     17.966    142.085   99.96

    idle/full_load standard-cell power 12.3% (within 15%)
    prescan/full_load standard-cell power 54.6% (over 40%)

=========================================  ==========  ==========  =========
Database                                   idle        prescan     full load
=========================================  ==========  ==========  =========
release run 6, final, extracted            27.5%       64.2%       159.6 mW
release run 12, tree, placement wires      12.5%       53.0%       126.0 mW
release run 14, tree, placement wires      12.4%       53.4%       125.9 mW
release run 15, tree, placement wires      12.3%       54.6%       124.1 mW
=========================================  ==========  ==========  =========

The split sample buses add 0.60 mW of cell power in the prescan window
(67.18 to 67.78 mW), which is what the design review estimated for the
128 flops that load with every request (finding S6), and full load fell by
1.8 mW with a different tree and repair. The two changes together move the
prescan ratio up by 1.2 points. Glitch power on the bus wires is not in
these figures, since the activity comes from a zero-delay simulation.
