Runs
====

One row for each run that decided something. Timing is at the slow corner
with the constraints of the run, hold at the fast corner, and area is the
standard-cell area without ABC's buffers unless noted.

=========================  =======  =============  ==========  =========  =========  ========  =========  ===========================================
run                        RTL      stage reached  WNS (ns)    TNS (ns)   hold (ns)  overflow  DRC count  area
=========================  =======  =============  ==========  =========  =========  ========  =========  ===========================================
model schedule             fdd7e10  model          n/a         n/a        n/a        n/a       n/a        760 cycles at 4 lanes, 1,210 at 2
flow ``scratch``           none     placement      not read    not read   not read   n/a       n/a        scratch top for the scripts
flow ``base``, first try   c6e3bcd  3_5 failed     -12.73      -69,724    not read   n/a       n/a        1.683 mm2, 123,383 cells
flow ``base``              c6e3bcd  3_place        -6.51       -13,015    -0.69      n/a       n/a        1.683 mm2 synthesised, 2.494 mm2 placed
model schedule, pipelined  800ef09  model          n/a         n/a        n/a        n/a       n/a        788 cycles at 4 lanes, 1,234 at 2
CI flow                    19b359d  2_2 failed     n/a         n/a        n/a        n/a       n/a        MPL-0034, lane tile 2 below the core
CI flow                    1c109a6  3_place        -3.38       -4,325     not read   n/a       n/a        1.759 mm2, 124,333 cells
CI flow                    d086590  3_place        -3.36       -2,987     not read   n/a       n/a        1.876 mm2 with 15,807 tie cells
unit synthesis, lane       953a163  synthesis      +0.42       0          n/a        n/a       n/a        31,557 cells with buffers
clean clone ``base``       953a163  3_place        -2.13       -400       not read   n/a       n/a        120,119 cells, 54.4% placed
clean clone ``base``       953a163  4_cts          -2.53       -642       +0.05      n/a       n/a        4,148 hold buffers
clean clone ``base``       953a163  5_1 stopped    not read    not read   not read   12,981    n/a        global route did not converge
variant ``cts2``           953a163  4_cts          -1.85       -395       +0.05      n/a       n/a        no buffer move in setup repair
variant ``pass3``          953a163  5_1 stopped    -2.31 tree  -395 tree  +0.05      13,102    n/a        SRAM pin-edge alignment, reverted
variant ``cts2``           953a163  5_1 stopped    not read    not read   not read   4,433     n/a        adjustments 0.50/0.35, no convergence
trial ``chan90``           953a163  5_1            -2.91 tree  -351 tree  +0.05      3,190     n/a        90 um tile-pair channels (round 20)
release run 1, placement   953a163  3_place        -2.86       -480       not read   n/a       n/a        lane regions, clean clone of 6d4d387
release run 1, judged      953a163  global route   n/a         n/a        n/a        262       n/a        placed database, 30 rounds, before the tree
release run 1, tree        953a163  4_cts          -2.86       -582       +0.04      n/a       n/a        4,146 hold buffers
release run 1, route       953a163  5_1 stopped    not read    not read   not read   763       n/a        GRT-0273 began a new set of rounds per rule
unit synthesis, lane       dfb46df  synthesis      +1.64       0          n/a        n/a       n/a        22,219 cells with buffers, Booth products
release run 2, placement   895b619  3_place        -1.90       -216       not read   n/a       n/a        102,544 cells, band 200 um, pairs 120 um
release run 2, judged      895b619  global route   n/a         n/a        n/a        0         n/a        placed database, round 12, before the tree
release run 2, tree        895b619  4_cts          -1.23       -197       +0.05      n/a       n/a        687 hold buffers
release run 2, route       895b619  5_1            -1.84       -588       not read   0         n/a        global-route parasitics, after repair
release run 2, routed      895b619  6_report       -2.72       -401       253 viol.  0         0          router count; the flow's own figures
trial, tree every 200 um   895b619  4_cts          -1.33       -173       +0.05      n/a       n/a        3,924 hold buffers, not taken
release run 3, placement   7d392b9  3_place        -1.58       -172       not read   n/a       n/a        102,449 cells, same outline
release run 3, tree        7d392b9  4_cts          -1.32       -132       +0.04      n/a       n/a        3,843 hold buffers
release run 3, route       7d392b9  5_1            -1.94       -555       not read   0         n/a        global-route parasitics, after repair
release run 3, routed      7d392b9  6_report       -1.88       -473       -0.08      0         0          flow's extracted figures
release run 3, ECO         c80d900  eco 6_report   -1.89       -260       +0.05      0         0          479 hold buffers, 723 cells sized
release run 3, sign-off    c80d900  sign-off       -2.39       -455       met        0         0          sign-off run, slow corner, func
unit synthesis, lane       56b9f62  synthesis      +1.61       0          n/a        n/a       n/a        conversion +3.32 ns, one's complement conjugate
trial, slew margin 60      7d392b9  3_place        -1.63       -174       not read   n/a       n/a        3,860 buffers in 693 nets, not taken
release run 4, placement   36114ef  3_place        -1.68       -102       not read   n/a       n/a        103,173 cells, RTL freeze outline
release run 4, tree        36114ef  4_cts          -2.36       -147       +0.05      n/a       n/a        3,545 hold buffers; worst wgt_ready to a gate
release run 4, route       36114ef  5_1            -2.09       -518       not read   0         n/a        global-route parasitics, after repair
release run 4, routed      36114ef  6_report       -2.38       -315       -0.32      0         1          flow's extracted figures, 2 antenna nets
release run 4, ECO         36114ef  eco 6_report   -7.58       -153       +0.04      0         0          410 hold buffers, 661 sized; one displaced path
release run 4, sign-off    36114ef  sign-off       -8.59       -296       -0.01      0         1 (drc)    next path -1.75 ns; SIGNOFF FAIL
trial ECO, release run 3   7d392b9  eco            -1.52       -229       -0.34      0         0          clock moves, electrical and setup-wire steps
trial C, ``&nf`` unit      36114ef  3_place        -2.84       -315       not read   n/a       n/a        85,176 cells, ABC's &nf on unit delays
trial N                    48b5d99  3_place        -1.78       -80        not read   n/a       n/a        88,722 cells, scale shift and new rsqrt
trial P                    48b5d99  3_place        -0.78       -8.1       not read   n/a       n/a        90,103 cells, map then &nf
trial Q                    48b5d99  3_place        -0.12       -0.28      not read   n/a       n/a        90,855 cells, map then &dch and &nf
trial R2                   a6ae6d4  3_4            -3.97       -1,261     not read   n/a       n/a        products merged in the multiply stage, reverted
trial R3                   192570d  3_place        -1.97       -26.1      not read   n/a       n/a        inclusive regions at 53%, channels 52.9-57.6%
trial S5                   192570d  3_place        -0.19       -1.50      not read   n/a       n/a        exclusive regions at 55%, channels 58.6-59.3%
trial S6                   192570d  3_4            -3.63       -173       not read   n/a       n/a        exclusive regions at 54% on a 537 um channel
release run 5, placement   a834820  3_place        -0.19       -1.50      not read   n/a       n/a        90,855 cells, channels 58.6% to 59.3%
release run 5, tree        a834820  4_cts          -3.79       -30.1      +0.05      n/a       n/a        3,088 hold buffers
release run 5, route       a834820  5_1            -1.15       -172       -0.07      0         n/a        global-route parasitics, after repair
release run 5, detailed    a834820  5_route        not read    not read   not read   0         0          54,405 to 0 in twelve rounds; antennas 0
release run 6, place       e21029d  3_place        -0.09       -0.13      n/a        n/a       n/a        90,855 logic cells, utilisation 45.88%
release run 6, tree        e21029d  4_cts          -0.67       -5.5       +0.05      n/a       n/a        about 3,300 hold cells
release run 6, route       e21029d  5_1            -1.17       -390       n/a        0         n/a        global-route parasitics, after repair
release run 6, sign-off    e21029d  eco            -2.42       -636.7     -0.049     0         0          SIGNOFF FAIL; runs/release_run_6.rst
release run 7, place       3a0a46e  3_place        -0.07       -0.44      n/a        n/a       n/a        utilisation 46.47%
release run 7, tree        3a0a46e  4_cts          -0.22       -2.6       +0.05      n/a       n/a        2,927 hold cells
release run 7, route       3a0a46e  5_1            -1.03       -470       n/a        0         n/a        stopped: GRT-0232 after repair
release run 8, place       7cdfc63  3_place        -0.53       -6.87      n/a        n/a       n/a        utilisation 46.17%, prescan gating in
release run 8, tree        7cdfc63  4_cts          -0.75       -22.66     +0.05      n/a       n/a        3,025 hold cells
release run 8, route       7cdfc63  5_1 stopped    -1.90       -676       -0.505     28        n/a        hold repair looped; runs/release_run_8.rst
release run 9, place       ed987ba  3_place        -0.54       -7.88      n/a        n/a       n/a        utilisation 46.31%, lane copies
release run 9, tree        ed987ba  4_cts          -0.83       -13.77     +0.05      n/a       n/a        2,916 hold cells
release run 9, route       ed987ba  5_1            -1.56       -170.5     -0.224     0         n/a        hold repair stopped by its pass bound
release run 9, detailed    ed987ba  6_report       -2.12       -243.6     -0.038     0         0          flow extraction; runs/release_run_9.rst
release run 10, place      ab70f71  3_place        -0.08       -0.12      n/a        n/a       n/a        utilisation 47.06%, adders and region gates
release run 10, tree       ab70f71  4_cts          -0.54       -9.91      +0.05      n/a       n/a        2,908 hold cells, 775 delay buffers
release run 10, route      ab70f71  5_1            -1.16       -292 pre   not read   85 first  n/a        worst at a gate enable; runs/release_run_10.rst
release run 11, tree       d0c8f62  4_cts          -0.35       -10.6      +0.05      n/a       n/a        region gates whole: 518 delay buffers, 2,766 hold cells
release run 11, route      d0c8f62  5_1 stopped    -1.86       -285.4     -2.198     70 first  n/a        macro detours of clock nets; runs/region_gate_tree.rst
release run 12, tree       a43eb40  4_cts          -0.54       -9.91      +0.05      n/a       n/a        as release run 10 (placement of release run 11)
release run 12, route      a43eb40  5_1 stopped    -1.16       -281.1     -0.121     85 first  n/a        hold repair to 0 ns ends; antenna repair stalled
release run 13, place      8848af2  3_place        -1.27       -49.8      n/a        n/a       n/a        lane buffers pushed out of the regions
release run 13, tree       8848af2  4_cts          -1.71       -67.9      +0.05      n/a       n/a        2,967 hold cells, 828 delay buffers
release run 13, route      8848af2  5_1 died       not read    not read   not read   4330 r30  n/a        first route not converging at session end
trial ``no kept buffers``  8848af2  3_place        -3.68       -991       n/a        n/a       n/a        GPL_KEEP_OVERFLOW = 0, not taken
release run 14, place      a7e1201  3_place        -0.44       -3.15      n/a        n/a       n/a        lane buffers back; runs/lane_buffers.rst
release run 14, tree       a7e1201  4_cts          -0.56       -14.07     +0.02      n/a       n/a        1,645 hold cells, 806 delay buffers
release run 14, route      a7e1201  5_1            -1.57       -308.3     -0.88 pre  1,310     n/a        773 congested gcells, 715 under lane tile 2
trial ``tile2 190``        a7e1201  5_1 stopped    -0.94 tree  -229 tree  +0.05      473 r20   n/a        band 157 um; congestion moved into the band
trial ``split muxes``      3ce95e8  5_1 first      -0.63 tree  -23 tree   +0.03      20        n/a        scratch RTL, sample words reduced by strip half
release run 15, place      ac85eb2  3_place        -0.01       -0.12      n/a        n/a       n/a        sample buses split by coil half
release run 15, tree       ac85eb2  4_cts          -0.44       -19.92     +0.05      n/a       n/a        2,867 hold cells; port clock step in
release run 15, route      ac85eb2  5_1            -1.67       -53.21     -0.43      0         n/a        0 congested gcells; -0.71 ns at the repair's end
release run 15, routed     ac85eb2  6_report       -2.74       -128.6     -0.31      0         0          flow's extraction; sign-off before ECO -3.76 ns
release run 15, ECO        ac85eb2  eco 6_report   -0.28       -3.09      +0.043     0         0          flow's extraction; hold met, 2 cap pins
release run 15, sign-off   ac85eb2  sign-off       -0.58       -34.0      -0.033     0         0          SIGNOFF OPEN, 26 passed; hold miss in shift only
release run 16, route      b37f00a  5_1            -0.61       -21.9      -0.15      0         n/a        same tree as release run 15; restarted here
release run 16, routed     b37f00a  6_report       -4.22       -146.3     -0.33      0         0          flow's extraction
release run 16, ECO        b37f00a  eco 6_report   -0.27       -2.53      +0.022     0         0          flow's extraction; hold met
release run 16, sign-off   b37f00a  sign-off       -0.47       -22.5      +0.025     0         0          SIGNOFF OPEN, 26 passed; hold met in every mode
release run 17, place      e592d38  3_place        0.00        0.00       n/a        n/a       n/a        pivot flag in the lanes; flow changes of e592d38
release run 17, tree       e592d38  4_cts          -0.07       -0.25      +0.05      n/a       n/a        7 far registers behind 7 leaf buffers
release run 17, route      e592d38  5_1            -1.35       -28.1      -0.06      0         n/a        -0.54 ns at the repair's end (rsqrt.square)
release run 17, routed     e592d38  6_report       -2.10       -114.8     not read   0         0          flow's extraction
release run 17, ECO        e592d38  eco 6_report   -0.45       -14.8      +0.035     0         0          flow's extraction; margins 0.3 ns and 25%
release run 17, sign-off   e592d38  sign-off       -0.74       -27.5      +0.017     0         0          SIGNOFF OPEN, 26 passed; port buffers pass
trial ``eco_a``            e592d38  eco 1st route  -0.41       -12.6      not read   0         0          release run 17's routed db, margins 0.3 ns, 10%
trial ``eco_b``            e592d38  eco 1st route  -0.44       -12.0      not read   0         0          same, margins 0.0 ns, 10%
release run 18, place      b8de65a  3_place        -0.89       -255.7     n/a        n/a       n/a        mends of b8de65a; lane 3 drain path
release run 18, tree       b8de65a  4_cts          -1.04       -279.5     +0.05      n/a       n/a        2,990 hold cells
release run 18, route      b8de65a  5_1            -1.08       -40.99     -0.27      8         n/a        8 congested gcells; detailed route 0, then antennas
release run 18, routed     b8de65a  6_report       -4.43       -408.8     -0.26      0         0          flow's extraction; restarted at detailed route
release run 18, base       b8de65a  sign-off       -2.79       -579.9     -0.354     0         2          SIGNOFF FAIL before the ECO: antenna, drc, record
release run 18, ECO 1st    ef9a198  eco route      -0.45       -13.2      -0.22      0         0          flow's extraction after the first session
release run 18, ECO        ef9a198  eco 6_report   -0.45       -12.2      -0.087     0         0          flow's extraction after the hold session
release run 18, sign-off   ef9a198  sign-off       -0.93       -75.45     -0.049     0         5          SIGNOFF FAIL on 3 stale pending rows; port skew passes
release run 18, ECO 2nd    25b318a  eco 6_report   -0.32       -2.74      +0.001     0         0          flow's nominal extraction; -0.597 on the scaled one
release run 18, sign-off   25b318a  sign-off       -0.597      -28.75     +0.021     0         5          SIGNOFF FAIL on 3 stale pending rows; 5 M1.e
release run 18, edge       2ef38b2  edge 6_report  -0.32       -2.74      +0.002     0         0          Metal1 keep-out at the macro edges; 18 nets routed again
release run 18, final      2ef38b2  sign-off       -0.598      -28.77     +0.022     0         0          make signoff: SIGNOFF OPEN, 27 passed
trial, repair after tree   a834820  4_cts          -1.02       -19.8      +0.05      n/a       n/a        repair_design before setup repair, taken
tree ``r7_before``         e21029d  4_cts          -0.68       -5.93      +0.03      n/a       n/a        3,356 hold buffers, 62 leaves over 300 um
tree ``r7_after``          e21029d  4_cts          -0.79       -11.24     +0.05      n/a       n/a        large gates whole; 3,445 hold buffers
tree ``r7_after2``         e21029d  4_cts          -0.66       -7.43      +0.05      n/a       n/a        gates split, fanout shared; 1 leaf over 300 um
trial ``cap_r7``           e21029d  3_place        -0.08       -0.14      not read   n/a       n/a        A_DOUT loads at the pins, worst 37.2 fF slow
trial ``cap_r7_tree``      e21029d  4_cts          -0.61       -32.95     +0.04      n/a       n/a        2,554 hold buffers; worst 38.9 fF slow
unit synthesis, lane       5ca4b34  synthesis      +1.37       0          n/a        n/a       n/a        22,607 cells with buffers, prescan gating
ECO before, release run 5  fe21dec  eco            -1.22       -87.8      +0.011     0         0          no displacement check; 5 resized cells moved 38-55 um
ECO, release run 5         56bb1e0  eco 6_report   -1.22       -77.1      -0.007     0         0          42 changes undone at 30 um, hold after the first route
ECO, hold cells at 60 um   bc705c8  eco hold       -1.22       -76.8      +0.046     0         0          27 changes undone, every hold cell kept
make eco, release run 6    7cdfc63  eco 6_report   -1.86       -311       +0.046     0         0          hold met; TNS 2.4 times worse, 99 leaf moves
views read back, run 6     e21029d  views          n/a         n/a        n/a        n/a       n/a        models measured with derates: never optimistic, at most 18 ps pessimistic
unit synthesis, lane       2b8a950  synthesis      +1.37       0          n/a        n/a       n/a        24,195 cells with buffers, kept prefix adders
synthesis, region gates    14c6ded  synthesis      n/a         n/a        n/a        n/a       n/a        90,997 cells, 17,978 flops, 10 region gates
tree ``base``, run 8       7cdfc63  4_cts          -0.75       -22.7      +0.050     n/a       n/a        3,025 hold cells; latency 4.25 ns slow
tree ``short8_sram``       7cdfc63  4_cts          -0.72       -16.5      +0.045     n/a       n/a        2,034 hold cells; latency 3.26 ns slow
route ``short8_sram``      7cdfc63  5_1 stopped    -1.69       -172       -0.209     37        n/a        after repair; stopped in antenna repair
ECO fanout, run 6          54be867  eco 5_4        -1.147      -23.88     -0.050     n/a       0          first route; hold session stopped, antennas
tree ``base``              41d967f  4_cts          -0.56       -14.07     +0.02      n/a       n/a        1,645 hold cells; port skew +0.734 ns slow, grt
trial port clocks          41d967f  4_cts          -0.50       -11.84     +0.02      n/a       n/a        1,634 hold cells; port skew +0.612 ns slow, grt
=========================  =======  =============  ==========  =========  =========  ========  =========  ===========================================

