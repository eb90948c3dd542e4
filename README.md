# Zeballos-CWE

Zeballos-CWE is the noise-decorrelation and SNR-combining weight engine of a
16-coil MRI receive processor. During the noise prescan it accumulates the coil
noise covariance, factors it with a complex Cholesky decomposition and inverts
the factor in the same column loop; the rows of L^-1 then go to the combiner.
During imaging it whitens every pixel's coil sensitivities and sends the
SNR-optimal weights w = L^-1 s / |L^-1 s|^2. It is one flat block,
`zeballos_cwe`, in IHP SG13G2 at 136 MHz with four multiply-accumulate lanes and
16 SRAM macros.

![placed layout](runs/floorplan/layout.png)

The design is described in `doc/specification.rst`, its ports, registers,
commands and resets in `doc/interface.rst`, and the review findings with the
tests that cover them in `doc/design_review.rst`.

## Status

The RTL, the bit-exact model, the testbench and the whole flow are in place,
with a routed-database ECO stage, the hand-off views and the project's own
final checks. The design is **not signed off**. The release run at commit
7d392b9 (`make signoff` from a clean clone, continued at c80d900 from its
ECO stage, `runs/release_eco.rst`) reached a sign-off verdict of
SIGNOFF FAIL: 20 checks passed; routing, power, ir and parasitics
failed only on pending rows with nothing left under them (since removed);
antenna failed on three nets; size, slack, clocks, electrical and the record
are open. Setup misses the period by 2.39 ns at the slow corner, three nets
break the antenna rule, slew and capacitance limits are broken at a few
dozen pins, the synthesised size is over the sign-off bar, and the idle and
prescan power ratios miss their targets. Every miss stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | bench, commit 7d392b9 |
| sample interval | at most 72 cycles | 72 (longest gap) | bench `+test=workload`, commit 7d392b9 |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 (longest gap) | bench `+test=workload`, commit 7d392b9 |
| last sample to last factor row | at most 1,000 cycles | 851 (model 816) | bench, every run that emits; commit 7d392b9 |
| setup after placement, slow corner, 5% OCV, 200 ps | goal -0.37 ns | -1.58 ns | release run at 7d392b9 |
| setup at sign-off, slow corner | WNS >= 0 | -2.39 ns, 1,086 endpoints (`lane_0.read_word` to `lane_0.convert_imag`) | sign-off run on the release run at 7d392b9 after its ECO |
| hold at sign-off | >= 0 at every corner | met at every corner in every mode | same |
| global route | no overflow | 0 overflows | release run at 7d392b9 |
| detailed route | no violations | 0 after twelve rounds, and 0 after the ECO's reroute | release run at 7d392b9 |
| antenna | no violation | 3 nets on Metal3 (ratios 228 to 296 against 200) | sign-off run, same |
| slew and capacitance | within the Liberty limits | 25 slew and 39 capacitance pins over at the slow corner | sign-off run, same |
| static IR drop at 1.25 x full load | at most 2% | 1.05% VDD (12.6 mV), 1.03% VSS (12.4 mV), static, fed at the five points per rail | sign-off run, same |
| idle cell power | at most 15% of full load | 26.7% (final netlist, extracted wires, clock tree in) | `make power-final`, release run at 7d392b9 |
| prescan cell power | at most 40% of full load | 63.6% (final netlist, extracted wires, clock tree in); 51.0% on branch `prescan-gating` (synthesised netlist) | `make power-final`, release run at 7d392b9; `runs/power/prescan_gating_2.rst` |
| cells | about 32,000 (bar 96,000 synthesised) | 102,449 synthesised, buffers and ties aside | release run at 7d392b9 |
| lane channel density | at most 60% | 65.5% to 67.2% between the banks (placement regions sized at 60%) | release run at 895b619, `runs/floorplan` |
| gap vertical demand | at most 70% of derated tracks | 30.9% | release run at 895b619, `runs/floorplan` |

