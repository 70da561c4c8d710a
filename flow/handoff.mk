# hand-off views of the routed block for chip integration, and their read-back check
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

INPUTS_handoff_views = flow/handoff_views.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_handoff_spef = flow/handoff_parasitics.tcl flow/lib.tcl flow/config.tcl
INPUTS_handoff_models = flow/handoff_timing.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_handoff_sdc = flow/handoff_sdc.tcl flow/lib.tcl flow/config.tcl $(SDC)

HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iecc_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF)/iecc.gds $(HANDOFF)/iecc.lef $(HANDOFF)/iecc.v $(HANDOFF)/iecc_physical.v \
    $(HANDOFF)/iecc_scan.json $(HANDOFF_SPEF) $(foreach mode,$(MODES),$(HANDOFF)/iecc_$(mode).sdc) \
    $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/iecc_$(mode)_$(corner).lib))

.PHONY: handoff handoff-check views views-check
views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# The release hands off the layout of its last ECO, if it carries one.
ifeq ($(ECO)$(ECOS),)
handoff: views
handoff-check: views-check
else ifeq ($(ECO),)
handoff handoff-check: $(BUILD)/iecc.gds
	$(MAKE) --no-print-directory ECO=$(lastword $(ECOS)) BUILD=build/iecc_$(lastword $(ECOS)) \
	    $(if $(filter handoff,$@),views,views-check)
else
handoff: views
handoff-check: views-check
endif

$(HANDOFF)/iecc.gds: $(BUILD)/iecc.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/iecc.lef $(HANDOFF)/iecc.v $(HANDOFF)/iecc_physical.v $(HANDOFF)/iecc_scan.json &: \
        $(BUILD)/iecc.odb $(BUILD)/handoff_views.stamp
	@mkdir -p $(HANDOFF_WORK)
	$(OPENROAD) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log
	grep "^chain" $(HANDOFF_WORK)/views.log

$(HANDOFF_SPEF) &: $(BUILD)/iecc.odb $(BUILD)/handoff_spef.stamp
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(OPENROAD) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log

# the budgets' reference registers are chosen with every corner's wires loaded
$(HANDOFF)/iecc_%.sdc: $(HANDOFF_SPEF) $(BUILD)/handoff_sdc.stamp
	@mkdir -p $(HANDOFF_WORK)
	MODE=$* $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log

define handoff_model
$(HANDOFF)/iecc_$(1)_$(2).lib: $(HANDOFF)/iecc_$(2).spef $(BUILD)/handoff_models.stamp
	@mkdir -p $(HANDOFF_WORK)
	MODE=$(1) CORNER=$(2) $$(OPENROAD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

views-check: views
	$(HANDOFF_PYTHON) scripts/handoff_check.py --build $(BUILD) --modes "$(MODES)" --corners "$(HANDOFF_CORNERS)" \
	    | tee $(HANDOFF_WORK)/check.log
