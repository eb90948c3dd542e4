# Zeballos-CWE build

# ---------------------------------------------------------------------------
# Physical flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD_EXE ?= openroad
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_VARIANT ?= base
FLOW_WORK_HOME ?= $(CURDIR)/build/flow
FLOW_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/zeballos_cwe/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/zeballos_cwe/$(FLOW_VARIANT)

# The platform bars sg13g2_slgcp_1, the only clock gate with a test enable.
# A list on make's command line replaces the platform's, so it is passed there.
FLOW_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Empty uses design.json; a scratch top can be given here.
FLOW_RTL_FILES ?=

# Run-time copies of the SRAM Liberty views with the A_DOUT load limit in pF
FLOW_KIT = $(FLOW_WORK_HOME)/kit
FLOW_SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
FLOW_KIT_LIBS = $(foreach m,$(FLOW_SRAMS),$(foreach c,$(FLOW_SRAM_CORNERS),$(FLOW_KIT)/$(m)_$(c).lib))

$(FLOW_KIT)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

# The flow's stages share files, so its make runs one job at a time even
# when this make runs several.
FLOW_MAKE = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	CWE_KIT_DIR=$(FLOW_KIT) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(FLOW_WORK_HOME) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(if $(FLOW_RTL_FILES),CWE_RTL_FILES="$(FLOW_RTL_FILES)")

.PHONY: synth floorplan place cts route gds flow-clean check-floorplan check-floorplan-cases floorplan-figures

synth: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) synth

floorplan: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) floorplan

place: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) place

cts: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) cts

route: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) route

gds: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) finish

flow-clean:
	$(FLOW_MAKE) clean_all

# The placed database and the settings held to the floorplan and scan targets
CHECK_PLACED ?= 3_place.odb

check-floorplan:
	CHECK_RESULTS=$(FLOW_RESULTS) CHECK_PLACED=$(CHECK_PLACED) $(OPENROAD_EXE) -no_init -exit scripts/check_floorplan.tcl

# Each case must make the check fail: a .tcl case edits the placed database,
# a .mk case overrides settings.
FLOORPLAN_CASES = tests/cases/floorplan_bank_r180.tcl tests/cases/floorplan_gate_tied_low.tcl \
	tests/cases/floorplan_sram_supply_cut.tcl \
	tests/cases/floorplan_top_layer.mk tests/cases/floorplan_outline_moved.mk \
	tests/cases/floorplan_row_in_keepout.tcl

check-floorplan-cases:
	@for case in $(FLOORPLAN_CASES); do \
		case $$case in \
			*.tcl) setting="CHECK_EDIT=$$case" ;; \
			*) setting="CHECK_SETTINGS=flow/config.mk $$case" ;; \
		esac; \
		if env CHECK_RESULTS=$(FLOW_RESULTS) CHECK_PLACED=$(CHECK_PLACED) "$$setting" $(OPENROAD_EXE) -no_init -exit \
				scripts/check_floorplan.tcl > $(FLOW_REPORTS)/check_floorplan_case.log 2>&1; then \
			echo "$$case: the check passed, but it must fail"; exit 1; \
		fi; \
		if ! grep MISS $(FLOW_REPORTS)/check_floorplan_case.log; then \
			echo "$$case: the check stopped without a miss"; tail -3 $(FLOW_REPORTS)/check_floorplan_case.log; exit 1; \
		fi; \
		echo "$$case: fails as it must"; \
	done

# Figures of the placed database, named after the run
FIGURE_RUN ?= $(FLOW_VARIANT) 3_place
floorplan-figures:
	FIGURE_ODB=$(FLOW_RESULTS)/3_place.odb FIGURE_OUT=$(FLOW_REPORTS)/figures \
		$(OPENROAD_EXE) -no_init -exit scripts/floorplan_figures.tcl
	$(PYTHON_EXE) scripts/floorplan_figures.py "$(FIGURE_RUN)" $(FLOW_REPORTS)/figures runs/floorplan
	FIGURE_ODB=$(FLOW_RESULTS)/3_place.odb FIGURE_DEF=$(FLOW_RESULTS)/3_place_picture.def \
		$(OPENROAD_EXE) -no_init -exit scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/3_place_picture.def runs/floorplan/layout.png \
		"$(FIGURE_RUN)"

# ---------------------------------------------------------------------------
# Model, testbench and sign-off
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/zeballos_cwe.toml
SIGNOFF_CORES ?= 8
SYSTEM_PYTHON ?= /usr/bin/python3

.PHONY: model bench function global-place early signoff signoff-run fourstate ci power ir

# Bit-exact model against floating point, the schedule count and the vectors
model:
	$(SYSTEM_PYTHON) model/check_model.py
	$(SYSTEM_PYTHON) model/schedule.py
	$(SYSTEM_PYTHON) tests/cases/generate.py --check

bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Testbench, mutants and coverage on the RTL
function: $(FLOW_KIT_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
		--out build/signoff/function

# Synthesis through global placement, the stage that CI reaches
global-place: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb

# Constraints and taps on the placed database
EARLY_PLACED ?= 3_place.odb
early: $(FLOW_KIT_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --early $(FLOW_RESULTS)/$(EARLY_PLACED) -j $(SIGNOFF_CORES)

# Every check on the routed database, then the project's own checks. The
# flow stops at its first error, the checks run on with -k and make fails at
# the end if any of them failed. The sign-off command runs first and alone on
# eight threads, because beside the netlist compiles of the power and
# gate-level runs it ran out of memory (release run 15: 12 GB, killed); the
# other checks then take two threads each.
SIGNOFF_CHECKS = views views-readback region-clocks check-floorplan final-floorplan topmetal2 scan-shift gate-bist \
	gate-fourstate fourstate power-final gate-sdf

SIGNOFF_JOBS ?= 4

# The layout: the flow to GDS, two ECO rounds (the second starts from the
# first round's routed and extracted database and takes what the first one's
# routes left) and the Metal1 keep-out at the macro edges. Sign-off reads the
# last of these. make signoff builds the layout only when its final database
# is missing; after a change to the flow, run make layout first.
SIGNOFF_VARIANT ?= edge
SIGNOFF_ODB = $(FLOW_WORK_HOME)/results/ihp-sg13g2/zeballos_cwe/$(SIGNOFF_VARIANT)/6_final.odb

.PHONY: layout
layout:
	$(MAKE) gds
	$(MAKE) eco
	$(MAKE) FLOW_VARIANT=$(ECO_VARIANT) ECO_VARIANT=eco2 eco
	$(MAKE) FLOW_VARIANT=eco2 EDGE_VARIANT=$(SIGNOFF_VARIANT) macro-edge

$(SIGNOFF_ODB):
	$(MAKE) layout

signoff: $(SIGNOFF_ODB)
	status=0; \
	$(MAKE) FLOW_VARIANT=$(SIGNOFF_VARIANT) signoff-run || status=1; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) FLOW_VARIANT=$(SIGNOFF_VARIANT) $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Routed-database ECO in two sessions: flow/eco.tcl repairs slew,
# capacitance and setup on the flow's extraction, moves far leaf clock
# buffers and routes the changes; flow/eco_hold.tcl repairs hold on the
# extraction of that route, routes again and fills. The result is the routed
# database of its own variant, whose finish stage makes the report, netlist
# and GDS. The files that the checks read from earlier stages are copied.
# OpenROAD reads a script as it runs, so each session runs from a copy.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/zeballos_cwe/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/zeballos_cwe/$(ECO_VARIANT)
ECO_SCRIPTS = $(abspath $(ECO_RESULTS))/scripts
ECO_COPIED = 1_2_yosys.v 1_2_yosys.sdc 1_synth.sdc 2_1_floorplan.odb 3_place.odb clock_period.txt scan_chains.txt
# Each corner reads the flow's extraction with its capacitance scaled as
# sign-off scales its own (1.12 slow, 0.88 fast; flow/spef_corner.py). The
# margins cover the wires of what the ECO adds, which it times on wire load
# models (EST-0027) until the next extraction: 10% on slew and capacitance
# and 0.1 ns on setup. Release run 18's first round read the nominal
# extraction at both corners with margins of 25% and 0.3 ns, and sign-off
# still saw -0.93 ns where that round's last figure was -0.45 ns.
ECO_SETTINGS = CWE_ECO_RESULTS=$(abspath $(ECO_RESULTS)) CWE_ECO_REPORTS=$(abspath $(ECO_REPORTS)) \
	CWE_ECO_PYTHON=$(SYSTEM_PYTHON) CWE_ECO_SPEF_CORNER=$(abspath flow/spef_corner.py) \
	CWE_ECO_SLOW_CAP_FACTOR=1.12 CWE_ECO_FAST_CAP_FACTOR=0.88 CWE_ECO_CLOCK_PIN_SLEW=0.2 \
	CWE_ECO_SLEW_MARGIN=10 CWE_ECO_CAP_MARGIN=10 CWE_ECO_SETUP_MARGIN=0.1 \
	CWE_ECO_HOLD_MARGIN=0.05 CWE_ECO_SETUP_PASSES=10 CWE_ECO_ELECTRICAL_BUFFER=sg13g2_buf_8 \
	CWE_ECO_ANTENNA_ROUNDS=4 CWE_ECO_CLOCK_LEAF_DISTANCE=150 \
	CWE_ECO_SETUP_WIRE_SLEW=0.8 CWE_ECO_MAX_DISPLACEMENT=30 CWE_ECO_MAX_HOLD_DISPLACEMENT=60 \
	CWE_ECO_HOLD_FALLBACK_RESERVE=2.0

.PHONY: eco eco-hold eco-finish
eco: $(FLOW_KIT_LIBS)
	@mkdir -p $(ECO_RESULTS) $(ECO_SCRIPTS)
	cd $(FLOW_RESULTS) && cp $(ECO_COPIED) $(abspath $(ECO_RESULTS))/
	cp flow/eco.tcl flow/eco_steps.tcl $(ECO_SCRIPTS)/
	$(FLOW_MAKE) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SETTINGS)
	$(MAKE) FLOW_VARIANT=$(ECO_VARIANT) eco-hold
	$(MAKE) FLOW_VARIANT=$(ECO_VARIANT) eco-finish

