# clock controller bench on the routed netlist, with SDF at the slow and fast corners
# OCC_GATE_SPEF names the folder of the corner SPEF files (corner.spef), from sign-off or hand-off.
OCC_GATE_SPEF ?= $(SIGNOFF_OUT)/parasitics
OCC_GATE_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
OCC_GATE_NETLIST ?= $(BUILD)/iecc.v

.PHONY: occ-gate
occ-gate:
	BUILD=$(BUILD) NETLIST=$(OCC_GATE_NETLIST) SPEF_DIR=$(OCC_GATE_SPEF) CORNERS="$(OCC_GATE_CORNERS)" \
	    bash tests/occ_gate/run.sh
