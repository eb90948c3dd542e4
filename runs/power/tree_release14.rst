Power windows on release run 14's clock tree
============================================

The power windows of the workload run on release run 14's database after
the clock tree and its repair: the current RTL (the pixel norm's
multiplicand registers in), the lane buffers put back into their lanes, 806
delay buffers and 1,645 hold cells in the tree. The wires are the placement
estimate, not an extraction. Command, in a scratch clone holding the same
``4_cts.odb``::

    scripts/power/power_windows.py build/flow/results/ihp-sg13g2/zeballos_cwe/base/4_cts.odb --jobs 6

Typical corner, 7.35 ns, ``+test=workload``, 99.95% of the pins annotated
in each window (20 min 23 s)::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     15.629      0.613     16.242   99.95
    prescan        6567.0    22972.0     67.179     20.555     87.733   99.95
    full_load     75165.0   165129.0    125.920     17.966    143.887   99.95

    idle/full_load standard-cell power 12.4% (within 15%)
    prescan/full_load standard-cell power 53.4% (over 40%)

=========================================  ==========  ==========  =========
Database                                   idle        prescan     full load
=========================================  ==========  ==========  =========
release run 6, final, extracted            27.5%       64.2%       159.6 mW
release run 12, tree, placement wires      12.5%       53.0%       126.0 mW
release run 14, tree, placement wires      12.4%       53.4%       125.9 mW
=========================================  ==========  ==========  =========

The pixel norm's registered multiplicands and the lane buffers leave the
windows where release run 12 had them. Prescan stays about thirteen points
over its limit, so the reading of ``tree_release12.rst`` holds: the lanes'
prescan datapath must get cheaper.
