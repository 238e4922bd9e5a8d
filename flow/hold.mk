# Weight hold ECO of the six-lane derivative

ifneq ($(CONFIGURATION),lanes6)
HOLD_TARGETS = hold-source hold-synth hold-bench hold-units hold-eco hold-signoff hold-checks hold-views
$(HOLD_TARGETS):
	$(error The weight hold ECO is made on the six-lane derivative: make LANES=6 $@)
else

HOLD_BUILD = build/lanes6_hold
HOLD_SOURCE = $(HOLD_BUILD)/src
HOLD_PATCH = eco/weight_hold.patch
HOLD_CONFIG = signoff/kodiak_eca_lanes6_hold.toml
HOLD_DESIGN_JSON = designs/kodiak_eca_lanes6_hold.json
HOLD_STAMPS = $(HOLD_BUILD)/stamps
HOLD_LOGS = $(HOLD_BUILD)/logs
HOLD_SIGNOFF_OUT = $(HOLD_BUILD)/signoff

# Sources of the copy
# The copy holds the RTL, benches, model and vectors, which the patch changes. Documents, constraints and the
# flow stay the project's own.
HOLD_COPIED = rtl tb model tests
HOLD_SOURCE_FILES = $(shell find $(HOLD_COPIED) -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)
HOLD_SOURCE_READY = $(HOLD_SOURCE)/.patched
HOLD_RTL := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(HOLD_DESIGN_JSON))
HOLD_CASES = $(HOLD_BUILD)/cases

.PHONY: hold-source hold-synth hold-bench hold-units

hold-source: $(HOLD_SOURCE_READY)

$(HOLD_STAMPS)/source.sha256: FORCE
	$(call stamp_recipe,hold-source,$(HOLD_PATCH) $(HOLD_SOURCE_FILES),$(HOLD_COPIED))

