# a functional ECO on the release's routed database
# The ECO's patches go onto a copy of the design under BUILD/src, the copy is synthesised
# with the release's synthesis script, and flow/eco_function.tcl copies the changed
# registers' new cones into the release's layout.

SOURCES := $(addprefix $(BUILD)/src/,$(SOURCES))
INPUTS_source = $(ECO_PATCHES) scripts/eco_source.sh design.json $(shell find rtl tb tests model -type f | sort)
INPUTS_cones = scripts/eco_cones.py
INPUTS_eco_function = flow/eco_function.tcl flow/eco_procs.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_eco_fill = flow/eco_fill.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl

$(BUILD)/design.json: $(BUILD)/source.stamp
	bash scripts/eco_source.sh $(BUILD) $(ECO_PATCHES)

$(BUILD)/synth.stamp: $(BUILD)/design.json

# registers whose next state differs, and their new cones
$(BUILD)/cones.tcl: $(BASE_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/cones.stamp
	python3 scripts/eco_cones.py $(BASE_BUILD)/synth.v $(BUILD)/synth.v \
	    $$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	    --tcl $@ --report $(BUILD)/cones.txt

# the edit, routed, and then its fillers; the release's scan chains hold for it
$(BUILD)/eco_routed.odb: $(BASE_BUILD)/iecc.odb $(BUILD)/cones.tcl $(BUILD)/eco_function.stamp $(PLATFORM)/done
	cp $(BASE_BUILD)/scan_chains.tsv $(BUILD)/scan_chains.tsv
	BASE=$(BASE_BUILD) BASE_SHA256=$(BASE_SHA256) $(OPENROAD) flow/eco_function.tcl > $(BUILD)/eco_function.log
	grep -E "^(start|cone cells|gates removed|cells added|nets routed|changed end points|open nets|slew and load)" $(BUILD)/eco_function.log

$(BUILD)/iecc.odb: $(BUILD)/eco_routed.odb $(BUILD)/eco_fill.stamp
	$(OPENROAD) flow/eco_fill.tcl > $(BUILD)/eco_fill.log

# the ECO's testbench on the release's RTL, where the runs that the patch changes must fail
ECO_CHANGED_RUNS ?= +test=errors +test=error_record
.PHONY: bench-on-release
bench-on-release: $(BUILD)/design.json
	@mkdir -p $(BUILD)/on_release
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    design["files"] = [name.replace(sys.argv[2] + "/", "") for name in design["files"]]; \
	    design["bench"]["plusargs"] = sys.argv[4:]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	    $(BUILD)/design.json $(BUILD)/src $(BUILD)/on_release/design.json $(ECO_CHANGED_RUNS)
	sed 's#^design = .*#design = "$(BUILD)/on_release/design.json"#' $(SIGNOFF_CONFIG) > $(BUILD)/on_release/check.toml
	if signoff run $(BUILD)/on_release/check.toml --only bench -j $(THREADS) --out $(BUILD)/on_release/signoff \
	    > $(BUILD)/on_release/bench.log 2>&1; then \
	    echo "FAIL: the ECO's bench passes on the release's RTL"; exit 1; fi
	grep -E "fail run|^SIGNOFF" $(BUILD)/on_release/bench.log
	test $$(grep -c "fail run" $(BUILD)/on_release/bench.log) -eq $(words $(ECO_CHANGED_RUNS))
	echo "PASS: every changed run fails on the release's RTL"
