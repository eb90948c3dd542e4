# Zeballos-CWE

Zeballos-CWE is the noise-decorrelation and SNR-combining weight engine of a
16-coil MRI receive processor. During the noise prescan it accumulates the coil
noise covariance, factors it with a complex Cholesky decomposition and inverts
the factor in the same column loop; the rows of L^-1 then go to the combiner.
During imaging it whitens every pixel's coil sensitivities and sends the
SNR-optimal weights w = L^-1 s / |L^-1 s|^2. It is one flat block,
`zeballos_cwe`, in IHP SG13G2 at 136 MHz with four multiply-accumulate lanes and
16 SRAM macros.

![final layout of release run 18 (flow variant edge)](runs/floorplan/layout.png)

The design is described in `doc/specification.rst`, its ports, registers,
commands and resets in `doc/interface.rst`, and the review findings with the
tests that cover them in `doc/design_review.rst`.

## Status

The RTL, the bit-exact model, the testbench and the whole flow are in place,
with a routed-database ECO stage, the hand-off views and the project's own
final checks. The design is **not signed off**.

The RTL of b8de65a mends four faults at the ports (tiles kept over a failed
pivot, BIST and kept tiles, bank enables in PRESCAN, ZERO_NORM after
`hresetn`; see RTL freeze), and its sign-off configuration holds every SRAM
`A_DOUT` pin to 64 fF and the static drop to the locked 1.2%. On that RTL
the testbench's twelve sign-off entries, the mutants (27 of 30 and 18 of 20,
the same five survivors), coverage (99.53% of lines, 98.34% of branches),
the assertion run, the lockstep run (no listed miss), the four-state run and
the flow through global placement pass in CI.

Its layout run is release run 18 (`runs/release_run_18.rst`): the flow to
GDS from a clean clone of b8de65a at eight threads, a first ECO round with
the scripts of ef9a198, a second at 25b318a, and the Metal1 keep-out at the
macro edges (`make macro-edge`, flow variant `edge`) at 2ef38b2. `make
signoff` on that final database (clone at 7dad6c0, ten sign-off threads,
`SIGNOFF_RECORD=--record`): **SIGNOFF OPEN**, 27 checks passed, slack and
electrical open, every failing item under its own row of `signoff/pending`.
Of its own checks, every one passes except power on the prescan window
(the views and their read-back, region clocks, the floorplan checks,
TopMetal2, scan shift, the gate-level BIST and four-state runs, the RTL
four-state run and the SDF runs at the slow and fast corners). The figures
and the open items are in the table of targets below.

Earlier runs:

