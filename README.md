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
final checks. The design is **not signed off**.

After release run 4 the RTL freeze of 36114ef was reopened to close the
placement targets (`runs/placement_closure.rst`): the lane now shifts a
scale's product in the multiply stage instead of in front of the combine
adder, the rsqrt does one short step a cycle, and ABC maps with `&nf` against
a load-dependent gate library. Setup is repaired after placement, and the
lane regions are exclusive. The placed figures below are those of release
run 5 (`make signoff` from a clean clone of a834820, eight threads). That run
went on through the tree, a global route without overflow (setup -1.15 ns
after the repair at global route) and a detailed route that ended with no
violation and no antenna net, and was writing its final report when these
records were written; it has not reached a sign-off verdict.

The last sign-off verdict is that of release run 4 on the old RTL (36114ef,
`runs/release_freeze.rst`): SIGNOFF FAIL, 22 checks passed; size, slack,
clocks and electrical were open; drc failed on one Metal1 spacing at a macro
corner; ir stopped on power sources of the previous outline (rerun alone
with that outline's sources, it passed at 1.02%); antenna and record passed
every item but failed on pending rows with nothing left under them. Its
figures are kept in the table for reference, and `signoff/pending` holds
its misses until a sign-off run on the new RTL replaces them.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | bench, commit 192570d |
| sample interval | at most 72 cycles | 72 (longest gap) | bench `+test=workload`, commit 192570d |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 (longest gap) | bench `+test=workload`, commit 192570d |
| last sample to last factor row | at most 1,000 cycles | 851 (model 816) | bench, every run that emits; commit 192570d |
| setup after placement, slow corner, 5% OCV, 200 ps | goal -0.37 ns | -0.19 ns (TNS -1.50 ns) | release run 5 at a834820 |
| cells | about 32,000 (bar 96,000 synthesised) | 90,855 synthesised, buffers and ties aside | release run 5 at a834820 |
| lane channel density | at most 60% | 58.6% to 59.3% between the banks | release run 5 at a834820, `runs/floorplan` |
| gap vertical demand | at most 70% of derated tracks | 37.5% | release run 5 at a834820, `runs/floorplan` |
| setup at sign-off, slow corner | WNS >= 0 | -8.59 ns on one displaced BIST compare path, then -1.75 ns; 938 endpoints | sign-off run on release run 4 (old RTL) after its ECO |
| hold at sign-off | >= 0 at every corner | met except one shift-mode input path by 8.5 ps at the fast corner | same |
| global route | no overflow | 0 overflows | release run 4 (old RTL) |
| detailed route | no violations | 1 after twelve rounds, 0 after the ECO's reroute; sign-off DRC finds one M1.e spacing | release run 4 (old RTL) |
| antenna | no violation | none | sign-off run on release run 4 (old RTL) after its ECO |
| slew and capacitance | within the Liberty limits | 14 slew and 30 capacitance pins over at the slow corner | same |
| static IR drop at 1.25 x full load | at most 2% | 1.02% VDD (12.3 mV), 1.01% VSS (12.1 mV), static, fed at the five points per rail; early estimate 0.97% VDD and 1.28% VSS on release run 5's placement | `signoff run --only ir` on release run 4 (old RTL) after its ECO; `make ir` equivalent on release run 5 (`runs/power/placed_estimate_5.rst`) |
| idle cell power | at most 15% of full load | 26.5% (final netlist, extracted wires, clock tree in); 13.3% on the placed netlist without the tree | `make power-final`, release run 4 (old RTL); `runs/power/placed_estimate_5.rst`, release run 5 |
| prescan cell power | at most 40% of full load | 63.1% (final netlist, extracted wires, clock tree in); 60.0% on the placed netlist without the tree | `make power-final`, release run 4 (old RTL); `runs/power/placed_estimate_5.rst`, release run 5 |

Closed on release run 5's placement: placed setup, the size bar, the lane
channel density, the gap demand and the early IR estimate. Open: every
sign-off check on the new RTL (no verdict yet; release run 4's misses stand
in `signoff/pending`), prescan power (60.0% on the placed netlist) and idle
power once the clock tree is in (26.5% on release run 4's final netlist).

The outline is fixed at RTL freeze and is a constant of the flow: die
3,597.60 x 1,799.28 um (2:1 within 0.03%, long side south), core 3,578.40 x
1,776.60 um from (9.60, 11.34) um, 46% utilisation of the synthesised area
at four lanes. Each rail is fed at five points on y = 899.64 um: VDD at
x = 349.76, 1,069.28, 1,788.80, 2,508.32 and 3,227.84 um, VSS 20 um east of
each. The sign-off limits lock these points as the power sources and the
die area as a goal. The locked IR limit of 1.6% at full-load power is the
specification's 2% per rail at 1.25 times that power (static drop scales
with power).

## RTL freeze

The RTL is frozen at the RTL of commit 192570d (`rtl/` is unchanged since
then), the RTL of the first sign-off run on the fixed outline. From the
freeze on, each RTL change has a reason from a report, a review finding or a
failing test, named in its commit and listed here.

| commit | change | reason |
|---|---|---|
| (none yet) | | |

CI (`make ci` on a clean clone with an empty HOME, three flow threads) passed
at commit a834820 in 48 minutes, with the same placement as release run 5
(-0.19 ns, 90,855 cells); later commits change records, documents, the
pending list and the repair after the clock tree, which CI does not reach.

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
(`make eco`, into the flow variant `eco`: buffers at the drivers of nets over
a slew or capacitance limit and of slow wires on failing paths, slew,
capacitance and setup repair on the extracted wires, leaf clock buffers moved
to their registers, every change undone whose cell the legaliser puts more
than 30 um away, an incremental route and its extraction, then hold repair on
that extraction, with 60 um for its delay cells, and a second incremental
route; `runs/eco_stage.rst`) and
then runs, side by side on the ECO's database, the
sign-off command with every check in every mode (`signoff-run`), the hand-off
views (`views`: GDS, LEF abstract, netlist, SPEF and Liberty for each corner,
SDC for each mode), the final floorplan check, the TopMetal2 check, the
gate-level scan shift, BIST and four-state runs and the power windows on the
final netlist with extracted wires. It takes hours and runs outside CI. The
cases that make each own check fail are run by `check-floorplan-cases`,
`final-floorplan-cases`, `topmetal2-cases`, `gatesim-cases` and
`power-final-case`.
