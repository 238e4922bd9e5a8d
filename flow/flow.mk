# Synthesis, floorplan and placement of kodiak_eca

FLOW_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_SOURCE)/../tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
DESIGN_TOP = kodiak_eca
FLOW_CONFIG ?= $(FLOW_SOURCE)/config.mk
# A configuration's settings may include others, which then count toward its stamps too
FLOW_CONFIG_FILES ?= $(sort $(FLOW_CONFIG) $(FLOW_SOURCE)/config.mk)
# Further inputs of the placement stage that a configuration's layout settings name
FLOW_PLACE_FILES ?=
BUILD ?= build
FLOW_WORK = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base
FLOW_LOGS = $(FLOW_WORK)/logs
STAMPS = $(FLOW_WORK)/stamps

# Design inputs
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
RTL_PARAMETERS ?=
RTL_DEFINES ?=
FLOW_SDC ?= constraints/flow.sdc
# Synthesis copies the files that FLOW_SDC sources into its own copy, so every constraint file counts for its stamp
FLOW_SDC_FILES = $(sort $(FLOW_SDC) $(wildcard constraints/*.sdc))
STARTING_UTILIZATION = $(shell sed -n 's/^export STARTING_UTILIZATION = //p' $(FLOW_CONFIG_FILES) | tail -1)

# Kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS = fakeregfile_64x64 fakeram_256x64 fakeram_256x128
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SLOW_CELL_LIBS = $(foreach vt,RVT LVT SLVT,\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# Cells barred in synthesis
# Scan flops stay out of the netlist because layout swaps every flop for its scan twin.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
	SDF*_ASAP7_75t_*

# Results
SYNTH_NETLIST = $(FLOW_WORK)/synth/$(DESIGN_TOP).v
SYNTH_CONSTRAINTS = $(FLOW_WORK)/synth/$(DESIGN_TOP).sdc
MACRO_PLACEMENT = $(FLOW_WORK)/macro_placement.tcl
FLOORPLAN_DB = $(FLOW_RESULTS)/2_floorplan.odb
PLACE_DB = $(FLOW_RESULTS)/3_place.odb
PLACE_DEF = $(FLOW_RESULTS)/3_place.def
CTS_DB = $(FLOW_RESULTS)/4_cts.odb
CTS_DEF = $(FLOW_RESULTS)/4_cts.def
ROUTE_DB = $(FLOW_RESULTS)/5_route.odb
ROUTE_DEF = $(FLOW_RESULTS)/5_route.def
FINAL_DIR = $(FLOW_WORK)/final
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_TOP).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_TOP).gds
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN_TOP)/base
LAYOUT_PICTURE = $(FLOW_WORK)/layout.png
TIMING_STAGE ?= 3_place
TIMING_PATHS = $(FLOW_WORK)/timing_paths.tsv
TIMING_BY_UNIT = $(FLOW_WORK)/timing_by_unit.txt

.PHONY: synth floorplan place cts route final picture timing FORCE
synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DEF)
cts: $(CTS_DEF)
route: $(ROUTE_DEF)
final: $(FINAL_GDS)
picture: $(LAYOUT_PICTURE)
timing: $(TIMING_BY_UNIT)
FORCE:

# Content stamps
# A stage reruns only when the hash of its inputs changes, whatever their dates. Layout settings given on
# the make command line count as inputs too, since they reach the stock flow.
# Sub-makes list the settings in another order, and the sign-off, check and ECO settings never reach the layout.
LAYOUT_OVERRIDES = $(sort $(filter-out TIMING_STAGE=% SIGNOFF_% VERIFY_% EQUIV_% ECO_% LANES=% GRADE=%,$(MAKEOVERRIDES)))
# stamp_recipe: $(1) name in the message, $(2) files, $(3) settings; the recipe of every content stamp
define stamp_recipe
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(1): inputs changed"; fi
endef

# content_stamp: $(1) stage, $(2) files, $(3) settings
define content_stamp
$(STAMPS)/$(1).sha256: FORCE $(2)
	$$(call stamp_recipe,$(1),$(2),$(3))
endef

$(eval $(call content_stamp,synth,$(RTL_FILES) $(FLOW_SDC_FILES) $(TOOLS_DIR)/synth.tcl,$(RTL_PARAMETERS) $(RTL_DEFINES) $(CORE_PERIOD) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_CELL_LIBS)))
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(SYNTH_CONSTRAINTS) $(FLOW_CONFIG_FILES) $(addprefix $(FLOW_SOURCE)/,floorplan.py scan.tcl pdn.tcl),$(LAYOUT_OVERRIDES) $(CORE_PERIOD)))
$(eval $(call content_stamp,place,$(STAMPS)/floorplan.sha256 $(FLOW_CONFIG_FILES) $(addprefix $(FLOW_SOURCE)/,io.tcl scan.tcl) $(FLOW_PLACE_FILES),))
$(eval $(call content_stamp,cts,$(STAMPS)/place.sha256 $(FLOW_SOURCE)/cts.tcl,))
$(eval $(call content_stamp,route,$(STAMPS)/cts.sha256,))
$(eval $(call content_stamp,final,$(STAMPS)/route.sha256 $(FLOW_SOURCE)/final.tcl,))

# Synthesis
$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@echo "synth: $(words $(RTL_FILES)) RTL files, constraints $(FLOW_SDC)"
	mkdir -p $(FLOW_LOGS)
	$(call run_synthesis,$(SYNTH_NETLIST),$(SYNTH_CONSTRAINTS),$(FLOW_LOGS)/synth.log)
	$(PYTHON) scripts/vt_mix.py $(SYNTH_NETLIST)

# The constraints copy comes with the netlist, which a parallel make must know
$(SYNTH_CONSTRAINTS): $(SYNTH_NETLIST)
	@test -f $@

# Floorplan, macros, taps and power grid
# The macros are placed from the floorplan's own DEF, so the first step runs alone.
$(FLOORPLAN_DB): $(STAMPS)/floorplan.sha256
	@echo "floorplan: die, pins, scan flops"
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	$(PYTHON) $(FLOW_SOURCE)/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--utilization $(STARTING_UTILIZATION) --die $(FLOW_WORK)/die_area.mk
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SYNTH_CONSTRAINTS) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call run_layout,do-1_synth do-2_1_floorplan,,$(FLOW_LOGS)/floorplan.log)
	$(call write_def_of,$(FLOW_RESULTS)/2_1_floorplan.odb,$(FLOW_RESULTS)/2_1_floorplan.def)
	@echo "floorplan: macros"
	$(PYTHON) $(FLOW_SOURCE)/floorplan.py --def $(FLOW_RESULTS)/2_1_floorplan.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--tcl $(MACRO_PLACEMENT) --report $(FLOW_WORK)/floorplan_report.txt
	@echo "floorplan: taps and power grid"
	$(call run_layout,do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,\
		MACRO_PLACEMENT_TCL=$(abspath $(MACRO_PLACEMENT)),$(FLOW_LOGS)/floorplan_grid.log)
	$(call write_def_of,$(FLOORPLAN_DB),$(FLOW_RESULTS)/2_floorplan.def)

# Placement
# The stock placement repairs only slew and load, so its optional setup repair runs after it and its
# result becomes the placed design.
$(PLACE_DEF): $(STAMPS)/place.sha256 | $(FLOORPLAN_DB)
	@echo "place: global placement, scan chains, pins, repair, detailed placement"
	mkdir -p $(FLOW_LOGS)
	$(call run_layout,do-place,,$(FLOW_LOGS)/place.log)
	@echo "place: setup repair"
	$(call run_layout,do-3_6_place_repair_timing,,$(FLOW_LOGS)/place_repair.log)
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(PLACE_DB)
	$(call write_def_of,$(PLACE_DB),$(PLACE_DEF))
	$(PYTHON) $(FLOW_SOURCE)/floorplan.py --def $(PLACE_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --report $(FLOW_WORK)/place_report.txt

# Clock tree
$(CTS_DEF): $(STAMPS)/cts.sha256 | $(PLACE_DEF)
	@echo "cts: clock tree, macro clocks, setup and hold repair"
	$(call run_layout,do-cts,,$(FLOW_LOGS)/cts.log)
	$(call write_def_of,$(CTS_DB),$(CTS_DEF))
	grep -E '^cts:|CTS-0901|RSZ-0032|worst slack' $(FLOW_LOGS)/cts.log
	$(call run_clock_report,$(CTS_DB),SS,$(FLOW_LOGS)/clock_report_ss.log)
	$(call run_clock_report,$(CTS_DB),FF,$(FLOW_LOGS)/clock_report_ff.log)

# Global routing, repair, detailed routing and fill
# The step fails on any marker that the router leaves, since sign-off allows none.
$(ROUTE_DEF): $(STAMPS)/route.sha256 | $(CTS_DEF)
	@echo "route: global routing, repair, detailed routing, fill"
	$(call run_layout,do-route,,$(FLOW_LOGS)/route.log)
	$(call write_def_of,$(ROUTE_DB),$(ROUTE_DEF))
	grep -E 'GRT-9010|GRT-9011' $(FLOW_LOGS)/route.log | tail -2 || true
	grep -A2 'report_worst_slack' $(FLOW_REPORTS)/5_global_route.rpt | grep 'worst slack'
	@markers=$$(grep -c 'violation type' $(FLOW_REPORTS)/5_route_drc.rpt || true); \
	echo "route: $$markers router markers"; test "$$markers" -eq 0

# Final database, DEF and GDS
# The GDS takes the kit's cells from their own layout. The SRAM macros have none in the kit, so they stay empty
# boxes in it, as GDS_ALLOW_EMPTY lets them.
$(FINAL_GDS): $(STAMPS)/final.sha256 | $(ROUTE_DEF)
	@echo "final: extraction, final report, GDS"
	$(call run_layout,do-finish,,$(FLOW_LOGS)/final.log)
	$(call run_layout,do-gds,,$(FLOW_LOGS)/gds.log)
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS)
	@echo "final: $(FINAL_DEF) and $(FINAL_GDS)"

# Picture of the routed design
$(LAYOUT_PICTURE): $(FINAL_GDS)
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_PICTURE=$(abspath $@) \
		LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
		openroad -exit $(FLOW_SOURCE)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# Placed timing, failing paths grouped by unit
$(TIMING_BY_UNIT): $(PLACE_DEF) $(FLOW_SOURCE)/timing.tcl $(FLOW_SOURCE)/triage.py
	$(call run_layout,run,RUN_SCRIPT=$(abspath $(FLOW_SOURCE)/timing.tcl) RUN_LOG_NAME_STEM=timing \
		TIMING_STAGE=$(TIMING_STAGE) TIMING_PATHS=$(abspath $(TIMING_PATHS)),$(FLOW_LOGS)/timing.log)
	grep -E '^(wns|tns|worst slack|clk period)' $(FLOW_LOGS)/timing.log
	$(PYTHON) $(FLOW_SOURCE)/triage.py $(TIMING_PATHS) > $@
	head -30 $@