eco-hold: $(FLOW_KIT_LIBS)
	@mkdir -p $(ECO_SCRIPTS)
	cp flow/eco_hold.tcl flow/eco_steps.tcl $(ECO_SCRIPTS)/
	$(FLOW_MAKE) run RUN_SCRIPT=$(ECO_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_eco_hold $(ECO_SETTINGS)

eco-finish: $(FLOW_KIT_LIBS)
	$(FLOW_MAKE) do-finish do-gds

# Metal1 keep-out at the macro edges (flow/macro_edge.tcl) on the routed
# database of FLOW_VARIANT: Metal1 obstructions 0.1 um beyond every macro
# edge, the nets with Metal1 within 0.3 um of a macro routed again, and no
# Metal1 left within 0.24 um. It writes the routed database of EDGE_VARIANT,
# whose finish stage makes the report, netlist and GDS.
EDGE_VARIANT ?= edge
EDGE_RESULTS = $(FLOW_WORK_HOME)/results/ihp-sg13g2/zeballos_cwe/$(EDGE_VARIANT)
EDGE_REPORTS = $(FLOW_WORK_HOME)/reports/ihp-sg13g2/zeballos_cwe/$(EDGE_VARIANT)
EDGE_SCRIPTS = $(abspath $(EDGE_RESULTS))/scripts
EDGE_SETTINGS = CWE_ECO_RESULTS=$(abspath $(EDGE_RESULTS)) CWE_ECO_REPORTS=$(abspath $(EDGE_REPORTS)) \
	CWE_EDGE_KEEPOUT=0.1 CWE_EDGE_REROUTE=0.3 CWE_EDGE_CHECK=0.24 CWE_ECO_ANTENNA_ROUNDS=4

.PHONY: macro-edge
macro-edge: $(FLOW_KIT_LIBS)
	@mkdir -p $(EDGE_RESULTS) $(EDGE_SCRIPTS)
	cd $(FLOW_RESULTS) && cp $(ECO_COPIED) $(abspath $(EDGE_RESULTS))/
	cp flow/macro_edge.tcl flow/eco_steps.tcl $(EDGE_SCRIPTS)/
	$(FLOW_MAKE) run RUN_SCRIPT=$(EDGE_SCRIPTS)/macro_edge.tcl RUN_LOG_NAME_STEM=5_6_macro_edge $(EDGE_SETTINGS)
	$(MAKE) FLOW_VARIANT=$(EDGE_VARIANT) eco-finish

# The stage's stop must fire on a routed database that has not been through
# it (FLOW_VARIANT, by default the second ECO round's): release run 18's has
# Metal1 0.18 um from the tile banks' edges.
.PHONY: macro-edge-case
macro-edge-case:
	@mkdir -p $(FLOW_REPORTS)
	@if CASE_ODB=$(FLOW_RESULTS)/6_final.odb CASE_REPORT=$(FLOW_REPORTS)/macro_edge_case.rpt \
			$(OPENROAD_EXE) -no_init -exit tests/cases/macro_edge_scan.tcl > $(FLOW_REPORTS)/macro_edge_case.log 2>&1; then \
		echo "tests/cases/macro_edge_scan.tcl: the scan passed on $(FLOW_VARIANT), but it must stop"; exit 1; \
	fi
	@grep -q "nets keep Metal1 within" $(FLOW_REPORTS)/macro_edge_case.log || \
		{ echo "tests/cases/macro_edge_scan.tcl failed, but not on its scan"; tail -3 $(FLOW_REPORTS)/macro_edge_case.log; exit 1; }
	@echo "tests/cases/macro_edge_scan.tcl stops on $(FLOW_VARIANT) as it must: $$(grep -o '[0-9]* nets keep Metal1 within [0-9.]* um' $(FLOW_REPORTS)/macro_edge_case.log)"

# SIGNOFF_RECORD=--record writes runs/signoff.csv from the run (a release
# run); without it the record check compares the run with that file.
SIGNOFF_RECORD ?=
signoff-run: $(FLOW_KIT_LIBS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# Four-state run of the RTL after reset
fourstate:
	tb/fourstate/run.sh

# The testbench runs with the RTL's assertions evaluated, which the sign-off
# bench leaves out, and the cases that must each fail on their own check
.PHONY: bench-assert bench-assert-case
bench-assert:
	tb/assert/run.sh

# Each case must fail on its own check. The cases run side by side, each in
# its own folder.
define assert_case
bench-assert-case-$(1):
	@mkdir -p build/tb/assert_cases
	@if BENCH_ASSERT_OUT=build/tb/assert_cases/$(1) BENCH_ASSERT_JOBS=2 tb/assert/run.sh \
		tests/cases/assert_$(1).sed > build/tb/assert_cases/$(1).log 2>&1; then \
		echo "tests/cases/assert_$(1).sed: the assertion run passed"; exit 1; \
	fi
	@grep -q -E "$(2)" build/tb/assert_cases/$(1).log build/tb/assert_cases/$(1)/run_*.log || \
		{ echo "tests/cases/assert_$(1).sed failed, but not on: $(2)"; tail -3 build/tb/assert_cases/$(1).log; exit 1; }
	@echo "tests/cases/assert_$(1).sed failed on: $(2), as it must"
endef

ASSERT_CASES = tile_bank_4_on inverse_macro_on operand_imag_free lane_gate_not_reset \
	lane_gate_test_pin_inverted tile_bank_3_write_through factor_gain_late \
	sample_high_selected_only sample_low_wrong_coil pivot_flag_imaginary pivot_flag_unqualified \
	pivot_flag_wrong_lane command_not_deferred
$(eval $(call assert_case,tile_bank_4_on,prescan_banks_off))
$(eval $(call assert_case,inverse_macro_on,macro enabled in PRESCAN))
$(eval $(call assert_case,operand_imag_free,pixel norm operands loaded while empty))
$(eval $(call assert_case,lane_gate_not_reset,region enable flip-flops not set in engine reset: 1111111110))
$(eval $(call assert_case,lane_gate_test_pin_inverted,region clocks [01]{9}1 against enables [01]{9}0 with test_mode low))
$(eval $(call assert_case,tile_bank_3_write_through,memory_checks.tile_bank_3: read data changed with no read))
$(eval $(call assert_case,factor_gain_late,factor_real_selected))
$(eval $(call assert_case,sample_high_selected_only,sample_half_zero))
$(eval $(call assert_case,sample_low_wrong_coil,sample_bus_selected))
$(eval $(call assert_case,pivot_flag_imaginary,pivot_test_unchanged))
$(eval $(call assert_case,pivot_flag_unqualified,pivot_flag_matches_sum))
$(eval $(call assert_case,pivot_flag_wrong_lane,pivot_test_unchanged))
$(eval $(call assert_case,command_not_deferred,prescan_banks_off))

.PHONY: bench-assert-case $(addprefix bench-assert-case-,$(ASSERT_CASES))
bench-assert-case:
	@$(MAKE) --no-print-directory -k -j 3 --output-sync=target $(addprefix bench-assert-case-,$(ASSERT_CASES))

# Equivalence of the lane's prefix adders with the sums they replaced, and a
# case that must give a counterexample in every proof
.PHONY: adder-proof adder-proof-case
adder-proof:
	tests/formal/prove_adders.sh

adder-proof-case:
	@mkdir -p build
	@if tests/formal/prove_adders.sh tests/cases/adder_span_8_skipped.sed > build/adder_proof_case.log 2>&1; then \
		echo "tests/cases/adder_span_8_skipped.sed: the proofs passed"; exit 1; \
	fi
	@test "$$(grep -c ': counterexample in' build/adder_proof_case.log)" -eq 3 || \
		{ echo "the case failed, but not with three counterexamples"; tail -4 build/adder_proof_case.log; exit 1; }
	@echo "adder-proof case gave a counterexample in every proof, as it must"

# The split sample buses against the single register a lane that they
# replaced, and a case that must leave the buses unproven
.PHONY: operands-proof operands-proof-case
operands-proof:
	tests/formal/prove_operands.sh

operands-proof-case:
	@mkdir -p build
	@if tests/formal/prove_operands.sh tests/cases/assert_sample_high_selected_only.sed > build/operands_proof_case.log 2>&1; then \
		echo "tests/cases/assert_sample_high_selected_only.sed: the proof passed"; exit 1; \
	fi
	@grep -q "OPERANDS-PROOF FAIL (unproven signals" build/operands_proof_case.log || \
		{ echo "the case failed, but not with unproven signals"; tail -3 build/operands_proof_case.log; exit 1; }
	@echo "operands-proof case left the sample buses unproven, as it must"

# The pixel norm's registered multiplicands against the selects they
# replaced, and a case that must fail it
.PHONY: pixel-norm-proof pixel-norm-proof-case
pixel-norm-proof:
	tests/formal/prove_pixel_norm.sh

pixel-norm-proof-case:
	@mkdir -p build
	@if tests/formal/prove_pixel_norm.sh tests/cases/assert_factor_gain_late.sed > build/pixel_norm_proof_case.log 2>&1; then \
		echo "tests/cases/assert_factor_gain_late.sed: the proof passed"; exit 1; \
	fi
	@grep -q "^invariant: not proved" build/pixel_norm_proof_case.log || \
		{ echo "the case failed, but not on the invariant"; tail -4 build/pixel_norm_proof_case.log; exit 1; }
	@echo "pixel-norm-proof case failed on the invariant, as it must"

# The pixel norm's unit bench, and its cases, each of which must fail on the
# bench's own check named beside it
.PHONY: pixel-norm-unit pixel-norm-unit-cases
pixel-norm-unit:
	tests/unit/pixel_norm.sh

define pixel_norm_case
	@mkdir -p build/unit
	@if PIXEL_NORM_OUT=build/unit/case_$(1) tests/unit/pixel_norm.sh tests/cases/pixel_norm_$(1).sed \
		> build/unit/case_$(1).log 2>&1; then \
		echo "tests/cases/pixel_norm_$(1).sed: the unit bench passed"; exit 1; \
	fi
	@grep -q -E "^FAIL cycle [0-9]+: $(2)" build/unit/case_$(1)/run.log || \
		{ echo "tests/cases/pixel_norm_$(1).sed failed, but not on: $(2)"; tail -3 build/unit/case_$(1).log; exit 1; }
	@echo "tests/cases/pixel_norm_$(1).sed failed on: $(2), as it must"
endef

pixel-norm-unit-cases:
	$(call pixel_norm_case,weights_without_ready,weight offered while weight_ready was low)
	$(call pixel_norm_case,release_early,pixel [0-9]+ coil [0-9]+: got)

# The gated design beside its ungated twin, every port and region register
# compared in every cycle, and the cases that must fail
.PHONY: bench-lockstep bench-lockstep-cases region-clocks region-clocks-case
bench-lockstep:
	tb/lockstep/run.sh

LOCKSTEP_CASES = tests/cases/lockstep_walk_term_removed.sed tests/cases/lockstep_enable_held_high.sed \
	tests/cases/lockstep_enable_cleared_in_reset.sed tests/cases/lockstep_gate_test_pin_inverted.sed

# A listed miss: the lockstep run does not see an enable flip-flop without its
# reset (sign-off mutant 19 on 14c6ded, 22 on d0c8f62, which the assertion
# run catches), because the hold counters set its input in the
# first reset cycle. The case runs, and the target fails once it is caught.
LOCKSTEP_MISSED_CASES = tests/cases/lockstep_enable_not_reset.sed

bench-lockstep-cases:
	@mkdir -p build
	@for case in $(LOCKSTEP_CASES); do \
		log=build/bench_lockstep_$$(basename $$case .sed).log; \
		if tb/lockstep/run.sh $$case > $$log 2>&1; then \
			echo "$$case: the lockstep run passed, but it must fail"; exit 1; \
		fi; \
		grep -q "^fail " $$log || { echo "$$case: the lockstep run stopped without a failed check"; tail -3 $$log; exit 1; }; \
		echo "$$case: $$(grep -m 1 '^fail ' $$log | cut -c 1-160)"; \
	done
	@for case in $(LOCKSTEP_MISSED_CASES); do \
		log=build/bench_lockstep_$$(basename $$case .sed).log; \
		if ! tb/lockstep/run.sh $$case > $$log 2>&1; then \
			echo "$$case: now fails, so it is no longer a miss; move it to LOCKSTEP_CASES"; exit 1; \
		fi; \
		echo "$$case: listed miss, the lockstep run passes"; \
	done

# Region gates, enable cones and the clock of every flip-flop in the synthesised netlist
region-clocks:
	$(SYSTEM_PYTHON) scripts/checks/region_clocks.py $(FLOW_RESULTS)/1_2_yosys.v

region-clocks-case:
	@mkdir -p build
	sed -f tests/cases/region_clocks_lane_on_clk.sed $(FLOW_RESULTS)/1_2_yosys.v > build/region_clocks_case.v
	@if cmp -s $(FLOW_RESULTS)/1_2_yosys.v build/region_clocks_case.v; then \
		echo "tests/cases/region_clocks_lane_on_clk.sed changed nothing"; exit 1; \
	fi
	@if $(SYSTEM_PYTHON) scripts/checks/region_clocks.py build/region_clocks_case.v > build/region_clocks_case.log 2>&1; then \
		echo "tests/cases/region_clocks_lane_on_clk.sed: the check passed, but it must fail"; exit 1; \
	fi
	@grep -m 1 "behind no region gate, expected lane_region\[0\]" build/region_clocks_case.log || \
		{ echo "the case failed, but not on a lane 0 register"; tail -3 build/region_clocks_case.log; exit 1; }

# CI stops the flow at global placement and judges that database. The RTL
# checks run beside synthesis and placement, each with its own threads.
CI_FLOW_CORES ?= 6
CI_SIGNOFF_CORES ?= 6
CI_PLACED = EARLY_PLACED=3_3_place_gp.odb CHECK_PLACED=3_3_place_gp.odb

.PHONY: ci-rtl ci-assert ci-lockstep ci-layout
ci:
	$(MAKE) --no-print-directory -j 4 --output-sync=line ci-rtl ci-assert ci-lockstep ci-layout

ci-rtl:
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory function SIGNOFF_CORES=$(CI_SIGNOFF_CORES)

ci-assert:
	$(MAKE) --no-print-directory bench-assert
	$(MAKE) --no-print-directory bench-assert-case
	$(MAKE) --no-print-directory adder-proof
	$(MAKE) --no-print-directory adder-proof-case
	$(MAKE) --no-print-directory operands-proof
	$(MAKE) --no-print-directory operands-proof-case
	$(MAKE) --no-print-directory pixel-norm-proof
	$(MAKE) --no-print-directory pixel-norm-proof-case
	$(MAKE) --no-print-directory pixel-norm-unit
	$(MAKE) --no-print-directory pixel-norm-unit-cases

ci-lockstep:
	$(MAKE) --no-print-directory bench-lockstep
	$(MAKE) --no-print-directory bench-lockstep-cases

ci-layout:
	$(MAKE) --no-print-directory global-place FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory -j 3 --output-sync=line early check-floorplan check-floorplan-cases \
		region-clocks region-clocks-case $(CI_PLACED) SIGNOFF_CORES=$(CI_FLOW_CORES)

# Power windows of the workload and the static drop at the five feed points
power:
	$(SYSTEM_PYTHON) scripts/power/power_windows.py $(FLOW_RESULTS)/3_place.odb

ir: power
	$(SYSTEM_PYTHON) scripts/power/ir_drop.py $(FLOW_RESULTS)/3_place.odb

# ---------------------------------------------------------------------------
# Hand-off views and the final checks
# ---------------------------------------------------------------------------

VIEWS_DIR = build/views
VIEWS_DB = $(FLOW_RESULTS)/6_final.odb
VIEWS_CORNERS = slow fast typ
VIEWS_MODES = func shift mbist
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 VIEWS_DB=$(VIEWS_DB) VIEWS_KIT=$(FLOW_KIT) \
	VIEWS_SDC=constraints/zeballos_cwe.sdc $(OPENROAD_EXE) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# The platform has one set of extraction rules, which serves every corner.
VIEWS_RCX_RULES_slow ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_RCX_RULES_fast ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_RCX_RULES_typ ?= $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/zeballos_cwe_$(corner).spef)
VIEWS = $(VIEWS_DIR)/zeballos_cwe.gds $(VIEWS_DIR)/zeballos_cwe.lef $(VIEWS_DIR)/zeballos_cwe.v $(VIEWS_SPEFS) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/zeballos_cwe_$(corner).lib $(VIEWS_DIR)/zeballos_cwe_$(corner)_early.lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/zeballos_cwe_$(mode).sdc)