Records:

* ``release_run_6.rst``: the first sign-off verdict on the frozen RTL and the
  fixed outline.
* ``release_run_7.rst``: the first run with the weight-port buffer and BIST
  capture, stopped in global route.
* ``release_run_8.rst``: the first run with the prescan gating, stopped in
  the hold repair at global route.
* ``release_run_9.rst``: the lane copies through detailed routing.
* ``release_run_10.rst``: every RTL change since the freeze and the lighter
  clock tree, through the clock tree.
* ``hold_buffers.rst``: where the hold delay cells of release runs 5 and 6
  go, and why so many are needed.
* ``model_schedule.rst``: the factor latency in the model and the choice of
  four lanes.
* ``clock_tree_macros.rst``: clock gates split by placement before the tree,
  so that no leaf reaches across a macro.
* ``sram_capture.rst``: each SRAM output's load placed at its pin after
  global placement.
* ``floorplan/floorplan.rst``: the first floorplan and placement of the full
  RTL, with the outline's derivation, the region densities and the gap demand.
* ``power/first_estimate.rst``: the first idle, prescan and full-load power and
  the first static drop.
* ``power/prescan_gating_2.rst``: prescan gating after the Booth lane, 58.3%
  to 51.0% of full load on the synthesised netlist, kept on branch
  ``prescan-gating`` because global placement diverged on it.
