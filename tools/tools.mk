# Tool invocations, included by the top Makefile

SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr -threads 4 -no_splash -exit
SIM_CMD ?= poppy sim --threads 4
EQUIV_CMD ?= tclsh tools/equiv.tcl
EQUIV_GATES_CMD ?= tclsh tools/equiv_gates.tcl
SPARE_MAP_CMD ?= gatesyn tools/spare_map.tcl {input} {output}

# RTL sources, from design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Synthesis
SYN_DIR ?= build/syn
SYNTH_VT ?= RVT LVT SLVT
SYNTH_LEAK_PRICE ?= 0.5
SYNTH_SDC ?= constraints/func.sdc
SYNTH_INPUTS = tools/synth.tcl tools/synth_report.tcl tools/libraries.tcl $(wildcard constraints/*.sdc) \
  $(wildcard $(dir $(SYNTH_SDC))*.sdc)

.PHONY: synth equiv

synth: $(SYN_DIR)/rueda_dtx.v

$(SYN_DIR)/rueda_dtx.v: $(RTL_FILES) $(SYNTH_INPUTS)
	mkdir -p $(SYN_DIR)
	rm -rf $(SYN_DIR)/stages
	SYNTH_VT="$(SYNTH_VT)" SYNTH_LEAK_PRICE="$(SYNTH_LEAK_PRICE)" SYNTH_SDC="$(SYNTH_SDC)" \
	  $(SYNTH_CMD) tools/synth.tcl $(SYN_DIR) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
	  || (tail -20 $(SYN_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYN_DIR)/synth.log || true
	cat $(SYN_DIR)/synth_counts.txt

# Equivalence with the RTL
# EQUIV_NETLIST names the netlist to prove; the stages of the synthesis run
# guide the search for layout netlists too.
EQUIV_NETLIST ?= $(SYN_DIR)/rueda_dtx.v
EQUIV_DIR ?= $(SYN_DIR)/equiv

equiv: $(EQUIV_NETLIST) $(SYN_DIR)/rueda_dtx.v
	$(EQUIV_CMD) $(EQUIV_NETLIST) $(EQUIV_DIR) $(SYN_DIR)/stages $(RTL_FILES) > $(EQUIV_DIR).log 2>&1 \
	  || (tail -5 $(EQUIV_DIR).log; exit 1)
	tail -2 $(EQUIV_DIR).log
