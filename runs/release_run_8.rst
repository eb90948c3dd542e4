Release run 8: stopped in the hold repair at global route
========================================================

Release run 8 was ``make signoff FLOW_CORES=8 SIGNOFF_CORES=6
SIGNOFF_JOBS=2 SIGNOFF_RECORD=--record`` from a clean clone of 7cdfc63: the
RTL with the weight port's output buffer, the BIST compare from the capture
registers and the prescan gating, and the flow with gate splitting, clock
fanout sharing, the ``A_DOUT`` placement hook, the new ECO stage and the
incremental routes after repair allowed to end congested. It was stopped
after 118 minutes, in the global route step's hold repair.

==============================  ==========================================
stage                           figure
==============================  ==========================================
synthesis                       17,835 flip-flops, 327 clock gates
floorplan                       utilisation 46.17% on the fixed outline
placement after repair          -0.48 ns, TNS -4.40 ns
detailed placement              -0.53 ns, TNS -6.87 ns
clock tree and its repair       -0.75 ns, TNS -22.66 ns, hold +0.05 ns with
                                3,025 hold cells (3,119 endpoints)
global route                    28 overflows after 50 rounds, 34.99% of
                                the tracks (Metal2 52.9%)
repair at global route          setup -2.24 ns (942 endpoints, TNS -761 ns)
                                before, -1.90 ns (616 endpoints, TNS
                                -676 ns) after 1,800 passes; hold 2,145
                                endpoints
==============================  ==========================================

What went wrong
---------------

The hold repair at global route had started with 2,145 endpoints. Its total
fell to -10.2 ns by pass 1,370 and then stayed there, while each pass still
added a buffer::

     1370 |  3 |  155 |  0 |  +0.6% |  -0.505 | -10.247 | lane_0.inv_bank.memory/A_BIST_ADDR[1]
     1420 |  3 |  195 |  0 |  +0.6% |  -0.505 | -10.247 | lane_0.inv_bank.memory/A_BIST_ADDR[1]

The command's own bound is 10,000 passes (``repair_timing``'s default
``-max_passes``), about five more hours at this rate, so the run was
stopped. Release run 7 showed the same on a scan input. The flow now gives
the hold repair at global route a bound of its starting endpoints plus a
quarter plus 100 passes, after an unbounded setup repair
(``flow/global_route.tcl``; the tree stage's repair took 3,560 passes for
3,119 endpoints), and leaves what remains to the ECO's hold session on the
extracted wires. Why the worst SRAM BIST address input cannot be mended
there (it met hold after the tree and missed by 0.5 ns with global-route
parasitics) was not found.

Setup
-----

The worst paths after the tree and at global route were read on
``4_cts.odb`` (placement parasitics, slow corner, propagated clocks):

* ``sequencer.column_start`` into a clock-gate enable (-0.75 ns), where the
  gate's clock arrives 0.70 ns before the launching register's, and
  ``sequencer.phase[2]`` into another gate's enable: broadcast control into
  lane gates, as in release run 6;
* the combine stage's sums, for example ``lane_0.product_carry[2][7]`` to
  ``lane_0.pair_imag[48]`` (-0.42 ns after the tree, -1.90 ns at global
  route): the five-operand 52-bit sum maps to a chain of about 25
  alternating ``o21ai`` and ``a22oi`` cells;
* the accumulate adder (``lane_0.add_rounded`` to
  ``lane_0.accumulator_low_real[22]``, -0.64 ns).

The lane copies of the sequencer's phase and flush (merged into the main
line after this run had started) answer the first kind, and a kept prefix
adder in the combine and accumulate stages, as the rsqrt already has, the
second and third. The register tree's latency was 4.3 ns at the slow corner
again, with nine ``delaybuf`` cells at the root of ``clk_regs``.

Not reached: detailed route, the ECO, sign-off, the views and the power
windows. The verdict of release run 6 stands in ``signoff/pending``.
