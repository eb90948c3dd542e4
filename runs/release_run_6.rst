Release run 6: first verdict on the frozen RTL and the fixed outline
===================================================================

Release run 6 is ``make signoff FLOW_CORES=8 SIGNOFF_CORES=6
SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record`` from a clean clone of e21029d, the
RTL of 192570d on the fixed outline (die 3,597.60 x 1,799.28 um). It is the
first sign-off verdict on this RTL. It ran with the repair after the tree
of ``flow/cts_repair.tcl``, but without the later flow changes (clock gates
split by placement, ``A_DOUT`` loads placed at their pins, the new ECO
stage) and without the RTL changes made since (the weight port's output
buffer, the BIST compare from the capture registers, the prescan gating).

Stages
------

==============================  ===========================================
stage                           figure
==============================  ===========================================
synthesis                       90,855 logic cells, 17,252 flip-flops, 312
                                clock gates
floorplan                       utilisation 45.88% on the fixed outline
detailed placement              setup -0.09 ns, TNS -0.13 ns
clock tree and its repair       setup -0.67 ns (39 endpoints), hold +0.05 ns
                                with about 3,300 hold cells
global route                    0 overflow (32.8% of the tracks), setup
                                -1.17 ns after repair (485 endpoints)
detailed route                  55,130 violations to 0 in ten rounds;
                                antenna repair rounds from 3,024 and 659 to 0
ECO (old stage)                 estimated setup -2.87 to -0.86 ns, then
                                -1.73 ns on its own extraction; hold -0.05 ns
==============================  ===========================================

Sign-off
--------