* ``power/region_gates.rst``: region clock gates in the RTL, idle 10.8% to
  3.8% and prescan 45.9% to 44.9% of full load on the synthesised netlist,
  the lockstep run against an ungated twin and its seeded cases.
* ``power/prescan_gating_3.rst``: the same gating on the main line's RTL with
  the walk narrowed to 33 bits, 58.0% to 45.9% of full load on the
  synthesised netlist, and the proofs of the changed stages.
* ``power/prescan_gating.rst``: the gating that brought idle to 10.8% and
  prescan to 57.5% of full load on the synthesised netlist.
* ``power/placed_estimate_5.rst``: idle 13.3% and prescan 60.0% of full load
  and the early static drop on release run 5's placement.
* ``power/breakdown_release5.rst``: the idle, prescan and full-load power of
  release run 5's final netlist by kind of cell and by unit, k, and estimates
  of what region gates, gated enable registers and narrower prescan terms
  could save.
* ``placement_pipelined.rst``: the placement after the lane pipelining, the
  central band and the tie-cell count in the outline.
* ``grid_sram_supply.rst``: the macro grid that left ``VDDARRAY!`` of the
  covariance banks open, and its new pitch.
* ``lane_adder_split.rst``: the lane adder split and the later clamp, measured
  on the lane alone.
