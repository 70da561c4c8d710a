# ECO names a functional ECO on the release's routed database (eco/NAME.mk), built in
# build/iecc_NAME; without it the release itself is built. ECOS lists the ECOs that the
# release carries: none, since the release is laid out from its own RTL. ECO 1's patches
# apply to the RTL of release 1.1 and run at commit f0964b5 (README, Releases).
ECO ?=
ECOS =
BUILD ?= build/iecc$(if $(ECO),_$(ECO))
THREADS ?= 8
# Chien positions searched per cycle; empty keeps the width written in the top
CHIEN_WIDTH ?=
PLATFORM = $(BUILD)/platform
SIGNOFF_CONFIG ?= signoff/iecc$(if $(ECO),_$(ECO)).toml

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
export TMPDIR = /tmp
export BUILD PLATFORM THREADS

TOP = iecc
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES = func shift capture
SDC = $(wildcard flow/constraints/*.sdc)
OPENROAD = openroad -no_init -exit

.PHONY: all platform synth floorplan global place cts hold grt route eco finish gds ci ci-flow flow-checks floorplan-rules clock-report early clean
all: gds

# stamps
# A stamp holds the hashes of a stage's inputs and is rewritten only when they change,
# so that a stage reruns on new content and not on a touched file.
INPUTS_platform = flow/platform.tcl
INPUTS_synth = $(SOURCES) flow/synth.tcl flow/config.tcl
PARAMS_synth = $(if $(CHIEN_WIDTH),CHIEN_WIDTH=$(CHIEN_WIDTH))
INPUTS_floorplan = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_global = flow/global_place.tcl flow/scan.tcl flow/clock_gates.tcl flow/clock_cluster.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_placed = flow/place.tcl flow/scan_chains.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_cts = flow/cts.tcl flow/clock_sinks.tcl flow/clock_relief.tcl flow/clock_pins.tcl flow/clock_scan.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_controller_tree.tcl flow/clock_cluster.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_hold = flow/hold.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_grt = flow/global_route.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_final = flow/detail_route.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_eco = flow/eco.tcl flow/eco_extract.tcl flow/route_config.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_iecc = flow/finish.tcl flow/lib.tcl flow/config.tcl $(SDC)
INPUTS_gds = scripts/gds.sh scripts/gds_fill_layers.py

# Own checks run side by side and each reads the stamps, so every make writes its own
# temporary file and renames it into place.
$(BUILD)/%.stamp: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha1sum $(INPUTS_$*); echo "$(PARAMS_$*)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
FORCE:

# run-time views of the kit
platform: $(PLATFORM)/done
$(PLATFORM)/done: $(BUILD)/platform.stamp
	tclsh flow/platform.tcl $(PLATFORM) | tee $(BUILD)/platform.log
	touch $@

# synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.stamp $(PLATFORM)/done
	SOURCES="$(SOURCES)" PARAMS="$(PARAMS_synth)" CLOCK_PS=12000 \
	    yosys -c flow/synth.tcl > $(BUILD)/synth.log
	tail -n 40 $(BUILD)/synth_stat.txt

# floorplan, placement and the trial clock tree
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/floorplan.stamp
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/floorplan.log

global: $(BUILD)/global.odb
$(BUILD)/global.odb: $(BUILD)/floorplan.odb $(BUILD)/global.stamp
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/global.log

place: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(BUILD)/global.odb $(BUILD)/placed.stamp
	$(OPENROAD) flow/place.tcl > $(BUILD)/place.log

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(BUILD)/cts.stamp
	$(OPENROAD) flow/cts.tcl > $(BUILD)/cts.log

# hold repair in each mode, shift and capture after func
hold: $(BUILD)/hold.odb
$(BUILD)/hold.odb: $(BUILD)/cts.odb $(BUILD)/hold.stamp
	MODE=func FROM=cts TO=hold_func $(OPENROAD) flow/hold.tcl > $(BUILD)/hold_func.log
	MODE=shift FROM=hold_func TO=hold_shift $(OPENROAD) flow/hold.tcl > $(BUILD)/hold_shift.log
	MODE=capture FROM=hold_shift TO=hold $(OPENROAD) flow/hold.tcl > $(BUILD)/hold_capture.log
	grep -h -A3 "after repair" $(BUILD)/hold_func.log $(BUILD)/hold_shift.log $(BUILD)/hold_capture.log

# global routing; detailed routing starts only without overflow
grt: $(BUILD)/grt.odb
$(BUILD)/grt.odb: $(BUILD)/hold.odb $(BUILD)/grt.stamp
	$(OPENROAD) flow/global_route.tcl > $(BUILD)/grt.log
	grep -E "Total|overflow" $(BUILD)/grt.log | tail -n 8

# MAX_OVERFLOW lets a first pass route past a few overflowing gcells
MAX_OVERFLOW ?= 0
route: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/grt.odb $(BUILD)/final.stamp
	python3 scripts/overflow.py $(BUILD)/grt.log $(MAX_OVERFLOW)
	$(OPENROAD) flow/detail_route.tcl > $(BUILD)/route.log

# slew, load, setup and hold repair on the routed database's extracted wires, with the
# clock tree's buffers untouched and every unchanged cell locked; the stage fails on any
# open net
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/final.odb $(BUILD)/eco.stamp
	$(OPENROAD) flow/eco_extract.tcl > $(BUILD)/eco_extract.log
	$(OPENROAD) flow/eco.tcl > $(BUILD)/eco.log

# the hand-off database, DEF and netlist; an ECO makes its own from the release's
finish: $(BUILD)/iecc.odb
ifeq ($(ECO),)
$(BUILD)/iecc.odb: $(BUILD)/eco.odb $(BUILD)/iecc.stamp
	$(OPENROAD) flow/finish.tcl > $(BUILD)/finish.log
else
include eco/$(ECO).mk
endif

# the layout streamed with the cells' and SRAMs' GDS
gds: $(BUILD)/iecc.gds
$(BUILD)/iecc.gds: $(BUILD)/iecc.odb $(BUILD)/gds.stamp
	bash scripts/gds.sh $(BUILD) > $(BUILD)/gds.log

# insertion and skew at the slow corner, clock-pin slew at the typical one; both always run
clock-report: $(BUILD)/cts.odb
	status=0; \
	for corner in slow typical; do \
	    STAGE=cts CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl > $(BUILD)/clock_report_$$corner.log || status=1; \
	    grep -E "^(PASS|FAIL)" $(BUILD)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# checks
# CI stops at global placement to stay quick. CHECK_STAGE names the database to check.
CHECK_STAGE ?= global

# every endpoint constrained and every SDC name found in each mode, macros legal,
# every supply pin on its net
flow-checks: $(BUILD)/$(CHECK_STAGE).odb
	for mode in $(MODES); do \
	    STAGE=$(CHECK_STAGE) MODE=$$mode $(OPENROAD) flow/checks.tcl | tee $(BUILD)/checks_$$mode.log | grep -E "^(FAIL|flow checks)"; \
	done

# The chains rule joins once the scan chains are stitched; the script then prints it as not run.
RULES ?= settings utilization keepouts pins orientation layers scan
floorplan-rules: $(BUILD)/$(CHECK_STAGE).odb
	STAGE=$(CHECK_STAGE) RULES="$(RULES)" $(OPENROAD) scripts/floorplan_rules.tcl | tee $(BUILD)/rules.log | grep -E "^(FAIL|NOT RUN|floorplan rules)"

early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CHECK_STAGE).odb

ci-flow: flow-checks floorplan-rules

# function: the bench and its mutants through the sign-off command, then the unit benches
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage
UNIT_BENCHES = codec axi dfi occ ring frontend reset latency
.PHONY: function eco-function units model picture
function: $(if $(ECO),$(BUILD)/design.json)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff/function$(if $(ECO),_$(ECO))

# each ECO's bench on its patched copy; its mutants and coverage run in its sign-off
eco-function:
	for eco in $(ECOS); do $(MAKE) --no-print-directory ECO=$$eco BUILD=build/iecc_$$eco function FUNCTION_CHECKS=lock,design,bench; done

# an ECO runs them from its patched copy
UNIT_ROOT = $(if $(ECO),$(BUILD)/src,.)
units: $(if $(ECO),$(BUILD)/design.json)
	@mkdir -p build
	@failed=0; for bench in $(UNIT_BENCHES); do \
	  echo "unit bench $$bench"; \
	  log=build/unit$(if $(ECO),_$(ECO))_$$bench.log; \
	  BUILD_DIR=$(abspath $(BUILD))/units/$$bench bash $(UNIT_ROOT)/tests/$$bench/run.sh > $$log 2>&1 \
	    && tail -n 1 $$log || { tail -n 20 $$log; failed=$$((failed + 1)); }; \
	done; \
	echo "units: $$(( $(words $(UNIT_BENCHES)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# scan shift through every chain of a stage's netlist; SCAN_CHAINS names another chain file
SCAN_CHAINS ?=
SCAN_STAGE ?= placed
.PHONY: scan-sim
scan-sim: $(BUILD)/$(SCAN_STAGE).odb
	python3 scripts/scan_shift_sim.py --build $(BUILD) --stage $(SCAN_STAGE) $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS))

# a small picture of the placed design for the README
PICTURE_STAGE ?= cts
picture: $(BUILD)/$(PICTURE_STAGE).odb
	printf 'read_db %s\nwrite_def %s\n' $(BUILD)/$(PICTURE_STAGE).odb $(BUILD)/picture.def > $(BUILD)/picture.tcl
	$(OPENROAD) $(BUILD)/picture.tcl > $(BUILD)/picture.log
	python3 scripts/layout_picture.py $(BUILD)/picture.def runs/layout.png \
	    $$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(PLATFORM)/*.lef

# the two protocol models, outside CI
model:
	$(MAKE) -C model model

ci: function $(if $(ECOS),eco-function) units antenna-test ci-flow early

# sign-off: every stage to GDS from this checkout, the sign-off command in all modes, then
# the project's own checks of the routed layout. Every check runs; the target fails at the
# end if one failed, and build/iecc/own_checks.txt lists them.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, for a run to commit.
SIGNOFF_OUT ?= build/signoff/iecc$(if $(ECO),_$(ECO))
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= $(THREADS)
.PHONY: signoff signoff-here own-checks checksums $(addprefix signoff-,$(ECOS))
# The release's own sign-off runs beside each ECO's build and sign-off, with fewer jobs while
# an ECO routes.
ECO_SIGNOFFS = $(if $(ECO),,$(addprefix signoff-,$(ECOS)))
signoff: $(BUILD)/iecc.gds
	$(MAKE) --no-print-directory checksums
	$(MAKE) --no-print-directory -k -j $(words signoff-here $(ECO_SIGNOFFS)) signoff-here $(ECO_SIGNOFFS) \
	    $(if $(ECO_SIGNOFFS),SIGNOFF_JOBS=$$(( $(THREADS) * 3 / 4 )))

signoff-here: $(BUILD)/iecc.gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -n 3 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# BUILD is exported, so an ECO's folder is passed on
$(addprefix signoff-,$(ECOS)): signoff-%:
	$(MAKE) --no-print-directory ECO=$* BUILD=build/iecc_$* signoff

# SHA-256 of the netlist and of each stage's database that exists, to compare two builds
CHECKSUMS = synth.v cones.tcl eco_routed.odb floorplan.odb global.odb placed.odb cts.odb hold.odb grt.odb final.odb final.def eco.odb eco.def iecc.odb iecc.def iecc.v iecc.gds
checksums:
	cd $(BUILD) && for file in $(CHECKSUMS); do if [ -f $$file ]; then sha256sum $$file; fi; done | tee checksums.txt

OWN_CHECKS = units scan-final fourstate clock-final rules-final occ-gate views-check setup-report antenna-gds
OWN_JOBS ?= 4
own-checks: $(BUILD)/iecc.gds
	@rm -f $(BUILD)/own_checks.txt $(BUILD)/own_*.result
	@$(MAKE) --no-print-directory -k -j $(OWN_JOBS) $(addprefix own-,$(OWN_CHECKS)) || true
	@failed=0; for check in $(OWN_CHECKS); do \
	    result=$$(cat $(BUILD)/own_$$check.result 2>/dev/null || echo FAIL); \
	    if [ "$$result" != PASS ]; then failed=$$((failed + 1)); fi; \
	    echo "$$result $$check (log $(BUILD)/own_$$check.log)" | tee -a $(BUILD)/own_checks.txt; \
	done; \
	echo "own checks: $$failed failed" | tee -a $(BUILD)/own_checks.txt; \
	test $$failed -eq 0

# one own check, its verdict in BUILD/own_CHECK.result
own-%:
	@if $(MAKE) --no-print-directory $* > $(BUILD)/own_$*.log 2>&1; then echo PASS; else echo FAIL; fi > $(BUILD)/own_$*.result

.PHONY: scan-final fourstate clock-final rules-final setup-report antenna-gds antenna-test
# the antenna rule on the streamed GDS, with the cells' and SRAMs' own metal and gates
# (scripts/gds_antenna.py); the findings go to BUILD/reports/gds_antenna.json
antenna-gds: $(BUILD)/iecc.gds
	mkdir -p $(BUILD)/reports
	klayout -b -r scripts/gds_antenna.py -rd gds=$(BUILD)/iecc.gds -rd def_file=$(BUILD)/iecc.def \
	    -rd tech_lef=$$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	    -rd lefs="$$(echo $(PLATFORM)/sky130_fd_sc_hd.lef $(PLATFORM)/sky130_sram_*.lef)" \
	    -rd report=$(BUILD)/reports/gds_antenna.json -rd threads=$(THREADS) > $(BUILD)/gds_antenna.log 2>&1 || true
	tail -n 15 $(BUILD)/gds_antenna.log
	grep -q "^PASS" $(BUILD)/gds_antenna.log

# the GDS antenna check on small layouts that it must fail and pass (tests/antenna)
antenna-test:
	bash tests/antenna/run.sh $(BUILD)/antenna_test

# worst setup slack of each clock, mode and corner from sign-off's path reports, latch ends apart
setup-report:
	python3 scripts/setup_slack.py $(SIGNOFF_OUT) --csv $(BUILD)/setup_slack.csv

scan-final:
	$(MAKE) scan-sim SCAN_STAGE=iecc

# the whole block four-state from power-up; FOURSTATE_NETLIST names another netlist, or rtl
FOURSTATE_NETLIST ?= $(BUILD)/iecc.v
fourstate: $(BUILD)/iecc.odb
	BUILD_DIR=$(BUILD) bash tests/fourstate/run.sh $(FOURSTATE_NETLIST)

# insertion, skew and clock-network slew at every corner in every mode, on extracted wires
clock-final: $(BUILD)/iecc.odb
	status=0; \
	for mode in $(MODES); do \
	    for corner in slow typical fast; do \
	        STAGE=iecc MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_tree_report.tcl \
	            > $(BUILD)/clock_final_$${mode}_$$corner.log || status=1; \
	        grep -E "^(PASS|FAIL)" $(BUILD)/clock_final_$${mode}_$$corner.log || status=1; \
	    done; \
	done; \
	exit $$status

rules-final:
	$(MAKE) floorplan-rules CHECK_STAGE=iecc RULES="$(RULES) chains"

include tests/occ_gate/occ_gate.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)