.PHONY: views
views: $(VIEWS)

$(VIEWS_DIR)/zeballos_cwe.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/zeballos_cwe.lef: $(VIEWS_DB)
	@mkdir -p $(@D)
	VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/views/abstract.tcl

$(VIEWS_DIR)/zeballos_cwe.v: $(VIEWS_DB)
	@mkdir -p $(@D)
	VIEWS_OUT=$@ VIEWS_OUT_POWER=$(VIEWS_DIR)/zeballos_cwe_power.v $(VIEWS_OPENROAD) scripts/views/netlist.tcl

$(VIEWS_DIR)/zeballos_cwe_%.spef: $(VIEWS_DB) $(FLOW_KIT_LIBS)
	@mkdir -p $(@D)
	VIEWS_CORNER=$* VIEWS_RCX_RULES=$(VIEWS_RCX_RULES_$*) VIEWS_OUT=$@ $(VIEWS_OPENROAD) scripts/views/parasitics.tcl

# Each corner's late and early timing models are written in a session with
# only that corner loaded, because with several corners the fast model gets
# the slow clock-to-output.
$(VIEWS_DIR)/zeballos_cwe_%.lib $(VIEWS_DIR)/zeballos_cwe_%_early.lib: $(VIEWS_DIR)/zeballos_cwe_%.spef $(FLOW_KIT_LIBS) \
		constraints/zeballos_cwe.sdc scripts/views/timing_model.tcl
	VIEWS_CORNER=$* VIEWS_SPEF=$< VIEWS_OUT=$(VIEWS_DIR)/zeballos_cwe_$*.lib \
		VIEWS_OUT_EARLY=$(VIEWS_DIR)/zeballos_cwe_$*_early.lib $(VIEWS_OPENROAD) scripts/views/timing_model.tcl

