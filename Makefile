# Kodiak-ECA build

SHELL := /bin/bash
PYTHON ?= python3

# Build configuration
# LANES = 5 builds release 1.0, kodiak_eca, into build/. LANES = 6 builds the six-lane derivative,
# kodiak_eca_lanes6, from the same RTL with KODIAK_ECA_LANES6 defined, into build/lanes6/. LANES = 6 with
# GRADE = 1500 builds the derivative's 1.5 GHz grade, kodiak_eca_lanes6_1500, into build/lanes6_1500/. All keep
# the module name kodiak_eca.
LANES ?= 5
GRADE ?=
CONFIGURATION = lanes$(LANES)$(if $(GRADE),_$(GRADE))
ifeq ($(CONFIGURATION),lanes5)
LEVEL = kodiak_eca
BUILD = build
DESIGN_JSON = design.json
RTL_DEFINES =
SCAN_CHAINS = 40
FLOW_CONFIG = flow/config.mk
MODES_CONFIG = signoff/kodiak_eca.modes.toml
POWER_SOURCES = signoff/kodiak_eca.power.toml
else ifeq ($(CONFIGURATION),lanes6)
LEVEL = kodiak_eca_lanes6
BUILD = build/lanes6
DESIGN_JSON = designs/kodiak_eca_lanes6.json
RTL_DEFINES = KODIAK_ECA_LANES6
SCAN_CHAINS = 43
FLOW_CONFIG = flow/config_lanes6.mk
MODES_CONFIG = signoff/kodiak_eca.modes.toml
POWER_SOURCES = signoff/kodiak_eca_lanes6.power.toml
else ifeq ($(CONFIGURATION),lanes6_1500)
LEVEL = kodiak_eca_lanes6_1500
BUILD = build/lanes6_1500
DESIGN_JSON = designs/kodiak_eca_lanes6_1500.json
RTL_DEFINES = KODIAK_ECA_LANES6
SCAN_CHAINS = 43
FLOW_CONFIG = flow/config_lanes6_1500.mk
FLOW_CONFIG_FILES = flow/config.mk flow/config_lanes6.mk flow/config_lanes6_1500.mk
FLOW_PLACE_FILES = flow/io_drop_in.tcl flow/pins_lanes6.tcl
MODES_CONFIG = signoff/kodiak_eca_lanes6_1500.modes.toml
# The grade is a drop-in for the derivative, so its straps must give the derivative's feed points, and its
# views the derivative's outline and pins
POWER_SOURCES = signoff/kodiak_eca_lanes6.power.toml
VIEWS_DROP_IN = build/lanes6/views/closed/kodiak_eca.lef
VIEWS_DROP_IN_MAKE = $(MAKE) LANES=6 GRADE=
# At 666 ps the scan ports' half-period budgets leave the port paths 21.5 ps less than at 709 ps, so the leakage
# ECO keeps the port paths within 25 ps of its margin as they are. The largest swing of a port path's
# common-path credit between sessions was 16 ps (run 022).
ECO_PORT_MARGIN = 25
else
$(error LANES = 5 builds release 1.0, LANES = 6 the six-lane derivative and LANES = 6 GRADE = 1500 its 1.5 GHz grade, not $(CONFIGURATION))
endif
export LANES GRADE