* ``lane_adders.rst``: the lane's combine, accumulate and magnitude sums as
  prefix adders with kept window carries, their proofs, and the new mutant
  survivor in the magnitude.
* ``first_full_pass.rst``: the first clock tree and global route, the reset
  bound, the repair's buffer chains and the SRAM pin edges.
* ``lane_regions.rst``: the placement regions that hold each lane in its
  channel, and the first release run up to its stopped global route.
* ``lane_booth.rst``: the lane's Booth multipliers and the size they saved.
* ``central_units.rst``: timing changes in the pixel norm, stream port,
  sequencer and rsqrt.
* ``release_route.rst``: the release run at 895b619, which reached global
  route without overflow.
* ``clock_tree_trials.rst``: the tree's latency and delay buffers, three
  settings tried on the release run's placement, and the clock-pin slew.
* ``release_eco.rst``: the release run at 7d392b9 with the routed-database
  ECO stage and its sign-off run.
* ``lane_convert.rst``: the lane conversion without a carry in front of the
  shifter, the last RTL change before the freeze.
* ``release_freeze.rst``: release run 4 at the RTL freeze, its ECO and
  sign-off run, and the ECO steps tried afterwards on release run 3's
  database.
* ``placement_closure.rst``: the reopened freeze, the lane and rsqrt
  changes, the &nf mapping, setup repair after placement and the lane
  regions, which brought placed timing, size and the lane channels within
  their targets.
