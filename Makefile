# Kodiak-ECA build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/kodiak_eca.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include tools/verify.mk
.DEFAULT_GOAL := all

.PHONY: all ci model-check cases-check bench early floorplan-check layout-check signoff clean unit-registers vt-mix \
	clock-report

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
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed design
floorplan-check: $(PLACE_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACE_DEF) --config flow/config.mk
	$(PYTHON) scripts/vt_mix.py $(PLACE_DEF)

# Placement, grid, routing and slack of the routed design
# Sign-off's own checks judge the layout, so a miss fails here unless signoff/pending lists it.
layout-check: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,electrical,constrained \
		--out $(SIGNOFF_OUT)/layout

# Vt mix at every stage
vt-mix: $(FINAL_GDS)
	$(PYTHON) scripts/vt_mix.py $(SYNTH_NETLIST)
	$(PYTHON) scripts/vt_mix.py $(PLACE_DEF)
	$(PYTHON) scripts/vt_mix.py $(CTS_DEF)
	$(PYTHON) scripts/vt_mix.py $(ROUTE_DEF)
	$(PYTHON) scripts/vt_mix.py $(FINAL_DEF)

# Insertion delay and skew of each clock on the routed design, with its extracted parasitics
clock-report: $(FINAL_GDS)
	CLOCK_REPORT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) \
	$(call run_clock_report,$(FLOW_RESULTS)/6_final.odb,SS,$(FLOW_LOGS)/clock_report_final_ss.log)

# Whole sign-off, then the project's own checks
signoff: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
	$(MAKE) floorplan-check vt-mix clock-report equiv-layout scan-shift four-state unit-registers

# Continuous integration
# The layout checks run in a second make, which picks the layout's netlist once the flow has written it.
ci: model-check cases-check unit-registers bench final early floorplan-check layout-check
	$(MAKE) equiv-layout scan-shift four-state

clean:
	rm -rf build/*

# Small copy of the layout picture for the README
doc/layout.png: $(LAYOUT_PICTURE)
	convert $(LAYOUT_PICTURE) -resize 600x -colors 64 $@

# Register block and crossings, tested alone
REGISTERS_BENCH_FILES = tb/apb_registers_tb.sv rtl/apb_registers.sv rtl/config_crossing.sv rtl/status_crossing.sv \
	rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v
REGISTERS_SEEDS = 1 2 3 4

unit-registers:
	mkdir -p build/unit
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module apb_registers_tb \
		-Mdir build/unit/registers $(REGISTERS_BENCH_FILES) > build/unit/registers.log 2>&1
	@for seed in $(REGISTERS_SEEDS); do \
		for test in random same apb core both; do \
			echo "registers: seed $$seed test $$test"; \
			result=$$(build/unit/registers/Vapb_registers_tb +seed=$$seed +test=$$test +verilator+rand+reset+2 \
				+verilator+seed+$$seed 2>&1); \
			if ! echo "$$result" | grep -q '^BENCH PASS' || echo "$$result" | grep -q 'BENCH FAIL'; then \
				echo "$$result" | grep -E 'ERROR|BENCH' | head -5; echo "registers: FAIL"; exit 1; \
			fi; \
		done; \
	done
	@echo "registers: all runs passed"
