# Release 1.4's tool recipes, included by the top Makefile after gated/gated.mk

# Equivalence of the gated netlist with its reference
# The variables and the copy with gates taken out come from gated/gated.mk.
gated-equiv: $(GATED_REF_SYN_DIR)/rueda_dtx.v $(GATED_EQUIV_NETLIST) gated/open_gates.py
	mkdir -p $(GATED_EQUIV_DIR)-input
	$(PYTHON) gated/open_gates.py $(GATED_EQUIV_NETLIST) $(GATED_EQUIV_DIR)-input/rueda_dtx.v \
	  $(foreach pattern,$(GATED_OPEN_GATES),--open '$(pattern)') > $(GATED_EQUIV_DIR)-input/open_gates.log
	head -1 $(GATED_EQUIV_DIR)-input/open_gates.log
	$(EQUIV_GATES_CMD) $(GATED_EQUIV_DIR)-input/rueda_dtx.v $(GATED_EQUIV_DIR) $(GATED_REF_SYN_DIR)/rueda_dtx.v \
	  $(GATED_REF_SYN_DIR)/stages $(GATED_SYN_DIR)/stages > $(GATED_EQUIV_DIR).log 2>&1 || (tail -5 $(GATED_EQUIV_DIR).log; exit 1)
	tail -2 $(GATED_EQUIV_DIR).log

# A copy whose FCW, PHASE and GAIN gate stays shut in clk_bb's reset must
# fail the proof, with one of that gate's registers named as differing. The
# tool calls it inconclusive rather than not equal, because the gates'
# counters have no partner in the reference.
gated-equiv-fault: $(GATED_REF_SYN_DIR)/rueda_dtx.v $(GATED_SYN_DIR)/rueda_dtx.v gated/open_gates.py \
    tests/cases/gate_closed_in_reset.py
	mkdir -p $(GATED_EQUIV_DIR)-fault-input
	$(PYTHON) tests/cases/gate_closed_in_reset.py $(GATED_SYN_DIR)/rueda_dtx.v $(GATED_EQUIV_DIR)-fault-input/closed.v
	$(PYTHON) gated/open_gates.py $(GATED_EQUIV_DIR)-fault-input/closed.v $(GATED_EQUIV_DIR)-fault-input/rueda_dtx.v \
	  $(foreach pattern,$(GATED_OPEN_GATES),--open '$(pattern)') > $(GATED_EQUIV_DIR)-fault-input/open_gates.log
	! $(EQUIV_GATES_CMD) $(GATED_EQUIV_DIR)-fault-input/rueda_dtx.v $(GATED_EQUIV_DIR)-fault $(GATED_REF_SYN_DIR)/rueda_dtx.v \
	  $(GATED_REF_SYN_DIR)/stages $(GATED_SYN_DIR)/stages > $(GATED_EQUIV_DIR)-fault.log 2>&1
	grep -m1 'Verdict: .*u_chan_b[.]u_bb_ctrl[.]\(fcw\|phase\|gain\|tag\)[^ ]*:data differs' $(GATED_EQUIV_DIR)-fault/eqcheck.log

.PHONY: gated-equiv gated-equiv-fault