| run | commit | reached | figures | record |
|---|---|---|---|---|
| release run 6 | e21029d | sign-off after its ECO: SIGNOFF FAIL, 25 passed, slack, clocks and electrical open | setup -2.42 ns, hold -49 ps, port skew 1.03 ns, idle 27.5%, prescan 64.2% | `runs/release_run_6.rst` |
| release run 7 | 3a0a46e | global route, stopped (GRT-0232) | -1.03 ns after repair at global route | `runs/release_run_7.rst` |
| release run 8 | 7cdfc63 | global route, stopped in a looping hold repair | -1.90 ns, TNS -676 ns at global route, 28 overflows | `runs/release_run_8.rst` |
| release run 9 | ed987ba | detailed route, 0 violations | -1.56 ns, TNS -171 ns at global route, no overflow | `runs/release_run_9.rst` |
| release run 10 | ab70f71 | global route (repair) | placement -0.08 ns, tree -0.54 ns, -1.16 ns at global route, 85 overflows | `runs/release_run_10.rst` |
| release run 11 | d0c8f62 | global route, stopped in the hold repair | region gates kept whole: tree -0.35 ns, global route -1.86 ns and hold -2.20 ns (clock nets round the macros) | `runs/region_gate_tree.rst` |
| release run 12 | a43eb40 | global route, stopped in the antenna repair (one thread, over 45 minutes) | tree -0.54 ns, -1.16 ns and hold -0.12 ns after repair at global route, 85 overflows | `runs/release_run_12.rst` |
| release run 13 | 8848af2 | global route's first route, not converging (4,330 congested gcells after round 30); died with the session | utilisation 46.94%, placement -1.27 ns (lane buffers of global placement pushed out of the lane regions, `runs/lane_buffers.rst`), tree -1.71 ns, TNS -67.9 ns | `runs/release_run_12.rst` (section Release run 13) |
| release run 14 | a7e1201, 41d967f from the ECO | detailed route: 1,488 violations after its 12 rounds, 1,487 of them under lane tile 2; antenna rounds at this writing | placement -0.44 ns, tree -0.56 ns (1,645 hold cells), global route 773 congested gcells (715 under lane tile 2), -1.57 ns and hold -0.25 ns after repair | `runs/release_run_14.rst` |
| release run 15 | ac85eb2 | sign-off after its ECO: SIGNOFF OPEN, 26 passed, slack, clocks and electrical open (before the ECO: FAIL, 25 passed, antenna and record failed) | placement -0.01 ns, tree -0.44 ns, global route 0 congested gcells, detailed route 0 violations in 57 min, sign-off setup -0.58 ns | `runs/release_run_15.rst` |
| release run 16 | b37f00a | sign-off after its ECO: SIGNOFF OPEN, 26 passed, slack, clocks and electrical open; restarted from its global route after the session ended | sign-off setup -0.47 ns, hold met in every mode, clock-pin slew 458 ps, idle 13.7%, prescan 55.1% | `runs/release_run_16.rst` |
| release run 17 | e592d38 | sign-off after its ECO: SIGNOFF OPEN, 26 passed, slack, clocks and electrical open | placement 0.00 ns, tree -0.07 ns, routed -2.10 ns, ECO -0.45 ns (flow), sign-off setup -0.74 ns, hold met, port buffers pass | `runs/release_run_17.rst` |