* ``views_readback.rst``: the hand-off views of release run 6 read back,
  the SDC views written again with one corner and no clock driver, the
  timing models' missing on-chip variation and the late and early models
  measured on the block that replaced them, and why the top-level
  testbench cannot take SDF delays.
* ``eco_stage.rst``: the ECO stage with its displacement bound and hold
  repair on the extraction of its first route, before and after the change,
  on release run 5's routed database.
* ``clock_tree_latency.rst``: why the tree was 4.2 ns deep with 489 delay
  buffers, and the repeater distance, gate groups of 32 registers, gate
  clusters, ``sg13g2_buf_8`` and early SRAM clocks that took it to 3.3 ns
  with 194, tried on release run 8's placement.
* ``release_run_12.rst``: the hold repair at global route to 0 ns, and the
  antenna repair after a route with overflows.
* ``region_gate_tree.rst``: region gates kept whole in the gate split,
  fewer delay buffers at the tree, and clock nets taken round the centre
  column's macros at global route.
* ``eco_tns.rst``: why the ECO's first route on release run 6 tripled the
  total negative slack (fanout buffers for antenna diodes, sized on wire
  loads) and the change that brought it to -23.88 ns.
* ``port_register_skew.rst``: the port registers that routing moves away
  from their mean clock arrival, and the step after the tree that pulls
  them back.
* ``gate_sdf.rst``: scan shift and BIST of release run 6's final netlist in
  Icarus with the SDF delays of the slow and fast corners, and what it took
  to make Icarus place them.

In the first try of ``base`` detailed placement failed on 5,367 cells
(DPL-0036) under the partial blockages over the gaps, which were then
removed. The worst path of both ``base`` runs starts at the prescan shift
register and runs through the rounding constant into the lane accumulator,
13.3 ns through 70 cells; commit 800ef09 moved that constant and the operand
selection into registers of their own.
