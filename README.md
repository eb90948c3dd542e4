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
final checks, and the RTL is frozen (below). The design is **not signed
off**. Release run 4 (`make signoff` from a clean clone of 36114ef,
`runs/release_freeze.rst`) reached SIGNOFF FAIL: 22 checks passed; size,
slack, clocks and electrical are open; drc failed on one Metal1 spacing at a
macro corner; ir stopped on power sources of the previous outline (rerun
alone with the frozen outline's sources, it passes at 1.02%); antenna
and record passed every item but failed on pending rows with nothing left
under them (since removed). Setup misses by 8.59 ns on one BIST compare path
whose gates the ECO moved across a macro, and by 1.75 ns elsewhere; slew,
capacitance and clock-pin slew limits are broken at a few dozen pins; the
synthesised size is over the sign-off bar; and the idle and prescan power
ratios miss their targets. Every miss stands in `signoff/pending` with its
figure.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | bench, commit 36114ef |
| sample interval | at most 72 cycles | 72 (longest gap) | bench `+test=workload`, commit 36114ef |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 (longest gap) | bench `+test=workload`, commit 36114ef |
| last sample to last factor row | at most 1,000 cycles | 851 (model 816) | bench, every run that emits; commit 36114ef |
| setup after placement, slow corner, 5% OCV, 200 ps | goal -0.37 ns | -1.68 ns | release run 4 at 36114ef |
| setup at sign-off, slow corner | WNS >= 0 | -8.59 ns on one displaced BIST compare path, then -1.75 ns (`lane_1.combine_shift` to `lane_1.pair_imag`); 938 endpoints | sign-off run on release run 4 after its ECO |
| hold at sign-off | >= 0 at every corner | met except one shift-mode input path by 8.5 ps at the fast corner | same |
| global route | no overflow | 0 overflows | release run 4 at 36114ef |
| detailed route | no violations | 1 after twelve rounds, 0 after the ECO's reroute; sign-off DRC finds one M1.e spacing | release run 4 at 36114ef |
| antenna | no violation | none | sign-off run on release run 4 after its ECO |
| slew and capacitance | within the Liberty limits | 14 slew and 30 capacitance pins over at the slow corner | same |
| static IR drop at 1.25 x full load | at most 2% | 1.02% VDD (12.3 mV), 1.01% VSS (12.1 mV), static, fed at the five points per rail | `signoff run --only ir` on release run 4 after its ECO, with the frozen outline's sources (f32910b) |
| idle cell power | at most 15% of full load | 26.5% (final netlist, extracted wires, clock tree in) | `make power-final`, release run 4 at 36114ef |
| prescan cell power | at most 40% of full load | 63.1% (final netlist, extracted wires, clock tree in); 51.0% on branch `prescan-gating` (synthesised netlist) | `make power-final`, release run 4 at 36114ef; `runs/power/prescan_gating_2.rst` |
| cells | about 32,000 (bar 96,000 synthesised) | 103,173 synthesised, buffers and ties aside | release run 4 at 36114ef |
| lane channel density | at most 60% | 65.0% to 66.3% between the banks (placement regions sized at 60%) | release run 4 at 36114ef, `runs/floorplan` |
| gap vertical demand | at most 70% of derated tracks | 33.9% | release run 4 at 36114ef, `runs/floorplan` |

**RTL freeze** is declared at commit 36114ef, whose RTL is that of
commit 56b9f62 (the lane conversion, `runs/lane_convert.rst`, the last RTL
change). The outline is fixed with it, from 46% utilisation of the
synthesised area with one tie cell per tie load, as a 2:1 rectangle with the
long side south: die 3,559.20 x 1,795.50 um, core 3,540.00 x 1,772.82 um
from (9.60, 11.34) um. Each rail is fed at five points on y = 897.75 um:
VDD at x = 345.92, 1,057.76, 1,769.60, 2,481.44 and 3,193.28 um, VSS at
x = 365.92, 1,077.76, 1,789.60, 2,501.44 and 3,213.28 um. These are the
figures of release run 4 (`runs/release_freeze.rst`). CI (`make ci` on a
clean clone with an empty HOME, three flow threads) passed at commit f27e8f7
in 48 minutes; later commits change only records, the README and the
pending list.

Closed on release run 4 after its ECO: lock, design, bench, coverage,
mutants (30 of 30; control group 18 of 20), structure (unread inputs and
constant outputs listed with their reasons), crossings (every crossing
listed), equivalence, RTL comparison, gate-level simulation, placement,
grid, macros, LVS (SRAMs as black boxes), corners, parasitics, sign-off
power (178.4 mW), routing, antenna, SDC, constrained endpoints, exceptions
and the goals. The project's own checks on the same database: final
floorplan, TopMetal2, gate-level scan shift through all ten chains, BIST and
four-state runs, the RTL four-state run and the hand-off views. Open: setup, hold by 8.5 ps in
shift, slew and capacitance, clock-pin slew at the typical corner, one DRC
spacing, size, and idle and prescan power. The IR drop passed when rerun
alone with the corrected sources.
`runs/signoff.csv` holds the figures of this run.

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
