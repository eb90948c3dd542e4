Release run 16
==============

Release run 16 is ``make signoff SIGNOFF_RECORD=--record`` from a clean
clone of b37f00a at eight flow threads, started with an empty build. It
differs from release run 15 in the constraints (the flow takes no minimum
input delay on the data ports, a403b89), the name step before the final
report (24feb2b) and the order of make signoff (the sign-off command first
and alone, 6d874b5). The RTL and the flow up to the tree are those of
release run 15, and the tree repaired to the same -0.44 ns (TNS -19.92 ns).

The session that started it ended in its detailed route. The run was
restarted from its global-route database in the same clone, with no input
changed, and went on from the detailed route to the end.

Route and ECO
-------------

=====================================  ======================  ======================
figure (slow corner, flow)             release run 15          release run 16
=====================================  ======================  ======================
global route, after its repair         -0.71 ns                -0.60 ns (TNS -21.9)
global route, hold after its repair    -0.43 ns                -0.19 ns
detailed route                         0 violations, 57 min    0 violations
routed, flow extraction                -2.74 ns, TNS -128.64   -4.22 ns, TNS -146.28
after the ECO                          -0.28 ns, TNS -3.09     -0.27 ns, TNS -2.53
hold after the ECO, slow and fast      +0.055, +0.043 ns       +0.028, +0.022 ns
=====================================  ======================  ======================

Sign-off
--------

::

    SIGNOFF OPEN zeballos_cwe (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

==========================  ==========================================  ==========================================
check                       release run 15                              release run 16
==========================  ==========================================  ==========================================
setup, slow corner          -0.58 ns, 208 endpoints, 34.0 ns in all     -0.47 ns, 161 endpoints, 22.5 ns in all
hold                        -33 ps in shift at the fast corner          met in every mode (fast corner +25 ps)
clock-pin slew, typical     531 ps, 8 pins                              458 ps, 8 pins
slew, slow corner           5 pins                                      4 pins (2.531 against 2.507 ns)
capacitance, slow corner    20 pins                                     19 pins (333.1 against 300 fF)
port buffers                scan_in[1], [2], [7], [8]                   scan_in[1], [5], [7], [8]
port-register skew          0.375 ns                                    0.367 ns
static IR drop              0.93%                                       0.93%
==========================  ==========================================  ==========================================

The constraint fix closes the shift hold miss of release run 15. The worst
setup groups, by start and end (slow corner, func)::

    -0.473  26 endpoints  sequencer.factor_rsqrt_valid -> rsqrt.square
    -0.457   4            sequencer.column_start -> lane_3.access_op
    -0.437   1            lane_2.total_real -> a copy of a lane clock gate (GATE)
    -0.418   7            lane_0.fill_data -> pixel_norm.sum_real
    -0.371   6            lane_1.result_data -> pixel_norm.sum_imag
    -0.348   4            lane_2.pivot_valid -> tile_region region_gate open_now
    -0.334   7            lane_2.capture_kind -> lane_2.convert_plan

The pivot paths (``total_real`` and ``pivot_valid`` into the sequencer's
decision and back to the enables) are still there, as this run has the RTL
of release run 15; e2072cd moves the floor test into the lanes. The
clock-pin slew, the electrical misses and the port buffers have the causes
found on release run 15, and e592d38 changes the flow for each; this run
has neither change.

Own checks of make signoff
--------------------------

On the ECO database every own check of make signoff passed except the
prescan power window: the view read-back (Liberty never optimistic and at
most 25 ps pessimistic at each corner), region clocks, the final floorplan,
TopMetal2, the RTL and gate-level four-state runs, scan shift through every
chain, the gate-level BIST, and the SDF-annotated shift and BIST runs at the
slow and fast corners. Power on the final netlist (typical corner, extracted
wires, clock tree in)::

    idle/full_load standard-cell power 13.7% (within 15%)
    prescan/full_load standard-cell power 55.1% (over 40%)
    POWER WINDOWS FAIL (prescan 55.1% > 40%)