# Each SDC is written with the slow corner alone, as the timing models are
# with theirs.
VIEWS_SDC_CORNER = slow
$(VIEWS_DIR)/zeballos_cwe_%.sdc: $(VIEWS_DIR)/zeballos_cwe_$(VIEWS_SDC_CORNER).spef $(FLOW_KIT_LIBS) \
		constraints/zeballos_cwe.sdc scripts/views/constraints.tcl
	VIEWS_MODE=$* VIEWS_CORNER=$(VIEWS_SDC_CORNER) VIEWS_SPEF=$< VIEWS_OUT=$@ $(VIEWS_OPENROAD) \
		scripts/views/constraints.tcl

# Each view read back in sessions of its own: the LEF in OpenROAD, the GDS in
# KLayout, each SDC and each timing model in OpenSTA against the netlist and
# SPEF. The comparison goes to build/views/readback.txt.
VIEWS_READBACK = env FLOW_HOME=$(FLOW_HOME) VIEWS_KIT=$(abspath $(FLOW_KIT)) PYTHON_EXE=$(PYTHON_EXE) \
	VIEWS_THREADS=$(VIEWS_THREADS) scripts/views/readback.sh
VIEWS_CASES = tests/cases/views_lef_pins_swapped.sed tests/cases/views_gds_top_metal_2.py \
	tests/cases/views_sdc_output_delay_cut.sed tests/cases/views_sdc_port_renamed.sed \
	tests/cases/views_sdc_clock_driven.sed tests/cases/views_liberty_clock_to_output.sed \
	tests/cases/views_liberty_early_arrival.sed tests/cases/views_liberty_hold_arc.sed

