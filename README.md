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
with the hand-off views and the project's own final checks. The design is
**not signed off**: the release run at 895b619 routed without router or
antenna violations, but its sign-off verdict was not reached in that run,
timing misses the period by 2.7 ns after routing, the synthesised size is
over the sign-off bar, and the prescan power ratio misses its target. Every miss stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | bench, commit 7c5821a |
| sample interval | at most 72 cycles | 72 (longest gap) | bench `+test=workload`, commit 7c5821a |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 (longest gap) | bench `+test=workload`, commit 7c5821a |
| last sample to last factor row | at most 1,000 cycles | 851 (model 816) | bench, every run that emits; commit 7c5821a |
| setup, slow corner, 5% OCV, 200 ps | WNS >= 0 (placement goal -0.37 ns) | -1.90 ns after placement, -1.23 ns after the clock tree and its repair | release run at 895b619 (`runs/release_route.rst`) |
| hold, slow and fast | >= 0 | +0.05 ns after the tree's repair (flow, both corners loaded) | release run at 895b619 |
| global route | no overflow | 0 overflows (round 12) | release run at 895b619 |
| detailed route | no violations | 0 after eight rounds; 0 antenna violations after two diode rounds | release run at 895b619 |
| setup after routing | WNS >= 0 | -2.72 ns, TNS -401 ns (flow's final report) | release run at 895b619 |
| static IR drop at 1.25 x full load | at most 2% | 1.20% VDD, 1.51% VSS (estimate on a placed copy of an older outline) | `runs/power/first_estimate.rst` |
| idle cell power | at most 15% of full load | 10.2% (synthesised netlist, no tree, no wires); 9.2% on branch `prescan-gating` | `runs/power/prescan_gating_2.rst`, commit 11d0916 and branch commit 960eca8 |
| prescan cell power | at most 40% of full load | 58.3% (synthesised netlist, no tree, no wires); 51.0% on branch `prescan-gating` | `runs/power/prescan_gating_2.rst`, commit 11d0916 and branch commit 960eca8 |
| cells | about 32,000 (bar 96,000 synthesised) | 102,544 synthesised, buffers and ties aside | release run at 895b619 |
| lane channel density | at most 60% | 65.5% to 67.2% between the banks (placement regions sized at 60%) | release run at 895b619, `runs/floorplan` |
| gap vertical demand | at most 70% of derated tracks | 30.9% | release run at 895b619, `runs/floorplan` |

Die 3,554.40 x 1,791.72 um, core 3,535.20 x 1,769.04 um (46% of the
synthesised area with one tie cell per tie load, 2:1), from the release run
at commit 895b619. The outline is not frozen and the RTL is not frozen:
timing after the clock tree still calls for RTL changes in the rsqrt's
Newton step and the lanes' combine and conversion stages. CI (`make ci` on a
clean clone with an empty HOME, four flow threads) passed at commit d0bd1fa
in 43 minutes; later commits change documents, the pending list and the SPEF
read-back check, which CI does not run.

Closed: testbench on the RTL (twelve runs, every output word against the
model, interval figures as the longest gap), the same runs with the RTL's
assertions evaluated, mutants (30 of 30; control group 18 of 20) and
coverage (99.47% of lines, 98.23% of branches) at commit 7c5821a,
constraints in all three modes (`signoff run --early` passes on the placed
database), the supply grid reaching every SRAM supply pin, global route
without overflow and detailed route without violations, and on the routed
release database the equivalence, antenna, LVS (SRAMs as black boxes),
placement, grid and gate-level checks of `signoff`, the final floorplan
check, the TopMetal2 check and the gate-level scan shift, BIST and
four-state runs (`runs/release_route.rst`). Open: setup (-3.31 ns in the
sign-off run) and hold, slew and capacitance, size, power, crossing entries,
the names that the SPEF does not give back, the RTL
four-state run (`sens_tready` unknown after reset in Icarus; the fix is on
branch `stream-port-comb`), the SPEF views' read-back (40 nets with
bracketed names), and the rest of the sign-off run on the routed database.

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
with a case that must fail on `prescan_banks_off`, takes the design through detailed placement, runs `signoff run --early` on the
placed database and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also run on four cases that must
fail). Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`,
`gds`, `bench`, `function`, `bench-assert`, `early`, `power`, `ir`,
`unit-timing`.

`make signoff` builds the database to GDS and then runs, side by side, the
sign-off command with every check in every mode (`signoff-run`), the hand-off
views (`views`: GDS, LEF abstract, netlist, SPEF and Liberty for each corner,
SDC for each mode), the final floorplan check, the TopMetal2 check, the
gate-level scan shift, BIST and four-state runs and the power windows on the
final netlist with extracted wires. It takes hours and runs outside CI. The
cases that make each own check fail are run by `check-floorplan-cases`,
`final-floorplan-cases`, `topmetal2-cases`, `gatesim-cases` and
`power-final-case`.
