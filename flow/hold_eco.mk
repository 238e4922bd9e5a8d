# Weight hold ECO

HOLD_ECO_WORK ?= $(BUILD)_hold/eco
HOLD_ECO_DB ?= $(HOLD_ECO_WORK)/$(DESIGN_TOP).odb
HOLD_ECO_DEF ?= $(HOLD_ECO_WORK)/$(DESIGN_TOP).def
HOLD_ECO_GDS ?= $(HOLD_ECO_WORK)/$(DESIGN_TOP).gds
HOLD_ECO_CHANGES = $(HOLD_ECO_WORK)/changes.tsv
HOLD_ECO_STAGES = $(HOLD_ECO_WORK)/stages
HOLD_ECO_LOGS = $(HOLD_ECO_WORK)/logs
HOLD_ECO_STAMP = $(HOLD_ECO_WORK)/hold_eco.sha256

# The GDS merge runs in a flow folder of its own, as for the recovered database (flow/eco.mk)
HOLD_ECO_FLOW_WORK = $(HOLD_ECO_WORK)/flow
HOLD_ECO_FLOW_RESULTS = $(HOLD_ECO_FLOW_WORK)/results/asap7/$(DESIGN_TOP)/base

# Rounds of routing and repair
# Each round routes the nets that the round before changed, then times the layout and adds delay cells or
# faster thresholds where the change left an endpoint below its floor.
HOLD_ECO_ROUNDS = 4
HOLD_ECO_CORNERS = SS FF