.PHONY: views-readback views-readback-cases
views-readback: $(VIEWS)
	$(VIEWS_READBACK) --views $(VIEWS_DIR)

views-readback-cases: $(VIEWS)
	@for case in $(VIEWS_CASES); do \
		$(VIEWS_READBACK) --views $(VIEWS_DIR) --case $$case | tail -n 1 | grep "fails as it must" || exit 1; \
	done

CHECKS_DIR = build/checks

.PHONY: topmetal2 topmetal2-cases final-floorplan final-floorplan-cases power-final power-final-case

# Nothing on TopMetal2, and the kit's TM2.bR wherever something is
topmetal2: $(VIEWS_DIR)/zeballos_cwe.gds
	$(PYTHON_EXE) scripts/checks/top_metal_2.py $< --markers $(VIEWS_DIR)/top_metal_2_markers.txt

topmetal2-cases:
	$(PYTHON_EXE) tests/cases/top_metal_2.py $(CHECKS_DIR)/top_metal_2 --check

# Outline, SRAM orientation and pin order on the final database
FINAL_FLOORPLAN = CHECK_RESULTS=$(FLOW_RESULTS) $(OPENROAD_EXE) -no_init -no_splash -threads 2 -exit \
	scripts/checks/final_floorplan.tcl
FINAL_FLOORPLAN_CASES = tests/cases/final_pins_swapped.tcl tests/cases/final_outline_grown.tcl \
	tests/cases/floorplan_bank_r180.tcl

final-floorplan:
	$(FINAL_FLOORPLAN)

final-floorplan-cases:
	@mkdir -p $(CHECKS_DIR)
	@for case in $(FINAL_FLOORPLAN_CASES); do \
		if CHECK_EDIT=$$case $(FINAL_FLOORPLAN) > $(CHECKS_DIR)/final_floorplan_case.log 2>&1; then \
			echo "$$case: the check passed, but it must fail"; exit 1; \
		fi; \
		verdict=$$(tail -1 $(CHECKS_DIR)/final_floorplan_case.log); \
		case "$$verdict" in \
			"FINAL FLOORPLAN FAIL ("*) echo "$$case: $$verdict" ;; \
			*) echo "$$case: stopped without a verdict"; exit 1 ;; \
		esac; \
	done

# Idle and prescan power against full load, final database and typical SPEF
power-final: $(VIEWS_DIR)/zeballos_cwe_typ.spef
	$(SYSTEM_PYTHON) scripts/power/power_windows.py $(VIEWS_DB) --spef $< --jobs 2 --build build/power/final