Die 3,554.40 x 1,791.72 um, core 3,535.20 x 1,769.04 um (46% of the
synthesised area with one tie cell per tie load, 2:1, long side south), from
the release runs at 895b619 and 7d392b9, whose synthesised areas give the
same outline. The feed points are on y = 895.86 um at x = 345.44, 1,056.32,
1,767.20, 2,478.08 and 3,188.96 um (VDD) and 20 um further east (VSS). The
RTL is **not frozen**: the sign-off run's worst path is the lane's
conversion stage, whose fix is on branch `lane-convert` (`runs/lane_convert.rst`,
bit-exact against the main line, not yet routed), and the SRAM read paths
need early SRAM clocks, which the flow does not yet build
(`runs/clock_tree_trials.rst`). CI (`make ci` on a clean clone with an empty
HOME, three flow threads) passed at commit 1510973 in 42 minutes; later
commits change the ECO stage, which CI does not run, and documents.

Closed on the release run at 7d392b9 after its ECO: lock, design, bench,
coverage (99.47% of lines, 98.23% of branches), mutants (30 of 30; control
group 18 of 20), structure (unread inputs and constant outputs listed with
their reasons), crossings (every crossing listed), equivalence, RTL
comparison, gate-level simulation, placement, grid, macros, LVS (SRAMs as
black boxes), DRC, corners, parasitics, sign-off power and hold at every
corner, routing, IR drop,
SDC, constrained endpoints and exceptions. The project's own checks on the same database: final
floorplan, TopMetal2, gate-level scan shift through all ten chains, BIST and
four-state runs, the RTL four-state run, and the hand-off views with their
SPEF read back at 158,656 nets. Open: setup, antenna, slew and capacitance,
size, idle and prescan power, clock-pin slew at the typical corner, and the
sign-off record (`runs/signoff.csv`, written only by a full run with
`--record`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the Icarus four-state run |
| `model/` | bit-exact model and the schedule count |
| `tests/cases/` | testbench vectors written by the model, floorplan check cases |
| `tests/unit/` | unit benches of the RTL modules |
| `constraints/` | SDC for the `func`, `shift` and `mbist` modes |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks |
| `scripts/` | floorplan check, figures, power and IR scripts |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run records and figures |
| `doc/` | specification, interface, design review |

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK in
`$PDK_ROOT`.

## Test command

    make ci

`.ci/run` installs what is missing and runs this command. It checks the model
and the vectors, runs the testbench, mutants and coverage through `signoff`,
runs the testbench again with the RTL's assertions evaluated
(`tb/assert/run.sh`, since the sign-off bench is built without them) together
with three cases that must fail (on `prescan_banks_off`, on the macro enables in
PRESCAN and on the pixel norm's held operands), takes the design through detailed placement, runs `signoff run --early` on the
placed database and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also run on four cases that must
fail). Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`gds`, `eco`, `bench`, `function`, `bench-assert`, `early`, `power`, `ir`,
`unit-timing`.

`make signoff` builds the database to GDS, runs the routed-database ECO
(`make eco`: leaf clock buffers moved to their registers, buffers at the
drivers of nets over a slew or capacitance limit and of slow wires on failing
paths, slew, capacitance, setup and hold repair on the extracted wires and an
incremental route, into the flow variant `eco`) and then runs, side
by side on the ECO's database, the
sign-off command with every check in every mode (`signoff-run`), the hand-off
views (`views`: GDS, LEF abstract, netlist, SPEF and Liberty for each corner,
SDC for each mode), the final floorplan check, the TopMetal2 check, the
gate-level scan shift, BIST and four-state runs and the power windows on the
final netlist with extracted wires. It takes hours and runs outside CI. The
cases that make each own check fail are run by `check-floorplan-cases`,
`final-floorplan-cases`, `topmetal2-cases`, `gatesim-cases` and
`power-final-case`.