# Core period in ps, from the modes of the sign-off configuration
# Synthesis, layout and the ECO read it from the environment, sign-off and the views from the modes.
CORE_PERIOD := $(shell $(PYTHON) -c 'import sys, tomllib; \
	periods = {mode.get("vars", {}).get("KODIAK_CORE_PERIOD") for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
	print(periods.pop() if len(periods) == 1 and None not in periods else "")' $(MODES_CONFIG))
ifeq ($(CORE_PERIOD),)
$(error $(MODES_CONFIG) gives no single KODIAK_CORE_PERIOD for its modes)
endif
export KODIAK_CORE_PERIOD = $(CORE_PERIOD)

SIGNOFF_CONFIG = signoff/$(LEVEL).toml
LEAKAGE_CONFIG = signoff/$(LEVEL)_leakage.toml
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT = $(BUILD)/signoff

include flow/flow.mk
include tools/verify.mk
include flow/eco.mk
include flow/views.mk
include flow/grid.mk
include flow/hold.mk
.DEFAULT_GOAL := all

.PHONY: all ci model-check cases-check bench early floorplan-check layout-check signoff clean unit-registers vt-mix \
	clock-report hold-classes worst-paths recovered-checks layout-chains pin-table signoff-closed signoff-recovered databases \
	signoff-checks ci-layout power-sources-check signoff-six-lanes signoff-five-lanes

all: final picture

# Reference model
model-check:
	$(PYTHON) model/test_fp32.py
	$(PYTHON) model/check_least_squares.py
	$(PYTHON) scripts/phasor_table.py --check rtl/phasor_rom.sv

# Test vectors are committed; this confirms they are what the generator writes
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/cases/generate_cases.py --out build/cases
	diff -r -q tests/cases build/cases --exclude=generate_cases.py --exclude=__pycache__

# Testbench, coverage and mutants
BENCH_GROUPS = lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_GROUPS) --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed design
floorplan-check: $(PLACE_DEF) power-sources-check
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --config $(FLOW_CONFIG)
	$(PYTHON) scripts/vt_mix.py $(PLACE_DEF)

# Feed points of the grid for sign-off, which must be those that the floorplan's straps give
power-sources-check: $(FLOORPLAN_DB)
	$(PYTHON) scripts/power_sources.py $(FLOW_RESULTS)/2_floorplan.def --out $(FLOW_WORK)/power_sources.toml \
		--title "$$(head -1 $(POWER_SOURCES) | sed 's/^# //')"
	diff $(POWER_SOURCES) $(FLOW_WORK)/power_sources.toml && echo "power-sources: $(POWER_SOURCES) matches the straps"

# Placement, grid, routing and slack of the routed design
# Sign-off's own checks judge the layout, so a miss fails here unless the pending list (tb/pending) has it.
# Both configurations run this side by side in CI, so each takes four sign-off jobs to stay within memory
CI_SIGNOFF_THREADS ?= 4
layout-check: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_THREADS) --only placement,macros,grid,routing,antenna,slack,electrical,constrained \
		--out $(SIGNOFF_OUT)/layout

# Vt mix at every stage
vt-mix: $(FINAL_GDS)
	$(PYTHON) scripts/vt_mix.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/vt_mix.py $(PLACE_DEF)
	$(PYTHON) scripts/vt_mix.py $(CTS_DEF)
	$(PYTHON) scripts/vt_mix.py $(ROUTE_DEF)
	$(PYTHON) scripts/vt_mix.py $(FINAL_DEF)

# Insertion delay and skew of each clock on the routed design, with its extracted parasitics
# Each corner is timed in a session of its own, since latencies mix when several corners are loaded.
clock-report: $(FINAL_GDS)
	CLOCK_REPORT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) CLOCK_REPORT_TABLE=$(abspath $(FLOW_LOGS)/clock_report_final_ss.tsv) \
	$(call run_clock_report,$(FLOW_RESULTS)/6_final.odb,SS,$(FLOW_LOGS)/clock_report_final_ss.log)
	CLOCK_REPORT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) CLOCK_REPORT_TABLE=$(abspath $(FLOW_LOGS)/clock_report_final_tt.tsv) \
	$(call run_clock_report,$(FLOW_RESULTS)/6_final.odb,TT,$(FLOW_LOGS)/clock_report_final_tt.log)
	CLOCK_REPORT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) CLOCK_REPORT_TABLE=$(abspath $(FLOW_LOGS)/clock_report_final_ff.tsv) \
	$(call run_clock_report,$(FLOW_RESULTS)/6_final.odb,FF,$(FLOW_LOGS)/clock_report_final_ff.log)
	$(PYTHON) scripts/clock_summary.py --def $(FINAL_DEF) $(foreach corner,ss tt ff,$(FLOW_LOGS)/clock_report_final_$(corner).tsv) \
		> $(FLOW_WORK)/clock_report.txt.new
	mv $(FLOW_WORK)/clock_report.txt.new $(FLOW_WORK)/clock_report.txt
	cat $(FLOW_WORK)/clock_report.txt