The hand-off views of release run 18's final database were read back in its
`make signoff` (`make views-readback`), and every view passes: LEF, GDS,
the SDC of each mode, and the Liberty models, which are never optimistic
and at most 25 ps pessimistic at each corner (`runs/views_readback.rst`).
The timing models are a late and an early model for each corner, measured
on the block with its 5% on-chip variation. The gate-level scan
shift and BIST of `make signoff` are zero-delay. `make gate-sdf` runs them
again in Icarus with the SDF delays of the slow and fast corners, on a copy
of the netlist cut into placement tiles, since Icarus cannot annotate the
flat one in reasonable time. Icarus has no timing checks, so these runs
show function with the real delays, not met setup and hold times
(`runs/gate_sdf.rst`).

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | sign-off bench, `make signoff` on release run 18's final database (RTL of b8de65a) |
| sample interval | at most 72 cycles | 72 (longest gap) | same, `+test=workload` |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 (longest gap) | same, `+test=workload` |
| last sample to last factor row | at most 1,000 cycles | 851 (model 816) | same, every run that emits |
| setup after placement, slow corner, 5% OCV, 200 ps | goal -0.37 ns | -0.89 ns (TNS -255.7 ns) | release run 18, placement stage |
| cells | about 32,000 (bar 182,000 synthesised) | 96,408 synthesised, buffers and ties aside (sign-off's count) | `make signoff` on release run 18's final database |
| outline | 2:1, fixed at RTL freeze from 46% | die 3,597.60 x 1,799.28 um | `make signoff` on release run 18's final database |
| lane channel density | at most 60% | 58.3% to 59.1% between the banks | `make floorplan-figures` on a trial placement of 6de4ae1 (figures not committed) |
| setup at sign-off, slow corner | WNS >= 0 | -0.598 ns in func and mbist, 172 of 39,590 endpoints, TNS -28.77 ns; shift met | `make signoff` on release run 18's final database |
| hold at sign-off | >= 0 at every corner | met in every mode and corner, worst +0.022 ns (fast corner) | same |
| port-register skew | at most 0.5 ns | 0.321 ns | same |
| clock-pin slew, typical corner | at most 150 ps | 93 ps | same |
| global route | no overflow | 8 congested gcells, overflow 1 each | release run 18, global route stage |
| detailed route and DRC | no violations | router 0; sign-off DRC clean | `make signoff` on release run 18's final database |
| antenna | no violation | none; the stricter deck of `signoff help closing` on release run 15's final GDS: 2 nets at ratios 201.0 and 200.4 (limit 200, 220 may stand) | `make signoff` on release run 18's final database; strict deck on release run 15's GDS (`runs/release_run_15.rst`) |
| LVS | clean | clean (SRAMs as black boxes) | `make signoff` on release run 18's final database |
| slew and capacitance | within the Liberty limits | no slew pin; capacitance over its limit at 6 pins at the slow corner (worst `lane_2.collar.bist_write` 371.0 fF against 300 fF) and 1 at the typical corner (332.5 fF), in every mode; no `A_DOUT` pin over 64 fF | `make signoff` on release run 18's final database |
| static IR drop | at most 1.2% at full load, the block's share of 1.6% (2% at 1.25 times) | 0.96% on VDD, 0.87% on VSS, static, fed at the five locked points per rail | same (`ir`) |
| idle cell power | at most 15% of full load | 13.8% (final netlist, extracted wires, clock tree in) | same (`make power-final`) |
| prescan cell power | at most 40% of full load | 55.2%, 78.5 of 142.2 mW (final netlist, extracted wires, clock tree in) | same (`make power-final`) |

Met on release run 18's final database: the size bar, the outline goal,
hold in every mode, removal, the port-register skew, clock-pin slew, pin
slew, detailed route and DRC, LVS, antennas, static IR drop, idle power and
the port buffers. Open there, each a row of `signoff/pending`: setup in
func and mbist, whose worst path runs from `sequencer.prescan_log[0]` into
`sequencer.coil_exponent[1][3]` over buffered select nets of 485 and 756 fF
of routed wire (the ECO's displacement check undid 42 of its 422 changes in
dense rows); capacitance at the registers whose new drive buffers the
displacement check removed; and the prescan power ratio, which the lanes'
own prescan datapath limits (three attempts recorded). The lane channel
density is from an earlier trial.

The outline is fixed at RTL freeze and is a constant of the flow: die
3,597.60 x 1,799.28 um (2:1 within 0.03%, long side south), core 3,578.40 x
1,776.60 um from (9.60, 11.34) um, 46% utilisation of the synthesised area
at four lanes. Each rail is fed at five points on y = 899.64 um: VDD at
x = 349.76, 1,069.28, 1,788.80, 2,508.32 and 3,227.84 um, VSS 20 um east of
each. The sign-off limits lock these points as the power sources and the
die area as a goal. The specification's 2% per rail at 1.25 times full-load
power is 1.6% at full-load power (static drop scales with power), and the
drops of the block's grid and of the chip's grid from its pads to the feed
points add. The locked IR limit is the block's share, 1.2%, which leaves 0.4%
to the chip.

## RTL freeze

The RTL is frozen at the RTL of commit 192570d, the RTL of the first
sign-off run on the fixed outline. From the freeze on, each RTL change has a
reason from a report, a review finding or a failing test, named in its
commit and listed here.

| commit | change | reason |
|---|---|---|
| 00ec3c8 | weight port: two-entry output buffer at the pins, so that every clock-gate enable of the port comes from registers and `wgt_ready` only reaches flip-flop inputs | release run 5 after the tree: `wgt_ready` into 14 weight-port gate enables at -1.04 ns (run record "Placed timing, size and lane channels", section "After the tree") |
| 0aa40ba | BIST compare from the capture registers beside the macros, so that every `A_DOUT` bit has one load; BIST run length unchanged | release run 5 after the tree: `lane_0.cov_bank` `A_DOUT` to `lane_0.collar.mismatch` at -0.91 ns (same record) |
| e4e91c1 | lane: a Booth zero digit counts as positive, with the correction rows gated to match | prescan 63.8% of full load on release run 5's final netlist (`runs/power/breakdown_release5.rst`); reviewed as finding P2 of the design review |
| acb0492 | coil exponent tables, zero-norm Gray code and row-end stages each behind one clock gate | same power breakdown: registers with an enable left on the free-running clock |
| f68c78d | lane: x_i held on the Booth side in a walk, walk addresses every second cycle with `walk_address[0]` on its own load, prescan path narrowed to 33 bits | same power breakdown (a lane's prescan product cost 1.19 imaging products); design review P1 (walk address parity for a vector one cycle late) |
| 5ca4b34 | operands: sample muxes as AND-OR over a registered one-hot coil select | same power breakdown; design review P4 (select skew on the index wires) |
| ee6405c | sequencer: a phase and a flush register for each lane, loaded with the next value of the shared ones; registers that every lane loads alike marked `keep_copy`, so that synthesis keeps one in each lane | sign-off setup report of release run 6 (func, slow corner): the worst paths, -2.42 ns, start at `sequencer.lane_flush` and `sequencer.phase`, which drove all four lanes, and at `lane_0.scale_amount[3]`, which flat synthesis shared with lanes 1 to 3 |
| 2b8a950 | lane: combine, accumulate and magnitude sums as prefix adders with the carries of 8-bit windows kept (`cwe_prefix_adder`, `cwe_combine_adder`, `cwe_magnitude`); function unchanged, proved by `make adder-proof`; its one new mutant survivor in `cwe_magnitude` is caught by the `quiet_coils` case of the `noise_spread` run | release run 8 after the tree: `lane_3.pair_imag[50]` at -0.67 ns and `lane_0.accumulator_low_real[22]` at -0.64 ns, and every one of the 50 worst lane paths behind one of these adders (run record "Lane adders as kept prefix adders") |
| 14c6ded | region clock gates for each lane, each tile channel, the pixel datapath and the weight staging register, each with its own enable flip-flop and an eight-cycle hold; the tile channel's buffer bit loads only with a write | idle 27.5% and prescan 64.2% of full load on release run 6's final netlist (pending rows `power_idle_ratio` and `power_prescan_ratio`); design review G1 to G14 |
| a73b143 | pixel norm: the multiplicands `factor_real` and `factor_imag` are registers loaded with the operands (a weight takes `gain_next`), and the 68-bit select of `partial_real_sum` reads its own copy of the square flag (`operand_square_copy`, both flags `keep_copy`); results and port behaviour unchanged, the registers proved equal to the former selects by `make pixel-norm-proof` | release run 10's placement with the clock tree of d0c8f62 (slow corner, 5% OCV): the worst setup paths start at `pixel_norm.operand_square` and end at `partial_real_sum`, at -0.35 ns after the tree and -1.86 ns at global route (`partial_real_sum[21]`), with eight buffer levels (about 2 ns) on the flag's fanout into the multiplicand selects |
| ac85eb2 | operands: each lane's sample bus is the OR of two registers, `sample_low` (coils 0 to 7) and `sample_high` (coils 8 to 15), each behind an 8:1 AND-OR over its half of the one-hot select, both loaded with every request; walk timing unchanged, the buses proved equal to the single register by `make operands-proof` (induction from a cycle in which both agree); assertions `sample_half_zero` and `sample_bus_selected`; bench (851, 72 and 48 cycles), mutants (the same five survivors), coverage, the assertion run, the four-state run and the lockstep run pass | release run 14's first global route: 773 congested gcells, 715 of them in the south strip under lane tile 2, where the words of all 16 coils converged on the sample muxes at the tile's west end (`runs/release_run_14.rst`); design review S1 to S11 |
| e2072cd | lane and sequencer: each lane registers `pivot_accepted` with `pivot_valid` (high when the pivot it presents is at least 2^16), and the sequencer takes the flag of the lane it selects instead of testing the 48-bit sum; the decision, its cycle, the rsqrt request and the ports are unchanged; assertions `pivot_flag_matches_sum` and `pivot_test_unchanged`, each with a case that fires it; bench, mutants (the same five survivors), coverage, the assertion run, the proofs, the lockstep run, the four-state run and the lane and sequencer unit benches pass | release run 15's sign-off (func, slow corner): the worst setup path, -0.58 ns, runs from `lane_1.total_real[36]` through the sequencer's test of the sum into the phase, the lane flush and the clock-gate and region enables (`runs/release_run_15.rst`, section Sign-off); design review F1 to F14 |
| b8de65a | tile store: in-flight words dropped only with a tile that `stream_abort` drops (was: whenever the stream closed); sequencer: `stream_abort` for every BIST command, and a command that arrives in the two cycles after a failed pivot taken in the third; lanes: an inverse bank access decided in the cycle of a command dropped at the bank pins by a per-lane registered copy of the command (`lane_copy[k].cancel_copy`); register file: the decoded zero-norm count no longer reset by `hresetn` | four faults found by running the interface's rules at the ports: the last beats taken before a failed pivot lost (wrong weights), BIST overwriting tiles kept over a failed pivot that were then imaged, tile or inverse bank enables in PRESCAN after a PRESCAN command in EMIT or IMAGING (`prescan_banks_off`), ZERO_NORM reading 0 in the first `hclk` cycle after `hresetn`; each has a run of the testbench that fails before and passes after (`failed_pivot_stream`, `bist_kept_tiles`, `prescan_in_pixels` and `prescan_in_emit` in the assertion run, `zero_norm_hresetn`) |

On the RTL of 0aa40ba, `make unit-timing` gives these figures (slow corner,
ideal clock, no wires; the unit flow maps register enables to multiplexers,
where the full flow puts clock gates):

| unit | worst slack before | after | cells before | after |
|---|---|---|---|---|
| `cwe_weight_port` | 5.22 ns | 5.27 ns | 3,944 | 7,122 |
| `cwe_lane` | 0.87 ns (`A_DOUT` to `collar.mismatch`) | 1.37 ns (`A_DOUT` to `inverse_capture`) | 22,414 | 22,432 |

The weight port gains 516 flip-flops (the second entry with its flags, and
the read pointer) and 512 output multiplexers, about 35,300 um2 with the
flow's clock gates, and each lane 32 flip-flops of inverse capture, so the
floorplan utilisation on the fixed outline rises by about 0.6 points (an
estimate from unit synthesis with the clock gates and one tie cell for each
new flip-flop without reset). Neither change has been through the flow yet.
`make function` on 0aa40ba passes with a factor latency of 851 cycles, as on
e21029d, coverage at 99.51% of lines and 98.27% of branches (99.51% and
98.27% before), and 29 of 30 and 18 of 20 mutants caught (30 of 30 and 18 of
20 on e21029d). The draw moved with the edits. Its one new survivor
(mutant 18, `A_REN` of tile bank 3 stuck at 1) only turns writes of that
bank into write-through reads, and no capture takes such a word, because
the stream port never writes a buffer that is being read. No port shows it
(reasoned step by step in Testbench, section Mutants that change no port,
with the two control survivors, now mutants 93 and 99). The assertion run
(`tb/assert/run.sh`) passes on 6de4ae1 with that one bank's `A_REN` tied
high, so it does not catch the mutant either.

The prescan gating (e4e91c1 to 5ca4b34, `runs/power/prescan_gating_3.rst`)
takes the synthesised netlist's prescan ratio from 58.0% to 45.9% and idle
from 13.2% to 10.8% (typical corner, no wires, no tree). Bench (851, 72 and
48 cycles), mutants (the same three survivors), coverage, the assertion run,
the four-state run and the lane and sequencer unit benches pass on it. Its
proof of the multiply and combine stages against the earlier RTL is decided
only where no Booth digit is a signed zero; the rest rests on simulation of
every 18-bit b. It has not been through a layout run yet.

The lane copies (ee6405c, specification section Lane control copies) add
124 flip-flops to the synthesised netlist (17,835 to 17,959, against 7cdfc63
with the same flow) and 308 cells (91,410 to 91,718), 0.28% of the cell
area. In that netlist every lane has its own phase, flush and scale
registers, and the only lane registers missing from a lane are bits that
are constant there. On that netlist at the slow corner, without wires or
tree, the worst slack at the outputs of the shared `lane_flush` and `phase`
registers was -1.86 ns and -1.54 ns, and it is +2.72 ns at the flush copies
and +3.26 ns at the phase copies. The inputs of the phase copies have
1.07 ns, against 1.27 ns at the input of `phase` before. The
bench (851, 72 and 48 cycles), coverage (99.53% of lines, 98.32% of
branches), mutants (29 of 30 and 18 of 20, the same three survivors, now
numbered 18, 94 and 101), the assertion run, its cases, the four-state
run and the sequencer's unit bench pass on it. Yosys `equiv_make`, `equiv_struct` and `equiv_simple -seq 3`
on the flattened RTL of 7cdfc63 and ee6405c prove all 33,701 matched
signals equal, among them every lane's phase and flush. The proof cuts the
SRAMs out to ports, makes the asynchronous resets synchronous, steps `clk`
and `hclk` together and takes equal start states for registers without a
reset. The same proof leaves 44 signals of lane 2 unproven when its phase
copy lags by one cycle. The change has not been through CI or placement.

The registered multiplicands of the pixel norm (a73b143, specification
section Pixel norm) were measured with `make unit-timing UNIT=cwe_pixel_norm`
(slow corner, ideal clock, no wires) on the RTL before (a0e9c4e) and after:

| figure | before | after |
|---|---|---|
| worst slack at `partial_real_sum` | +2.28 ns (`[26]`, from `operand_square`) | +2.64 ns (`[17]`, from `operand_real[11]`) |
| worst slack at `partial_imag_sum` | +2.94 ns (from `operand_square`) | +3.30 ns (from `operand_imag[11]`) |
| worst slack at `factor_real` and `factor_imag` | none | +3.59 ns (from `product_real[16]` through the gain rounding) |
| worst slack of the unit | +2.16 ns | +2.01 ns, both at `pixel_buffer[0].entry[650]` from `aligned_exponent` |
| cells, flip-flops | 17,159, 1,950 | 17,418, 1,987 |
| cell area | 239,800 um2 | 243,239 um2 |

Before, the path from `operand_square` spent 1.30 ns in buffers and the
select ahead of the product logic. The worst slack of the unit moved in
alignment logic that the change does not touch, so that is a difference of
ABC's mapping. The table was made before the unit script had the flow's
`keep_copy` step, so in its after column one flip-flop drove both square
flags. With the step (54c00d4), `make unit-timing UNIT=cwe_pixel_norm` on
this RTL gives 1,988 flip-flops, 17,391 cells (242,801 um2) and a worst
slack of +2.15 ns (`pixel_buffer[0].entry[632]`), against 1,987, 17,418 and
+2.01 ns without it, and +2.77 ns at `partial_real_sum` (`[27]`, from
`factor_real[12]`) against +2.64 ns. The endpoint slacks were read in
OpenSTA on the unit's netlist with the settings of
`scripts/unit_timing/timing.tcl`. The RTL of a0e9c4e has no marked
register, and the script with the step gives its column unchanged. Neither
figure has wires, so the placement buffering that
failed in release run 10 is not in them, and the change has not been through
placement or a clock tree. `make function SIGNOFF_CORES=4` passes on this RTL
with a factor latency of 851 cycles and intervals of 72 and 48 cycles,
coverage at 99.53% of lines and 98.34% of branches, and 27 of 30 and 18 of
20 mutants caught, with the five survivors that the testbench document lists
for d0c8f62 (22, 23, 24, 93 and 100, the last now at line 445). No mutant of
the draw falls on the changed lines. `make
bench-assert` (12 runs), `make bench-lockstep` (17 runs, 812 region
registers, the listed miss `prescan_in_pixels`, three window checks) and
`make fourstate` pass, and `make bench-assert-case` sees each of its seven
cases fail on its own check, the new case `assert_factor_gain_late` (weight
multiplicands from `gain` instead of `gain_next`) in 11 of the 12 runs on
`factor_real_selected`. `make pixel-norm-proof` proves, by an induction of
length 2 in Yosys `sat`, that the multiplicand registers and the flag copy
equal the former selects in every cycle in which the product stage loads.
The rest of the module is unchanged in the text, apart from the gain's
rounding now being named `gain_product`, but no proof of the whole
module against the earlier one finished: Yosys `equiv_simple` was stopped
after 30 minutes, and ABC `dprove` on a miter with the selects put back was
undecided after 5 minutes, with 1,593 of the 1,955 register pairs matched by
`scorr`. The same case makes the induction fail (`make
pixel-norm-proof-case`).

The pixel norm's unit bench used to fail on the RTL before and after,
because its stimulus still followed the module before 946445c. It lowered
`weight_ready` in the middle of a pixel, but the weight pass starts only
when the weight port can take all sixteen weights and never stalls
(specification section Pixel norm), so the module's assertion that every
weight is taken fired at 9,500 ns. It also sent the next pixel's first part
as little as 0 cycles after it saw `pixel_ready`, but `pixel_ready` counts a
buffer as free from read 8 of its weight pass, up to seven cycles before the
release. With only the `weight_ready` stimulus corrected, the module's
release assertion fired 48 times and norms and weights of the pixels behind
it came out wrong. The bench was wrong, not the module. Since 1a0eb5e it
lowers `weight_ready` only after a pixel's last weight, as the weight port
does, and keeps 11 cycles from a commit to the first part, as the
sequencer does. `make pixel-norm-unit` then passes with the module's
assertions on this RTL and on that of a0e9c4e (3,616 weights and 226 norms
of 226 pixels), and `make pixel-norm-unit-cases` sees it fail on its own
checks with the weight pass started without `weight_ready` and with the
early release moved to read 2. The spacing that the early release needs
from `pixel_ready` to the first part (at least 8 cycles: with `+lead=7` the
release assertion fires, with `+lead=8` the bench passes) is given only in
the module's comments and checked by its assertions, not in the
specification.

The region clock gates (14c6ded, `runs/power/region_gates.rst`, measured
before the lane copies were merged) take the synthesised netlist's idle from 10.8% to 3.8% of full load and prescan from
45.9% to 44.9% (typical corner, no wires, no tree). The estimate on release
run 5's final netlist with its tree gives idle 17.9%, still over 15%, with
the tree's latency-balancing buffers as the next cut. Bench (851, 72 and 48
cycles), coverage, the assertion run and the four-state run pass on it, and
the mutants pass at 27 of 30 and 18 of 20, with two new survivors in the
region gates that no port shows. The lockstep run against a twin with every
region gate open passes, except the listed miss `prescan_in_pixels`, which
fails on `prescan_banks_off` in the ungated design as well. With the lane
copies merged (77127ce) the synthesised netlist gives idle 3.9% and prescan
44.8%, and the bench, mutants, coverage, the assertion, four-state and
lockstep runs pass again. Neither change has been through a layout run yet.

CI (`make ci` through `.ci/run` on a clean clone with an empty HOME, its
four chains side by side) passed at 7dad6c0 in 32 min 54 s with six cores
for its flow and sign-off chains, beside the sign-off command of `make
signoff` on ten threads, and at 6ee645a in 37 min 16 s with eight cores and
nothing else running. Both are over the 20 minutes that the specification
aims at; the fastest CI on record is 17 min 39 s at 6bc8798, before the
pixel norm proof and unit bench joined.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the Icarus four-state run |
| `model/` | bit-exact model and the schedule count |
| `tests/cases/` | testbench vectors written by the model, cases that the project's own checks must fail |
| `tests/unit/` | unit benches of the RTL modules |
| `tests/formal/` | proofs of the lane's adders against the sums they replaced, and of the pixel norm's multiplicand registers |
| `constraints/` | SDC for the `func`, `shift` and `mbist` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | floorplan check, figures, power and IR scripts, hand-off views and their read-back |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run records and figures |
| `doc/` | specification, interface, design review |

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout and the
IHP SG13G2 PDK in `$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what is missing and runs this command. It runs four
chains side by side. The first checks the model and the vectors and runs the
testbench, mutants and coverage through `signoff`. The second runs the
testbench again with the RTL's assertions evaluated (`tb/assert/run.sh`,
since the sign-off bench is built without them) together with seven cases
that must each fail on their own check (`make bench-assert-case`), then the
proofs of the lane's adders (`tests/formal/prove_adders.sh`) with a case
that must give a counterexample in each of them, and the proof of the pixel
norm's multiplicand registers (`tests/formal/prove_pixel_norm.sh`) with a
case that must fail it, and the pixel norm's unit bench
(`tests/unit/pixel_norm.sh`) with its two cases that must fail. The third is the lockstep run of the region gates
(`tb/lockstep/run.sh`, the gated design against a twin with every region
gate open) with its cases that must fail. The fourth takes the design
through global placement, runs `signoff run --early` on that database,
holds it to the floorplan and scan targets (`scripts/check_floorplan.tcl`,
also run on five cases that must fail) and checks the region gates of the
synthesised netlist (`scripts/checks/region_clocks.py`, with one case that
must fail).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `gds`,
`eco`, `macro-edge`, `layout`, `bench`, `function`, `bench-assert`, `bench-lockstep`, `adder-proof`,
`pixel-norm-proof`, `pixel-norm-unit`, `region-clocks`, `early`, `power`,
`ir`, `power-breakdown` (after `power-final`), `unit-timing` and `gate-sdf`.

`make layout` builds the database to GDS, runs the routed-database ECO
(`make eco`, into the flow variant `eco`: buffers at the drivers of nets over
a slew or capacitance limit and of slow wires on failing paths, slew,
capacitance and setup repair on the extracted wires, leaf clock buffers moved
to their registers and a leaf of its own for each register whose clock-pin
slew is over 0.2 ns at the slow corner, every change undone whose cell the
legaliser puts more than 30 um away, an incremental route and its
extraction, then hold repair on that extraction, with 60 um for its delay
cells, and a second incremental route; each corner reads the flow's
extraction with its capacitance scaled as sign-off scales its own, 1.12 at
the slow and 0.88 at the fast corner, by `flow/spef_corner.py`;
`runs/eco_stage.rst`), runs the same ECO a second time from the first
round's database (flow variant `eco2`), and ends with the Metal1 keep-out at
the macro edges (`make macro-edge`, `flow/macro_edge.tcl`, flow variant
`edge`, `SIGNOFF_VARIANT`): a Metal1 obstruction along every edge of the 16
macros, from 0.1 um inside to 0.1 um outside, the nets with Metal1 within
0.3 um of a macro routed again, and a stop if any Metal1 stays within
0.24 um. The detailed router holds only 0.18 um to the macros' Metal1
blockage, where the spacing rule M1.e asks 0.22 um beside their wide edge
Metal1. `make signoff` builds the layout only when the final database is
missing (after a change to the flow, run `make layout` first), and
then runs, side by side on that database, the
sign-off command with every check in every mode (`signoff-run`), the hand-off
views (`views`: GDS, LEF abstract, netlist, SPEF and Liberty for each corner,
SDC for each mode) and their read-back (`views-readback`, which reads each
view once in its own tool and compares each timing model with the netlist's
timing at its corner), the floorplan check on the legalised placement (which
judges the keep-outs on the cells and the supply of every standard cell,
both of which CI can judge only on the rows and the SRAM pins before
legalisation), the final floorplan check, the TopMetal2 check, the
gate-level scan shift, BIST and four-state runs and the power windows on the
final netlist with extracted wires, and the same scan shift and BIST again
in Icarus with the SDF delays of the slow and fast corners (`gate-sdf`,
about 70 minutes on two threads, `runs/gate_sdf.rst`). It takes hours and
runs outside CI. The
cases that make each own check fail are run by `check-floorplan-cases`,
`final-floorplan-cases`, `topmetal2-cases`, `gatesim-cases`,
`gate-sdf-cases`, `views-readback-cases`, `power-final-case`,
`power-breakdown-cases`, `pixel-norm-unit-cases`, `unit-timing-case` and
`macro-edge-case` (the stage's stop on the second ECO round's database).