# Patch a copy and write its vectors
# The patched generator must write the ten released cases as they are committed.
$(HOLD_SOURCE_READY): $(HOLD_STAMPS)/source.sha256
	@echo "hold-source: $(HOLD_PATCH) on a copy of $(HOLD_COPIED)"
	rm -rf $(HOLD_SOURCE) && mkdir -p $(HOLD_SOURCE)
	cp -a $(HOLD_COPIED) $(HOLD_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(HOLD_SOURCE) < $(HOLD_PATCH)
	rm -rf $(HOLD_CASES) && mkdir -p $(HOLD_CASES)
	$(PYTHON) $(HOLD_SOURCE)/tests/cases/generate_cases.py --out $(HOLD_CASES)
	diff -r -q tests/cases $(HOLD_CASES) --exclude=generate_cases.py --exclude=__pycache__ --exclude=weight_hold
	test -s $(HOLD_CASES)/weight_hold/output.hex
	cp -a $(HOLD_CASES)/weight_hold $(HOLD_SOURCE)/tests/cases/
	@echo "hold-source: the released cases are unchanged, weight_hold written"
	touch $@

# Synthesis of the patched RTL
# Sign-off's equivalence check compares the ECO's netlist with it.
HOLD_SYNTH_NETLIST = $(HOLD_BUILD)/synth/$(DESIGN_TOP).v
HOLD_SYNTH_CONSTRAINTS = $(HOLD_BUILD)/synth/$(DESIGN_TOP).sdc

hold-synth: $(HOLD_SYNTH_NETLIST)

$(HOLD_STAMPS)/synth.sha256: FORCE | $(HOLD_SOURCE_READY)
	$(call stamp_recipe,hold-synth,$(HOLD_RTL) $(FLOW_SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(RTL_DEFINES) $(CORE_PERIOD) \
		$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_CELL_LIBS))

$(HOLD_SYNTH_NETLIST): RTL_FILES = $(HOLD_RTL)
$(HOLD_SYNTH_NETLIST): $(HOLD_STAMPS)/synth.sha256
	@echo "hold-synth: $(words $(HOLD_RTL)) patched RTL files"
	mkdir -p $(HOLD_LOGS)
	$(call run_synthesis,$(HOLD_SYNTH_NETLIST),$(HOLD_SYNTH_CONSTRAINTS),$(HOLD_LOGS)/synth.log)

# Sign-off's lock, design, bench, coverage and mutant checks of the patched RTL
hold-bench: $(HOLD_SOURCE_READY)
	signoff run $(HOLD_CONFIG) --only $(BENCH_GROUPS) --out $(HOLD_SIGNOFF_OUT)/bench

# The register block's and the solve unit's benches on the copy
hold-units: $(HOLD_SOURCE_READY)
	$(MAKE) unit-registers unit-solve UNIT_ROOT=$(HOLD_SOURCE) UNIT_WORK=$(HOLD_BUILD)/unit

# ECO on the recovered database
HOLD_ECO_WORK = $(HOLD_BUILD)/eco
include $(FLOW_SOURCE)/hold_eco.mk

.PHONY: hold-eco
hold-eco: $(HOLD_ECO_GDS)

.PHONY: hold-signoff hold-checks hold-views

# Whole sign-off of the ECO's database
hold-signoff: $(HOLD_ECO_GDS) $(HOLD_SYNTH_NETLIST) $(HOLD_SOURCE_READY)
	mkdir -p $(HOLD_SIGNOFF_OUT)
	$(SIGNOFF_TIME) $(HOLD_SIGNOFF_OUT)/full.time -- signoff run $(HOLD_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) \
		--out $(HOLD_SIGNOFF_OUT)/full

# The project's checks on the ECO's database
# The netlist checks take the patched RTL, its synthesis and the ECO's database. The layout is proved equal to
# the patched synthesis, and that to the patched RTL.
HOLD_VERIFY = DESIGN_JSON=$(HOLD_DESIGN_JSON) VERIFY_RESULTS=$(abspath $(HOLD_ECO_WORK)) \
	VERIFY_LAYOUT_DB=$(abspath $(HOLD_ECO_DB)) EQUIV_SYNTH_NETLIST=$(abspath $(HOLD_SYNTH_NETLIST)) \
	EQUIV_LAYOUT_SYNTH=$(abspath $(HOLD_SYNTH_NETLIST)) VERIFY_WORK=$(shell readlink -f build)/lanes6_hold/verify
HOLD_ANALYSIS = $(HOLD_BUILD)/analysis

hold-checks: $(HOLD_ECO_GDS) $(HOLD_SYNTH_NETLIST) $(HOLD_SOURCE_READY)
	$(PYTHON) scripts/hold_except.py $(HOLD_CONFIG) $(HOLD_ECO_CHANGES)
	$(PYTHON) scripts/vt_mix.py --recovered $(HOLD_ECO_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(HOLD_ECO_DEF) --config $(FLOW_CONFIG)
	$(MAKE) equiv-layout scan-shift four-state four-state-layout $(HOLD_VERIFY)
	mkdir -p $(HOLD_ANALYSIS)
	$(PYTHON) scripts/hold_classes.py $(HOLD_ECO_DEF) --out $(HOLD_ANALYSIS)/hold_classes.tsv
	CLOCK_REPORT_SPEF=$(abspath $(HOLD_ECO_STAGES))/hold_SS.spef CLOCK_REPORT_TABLE=$(abspath $(HOLD_ANALYSIS)/clock_report_SS.tsv) \
	$(call run_clock_report,$(HOLD_ECO_DB),SS,$(HOLD_ANALYSIS)/clock_report_SS.log)
	CLOCK_REPORT_SPEF=$(abspath $(HOLD_ECO_STAGES))/hold_SS.spef CLOCK_REPORT_TABLE=$(abspath $(HOLD_ANALYSIS)/clock_report_TT.tsv) \
	$(call run_clock_report,$(HOLD_ECO_DB),TT,$(HOLD_ANALYSIS)/clock_report_TT.log)
	CLOCK_REPORT_SPEF=$(abspath $(HOLD_ECO_STAGES))/hold_SS.spef CLOCK_REPORT_TABLE=$(abspath $(HOLD_ANALYSIS)/clock_report_FF.tsv) \
	$(call run_clock_report,$(HOLD_ECO_DB),FF,$(HOLD_ANALYSIS)/clock_report_FF.log)
	$(PYTHON) scripts/clock_summary.py --def $(HOLD_ECO_DEF) \
		$(foreach corner,SS TT FF,$(HOLD_ANALYSIS)/clock_report_$(corner).tsv) > $(HOLD_ANALYSIS)/clock_report.txt.new
	mv $(HOLD_ANALYSIS)/clock_report.txt.new $(HOLD_ANALYSIS)/clock_report.txt
	cat $(HOLD_ANALYSIS)/clock_report.txt

# Hand-off views of the ECO's database
# Its abstract must replace the derivative's pin for pin.
VIEWS_hold_DB = $(HOLD_ECO_DB)
VIEWS_hold_DEF = $(HOLD_ECO_DEF)
VIEWS_hold_GDS = $(HOLD_ECO_GDS)
VIEWS_hold_CONFIG = $(HOLD_CONFIG)
VIEWS_hold_SIGNOFF = $(HOLD_SIGNOFF_OUT)/full
VIEWS_hold_OUT = $(HOLD_BUILD)/views
VIEWS_hold_DROP_IN_ARGUMENTS = --drop-in $(VIEWS_closed_OUT)/$(DESIGN_TOP).lef
$(eval $(call views_set,hold))
$(foreach mode,$(VIEWS_MODEL_MODES),$(eval $(call views_model,hold,$(mode))))
$(foreach mode,$(VIEWS_hold_MODES),$(eval $(call views_mode,hold,$(mode))))

$(VIEWS_hold_OUT)/check.log: $(VIEWS_closed_OUT)/$(DESIGN_TOP).lef
hold-views: views-hold

endif