# Hold buffers of the routed design by the endpoints they serve
hold-classes: $(FINAL_GDS)
	mkdir -p $(BUILD)/analysis
	$(PYTHON) scripts/hold_classes.py $(FINAL_DEF) --out $(BUILD)/analysis/hold_classes.tsv

# Worst setup paths at SS and hold paths at FF of each mode of the whole sign-off, with their detail from the routed design
WORST_PATHS_WORK = $(BUILD)/analysis/worst_paths
# worst_path_detail: $(1) mode, $(2) corner, $(3) max or min
worst_path_detail = $(call run_layout,run,RUN_SCRIPT=$(abspath scripts/worst_paths.tcl) RUN_LOG_NAME_STEM=worst_paths \
	WORST_PATHS_MODE=$(1) WORST_PATHS_CORNER=$(2) WORST_PATHS_LIST=$(abspath $(WORST_PATHS_WORK)/$(1)_$(2)_$(3).tsv) \
	WORST_PATHS_REPORT=$(abspath $(WORST_PATHS_WORK)/$(1)_$(2)_$(3).rpt) \
	WORST_PATHS_DESIGN=$(abspath $(FLOW_RESULTS)/6_final.odb) WORST_PATHS_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef),\
	$(WORST_PATHS_WORK)/$(1)_$(2)_$(3).log)

worst-paths: $(FINAL_GDS)
	$(PYTHON) scripts/worst_paths.py select --timing $(SIGNOFF_OUT)/full/timing --work $(WORST_PATHS_WORK)
	$(call worst_path_detail,func,SS,max)
	$(call worst_path_detail,shift,SS,max)
	$(call worst_path_detail,func,FF,min)
	$(call worst_path_detail,shift,FF,min)
	$(PYTHON) scripts/worst_paths.py excerpt --timing $(SIGNOFF_OUT)/full/timing --work $(WORST_PATHS_WORK) \
		--out $(FLOW_WORK)/worst_paths.txt

# Whole sign-off of all seven databases, then the project's own checks on each
# The three layouts and their ECOs are built first, two at a time under make -j2. Two chains of sign-offs then
# run side by side, so that no more than two sign-offs run at once (each takes up to about 20 GB at four jobs):
# the four of the derivative and its grade one after another, and beside them the five-lane ones, their checks and
# the weight hold sign-off, which balances the two chains. The six-lane checks run last, the derivative's before
# the grade's: the grade's view check makes the derivative's LEF, and two makes of one configuration at once would
# race on its stage stamps. SIGNOFF_FLAGS takes --release or --record. Every sign-off and check runs even when
# an earlier one fails (make -k), and make signoff then fails.
CONFIGURATIONS = lanes5 lanes6 lanes6_1500
# configuration_make: $(1) configuration (lanes5, lanes6 or lanes6_1500)
configuration_make = $(MAKE) LANES=$(word 1,$(subst _, ,$(1:lanes%=%))) GRADE=$(word 2,$(subst _, ,$(1:lanes%=%)))

signoff: databases
	status=0; \
	$(MAKE) -k signoff-six-lanes signoff-five-lanes || status=1; \
	$(MAKE) -k signoff-checks-lanes6 || status=1; \
	$(MAKE) -k signoff-checks-hold || status=1; \
	$(MAKE) -k signoff-checks-lanes6_1500 || status=1; \
	exit $$status

