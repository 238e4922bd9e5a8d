# Leakage recovery ECO

ECO_WORK = $(BUILD)/eco
ECO_DESIGN = $(FLOW_RESULTS)/6_final.odb
ECO_OUTPUT = $(ECO_WORK)/$(DESIGN_TOP)
ECO_DB = $(ECO_OUTPUT).odb
ECO_DEF = $(ECO_OUTPUT).def
ECO_GDS = $(ECO_OUTPUT).gds
ECO_START_DEF = $(ECO_WORK)/start/$(DESIGN_TOP).def
ECO_START_GDS = $(ECO_WORK)/start/$(DESIGN_TOP).gds
ECO_UNCHECKED = $(ECO_WORK)/unchecked/$(DESIGN_TOP)
ECO_REPORT = $(ECO_WORK)/leakage_report.txt
ECO_CELL_TABLE = $(ECO_WORK)/cell_leakage.tsv
ECO_LEFT = $(ECO_WORK)/left_above_rvt.tsv
ECO_LOGS = $(ECO_WORK)/logs
ECO_STAMP = $(ECO_WORK)/eco.sha256

# The GDS merge runs in a flow folder of its own, with the DEF in its results folder, because the merge's
# technology file finds the LEFs relative to the DEF. Streamed from elsewhere, the GDS loses its vias.
ECO_FLOW_WORK = $(ECO_WORK)/flow
ECO_FLOW_RESULTS = $(ECO_FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base

# Margins and batches
# On the closed database the router's timer read setup at SS up to 6.9 ps more optimistic than sign-off at an
# endpoint, and hold up to 5.7 ps at FF and 13.3 ps at SS.
ECO_SETUP_MARGIN = 7
ECO_HOLD_MARGIN = 14
# A configuration whose port paths start close to the margin sets ECO_PORT_MARGIN (see eco_leakage.tcl). Releases
# 1.0 and 1.1 were recovered without it.
ECO_PORT_MARGIN ?=
ECO_BATCH = 2000
ECO_CHECK_CORNERS = SS TT FF

# Modes and their constraints, from the sign-off configuration and its includes
ECO_SIGNOFF_MODES := $(shell $(PYTHON) -c 'import sys, tomllib; files = [sys.argv[1]]; modes = []; \
	[(modes.extend(config.get("mode", [])), \
	  files.extend([config["include"]] if isinstance(config.get("include"), str) else config.get("include", []))) \
	 for path in files for config in [tomllib.load(open(path, "rb"))]]; \
	print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) for mode in modes))' $(SIGNOFF_CONFIG))

# The modes as sign-off reads them
# The shift mode leaves scan_en free, so every clock gate passes the clock on the kit's own views as well.
ECO_MODES := $(ECO_SIGNOFF_MODES)

ECO_INPUTS = $(FLOW_SOURCE)/eco_leakage.tcl scripts/leakage_report.py scripts/vt_mix.py $(sort $(wildcard constraints/*.sdc))
ECO_SETTINGS = $(ECO_MODES) $(CORE_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_BATCH) $(ECO_PORT_MARGIN)
ECO_VARIABLES = FLOW_HOME=$(FLOW_HOME) ECO_WORK=$(ECO_WORK) ECO_MODES='$(ECO_MODES)'

.PHONY: eco
eco: $(ECO_GDS) $(ECO_REPORT)

# Content stamp of the closed database and the ECO's scripts
$(ECO_STAMP): FORCE | $(FINAL_GDS)
	$(call stamp_recipe,eco,$(ECO_DESIGN) $(FINAL_DEF) $(FINAL_GDS) $(ECO_INPUTS),$(ECO_SETTINGS))

# Swap thresholds on a copy of the closed database
# The database and its DEF take their place only once the timing at each corner and the Vt mix pass.
$(ECO_DB): $(ECO_STAMP)
	@test -n "$(ECO_MODES)" || { echo "eco: no modes found in $(SIGNOFF_CONFIG)"; exit 1; }
	@test -n "$(filter shift=%,$(ECO_MODES))" || { echo "eco: no shift mode found in $(SIGNOFF_CONFIG)"; exit 1; }
	@echo "eco: modes $(ECO_MODES)"
	mkdir -p $(ECO_WORK)/start $(dir $(ECO_UNCHECKED)) $(ECO_LOGS)
	cp $(FINAL_DEF) $(ECO_START_DEF)
	cp $(FINAL_GDS) $(ECO_START_GDS)
	$(PYTHON) scripts/leakage_report.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM --cell-table $(ECO_CELL_TABLE)
	@echo "eco: swapping thresholds"
	$(call run_eco_script,$(FLOW_SOURCE)/eco_leakage.tcl,$(ECO_VARIABLES) ECO_DESIGN=$(abspath $(ECO_DESIGN)) \
		ECO_OUTPUT=$(abspath $(ECO_UNCHECKED)) ECO_CELL_TABLE=$(abspath $(ECO_CELL_TABLE)) \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_MARGIN='$(ECO_PORT_MARGIN)' ECO_BATCH=$(ECO_BATCH),$(ECO_LOGS)/eco.log)
	@echo "eco: timing of the recovered database, one corner at a time"
	for corner in $(ECO_CHECK_CORNERS); do \
		$(call run_eco_script,$(FLOW_SOURCE)/eco_leakage.tcl,$(ECO_VARIABLES) ECO_DESIGN=$(abspath $(ECO_UNCHECKED)).odb \
			ECO_CHECK_CORNER=$$corner,$(ECO_LOGS)/check_$$corner.log); \
	done
	$(PYTHON) scripts/vt_mix.py --recovered $(ECO_UNCHECKED).def
	mv $(ECO_UNCHECKED).def $(ECO_DEF)
	mv $(ECO_UNCHECKED).odb $(ECO_DB)

# GDS of the recovered database by the stock flow's merge, checked against the closed GDS
$(ECO_GDS): $(ECO_DB)
	@echo "eco: GDS"
	mkdir -p $(ECO_FLOW_RESULTS) $(ECO_FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/base $(ECO_LOGS)
	cp $(ECO_DEF) $(ECO_FLOW_RESULTS)/6_final.def
	rm -f $(ECO_FLOW_RESULTS)/6_1_merged.gds $(ECO_FLOW_RESULTS)/6_final.gds
	$(call run_layout,do-gds,WORK_HOME=$(abspath $(ECO_FLOW_WORK)) NUM_CORES=$(ECO_THREADS),$(ECO_LOGS)/gds.log)
	$(PYTHON) scripts/leakage_report.py --gds $(ECO_START_GDS) $(ECO_FLOW_RESULTS)/6_final.gds
	cp $(ECO_FLOW_RESULTS)/6_final.gds $@

# Leakage by threshold and unit, before and after
$(ECO_REPORT): $(ECO_DB)
	$(PYTHON) scripts/leakage_report.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM --lef $(CELL_LEFS) $(MACRO_LEFS) \
		--before $(ECO_START_DEF) --after $(ECO_DEF) --left $(ECO_LEFT) --report $@ || { rm -f $@; exit 1; }

# Port paths of the closed database as one-corner and two-corner sessions read them
# Sign-off times one corner a session, and the ECO loads SS and FF together. Each session picks its own reference
# pins for the port delays, and the report gives every port whose slack moves with them.
# The comparison is made again when the closed database, the timing script, the constraints or the comparison
# change in content.
ECO_PORT_SESSIONS = SS FF SS_FF
ECO_PORT_REPORT = $(ECO_WORK)/port_sessions.txt
ECO_PORT_STAMP = $(ECO_WORK)/port_sessions.sha256
ECO_PORT_INPUTS = $(FLOW_SOURCE)/eco_leakage.tcl scripts/port_sessions.py $(sort $(wildcard constraints/*.sdc))
.PHONY: port-sessions
port-sessions: $(ECO_PORT_REPORT)

$(ECO_PORT_STAMP): FORCE | $(FINAL_GDS)
	$(call stamp_recipe,port-sessions,$(ECO_DESIGN) $(ECO_PORT_INPUTS),$(ECO_MODES) $(CORE_PERIOD) $(ECO_PORT_SESSIONS))

$(ECO_PORT_REPORT): $(ECO_PORT_STAMP)
	mkdir -p $(ECO_LOGS)
	for corners in $(ECO_PORT_SESSIONS); do \
		$(call run_eco_script,$(FLOW_SOURCE)/eco_leakage.tcl,$(ECO_VARIABLES) ECO_DESIGN=$(abspath $(ECO_DESIGN)) \
			ECO_PORT_CORNERS="$$(echo $$corners | tr _ ' ')" \
			ECO_PORT_TABLE=$(abspath $(ECO_WORK))/ports_$$corners.tsv,$(ECO_LOGS)/ports_$$corners.log) || exit 1; \
	done
	$(PYTHON) scripts/port_sessions.py $(foreach corners,$(ECO_PORT_SESSIONS),$(ECO_WORK)/ports_$(corners).tsv) > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@
