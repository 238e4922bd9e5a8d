# Hand-off views of the closed and the recovered databases

VIEWS_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_DIR = $(BUILD)/views
VIEWS_SETS = closed recovered
VIEWS_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Modes with timing models, and the name of each mode's files and libraries
# The func models keep the names that the integration notes give them.
VIEWS_MODEL_MODES = func shift
VIEWS_MODEL_NAME_func = $(DESIGN_TOP)
VIEWS_MODEL_NAME_shift = $(DESIGN_TOP)_shift
VIEWS_MODEL_LIBS = $(foreach mode,$(VIEWS_MODEL_MODES),\
	$(foreach corner,ss ff,$(VIEWS_MODEL_NAME_$(mode))_$(corner).lib))
VIEWS_MODEL_SDC_ARGUMENTS = $(foreach mode,$(VIEWS_MODEL_MODES),$(mode)=work/model_$(mode).sdc)

# Block that the views must replace pin for pin, where the build configuration names one
VIEWS_DROP_IN ?=
VIEWS_DROP_IN_ARGUMENTS = $(if $(VIEWS_DROP_IN),--drop-in $(VIEWS_DROP_IN))

# Libraries of each corner
# The SRAM macros have a typical view only, which serves both corners.
VIEWS_LIBS_ss = $(SLOW_CELL_LIBS)
VIEWS_LIBS_ff = $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))

# Databases
# The closed database is the flow's final one. The recovered one is written by the leakage ECO, and its
# sign-off runs with its own configuration.
VIEWS_closed_DB = $(FLOW_RESULTS)/6_final.odb
VIEWS_closed_DEF = $(FINAL_DEF)
VIEWS_closed_GDS = $(FINAL_GDS)
VIEWS_closed_CONFIG = $(SIGNOFF_CONFIG)
VIEWS_closed_SIGNOFF = $(SIGNOFF_OUT)/full

VIEWS_recovered_DB = $(ECO_DB)
VIEWS_recovered_DEF = $(ECO_DEF)
VIEWS_recovered_GDS = $(ECO_GDS)
VIEWS_recovered_CONFIG = $(LEAKAGE_CONFIG)
VIEWS_recovered_SIGNOFF = $(SIGNOFF_OUT)/leakage

# Each set's folder and drop-in check, which another set may give differently
$(foreach set,$(VIEWS_SETS),$(eval VIEWS_$(set)_OUT = $(VIEWS_DIR)/$(set)))
$(foreach set,$(VIEWS_SETS),$(eval VIEWS_$(set)_DROP_IN_ARGUMENTS = $(VIEWS_DROP_IN_ARGUMENTS)))

.PHONY: views views-check-fault $(addprefix views-,$(VIEWS_SETS))
views: $(addprefix views-,$(VIEWS_SETS))

# Views of one database
# views_set: $(1) closed or recovered
define views_set
VIEWS_$(1)_MODES := $$(shell $(PYTHON) scripts/check_views.py modes $(VIEWS_$(1)_CONFIG))
VIEWS_$(1)_INPUTS = $(VIEWS_$(1)_GDS) $(VIEWS_$(1)_DB) $(VIEWS_$(1)_DEF) $(VIEWS_$(1)_CONFIG)
VIEWS_$(1)_ENV = VIEWS_DB=$(abspath $(VIEWS_$(1)_DB)) VIEWS_MACRO_LIBS='$(MACRO_LIBS)'

views-$(1): $(VIEWS_$(1)_OUT)/check.log

# Copy the GDS
$(VIEWS_$(1)_OUT)/$(DESIGN_TOP).gds: $$(VIEWS_$(1)_INPUTS)
	@echo "views: $(1), GDS from $(VIEWS_$(1)_GDS)"
	mkdir -p $$(@D)
	cp $(VIEWS_$(1)_GDS) $$@