signoff-six-lanes:
	$(MAKE) -k -j1 signoff-closed-lanes6 signoff-recovered-lanes6 signoff-closed-lanes6_1500 \
		signoff-recovered-lanes6_1500

signoff-five-lanes:
	$(MAKE) -k -j1 signoff-closed-lanes5 signoff-recovered-lanes5 signoff-checks-lanes5 signoff-hold

databases: $(addprefix database-,$(CONFIGURATIONS)) database-hold
database-lanes%:
	$(call configuration_make,lanes$*) final picture eco

# The weight hold ECO starts from the derivative's recovered database
database-hold: database-lanes6
	$(call configuration_make,lanes6) hold-synth hold-eco

signoff-hold:
	$(call configuration_make,lanes6) hold-signoff

signoff-checks-hold:
	$(call configuration_make,lanes6) hold-units hold-checks hold-views

# A pattern rule with several targets makes them all at once, so each step has a rule of its own
signoff-closed-lanes%:
	$(call configuration_make,lanes$*) signoff-closed

signoff-recovered-lanes%:
	$(call configuration_make,lanes$*) signoff-recovered

signoff-checks-lanes%:
	$(call configuration_make,lanes$*) signoff-checks

# The project's checks on one configuration's closed and recovered databases
# The register block and the solve unit are the same RTL in both configurations, so their benches run once.
signoff-checks:
	$(MAKE) floorplan-check layout-chains vt-mix clock-report equiv-layout scan-shift four-state four-state-layout \
		$(if $(filter 5,$(LANES)),unit-registers unit-solve)
	$(MAKE) recovered-checks
	$(MAKE) views worst-paths

# Wall time and the peak memory of each sign-off's process tree stand in full.time and leakage.time
SIGNOFF_TIME = $(PYTHON) scripts/run_measured.py --log
signoff-closed: $(FINAL_GDS)
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_TIME) $(SIGNOFF_OUT)/full.time -- signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/full