# A SPEF cut after its first net must stop the run before the simulations.
power-final-case: $(VIEWS_DIR)/zeballos_cwe_typ.spef
	@mkdir -p build/power/final_case
	awk '/^\*D_NET/ { nets++ } nets < 2' $< > build/power/final_case/one_net.spef
	@if $(SYSTEM_PYTHON) scripts/power/power_windows.py $(VIEWS_DB) --spef build/power/final_case/one_net.spef \
			--jobs 2 --build build/power/final_case > build/power/final_case.log 2>&1; then \
		echo "power-final-case: the check passed, but it must fail"; exit 1; \
	fi
	@tail -1 build/power/final_case.log

# Idle, prescan and full-load power by kind of cell and by unit, on the
# activity dumps of the power-final run
BREAKDOWN = $(SYSTEM_PYTHON) scripts/power/power_breakdown.py $(VIEWS_DB) --spef $(VIEWS_DIR)/zeballos_cwe_typ.spef \
	--windows build/power/final --jobs 2
BREAKDOWN_DIR = build/power/breakdown

.PHONY: power-breakdown power-breakdown-cases
power-breakdown: $(VIEWS_DIR)/zeballos_cwe_typ.spef
	$(BREAKDOWN) --build $(BREAKDOWN_DIR)

# A clock that reaches a logic cell must stop the classification, and a
# window figure 0.1% off must fail the sums, which reuse the last breakdown.
power-breakdown-cases: $(VIEWS_DIR)/zeballos_cwe_typ.spef
	@mkdir -p $(BREAKDOWN_DIR)_case
	@if $(BREAKDOWN) --build $(BREAKDOWN_DIR)_case --edit tests/cases/breakdown_clock_into_logic.tcl \
			> $(BREAKDOWN_DIR)_case/clock.log 2>&1; then \
		echo "tests/cases/breakdown_clock_into_logic.tcl: the breakdown passed, but it must fail"; exit 1; \
	fi
	@tail -1 $(BREAKDOWN_DIR)_case/clock.log | grep "cannot classify" || \
		{ echo "the case failed, but not on the classification"; tail -1 $(BREAKDOWN_DIR)_case/clock.log; exit 1; }
	@test -s $(BREAKDOWN_DIR)/full_load_cells.tsv || \
		{ echo "the window total case needs the rows of make power-breakdown"; exit 1; }
	$(SYSTEM_PYTHON) tests/cases/breakdown_window_total.py build/power/final/windows.json \
		$(BREAKDOWN_DIR)_case/windows.json
	@for file in netlist.tsv netlist.log idle_cells.tsv idle_power.log prescan_cells.tsv prescan_power.log \
			full_load_cells.tsv full_load_power.log; do \
		ln -sf $(abspath $(BREAKDOWN_DIR))/$$file $(BREAKDOWN_DIR)_case/$$file; \
	done
	@if $(BREAKDOWN) --build $(BREAKDOWN_DIR)_case --reuse --windows-json $(BREAKDOWN_DIR)_case/windows.json \
			> $(BREAKDOWN_DIR)_case/total.log 2>&1; then \
		echo "tests/cases/breakdown_window_total.py: the breakdown passed, but it must fail"; exit 1; \
	fi
	@tail -1 $(BREAKDOWN_DIR)_case/total.log | grep "does not match" || \
		{ echo "the case failed, but not on the window total"; tail -1 $(BREAKDOWN_DIR)_case/total.log; exit 1; }

# Gate-level runs on the final netlist: scan shift through every chain, the
# bench's BIST run and the four-state run after reset
NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_RECORD ?= $(FLOW_RESULTS)/scan_chains.txt
GATESIM_DIR ?= $(CURDIR)/build/gatesim
GATESIM = env FLOW_HOME=$(FLOW_HOME) GATESIM_DIR=$(GATESIM_DIR) GATESIM_JOBS=2

.PHONY: scan-shift gate-bist gate-fourstate gatesim gatesim-cases

scan-shift:
	$(GATESIM) scripts/gatesim/scan_shift.sh --order $(SCAN_RECORD) $(NETLIST)

gate-bist:
	$(GATESIM) scripts/gatesim/gate_bist.sh $(NETLIST)

gate-fourstate:
	$(GATESIM) scripts/gatesim/gate_fourstate.sh $(NETLIST)

gatesim: scan-shift gate-bist gate-fourstate

# Each case must make its script fail on a miss, not on a missing file or tool.
SCAN_CASES = tests/cases/gatesim_scan_broken.tcl tests/cases/gatesim_scan_swapped.tcl \
	tests/cases/gatesim_scan_crossed.tcl tests/cases/gatesim_scan_gate_tied_low.tcl

gatesim-cases:
	@mkdir -p $(GATESIM_DIR); \
	must_fail() { \
		if "$$@" > $(GATESIM_DIR)/case.log 2>&1; then echo "$$*: passed, but it must fail"; exit 1; fi; \
		tail -n 1 $(GATESIM_DIR)/case.log; \
		tail -n 1 $(GATESIM_DIR)/case.log | grep -qE "FAIL \(.*(miss|do not shift|BIST|unknown|time limit)" \
			|| { echo "$$*: stopped without a miss"; exit 1; }; \
	}; \
	for case in $(SCAN_CASES); do \
		must_fail $(GATESIM) scripts/gatesim/scan_shift.sh --case $$case --order $(SCAN_RECORD) $(NETLIST); \
	done; \
	must_fail $(GATESIM) scripts/gatesim/gate_bist.sh --case tests/cases/gatesim_bist_stuck_bit.tcl $(NETLIST); \
	must_fail $(GATESIM) scripts/gatesim/gate_fourstate.sh $(NETLIST) +undriven=rst_n

