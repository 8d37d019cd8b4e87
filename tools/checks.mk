# Project checks beside sign-off, included by the top Makefile

# The routed design once there is one, else the synthesized netlist and the
# newest layout with clock trees
CHECKS_DIR ?= build/checks
CHECKS_PNR_DIR ?= build/pnr
SCAN_NETLIST ?=
TARGETS_DEF ?= $(wildcard $(CHECKS_PNR_DIR)/final.def)
TARGETS_SPEF ?= $(wildcard $(CHECKS_PNR_DIR)/final.spef)
CHECK_SIM_INPUTS = tests/netlist.py tests/gate_sim.py tests/clock_periods.py

# The configuration whose clocks the checks run at
# Each check takes clk_dsm's period from its clocks and runs clk_bb at twice
# that period, and fails when the file does not give them.
DESIGN_JSON ?= design.json

# The controller check takes the routed layout alone. OCC_SS_SDF and
# OCC_FF_SDF may name ready SDF files in place of those written from its
# parasitics.
OCC_NETLIST ?= $(CHECKS_PNR_DIR)/final.v
OCC_DEF ?= $(CHECKS_PNR_DIR)/final.def
OCC_SPEF ?= $(CHECKS_PNR_DIR)/final.spef
OCC_SS_SDF ?=
OCC_FF_SDF ?=

.PHONY: checks check-occ check-scan check-xprop check-targets

checks: check-occ check-scan check-xprop check-targets

# Clock controllers in the routed netlist, from an unknown start, with unit
# delays and with the layout's SDF at SS and FF
check-occ: $(CHECK_SIM_INPUTS) scripts/write_sdf.tcl tests/occ/occ_setup.py tests/occ/occ_tb.sv tests/occ/occ_monitor.sv
	OCC_WORK=$(CHECKS_DIR)/occ OCC_SS_SDF=$(OCC_SS_SDF) OCC_FF_SDF=$(OCC_FF_SDF) DESIGN_JSON=$(DESIGN_JSON) \
	  TARGETS_SDC_DIR=$(TARGETS_SDC_DIR) tools/sim_occ.sh $(OCC_NETLIST) $(OCC_DEF) $(OCC_SPEF)

# Every scan chain of the stitched netlist, before and after a capture
check-scan: $(CHECK_SIM_INPUTS) tests/scan/scan_setup.py tests/scan/scan_tb.sv
	SCAN_WORK=$(CHECKS_DIR)/scan DESIGN_JSON=$(DESIGN_JSON) tools/sim_scan.sh $(SCAN_NETLIST)

# Unknown values after reset, RTL in four states. XPROP_RTL may name RTL
# files that take the place of those of the same name in DESIGN_JSON.
XPROP_RTL ?=

check-xprop: tests/xprop/xprop_tb.sv tests/clock_periods.py $(XPROP_RTL)
	XPROP_WORK=$(CHECKS_DIR)/xprop DESIGN_JSON=$(DESIGN_JSON) tools/sim_xprop.sh $(XPROP_RTL)

# Timing targets on the layout with clock trees
# The mode constraints come from TARGETS_SDC_DIR, which check-occ's SDF reads
# too. A grade names its own folder (constraints/g12).
TARGETS_SDC_DIR ?= constraints

check-targets: scripts/targets_timing.tcl tests/clock_periods.py
	mkdir -p $(CHECKS_DIR)
	TARGETS_DEF=$(TARGETS_DEF) TARGETS_SPEF=$(TARGETS_SPEF) TARGETS_DIR=$(CHECKS_DIR)/targets DESIGN_JSON=$(DESIGN_JSON) \
	  TARGETS_SDC_DIR=$(TARGETS_SDC_DIR) openroad -no_splash -exit -no_init scripts/targets_timing.tcl > $(CHECKS_DIR)/targets.log 2>&1; \
	  status=$$?; tail -1 $(CHECKS_DIR)/targets.log; exit $$status