signoff-recovered: $(ECO_GDS) $(ECO_REPORT)
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_TIME) $(SIGNOFF_OUT)/leakage.time -- signoff run $(LEAKAGE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(SIGNOFF_OUT)/leakage

# Vt mix, equivalence, scan shift and four-state run of the recovered database
# The layout checks take the ECO's database in place of the flow's last stage, and its own work folder.
RECOVERED_VERIFY = VERIFY_RESULTS=$(abspath $(ECO_WORK)) VERIFY_LAYOUT_DB=$(abspath $(ECO_DB)) \
	EQUIV_LAYOUT_SYNTH=$(abspath $(FLOW_RESULTS))/1_2_yosys.v VERIFY_WORK=$(shell readlink -f $(BUILD))/verify-recovered
recovered-checks: $(ECO_GDS)
	$(PYTHON) scripts/vt_mix.py --recovered $(ECO_DEF)
	$(MAKE) equiv-layout scan-shift four-state-layout $(RECOVERED_VERIFY)

# The derivative's signal pins as place_pin commands, which the grade's layout takes (flow/io_drop_in.tcl)
pin-table: $(FINAL_GDS)
	$(if $(filter lanes6,$(CONFIGURATION)),,$(error make LANES=6 pin-table writes the derivative's pin table))
	$(PYTHON) scripts/pin_table.py $(FINAL_DEF) --out flow/pins_lanes6.tcl \
		--title "Signal pins of the six-lane derivative, which its 1.5 GHz grade takes as they are" \
		--source "the derivative's routed DEF (make LANES=6 final, $(FINAL_DEF))"

# Floorplan and scan targets on the routed design, whose chains were restitched along the clock tree
layout-chains: $(FINAL_GDS)
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DEF) --config $(FLOW_CONFIG)

# Continuous integration
# The checks of the shared RTL (model, vectors, unit benches, coverage and mutants) run once, and the bench on
# every configuration (the grade's at its own clk period). The three flows then run side by side through
# detailed routing, each with its early sign-off, drop estimate, floorplan and scan check, layout checks,
# equivalence, scan shift and four-state runs. The leakage ECOs and the whole sign-offs run in
# make signoff alone.
ci: model-check cases-check unit-registers unit-solve bench
	$(call configuration_make,lanes6) bench BENCH_GROUPS=lock,design,bench
	$(call configuration_make,lanes6) hold-source hold-units hold-bench
	$(call configuration_make,lanes6_1500) bench BENCH_GROUPS=lock,design,bench
	$(MAKE) -j3 $(addprefix ci-layout-,$(CONFIGURATIONS))

ci-layout-lanes%:
	$(call configuration_make,lanes$*) ci-layout

# The layout checks run in a second make, which picks the layout's netlist once the flow has written it
ci-layout: final early floorplan-check grid-drop layout-check layout-chains
	$(MAKE) equiv-layout scan-shift four-state four-state-layout

clean:
	rm -rf build/*

# Small copy of the layout picture for the README
# make doc/layout.png writes release 1.0's, make LANES=6 doc/layout_lanes6.png the derivative's, and
# make LANES=6 GRADE=1500 doc/layout_lanes6_1500.png the grade's.
doc/layout.png doc/layout_lanes6.png doc/layout_lanes6_1500.png: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 600x -colors 64 $@

# Register block and crossings, tested alone
# UNIT_ROOT and UNIT_WORK name another copy of the sources and its build folder (the weight hold ECO's).
UNIT_ROOT ?= .
UNIT_WORK ?= build/unit
REGISTERS_BENCH_FILES = $(addprefix $(UNIT_ROOT)/,tb/apb_registers_tb.sv rtl/apb_registers.sv rtl/config_crossing.sv \
	rtl/status_crossing.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v)
REGISTERS_SEEDS = 1 2 3 4

unit-registers:
	mkdir -p $(UNIT_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module apb_registers_tb \
		-Mdir $(UNIT_WORK)/registers $(REGISTERS_BENCH_FILES) > $(UNIT_WORK)/registers.log 2>&1
	@for seed in $(REGISTERS_SEEDS); do \
		for test in random same apb core both; do \
			echo "registers: seed $$seed test $$test"; \
			result=$$($(UNIT_WORK)/registers/Vapb_registers_tb +seed=$$seed +test=$$test +verilator+rand+reset+2 \
				+verilator+seed+$$seed 2>&1); \
			if ! echo "$$result" | grep -q '^BENCH PASS' || echo "$$result" | grep -q 'BENCH FAIL'; then \
				echo "$$result" | grep -E 'ERROR|BENCH' | head -5; echo "registers: FAIL"; exit 1; \
			fi; \
		done; \
	done
	@echo "registers: all runs passed"

# Solve unit, tested alone against the model
# The cases are written from the model at each run into the build folder.
SOLVE_BENCH_FILES = $(addprefix $(UNIT_ROOT)/,tb/solve_unit_tb.sv rtl/solve_unit.sv rtl/solve_loader.sv rtl/solve_pivot.sv \
	rtl/matrix_bank.sv rtl/row_file.sv rtl/fp32_add.sv rtl/fp32_multiply.sv rtl/fp32_reciprocal.sv rtl/fp32_sqrt.sv \
	rtl/int48_to_fp32.sv rtl/weight_convert.sv rtl/sram_256x64.sv rtl/clock_gate.sv tb/models/fakeram_256x64.v \
	tb/models/ICGx1_ASAP7_75t_R.v)
SOLVE_SEEDS = 1 2

.PHONY: unit-solve
unit-solve:
	@rm -rf $(UNIT_WORK)/solve && mkdir -p $(UNIT_WORK)/solve
	@$(PYTHON) $(UNIT_ROOT)/tests/solve_unit/generate_cases.py --out $(UNIT_WORK)/solve || { echo "solve: FAIL"; exit 1; }
	@echo "solve: building the bench"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module solve_unit_tb \
		-Mdir $(UNIT_WORK)/solve/obj $(SOLVE_BENCH_FILES) > $(UNIT_WORK)/solve/build.log 2>&1 || \
		{ grep -m 10 '%Error' $(UNIT_WORK)/solve/build.log; echo "solve: FAIL"; exit 1; }
	@for seed in $(SOLVE_SEEDS); do \
		log=$(UNIT_WORK)/solve/seed$$seed.log; \
		$(UNIT_WORK)/solve/obj/Vsolve_unit_tb +cases=$(UNIT_WORK)/solve +seed=$$seed > $$log 2>&1; \
		grep -E '^(solve|ERROR|BENCH)' $$log; \
		if ! grep -q '^BENCH PASS' $$log || grep -qE 'BENCH FAIL|%Error' $$log; then echo "solve: FAIL"; exit 1; fi; \
	done
	@echo "solve: all cases passed"

# Probe of the top-level bench's core-reset sweeps over the clk period
# Builds the bench as sign-off's bench check does, with the six-lane and the five-lane RTL, and with release
# 1.1's bench from the repository's history, runs core_reset at each period and tabulates both sweeps. A run that
# fails is tabulated as failed; the target fails only where a log can't be read.
RESET_SWEEP_PERIODS = 0.600 0.640 0.666 0.690 0.709 0.750 0.800
RESET_SWEEP_RELEASED = 0337d8c
RESET_SWEEP_WORK = build/reset-sweep
RESET_SWEEP_RTL = $(sort $(wildcard rtl/*.sv)) tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
	tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v

# reset_sweep_bench: $(1) bench name, $(2) bench file, $(3) RTL name, $(4) defines
define reset_sweep_bench
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 $(4) \
		--x-initial unique --x-assign unique --top-module kodiak_eca_tb -Mdir $(RESET_SWEEP_WORK)/$(1)_$(3) \
		-o bench $(RESET_SWEEP_RTL) $(2) > $(RESET_SWEEP_WORK)/$(1)_$(3).build.log 2>&1 || \
		{ grep -m 10 '%Error' $(RESET_SWEEP_WORK)/$(1)_$(3).build.log; echo "reset-sweep: FAIL"; exit 1; }
endef

.PHONY: reset-sweep
reset-sweep:
	@rm -rf $(RESET_SWEEP_WORK) && mkdir -p $(RESET_SWEEP_WORK)/logs
	@git show $(RESET_SWEEP_RELEASED):tb/kodiak_eca_tb.sv > $(RESET_SWEEP_WORK)/released_tb.sv
	@echo "reset-sweep: building the bench and release 1.1's bench"
	$(call reset_sweep_bench,bench,tb/kodiak_eca_tb.sv,lanes6,-DKODIAK_ECA_LANES6)
	$(call reset_sweep_bench,bench,tb/kodiak_eca_tb.sv,lanes5,)
	$(call reset_sweep_bench,released,$(RESET_SWEEP_WORK)/released_tb.sv,lanes6,-DKODIAK_ECA_LANES6)
	@for run in $(foreach period,$(RESET_SWEEP_PERIODS),bench_lanes6_$(period)) bench_lanes5_0.709 \
		released_lanes6_0.666 released_lanes6_0.709; do \
		period=$${run##*_}; \
		$(RESET_SWEEP_WORK)/$${run%_*}/bench +verilator+seed+1 +test=core_reset +seed=5 +period_ns=$$period \
			> $(RESET_SWEEP_WORK)/logs/$$run.log 2>&1 & \
	done; wait
	@$(PYTHON) scripts/reset_sweep_table.py $(RESET_SWEEP_WORK)/logs/*.log | tee $(RESET_SWEEP_WORK)/table.rst
