# Release 1.4, clock gating on the 1.2 GHz grade, included by the top Makefile
# Release 1.3's function with clock gates, synthesized and laid out anew in
# the grade's outline and pins.

GATED_BUILD ?= build/gated
GATED_SRC ?= $(GATED_BUILD)/src
GATED_SYN_DIR ?= $(GATED_BUILD)/syn
GATED_PNR_DIR ?= $(GATED_BUILD)/pnr
GATED_CHECKS_DIR ?= $(GATED_BUILD)/checks
GATED_CONFIG ?= signoff/rueda_dtx_g12_gated.toml
GATED_PATCHES ?= $(MUTE_PATCHES) gated/playback_load.patch gated/rtl.patch
GATED_DESIGN_JSON ?= $(GATED_BUILD)/design.json

.PHONY: gated-force gated-src gated-design gated-synth

# Patched copy
# Release 1.1's, 1.3's and then 1.4's patches go onto a fresh copy of the
# committed sources, and only files whose content differs are written into
# the copy, as for the earlier releases.
GATED_STAGING := $(GATED_BUILD)/staging
GATED_RTL_FILES := $(if $(wildcard $(GATED_SRC)/design.json),$(shell $(ECO_RTL_LIST) $(GATED_SRC)/design.json),\
  $(addprefix $(GATED_SRC)/,$(shell $(ECO_RTL_LIST) design.json)))
GATED_COPY := $(GATED_SRC)/design.json $(GATED_RTL_FILES)
GATED_COPY_MISSING := $(filter-out $(wildcard $(GATED_COPY)),$(GATED_COPY))
GATED_COPY_PATCHES := $(shell cat $(GATED_BUILD)/src.stamp 2>/dev/null)
GATED_COPY_STALE := $(GATED_COPY_MISSING)$(filter-out $(GATED_PATCHES),$(GATED_COPY_PATCHES))$(filter-out $(GATED_COPY_PATCHES),$(GATED_PATCHES))

