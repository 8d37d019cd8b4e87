# Clock gate activity of release 1.4, included by the top Makefile

# The RTL of DESIGN_JSON unless GATING_NETLIST names a netlist. DESIGN_JSON
# must list the gated sources, and its clocks set the periods.
GATING_NETLIST ?=
DESIGN_JSON ?= build/gated/design.json
GATING_WORK ?= $(or $(CHECKS_DIR),build/checks)/gating
PYTHON ?= python3
GATING_INPUTS = tools/sim_gating.sh tests/gating/gating_tb.sv tests/netlist.py tests/gate_sim.py tests/clock_periods.py

# The faults are planted in a copy of GATING_FAULT_NETLIST
GATING_FAULT_NETLIST ?= build/gated/syn/rueda_dtx.v
GATING_FAULT_DIR ?= $(GATING_WORK)-faults
GATING_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: check-gating gating-faults gating-fault-held-open gating-fault-closed-in-reset

check-gating: $(GATING_INPUTS)
	GATING_WORK=$(GATING_WORK) DESIGN_JSON=$(DESIGN_JSON) tools/sim_gating.sh $(GATING_NETLIST)

# Each fault must fail the check with its own miss, so that a crash of the
# check does not pass for the fault
gating-faults:
	status=0; \
	$(GATING_MAKE) gating-fault-held-open || status=1; \
	$(GATING_MAKE) gating-fault-closed-in-reset || status=1; \
	exit $$status

gating-fault-held-open: $(GATING_INPUTS) tests/cases/gate_held_open.py
	mkdir -p $(GATING_FAULT_DIR)
	$(PYTHON) tests/cases/gate_held_open.py $(GATING_FAULT_NETLIST) $(GATING_FAULT_DIR)/held_open.v
	! GATING_WORK=$(GATING_FAULT_DIR)/held_open DESIGN_JSON=$(DESIGN_JSON) \
	  tools/sim_gating.sh $(GATING_FAULT_DIR)/held_open.v > $(GATING_FAULT_DIR)/held_open.log 2>&1
	grep -m1 '^EDGE u_chan_a.u_playback.u_gate_ram2: ' $(GATING_FAULT_DIR)/held_open.log
	grep -m1 '^MISS u_chan_a.u_playback.u_gate_ram2 dfe_stream: ' $(GATING_FAULT_DIR)/held_open.log

gating-fault-closed-in-reset: $(GATING_INPUTS) tests/cases/gate_closed_in_reset.py tests/cases/gate_held_open.py
	mkdir -p $(GATING_FAULT_DIR)
	$(PYTHON) tests/cases/gate_closed_in_reset.py $(GATING_FAULT_NETLIST) $(GATING_FAULT_DIR)/closed_in_reset.v
	! GATING_WORK=$(GATING_FAULT_DIR)/closed_in_reset DESIGN_JSON=$(DESIGN_JSON) \
	  tools/sim_gating.sh $(GATING_FAULT_DIR)/closed_in_reset.v > $(GATING_FAULT_DIR)/closed_in_reset.log 2>&1
	grep -m1 '^MISS u_chan_b.u_bb_ctrl.u_gate_plan reset_bb: ' $(GATING_FAULT_DIR)/closed_in_reset.log
