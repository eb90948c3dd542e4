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

The RTL, the bit-exact model, the testbench and the flow through placement are
in place. The design is **not signed off**: it has been placed but not routed,
placed timing misses the period by far, the synthesised size is over the
sign-off bar, and the prescan power ratio misses its target. Every miss stands
in `signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| lanes | 2 to 4 | 4 | bench, commit 800ef09 |
| sample interval | at most 72 cycles | 72 | bench `+test=workload`, commit 800ef09 |
| pixel interval x lanes | at most 192 lane-cycles | 48 x 4 = 192 | bench `+test=workload`, commit 800ef09 |
| last sample to last factor row | at most 1,000 cycles | 813 (model 788) | bench, every run that emits; commit 800ef09 |
| setup, slow corner, 5% OCV, 200 ps | WNS >= 0 (placement goal -0.37 ns) | -3.36 ns, TNS -2,987 ns after placement | CI flow, RTL d086590 (`runs/placement_pipelined.rst`) |
| hold, slow and fast | >= 0 | not judged yet (no clock tree) | |
| static IR drop at 1.25 x full load | at most 2% | 1.20% VDD, 1.51% VSS (estimate) | `runs/power/first_estimate.rst` |
| idle cell power | at most 15% of full load | 10.8% (estimate, synthesised netlist) | `runs/power/prescan_gating.rst`, RTL 03bb57e |
| prescan cell power | at most 40% of full load | 57.5% (estimate, synthesised netlist) | `runs/power/prescan_gating.rst`, RTL 03bb57e |
| cells | about 32,000 (bar 96,000 synthesised) | 124,333 synthesised, buffers and ties aside | CI flow, RTL 1c109a6 |
| lane channel density | at most 60% | 34% to 55% | `runs/floorplan`, CI flow, RTL d086590 |
| gap vertical demand | at most 70% of derated tracks | 41% | `runs/floorplan`, CI flow, RTL d086590 |

Die 3,648.00 x 1,837.08 um, core 3,628.80 x 1,814.40 um (46% of the
synthesised area with one tie cell per tie load, 2:1; CI flow, RTL d086590).
The outline is not frozen. CI (`make ci` on a clean clone with an empty HOME)
passed at commit d086590 in 41 minutes.

Closed: testbench on the RTL (twelve runs, every output word against the
model), mutants (30 of 30 at commit 6c06776, and passing in CI at d086590) and
coverage (99% of lines, 98% of branches), constraints in all three modes (`signoff run --early` passes on the
placed database). Open: timing, size, power, clock tree, routing and
everything after it.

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
takes the design through global placement, runs `signoff run --early` on the
placed database and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`, which is also run on three cases that must
fail). Other targets: `make synth`, `floorplan`, `place`, `bench`, `function`,
`early`, `power`, `ir`, `signoff`.