$(GATED_BUILD)/src.stamp: $(GATED_PATCHES) $(ECO_SOURCES) eco/design_json.py $(if $(GATED_COPY_STALE),gated-force)
	rm -rf $(GATED_STAGING)
	mkdir -p $(GATED_STAGING) $(GATED_SRC)
	git ls-files -z -- $(ECO_TREES) design.json | xargs -0 cp --parents -t $(GATED_STAGING)
	for file in $(GATED_PATCHES); do \
	  patch -d $(GATED_STAGING) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$file \
	    || { echo "gated-src: $$file does not apply to the committed sources"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py --design $(GATED_STAGING)/design.json --copy $(GATED_SRC) --trees $(ECO_TREES) \
	  --check $(GATED_STAGING) -o $(GATED_STAGING)/design.json
	rsync -rc --delete --itemize-changes $(GATED_STAGING)/ $(GATED_SRC)/ > $(GATED_BUILD)/src.log
	@echo "gated-src: $$(grep -c '^>f' $(GATED_BUILD)/src.log) files written," \
	  "$$(grep -c '^\*deleting' $(GATED_BUILD)/src.log) deleted"
	rm -rf $(GATED_STAGING)
	echo $(GATED_PATCHES) > $@

$(GATED_COPY): $(GATED_BUILD)/src.stamp ;

gated-src: $(GATED_COPY)

# Design description with the grade's clocks
$(GATED_DESIGN_JSON): $(GATED_SRC)/design.json $(G12_CONSTRAINTS)/periods.sdc grade/design_json.py FORCE
	$(PYTHON) grade/design_json.py --design $(GATED_SRC)/design.json --periods $(G12_CONSTRAINTS)/periods.sdc \
	  --sdc $(G12_CONSTRAINTS)/func.sdc -o $@

gated-design: $(GATED_DESIGN_JSON)

# Synthesis and layout
# The grade's flow from synthesis, on the gated copy, in a folder of its own.
GATED_SETTINGS = PNR_GRADE=g12 PNR_GATED=1 PNR_DIR=$(GATED_PNR_DIR) PNR_CONSTRAINTS=$(G12_CONSTRAINTS) \
  PNR_SDC=$(G12_CONSTRAINTS)/flow.sdc SYN_DIR=$(GATED_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
  CHECKS_DIR=$(GATED_CHECKS_DIR) CHECKS_PNR_DIR=$(GATED_PNR_DIR) DESIGN_JSON=$(GATED_DESIGN_JSON) \
  TARGETS_SDC_DIR=$(G12_CONSTRAINTS) SIGNOFF_CONFIG=$(GATED_CONFIG)
GATED_MAKE = $(MAKE) --no-print-directory $(GATED_SETTINGS) RTL_FILES="$$($(ECO_RTL_LIST) $(GATED_DESIGN_JSON))"
GATED_STAGE_ENV = PNR_GRADE=g12 PNR_GATED=1 PNR_DIR=$(GATED_PNR_DIR) PNR_CONSTRAINTS=$(G12_CONSTRAINTS) \
  PNR_SDC=$(G12_CONSTRAINTS)/flow.sdc PNR_NETLIST=$(GATED_SYN_DIR)/rueda_dtx.v

gated-synth: $(GATED_DESIGN_JSON) $(GATED_COPY)
	$(GATED_MAKE) synth

gated-floorplan gated-global-place gated-place gated-cts gated-global-route gated-route gated-gds: \
    $(GATED_DESIGN_JSON) $(GATED_COPY)
	$(GATED_MAKE) $(patsubst gated-%,%,$@)

.PHONY: gated-floorplan gated-global-place gated-place gated-cts gated-global-route gated-route gated-gds

# Reference for the gates
# Release 1.3's copy with 1.4's playback load alone, the design that 1.4 must
# equal register by register once its clock gates are read as enables.
GATED_REF_BUILD ?= $(GATED_BUILD)/reference
GATED_REF_SRC ?= $(GATED_REF_BUILD)/src
GATED_REF_PATCHES ?= $(MUTE_PATCHES) gated/playback_load.patch
GATED_REF_RTL_FILES := $(if $(wildcard $(GATED_REF_SRC)/design.json),$(shell $(ECO_RTL_LIST) $(GATED_REF_SRC)/design.json),\
  $(addprefix $(GATED_REF_SRC)/,$(shell $(ECO_RTL_LIST) design.json)))
GATED_REF_COPY := $(GATED_REF_SRC)/design.json $(GATED_REF_RTL_FILES)
GATED_REF_STAGING := $(GATED_REF_BUILD)/staging
GATED_REF_COPY_PATCHES := $(shell cat $(GATED_REF_BUILD)/src.stamp 2>/dev/null)
GATED_REF_COPY_STALE := $(filter-out $(wildcard $(GATED_REF_COPY)),$(GATED_REF_COPY))$(filter-out \
  $(GATED_REF_PATCHES),$(GATED_REF_COPY_PATCHES))$(filter-out $(GATED_REF_COPY_PATCHES),$(GATED_REF_PATCHES))

$(GATED_REF_BUILD)/src.stamp: $(GATED_REF_PATCHES) $(ECO_SOURCES) eco/design_json.py $(if $(GATED_REF_COPY_STALE),gated-force)
	rm -rf $(GATED_REF_STAGING)
	mkdir -p $(GATED_REF_STAGING) $(GATED_REF_SRC)
	git ls-files -z -- $(ECO_TREES) design.json | xargs -0 cp --parents -t $(GATED_REF_STAGING)
	for file in $(GATED_REF_PATCHES); do \
	  patch -d $(GATED_REF_STAGING) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$file \
	    || { echo "gated-reference: $$file does not apply to the committed sources"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py --design $(GATED_REF_STAGING)/design.json --copy $(GATED_REF_SRC) \
	  --trees $(ECO_TREES) --check $(GATED_REF_STAGING) -o $(GATED_REF_STAGING)/design.json
	rsync -rc --delete --itemize-changes $(GATED_REF_STAGING)/ $(GATED_REF_SRC)/ > $(GATED_REF_BUILD)/src.log
	rm -rf $(GATED_REF_STAGING)
	echo $(GATED_REF_PATCHES) > $@

$(GATED_REF_COPY): $(GATED_REF_BUILD)/src.stamp ;

# Synthesis of the reference at the grade's clocks, by the same script
GATED_REF_SYN_DIR ?= $(GATED_REF_BUILD)/syn

ifneq ($(SYN_DIR),$(GATED_REF_SYN_DIR))
$(GATED_REF_SYN_DIR)/rueda_dtx.v: $(GATED_REF_COPY) $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory synth SYN_DIR=$(GATED_REF_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
	  RTL_FILES="$$($(ECO_RTL_LIST) $(GATED_REF_SRC)/design.json)"
endif

# Equivalence of 1.4's netlist with the reference
# The register gates are proved as enables. The macro gates' clocks meet the
# macros as box pins, and the datapath registers hold behind a closed gate
# only because the datapath has settled, which no proof of one step can see,
# so both kinds are taken out of the copy that is proved, their clocks passed
# through. The gating check
# and the bench stand in for them. GATED_EQUIV_NETLIST names the netlist, by
# default the synthesized one.
GATED_EQUIV_NETLIST ?= $(GATED_SYN_DIR)/rueda_dtx.v
GATED_EQUIV_DIR ?= $(GATED_BUILD)/equiv-gates
GATED_OPEN_GATES ?= u_gate_ram[0-9]?$$ u_fifo[.]u_gate_(write|read)$$ u_gate_(datapath|delay|history_early|history_late|sums)$$

gated-equiv: $(GATED_REF_SYN_DIR)/rueda_dtx.v $(GATED_EQUIV_NETLIST) gated/open_gates.py
	mkdir -p $(GATED_EQUIV_DIR)-input
	$(PYTHON) gated/open_gates.py $(GATED_EQUIV_NETLIST) $(GATED_EQUIV_DIR)-input/rueda_dtx.v \
	  $(foreach pattern,$(GATED_OPEN_GATES),--open '$(pattern)') > $(GATED_EQUIV_DIR)-input/open_gates.log
	head -1 $(GATED_EQUIV_DIR)-input/open_gates.log
	$(EQUIV_GATES_CMD) $(GATED_EQUIV_DIR)-input/rueda_dtx.v $(GATED_EQUIV_DIR) $(GATED_REF_SYN_DIR)/rueda_dtx.v \
	  $(GATED_REF_SYN_DIR)/stages $(GATED_SYN_DIR)/stages > $(GATED_EQUIV_DIR).log 2>&1 || (tail -5 $(GATED_EQUIV_DIR).log; exit 1)
	tail -2 $(GATED_EQUIV_DIR).log

.PHONY: gated-equiv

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

.PHONY: gated-equiv-fault

# The flow's count of unclocked endpoints must stop on a register whose clock
# pin is taken off
gated-unclocked-fault: $(GATED_PNR_DIR)/7_cts.odb tests/cases/unclock_register.tcl
	$(GATED_STAGE_ENV) $(PNR_CMD) tests/cases/unclock_register.tcl > $(GATED_PNR_DIR)/unclocked_fault.log 2>&1
	grep -m1 '^Fault: [0-9]* unclocked or untimed pins' $(GATED_PNR_DIR)/unclocked_fault.log

.PHONY: gated-unclocked-fault
