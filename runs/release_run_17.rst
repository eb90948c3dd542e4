Release run 17
==============

Release run 17 is ``make signoff SIGNOFF_RECORD=--record`` from a clean
clone of e592d38 at eight flow threads, started with an empty build. It is
the first layout run of the pivot's floor test in the lanes (e2072cd) and of
the flow changes of e592d38: scan ports buffered at their pins, registers
more than 300 um from their clock driver put behind leaf buffers of their
own after the tree, and ECO margins of 0.3 ns on setup and 25% on slew and
capacitance. It ran beside release run 16's detailed route, ECO and checks
and a CI run.

Placement to route
------------------

=====================================  ======================  ======================
stage (slow corner, flow)              release run 15          release run 17
=====================================  ======================  ======================
placement, after its repair            -0.01 ns, TNS -0.12     0.00 ns, TNS 0.00
tree, after its repair                 -0.44 ns, TNS -19.92    -0.07 ns, TNS -0.25
hold cells of the tree's repair        2,867                   2,889
global route, congested gcells         0                       0
global route, at the repair's end      -0.71 ns                -0.54 ns (71 endpoints)
global route report                    -1.67 ns, TNS -53.21    -1.35 ns, TNS -28.05
detailed route                         0 violations, 57 min    0 violations, 58 min
routed, flow extraction                -2.74 ns, TNS -128.64   -2.10 ns, TNS -114.84
=====================================  ======================  ======================

After the tree, 22 endpoints were within 0.05 ns of failing (a scratch
session of OpenSTA on the tree database with placement wires), none of them
on the pivot's path: the lanes' drain saturation into their fill and write
data, ``sequencer.column`` and ``sequencer.phase`` into clock-gate copies,
and ``sequencer.factor_rsqrt_valid`` into the rsqrt's first registers. The
clock reach step moved 7 registers behind 7 new leaf buffers. Every
``scan_in`` port and ``scan_en`` had its own buffer after resizing.

ECO
---

======================  =====================  =====================  =====================
figure (flow)           routed                 after the first        after the hold
                                               session                session
======================  =====================  =====================  =====================
setup, slow corner      -2.101 ns, TNS -114.8  -0.449 ns, TNS -13.8   -0.451 ns, TNS -14.8
setup endpoints         279                    64                     68
hold, slow and fast     -0.214, -0.128 ns      -0.280, -0.124 ns      +0.067, +0.035 ns
slew pins               78                     0                      0
capacitance pins        52                     1                      2
======================  =====================  =====================  =====================

The ECO ended 0.18 ns worse than release run 16's (-0.27 ns). With the new
margins, repair_design added 120 buffers (release run 16: 10) and the setup
repair changed 550 cells (270), of which 35 could not be legalised within
30 um and were undone (5 in release run 16), 26 of them buffers. Two trials
of the ECO's first session on this run's routed database with the former
margins ended within 0.04 ns of it (``runs/eco_margins.rst``), so the
margins are not what made the difference: the paths left here are ones
that sizing cannot mend.

Sign-off
--------

::

    SIGNOFF OPEN zeballos_cwe (not signed off): 26 passed; open: slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

==========================  =========================================  =========================================
check                       release run 16 (b37f00a)                   release run 17 (e592d38)
==========================  =========================================  =========================================
setup, slow corner          -0.47 ns, 161 endpoints, 22.5 ns in all    -0.74 ns, 107 endpoints, 27.5 ns in all
hold                        met (+25 ps)                               met (+17 ps, shift at the fast corner)
port-register skew          0.367 ns                                   0.534 ns at sample_port.vector[208],
                                                                       64 of 1,713 port registers over 0.5 ns
clock-pin slew, typical     458 ps, 8 pins                             258 ps, 1 pin (sequencer.stream_abort)
slew, slow corner           4 pins                                     9 pins (SRAM BIST inputs, 0.634 against
                                                                       0.595 ns at lane_1.inv_bank A_BIST_MEN)
capacitance                 19 slow                                    16 slow, 2 typical (337.9 against 300 fF)
port buffers                4 scan_in ports                            pass
static IR drop              0.93%                                      0.93%
DRC, LVS, antennas          pass                                       pass
==========================  =========================================  =========================================

The worst setup groups, by start and end (slow corner, func)::

    -0.741   4 endpoints  sequencer.slot_column -> lane_1 and lane_2 bank_address
    -0.681  32            sequencer.factor_rsqrt_valid -> rsqrt.square
    -0.647  15            sequencer.factor_rsqrt_valid -> rsqrt.estimate
    -0.518   2            sequencer.slot_column -> lane_2.inverse_address
    -0.477   9            lane_0.fill_data -> pixel_norm.sum_real
    -0.295   4            lane_3.pivot_valid -> region_control.pixel_hold
    -0.263   4            lane_0.result_data -> pixel_norm.sum_imag

The pivot's sum no longer appears. What remains has two causes:

* Broadcast registers of the sequencer into the lanes. ``slot_column[2]``
  drives all four lanes through one ``sg13g2_buf_8`` on 442 fF, and the
  gates after it drive long wires at 0.75 to 0.97 ns transitions, which the
  ECO's setup repair (sizing and swapping only) leaves.
* The rsqrt's operand select. ``factor_rsqrt_valid`` selects between the
  factor's and the pixel norm's operand, and the normalisation, the shift
  and the seed table follow in the same cycle. Its register hangs on the
  free-running tree at 4.43 ns against 3.51 ns at the rsqrt's registers
  (release run 16), so the path also loses 0.9 ns of skew.

The fixes of e592d38 worked where they aimed: the scan ports pass, the
clock-pin slew fell from 8 pins at 458 to 531 ps to one pin at 258 ps, and
the capacitance count fell little (19 to 16), since the ECO's electrical
repair still sees no extracted wire on the nets it adds. The port-register
skew is new: 64 of the sample port's registers sit 0.53 ns after the mean.

Own checks of make signoff
--------------------------

On the ECO database the view read-back (Liberty never optimistic and at most
25 ps pessimistic at each corner), region clocks, the final floorplan,
TopMetal2, the RTL and gate-level four-state runs, scan shift through every
chain and the gate-level BIST pass. Power on the final netlist (typical
corner, wires extracted into the hand-off SPEF, ``+test=workload``)::

    window        from ns      to ns   cells mW  macros mW   total mW  pins %
    idle            408.0     6408.0     18.503      0.613     19.116  100.00
    prescan        6567.0    22972.0     75.084     20.555     95.639  100.00
    full_load     75165.0   165129.0    137.558     17.966    155.525  100.00

    idle/full_load standard-cell power 13.5% (within 15%)
    prescan/full_load standard-cell power 54.6% (over 40%)

The SDF-annotated shift and BIST runs (``make gate-sdf``) pass at the slow
and fast corners (BIST done 12,835 ``clk`` cycles after the command, with a
clear result, at both). make signoff ends with an error because the prescan
power window fails.
