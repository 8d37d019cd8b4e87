# Project checks beside sign-off, included by the top Makefile

# The routed design once there is one, else the synthesized netlist and the
# newest layout with clock trees
CHECKS_DIR ?= build/checks
CHECKS_PNR_DIR ?= build/pnr
OCC_NETLIST ?= $(firstword $(wildcard $(CHECKS_PNR_DIR)/final.v) $(SYN_DIR)/rueda_dtx.v)
SCAN_NETLIST ?=
TARGETS_DEF ?= $(wildcard $(CHECKS_PNR_DIR)/final.def)
TARGETS_SPEF ?= $(wildcard $(CHECKS_PNR_DIR)/final.spef)
CHECK_SIM_INPUTS = tests/netlist.py tests/gate_sim.py

.PHONY: checks check-occ check-scan check-xprop check-targets

checks: check-occ check-scan check-xprop check-targets

# Clock controllers in the netlist, from an unknown start with unit delays
check-occ: $(OCC_NETLIST) $(CHECK_SIM_INPUTS) tests/occ/occ_setup.py tests/occ/occ_tb.sv tests/occ/occ_monitor.sv
	OCC_WORK=$(CHECKS_DIR)/occ tools/sim_occ.sh $(OCC_NETLIST)

# Every scan chain of the stitched netlist, before and after a capture
check-scan: $(CHECK_SIM_INPUTS) tests/scan/scan_setup.py tests/scan/scan_tb.sv
	SCAN_WORK=$(CHECKS_DIR)/scan tools/sim_scan.sh $(SCAN_NETLIST)

# Unknown values after reset, RTL in four states
check-xprop: tests/xprop/xprop_tb.sv
	XPROP_WORK=$(CHECKS_DIR)/xprop tools/sim_xprop.sh

# Timing targets on the layout with clock trees
check-targets: scripts/targets_timing.tcl
	mkdir -p $(CHECKS_DIR)
	TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_DIR=$(CHECKS_DIR)/targets \
	  openroad -no_splash -exit -no_init scripts/targets_timing.tcl > $(CHECKS_DIR)/targets.log 2>&1; \
	  status=$$?; tail -1 $(CHECKS_DIR)/targets.log; exit $$status