The sign-off command ran on the ECO's database (``-D variant=eco``). These
are its lines for the checks that did not pass::

   FAIL  drc          3 of 4 items passed, 1437 s
         fail pending/*: nothing fails under the pending row zeballos_cwe:drc: remove the row
   OPEN  electrical   0 of 28 items passed, 1741 s
         fail slew/func/slow_1p08V_125C: 34 pins over; worst fanout57988/A 3.584 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 54 pins over; worst fanout65999/X 546.7 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__071165_/X 16 (at most 8)
   OPEN  slack        53 of 63 items passed, 1752 s
         fail setup/func/slow_1p08V_125C: -2.4209 ns (at least 0), sequencer.lane_flush$_DFF_PN0_/Q
              to _144842_/GATE; 846 of 37179 endpoints miss, by 636.7 ns in all
         fail output_setup/func/slow_1p08V_125C: -0.024991 ns, stream_port.sens_tready$_DFF_PN0_/Q to sens_tready
         fail hold/func/fast_1p32V_m40C: -0.048908 ns, tile_store.pair_bist[3].collar.bist_enable_memory$_DFFE_PN0P_/Q
              to tile_store.tile_bank_7.memory/A_BIST_MEN; 4 of 37124 endpoints miss
   OPEN  clocks       15 of 24 items passed, 2709 s
         fail port_skew/func/slow_1p08V_125C/clk: 1.0312 ns (at most 0.5), stream_port.beat[3]$_DFFE_PN0P_/CLK
              at 5.151, mean 4.12; 9 of 1217 port registers over
         fail slew/func/typ_1p20V_25C: 343.8 ps (at most 150), tile_store.pair_bist[0].collar.selected$_DFFE_PN0P_/CLK;
              4 of 17248 pins over

DRC found no violation: the Metal1 spacing at the corner of ``tile_bank_7``
that release run 4 had is gone on this layout, so the check failed only on
its stale pending row, which is now removed. LVS, antennas, equivalence, the
RTL check, crossings, structure, placement, the grid, the macros, the SDC,
the corners, the bench, mutants (30 of 30 and 18 of 20), coverage, routing,
the goals (the die area among them) and the static IR drop passed (1.03% at
full-load power at the ten locked feed points, limit 1.6%). The verdict::

   SIGNOFF FAIL zeballos_cwe (not signed off): 25 passed; failed: drc; open: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

The run wrote ``runs/signoff.csv`` (24 figures), which is committed from it.
The gate-level scan shift through all ten chains, the gate-level BIST run,
both four-state runs and the TopMetal2 check passed. The final floorplan
check failed on the core aspect (2.014), which the fixed outline gives by
design; the check now judges the fixed outline and the die aspect
(1.99947), and passes on this database.

Causes
------

Setup. The worst paths start at two sequencer registers that every lane
reads (``sequencer.lane_flush`` and ``sequencer.phase``), into the lanes'
bank addresses, operation registers and clock-gate enables, and at
``lane_0.scale_amount``, which flat synthesis merged with the equal
registers of lanes 1 and 2, so that one register feeds three lanes'
rounding stages::

   -2.42   1  sequencer.lane_flush -> _144842_/GATE
   -2.39   6  sequencer.lane_flush -> lane_3.bank_address
   -2.31   1  sequencer.phase -> _144745_/GATE
   -2.18  36  lane_0.scale_amount -> lane_1.rounded_imag
   -2.16  21  sequencer.lane_flush -> lane_1.access_op

The clock tree makes every such path worse. Its register latency is about
4.4 ns at the slow corner: 14 latency-balancing ``delaybuf`` cells and about
20 levels of ``sg13g2_buf_16`` every 100 um from the root, so a clock gate,
which sits higher in the tree, sees its clock about 1.4 ns before the
register that launches its enable.

Clocks. The port-register skew comes from the stream port's beat counter,
which the tree clocks 1 ns later than the mean of the port registers. The
four slow clock pins hang off the ungated register tree, whose branch
points sit across macros.

Electrical. The slew and capacitance misses are on the placer's fanout
buffers and the antenna diodes behind them, which the old ECO stage left.

What follows
------------

* RTL: give each lane its own copy of the sequencer's broadcast registers,
  one registered stage ahead of the lane, and keep the lanes' equal
  registers apart in synthesis.
* Clock tree: fewer and smaller buffers between the root and the gates,
  which also cuts the always-on power (the tree above the gates takes
  31.8 mW in every window on release run 5).
* The flow changes made since (gate splitting, clock fanout sharing,
  ``A_DOUT`` placement, the ECO's displacement bound and second hold pass)
  and the RTL changes (weight-port buffer, BIST capture, prescan gating)
  have not been through a routed run yet. Release run 7 (3a0a46e) stopped in
  global route (``runs/release_run_7.rst``).

Power
-----

``make power-final`` in the same run (workload run on the final netlist,
typical corner, the views' extracted SPEF)::

   window        from ns      to ns   cells mW  macros mW   total mW  pins %
   idle            408.0     6408.0     43.918      0.613     44.532  100.00
   prescan        6567.0    22972.0    102.409     20.555    122.964  100.00
   full_load     75165.0   165129.0    159.602     17.966    177.568  100.00
   POWER WINDOWS FAIL (idle 27.5% > 15%; prescan 64.2% > 40%)

These are release run 5's figures within a point (27.8% and 63.8%,
``runs/power/breakdown_release5.rst``), as the RTL is the same. The
prescan gating has not been through layout yet.

Of the project's own checks in ``make signoff``, the views, the TopMetal2
check, the gate-level scan shift, BIST and four-state runs and the RTL
four-state run passed. ``final-floorplan`` failed on the core aspect, as
above, and ``power-final`` on both ratios. The floorplan check on the
legalised placement was added to ``make signoff`` after this run.

Not checked here: the kit's extra DRC rules.

The stricter antenna deck (the kit's ``antenna.drc`` with protection
diodes left out of the ratio, as ``signoff help closing`` gives it) was run
once on this run's final GDS after the run, in KLayout, in 43 minutes. It
flags one net: two gate areas of ``lane_0.pixel_operand[1]``
(``sg13g2_sdfrbpq_1`` at (879.84, 721.98) um) see a cumulative Metal1 to
Metal5 ratio of 200.65 against 200, reported under Ant.b for Metal3 up to
TopMetal2. Which input of the flip-flop the net is was not traced.
Sign-off's antenna check passed on the same GDS, and no other rule of the
strict deck fired::

    'Ant.b_Metal5' polygon: (882.505,724.04;882.505,725.04;882.635,725.04;882.635,724.04)
        [#sum_m1_m5] float: 200.653625111