# Scan shift and BIST with the SDF delays of the slow and fast corners, from
# the final database and the corner SPEF of the hand-off views. Each case
# runs at one corner, because a shift run takes about 40 minutes.
GATESIM_SDF = $(GATESIM) GATESIM_DB=$(FLOW_RESULTS)/6_final.odb GATESIM_SPEF_DIR=$(VIEWS_DIR) \
	GATESIM_KIT=$(FLOW_KIT)

.PHONY: gate-sdf gate-sdf-cases

gate-sdf: $(FLOW_KIT_LIBS) $(VIEWS_DIR)/zeballos_cwe_slow.spef $(VIEWS_DIR)/zeballos_cwe_fast.spef
	$(GATESIM_SDF) scripts/gatesim/gate_sdf.sh --order $(SCAN_RECORD) $(NETLIST)

gate-sdf-cases: $(FLOW_KIT_LIBS) $(VIEWS_DIR)/zeballos_cwe_slow.spef $(VIEWS_DIR)/zeballos_cwe_fast.spef
	@mkdir -p $(GATESIM_DIR); \
	must_fail() { \
		if "$$@" > $(GATESIM_DIR)/sdf_case.log 2>&1; then echo "$$*: passed, but it must fail"; exit 1; fi; \
		tail -n 1 $(GATESIM_DIR)/sdf_case.log; \
		tail -n 1 $(GATESIM_DIR)/sdf_case.log | grep -qE "GATE_SDF FAIL \(.*(does not shift|do not shift|BIST failed)" \
			|| { echo "$$*: stopped without a miss"; exit 1; }; \
	}; \
	must_fail $(GATESIM_SDF) GATESIM_NAME=gate_sdf_case scripts/gatesim/gate_sdf.sh --corners fast --parts shift \
		--case tests/cases/gatesim_sdf_clock_late.py --order $(SCAN_RECORD) $(NETLIST); \
	must_fail $(GATESIM_SDF) GATESIM_NAME=gate_sdf_case scripts/gatesim/gate_sdf.sh --corners slow --parts bist \
		--case tests/cases/gatesim_bist_stuck_bit.tcl --order $(SCAN_RECORD) $(NETLIST)

# Timing and size of one unit after synthesis, without wires
UNIT ?= cwe_lane
UNIT_FILES_cwe_lane = rtl/cwe_clock_gate.sv rtl/cwe_sram_64x64.sv rtl/cwe_mbist_collar.sv rtl/cwe_prefix_adder.sv \
	rtl/cwe_combine_adder.sv rtl/cwe_magnitude.sv rtl/cwe_lane.sv
UNIT_FILES_cwe_pixel_norm = rtl/cwe_pixel_norm.sv
UNIT_FILES_cwe_rsqrt = rtl/cwe_rsqrt.sv
UNIT_FILES_cwe_sequencer = rtl/cwe_sequencer.sv
UNIT_FILES_cwe_stream_port = rtl/cwe_stream_port.sv
UNIT_FILES_cwe_weight_port = rtl/cwe_weight_port.sv
UNIT_FILES_cwe_row_buffer = rtl/cwe_row_buffer.sv
UNIT_FILES_cwe_operands = rtl/cwe_operands.sv
UNIT_OUT = build/unit_timing/$(UNIT)

.PHONY: unit-timing
unit-timing:
	mkdir -p $(UNIT_OUT)
	UNIT_TOP=$(UNIT) UNIT_FILES="$(UNIT_FILES_$(UNIT))" UNIT_OUT=$(UNIT_OUT) TMPDIR=/tmp \
		yosys -q -l $(UNIT_OUT)/yosys.log -c scripts/unit_timing/synth.tcl > /dev/null
	UNIT_TOP=$(UNIT) UNIT_OUT=$(UNIT_OUT) sta -no_splash -exit scripts/unit_timing/timing.tcl | tee $(UNIT_OUT)/slack.txt
	grep -E "cells$$" $(UNIT_OUT)/stat.txt | head -1

# A variable marked keep_copy that drives no flop must stop the unit script
UNIT_CASE_DIR = build/unit_timing/case
.PHONY: unit-timing-case
unit-timing-case:
	@mkdir -p $(UNIT_CASE_DIR)
	@sed -f tests/cases/unit_timing_copy_not_flop.sed rtl/cwe_pixel_norm.sv > $(UNIT_CASE_DIR)/cwe_pixel_norm.sv
	@! cmp -s rtl/cwe_pixel_norm.sv $(UNIT_CASE_DIR)/cwe_pixel_norm.sv || \
		{ echo "tests/cases/unit_timing_copy_not_flop.sed changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory unit-timing UNIT=cwe_pixel_norm UNIT_OUT=$(UNIT_CASE_DIR)/out \
		UNIT_FILES_cwe_pixel_norm=$(UNIT_CASE_DIR)/cwe_pixel_norm.sv > $(UNIT_CASE_DIR)/run.log 2>&1; then \
		echo "tests/cases/unit_timing_copy_not_flop.sed: the unit script passed, but it must stop"; exit 1; \
	fi
	@grep -q "keep_copy: [0-9]* marked wires" $(UNIT_CASE_DIR)/out/yosys.log || \
		{ echo "the unit script stopped, but not on the copy check"; tail -3 $(UNIT_CASE_DIR)/run.log; exit 1; }
	@echo "tests/cases/unit_timing_copy_not_flop.sed stopped the unit script on: $$(grep -o -m 1 'keep_copy: .*' $(UNIT_CASE_DIR)/out/yosys.log)"