# Write the abstract and both netlists
$(VIEWS_$(1)_OUT)/$(DESIGN_TOP).lef $(VIEWS_$(1)_OUT)/$(DESIGN_TOP).v $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_pg.v &: \
		$$(VIEWS_$(1)_INPUTS) $(VIEWS_SOURCE)/views_layout.tcl
	@echo "views: $(1), abstract and netlists"
	mkdir -p $(VIEWS_$(1)_OUT)/logs
	$$(call run_views_script,$(VIEWS_SOURCE)/views_layout.tcl,$$(VIEWS_$(1)_ENV) \
		VIEWS_LEF=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP).lef) \
		VIEWS_NETLIST=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP).v) \
		VIEWS_PG_NETLIST=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_pg.v),$(VIEWS_$(1)_OUT)/logs/layout.log)

# Extract the parasitics
# The kit's rules hold one model, so the FF file is a copy of the SS extraction.
$(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef: $$(VIEWS_$(1)_INPUTS) $(VIEWS_SOURCE)/views_parasitics.tcl
	@echo "views: $(1), parasitics"
	mkdir -p $(VIEWS_$(1)_OUT)/logs
	$$(call run_views_script,$(VIEWS_SOURCE)/views_parasitics.tcl,$$(VIEWS_$(1)_ENV) \
		VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$$(abspath $$@),$(VIEWS_$(1)_OUT)/logs/parasitics.log)

$(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ff.spef: $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef
	cp $$< $$@

# Check the views against each other, the documents and sign-off
$(VIEWS_$(1)_OUT)/check.log: $(addprefix $(VIEWS_$(1)_OUT)/$(DESIGN_TOP),.gds .lef .v _pg.v _ss.spef _ff.spef) \
		$(addprefix $(VIEWS_$(1)_OUT)/,$(VIEWS_MODEL_LIBS)) \
		$$(foreach mode,$$(VIEWS_$(1)_MODES),$(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_$$(mode).sdc) \
		scripts/check_views.py doc/interface.rst doc/specification.rst $(VIEWS_DROP_IN) \
		$$(foreach mode,$(VIEWS_MODEL_MODES),$$(wildcard $(VIEWS_$(1)_SIGNOFF)/timing/$$(mode)/*/sta.tsv))
	@echo "views: $(1), check"
	$(PYTHON) scripts/check_views.py check --views $(VIEWS_$(1)_OUT) --def $(VIEWS_$(1)_DEF) \
		--gds $(VIEWS_$(1)_GDS) --modes $$(VIEWS_$(1)_MODES) --model-sdc $(VIEWS_MODEL_SDC_ARGUMENTS) \
		--signoff $(VIEWS_$(1)_SIGNOFF) --scan-chains $(SCAN_CHAINS) --core-period $(CORE_PERIOD) $(VIEWS_$(1)_DROP_IN_ARGUMENTS) > $$@.new 2>&1; \
		status=$$$$?; cat $$@.new; exit $$$$status
	mv $$@.new $$@
endef

# Timing models of one mode
# Each corner's model is written in a session of its own.
# views_model: $(1) closed or recovered, $(2) mode
define views_model
VIEWS_$(1)_MODEL_SDC_$(2) = $(VIEWS_$(1)_OUT)/work/model_$(2).sdc

$(VIEWS_$(1)_OUT)/$(VIEWS_MODEL_NAME_$(2))_ss.lib $(VIEWS_$(1)_OUT)/$(VIEWS_MODEL_NAME_$(2))_ff.lib: \
		$(VIEWS_$(1)_OUT)/$(VIEWS_MODEL_NAME_$(2))_%.lib: $$(VIEWS_$(1)_INPUTS) $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef \
		$$(VIEWS_$(1)_MODEL_SDC_$(2)) $(VIEWS_SOURCE)/views_model.tcl
	@echo "views: $(1), $(2) $$* timing model"
	$$(call run_views_script,$(VIEWS_SOURCE)/views_model.tcl,$$(VIEWS_$(1)_ENV) VIEWS_MODE=$(2) \
		VIEWS_CORNER=$$(shell echo $$* | tr a-z A-Z) VIEWS_LIBS='$$(VIEWS_LIBS_$$*)' \
		VIEWS_SPEF=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef) \
		VIEWS_MODEL_SDC=$$(abspath $$(VIEWS_$(1)_MODEL_SDC_$(2))) VIEWS_LIBRARY=$(VIEWS_MODEL_NAME_$(2))_$$* \
		VIEWS_MODEL=$$(abspath $$@),$(VIEWS_$(1)_OUT)/logs/model_$(2)_$$*.log)
endef

# Standalone constraints of one mode
# The mode's files and variables come from the sign-off configuration. The run of a mode with timing models also
# writes the models' copy without driving cells.
# views_mode: $(1) closed or recovered, $(2) mode
define views_mode
VIEWS_$(1)_SDC_$(2) := $$(shell $(PYTHON) scripts/check_views.py sdc-files $(VIEWS_$(1)_CONFIG) $(2))
VIEWS_$(1)_VARIABLES_$(2) := $$(shell $(PYTHON) scripts/check_views.py mode-variables $(VIEWS_$(1)_CONFIG) $(2))

$(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_$(2).sdc $(if $(filter $(2),$(VIEWS_MODEL_MODES)),$(VIEWS_$(1)_MODEL_SDC_$(2))) &: \
		$$(VIEWS_$(1)_INPUTS) $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef $$(VIEWS_$(1)_SDC_$(2)) $$(wildcard constraints/*.sdc) \
		$(VIEWS_SOURCE)/views_constraints.tcl
	@echo "views: $(1), $(2) constraints"
	mkdir -p $(VIEWS_$(1)_OUT)/work
	$$(call run_views_script,$(VIEWS_SOURCE)/views_constraints.tcl,$$(VIEWS_$(1)_ENV) VIEWS_MODE=$(2) \
		VIEWS_SDC_FILES='$$(VIEWS_$(1)_SDC_$(2))' VIEWS_MODE_VARIABLES='$$(VIEWS_$(1)_VARIABLES_$(2))' \
		VIEWS_LIBS_SS='$(VIEWS_LIBS_ss)' VIEWS_LIBS_FF='$(VIEWS_LIBS_ff)' \
		VIEWS_SPEF=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_ss.spef) \
		VIEWS_SDC=$(abspath $(VIEWS_$(1)_OUT)/$(DESIGN_TOP)_$(2).sdc) \
		$(if $(filter $(2),$(VIEWS_MODEL_MODES)),VIEWS_MODEL_SDC=$(abspath $(VIEWS_$(1)_MODEL_SDC_$(2)))),\
		$(VIEWS_$(1)_OUT)/logs/constraints_$(2).log)
endef

# Views of the block to replace, from its own build configuration
ifneq ($(VIEWS_DROP_IN),)
$(VIEWS_DROP_IN):
	$(VIEWS_DROP_IN_MAKE) $@
endif

$(foreach set,$(VIEWS_SETS),$(eval $(call views_set,$(set))))
$(foreach set,$(VIEWS_SETS),$(foreach mode,$(VIEWS_MODEL_MODES),$(eval $(call views_model,$(set),$(mode)))))
$(foreach set,$(VIEWS_SETS),$(foreach mode,$(VIEWS_$(set)_MODES),$(eval $(call views_mode,$(set),$(mode)))))

# Show that the check fails on bad views
# Each case copies the closed views with one fault, and the check must fail on it: a pin left out of the LEF,
# a pin moved to another layer, an FF model of each mode that holds the SS timing, as a session with both
# corners loaded would write it, and a shift model whose first scan input has lost its arcs.
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault
VIEWS_FAULTS = removed moved slow shift_slow shift_untimed
VIEWS_FAULT_removed = /^  PIN m_axis_tvalid$$/ { skip = 1 } !skip { print } /^  END m_axis_tvalid$$/ { skip = 0 }
VIEWS_FAULT_moved = /^  PIN s_axis_tdata\[0\]$$/ { pin = 1 } pin && /LAYER M4/ { sub(/M4/, "M3") } \
	/^  END s_axis_tdata\[0\]$$/ { pin = 0 } { print }
VIEWS_FAULT_slow = { sub(/^library \($(DESIGN_TOP)_ss\)/, "library ($(DESIGN_TOP)_ff)"); print }
VIEWS_FAULT_shift_slow = { sub(/^library \($(VIEWS_MODEL_NAME_shift)_ss\)/, "library ($(VIEWS_MODEL_NAME_shift)_ff)"); \
	print }
VIEWS_FAULT_shift_untimed = /^    pin\("scan_in\[0\]"\)/ { pin = 1 } pin && /^      timing\(\)/ { skip = 1 } \
	!skip { print } skip && /^      }$$/ { skip = 0 } pin && /^    }$$/ { pin = 0 }

views-check-fault: $(VIEWS_DIR)/closed/check.log
	@for fault in $(VIEWS_FAULTS); do \
		case $$fault in \
			removed) source=$(DESIGN_TOP).lef; target=$(DESIGN_TOP).lef; program='$(VIEWS_FAULT_removed)';; \
			moved) source=$(DESIGN_TOP).lef; target=$(DESIGN_TOP).lef; program='$(VIEWS_FAULT_moved)';; \
			slow) source=$(DESIGN_TOP)_ss.lib; target=$(DESIGN_TOP)_ff.lib; program='$(VIEWS_FAULT_slow)';; \
			shift_slow) source=$(VIEWS_MODEL_NAME_shift)_ss.lib; target=$(VIEWS_MODEL_NAME_shift)_ff.lib; \
				program='$(VIEWS_FAULT_shift_slow)';; \
			shift_untimed) source=$(VIEWS_MODEL_NAME_shift)_ss.lib; target=$(VIEWS_MODEL_NAME_shift)_ss.lib; \
				program='$(VIEWS_FAULT_shift_untimed)';; \
		esac; \
		echo "views-check-fault: $$fault, $$target from $$source"; \
		rm -rf $(VIEWS_FAULT_DIR)/$$fault && mkdir -p $(VIEWS_FAULT_DIR)/$$fault/work; \
		for view in $(abspath $(VIEWS_DIR)/closed)/$(DESIGN_TOP)* $(abspath $(VIEWS_DIR)/closed)/work/*; do \
			ln -s $$view $(VIEWS_FAULT_DIR)/$$fault/$${view#$(abspath $(VIEWS_DIR)/closed)/}; \
		done; \
		rm $(VIEWS_FAULT_DIR)/$$fault/$$target; \
		awk "$$program" $(VIEWS_DIR)/closed/$$source > $(VIEWS_FAULT_DIR)/$$fault/$$target; \
		if cmp -s $(VIEWS_DIR)/closed/$$target $(VIEWS_FAULT_DIR)/$$fault/$$target; then \
			echo "views-check-fault: the fault changed nothing"; exit 1; \
		fi; \
		if $(PYTHON) scripts/check_views.py check --views $(VIEWS_FAULT_DIR)/$$fault --def $(VIEWS_closed_DEF) \
			--gds $(VIEWS_closed_GDS) --modes $(VIEWS_closed_MODES) --model-sdc $(VIEWS_MODEL_SDC_ARGUMENTS) \
			--signoff $(VIEWS_closed_SIGNOFF) --scan-chains $(SCAN_CHAINS) --core-period $(CORE_PERIOD) $(VIEWS_DROP_IN_ARGUMENTS) \
			> $(VIEWS_FAULT_DIR)/$$fault.log 2>&1; then \
			echo "views-check-fault: the check passed the $$fault fault"; exit 1; \
		fi; \
		grep -E '^FAIL|mismatches' $(VIEWS_FAULT_DIR)/$$fault.log; \
	done
	@echo "views-check-fault: the check failed on each bad view, as it must"