HOLD_ECO_INPUTS = $(FLOW_SOURCE)/eco_hold.tcl $(FLOW_SOURCE)/eco_hold_route.tcl scripts/hold_def.py \
	scripts/hold_splice.py scripts/hold_check.py $(sort $(wildcard constraints/*.sdc))
HOLD_ECO_SETTINGS = $(ECO_MODES) $(CORE_PERIOD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_ECO_ROUNDS)
HOLD_ECO_VARIABLES = FLOW_HOME=$(FLOW_HOME) HOLD_ECO_WORK=$(abspath $(HOLD_ECO_STAGES)) HOLD_ECO_MODES='$(ECO_MODES)' \
	HOLD_ECO_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' HOLD_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	HOLD_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

# Content stamp of the recovered database and the ECO's scripts
$(HOLD_ECO_STAMP): FORCE | $(ECO_GDS)
	$(call stamp_recipe,hold-eco,$(ECO_DB) $(ECO_DEF) $(HOLD_ECO_INPUTS),$(HOLD_ECO_SETTINGS))

# Add CONTROL's HOLD to the recovered database
# Each stage leaves its database or DEF in the stages folder with a mark once it has passed, so that a run
# that stops goes on from the stage that failed. New inputs clear the stages.
$(HOLD_ECO_DB) $(HOLD_ECO_DEF) $(HOLD_ECO_GDS) &: $(HOLD_ECO_STAMP)
	@test -n "$(filter shift=%,$(ECO_MODES))" || { echo "hold-eco: no shift mode found in $(SIGNOFF_CONFIG)"; exit 1; }
	@mkdir -p $(HOLD_ECO_STAGES) $(HOLD_ECO_LOGS)
	@if ! cmp -s $(HOLD_ECO_STAMP) $(HOLD_ECO_STAGES)/inputs.sha256; then \
		echo "hold-eco: new inputs, every stage runs"; \
		rm -rf $(HOLD_ECO_STAGES) && mkdir -p $(HOLD_ECO_STAGES) && cp $(HOLD_ECO_STAMP) $(HOLD_ECO_STAGES)/inputs.sha256; \
	fi
	@start=$$(date +%s); \
	stages=$(HOLD_ECO_STAGES); \
	if [ ! -f $$stages/edit.done ]; then \
		echo "hold-eco: edit of $(ECO_DB)"; \
		$(call run_eco_script,$(FLOW_SOURCE)/eco_hold.tcl,$(HOLD_ECO_VARIABLES) HOLD_ECO_STAGE=edit \
			HOLD_ECO_DESIGN=$(abspath $(ECO_DB)),$(HOLD_ECO_LOGS)/edit.log) && touch $$stages/edit.done || exit 1; \
	fi; \
	design=$$stages/edit.def; \
	for round in $$(seq 1 $(HOLD_ECO_ROUNDS)); do \
		if [ ! -f $$stages/route_$$round.done ]; then \
			if [ -s $$stages/route_nets_$$round.txt ]; then \
				echo "hold-eco: round $$round, routing $$(wc -l < $$stages/route_nets_$$round.txt) nets"; \
				$(call run_eco_script,$(FLOW_SOURCE)/eco_hold_route.tcl,$(HOLD_ECO_VARIABLES) \
					HOLD_ROUTE_DEF=$$design HOLD_ROUTE_NETS=$$stages/route_nets_$$round.txt \
					HOLD_ROUTE_DRC=$$stages/route_drc_$$round.rpt HOLD_ROUTE_OUTPUT=$$stages/route_$$round.def,\
					$(HOLD_ECO_LOGS)/route_$$round.log) || exit 1; \
				$(PYTHON) scripts/hold_splice.py $$design $$stages/route_$$round.def --nets $$stages/route_nets_$$round.txt \
					--out $$stages/routed_$$round.def || exit 1; \
			else \
				cp $$design $$stages/routed_$$round.def; \
			fi; \
			touch $$stages/route_$$round.done; \
		fi; \
		if [ ! -f $$stages/repair_$$round.done ]; then \
			echo "hold-eco: round $$round, timing at SS and FF"; \
			$(call run_eco_script,$(FLOW_SOURCE)/eco_hold.tcl,$(HOLD_ECO_VARIABLES) HOLD_ECO_STAGE=repair \
				HOLD_ECO_ROUND=$$round HOLD_ECO_DESIGN=$$stages/routed_$$round.def,$(HOLD_ECO_LOGS)/repair_$$round.log) \
				|| exit 1; \
			touch $$stages/repair_$$round.done; \
		fi; \
		design=$$stages/routed_$$round.def; \
		if [ ! -f $$stages/repair_$$round.def ]; then break; fi; \
		design=$$stages/repair_$$round.def; \
		if [ $$round -eq $(HOLD_ECO_ROUNDS) ]; then \
			echo "hold-eco: FAIL, endpoints still below their floor after $(HOLD_ECO_ROUNDS) rounds"; exit 1; \
		fi; \
	done; \
	echo "hold-eco: comparing $$design with $(ECO_DEF)"; \
	$(PYTHON) scripts/hold_check.py $(ECO_DEF) $$design --changes $$stages/changes.tsv --lef $(CELL_LEFS) || exit 1; \
	for corner in $(HOLD_ECO_CORNERS); do \
		for label in recovered:$(abspath $(ECO_DB)) hold:$$design; do \
			if [ ! -f $$stages/check_$${label%%:*}_$$corner.done ]; then \
				$(call run_eco_script,$(FLOW_SOURCE)/eco_hold.tcl,$(HOLD_ECO_VARIABLES) HOLD_ECO_STAGE=check \
					HOLD_ECO_CORNER=$$corner HOLD_ECO_LABEL=$${label%%:*} HOLD_ECO_DESIGN=$${label#*:},\
					$(HOLD_ECO_LOGS)/check_$${label%%:*}_$$corner.log) || exit 1; \
				touch $$stages/check_$${label%%:*}_$$corner.done; \
			fi; \
		done; \
	done; \
	cp $$design $(HOLD_ECO_DEF); \
	cp $$stages/routed.odb $(HOLD_ECO_DB); \
	cp $$stages/changes.tsv $(HOLD_ECO_CHANGES); \
	echo "hold-eco: GDS"; \
	mkdir -p $(HOLD_ECO_FLOW_RESULTS) $(HOLD_ECO_FLOW_WORK)/logs/asap7/$(DESIGN_TOP)/base; \
	cp $(HOLD_ECO_DEF) $(HOLD_ECO_FLOW_RESULTS)/6_final.def; \
	rm -f $(HOLD_ECO_FLOW_RESULTS)/6_1_merged.gds $(HOLD_ECO_FLOW_RESULTS)/6_final.gds; \
	$(call run_layout,do-gds,WORK_HOME=$(abspath $(HOLD_ECO_FLOW_WORK)) NUM_CORES=$(ECO_THREADS),$(HOLD_ECO_LOGS)/gds.log); \
	cp $(HOLD_ECO_FLOW_RESULTS)/6_final.gds $(HOLD_ECO_GDS); \
	echo "hold-eco: $(HOLD_ECO_DB), $(HOLD_ECO_DEF) and $(HOLD_ECO_GDS) in $$(( $$(date +%s) - start )) s"
