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
GATED_CONSTRAINTS ?= $(G12_CONSTRAINTS)
GATED_RELEASE_OUT ?= build/signoff-release-gated
GATED_CI_OUT ?= build/signoff-ci-gated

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
GATED_SETTINGS = PNR_GRADE=g12 PNR_GATED=1 PNR_DIR=$(GATED_PNR_DIR) PNR_CONSTRAINTS=$(GATED_CONSTRAINTS) \
  PNR_SDC=$(GATED_CONSTRAINTS)/flow.sdc SYN_DIR=$(GATED_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
  CHECKS_DIR=$(GATED_CHECKS_DIR) CHECKS_PNR_DIR=$(GATED_PNR_DIR) DESIGN_JSON=$(GATED_DESIGN_JSON) \
  TARGETS_SDC_DIR=$(GATED_CONSTRAINTS) SIGNOFF_CONFIG=$(GATED_CONFIG)
GATED_MAKE = $(MAKE) --no-print-directory $(GATED_SETTINGS) RTL_FILES="$$($(ECO_RTL_LIST) $(GATED_DESIGN_JSON))"
GATED_STAGE_ENV = PNR_GRADE=g12 PNR_GATED=1 PNR_DIR=$(GATED_PNR_DIR) PNR_CONSTRAINTS=$(GATED_CONSTRAINTS) \
  PNR_SDC=$(GATED_CONSTRAINTS)/flow.sdc PNR_NETLIST=$(GATED_SYN_DIR)/rueda_dtx.v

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


# The flow's count of unclocked endpoints must stop on a register whose clock
# pin is taken off
GATED_UNCLOCKED_FAULT ?= gated-unclocked-fault
gated-unclocked-fault: $(GATED_PNR_DIR)/7_cts.odb tests/cases/unclock_register.tcl
	$(GATED_STAGE_ENV) $(PNR_CMD) tests/cases/unclock_register.tcl > $(GATED_PNR_DIR)/unclocked_fault.log 2>&1
	grep -m1 '^Fault: [0-9]* unclocked or untimed pins' $(GATED_PNR_DIR)/unclocked_fault.log

.PHONY: gated-unclocked-fault

# Project checks on the gated layout
# The grade's recipes at its clocks, the pin table against 1.3's layout, the
# layout check with the crossings of INVERT and OVERLOAD_MUTE, the spare
# checks, the gate activity of the final netlist with its two faults, the
# equivalence with the reference and its fault, the flow's count of
# unclocked endpoints and its fault, and the gates' enable paths, which must
# all start in the gate's own clock, and their fault.
GATED_CROSSING_LAUNCH ?= (^|[./])(u_node[./](invert|overload_mute)|u_bb_ctrl[./](load_invert|load_mute))([^A-Za-z0-9_]|$$)
GATED_CHECK_LAYOUT = $(CHECK_LAYOUT:--def=--crossing-launch '$(GATED_CROSSING_LAUNCH)' --def)

gated-checks: $(GATED_DESIGN_JSON) $(GATED_PNR_DIR)/final.odb
	mkdir -p $(GATED_CHECKS_DIR)
	status=0; \
	$(PYTHON) grade/release_pins.py $(GATED_PNR_DIR)/final.def --check $(G12_PINS) || status=1; \
	$(GATED_MAKE) -k checks || status=1; \
	$(GATED_CHECK_LAYOUT) $(GATED_PNR_DIR)/final.def > $(GATED_CHECKS_DIR)/layout.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN)' $(GATED_CHECKS_DIR)/layout.log; tail -1 $(GATED_CHECKS_DIR)/layout.log; \
	$(CHECK_SPARES) $(GATED_PNR_DIR)/final.def > $(GATED_CHECKS_DIR)/spares.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(GATED_CHECKS_DIR)/spares.log; \
	$(MAKE) --no-print-directory g12-spares-fault g12-spare-kinds-fault G12_PNR_DIR=$(GATED_PNR_DIR) \
	  G12_BUILD=$(GATED_BUILD) || status=1; \
	$(MAKE) --no-print-directory check-gating GATING_NETLIST=$(GATED_PNR_DIR)/final.v \
	  DESIGN_JSON=$(GATED_DESIGN_JSON) GATING_WORK=$(GATED_CHECKS_DIR)/gating || status=1; \
	$(MAKE) --no-print-directory gating-faults DESIGN_JSON=$(GATED_DESIGN_JSON) \
	  GATING_WORK=$(GATED_CHECKS_DIR)/gating GATING_FAULT_NETLIST=$(GATED_SYN_DIR)/rueda_dtx.v || status=1; \
	$(MAKE) --no-print-directory gated-equiv || status=1; \
	$(MAKE) --no-print-directory gated-equiv-fault || status=1; \
	$(if $(GATED_UNCLOCKED_FAULT),$(MAKE) --no-print-directory $(GATED_UNCLOCKED_FAULT) || status=1;) \
	$(MAKE) --no-print-directory gated-gate-paths || status=1; \
	$(MAKE) --no-print-directory gated-gate-paths-fault || status=1; \
	exit $$status

# Picture of the gated layout, with the clock gates marked
gated-image: $(GATED_DESIGN_JSON)
	$(GATED_MAKE) layout-image IMAGE_OPTIONS="--spares spare_ --gates u_gate_"

# Sign-off of release 1.4
# The layout is built first, then the whole sign-off and the project's checks
# run on it.
signoff-gated: $(GATED_DESIGN_JSON) $(GATED_COPY)
	$(GATED_MAKE) gds
	status=0; \
	$(SIGNOFF) run $(GATED_CONFIG) || status=1; \
	$(MAKE) --no-print-directory gated-checks || status=1; \
	exit $$status

release-gated: $(GATED_DESIGN_JSON)
	$(SIGNOFF) run $(GATED_CONFIG) --release --out $(GATED_RELEASE_OUT)

# CI: the lock, design and bench checks of 1.4, its flow through scan
# stitching with the layout check and sign-off's early checks, the
# equivalence of the stitched netlist with the gated RTL and that of the
# synthesized netlist with the reference
GATED_CI_GROUPS ?= lock,design,bench
ci-gated: $(GATED_DESIGN_JSON) $(GATED_COPY)
	$(SIGNOFF) run $(GATED_CONFIG) --only $(GATED_CI_GROUPS) --out $(GATED_CI_OUT)

ci-gated-place: $(GATED_DESIGN_JSON) $(GATED_COPY)
	$(GATED_MAKE) ci-place

ci-gated-equiv: $(GATED_DESIGN_JSON) $(GATED_COPY) ci-gated-place
	$(GATED_MAKE) ci-equiv
	$(MAKE) --no-print-directory gated-equiv

# Hand-off views of 1.4
# A fifth pass of the hand-off rules, whose abstract is compared with 1.3's,
# since 1.4 keeps 1.3's pins and outline.
GATED_HANDOFF_DIR ?= $(GATED_BUILD)/handoff
GATED_HANDOFF_AFTER ?= mute-handoff
GATED_HANDOFF_LAYOUT ?= gated-gds
GATED_HANDOFF_REFERENCE ?= $(MUTE_HANDOFF_DIR)/rueda_dtx.lef
gated-handoff: $(GATED_DESIGN_JSON) $(GATED_HANDOFF_AFTER) $(GATED_HANDOFF_LAYOUT)
	$(GATED_MAKE) handoff-views HANDOFF_DIR=$(GATED_HANDOFF_DIR) \
	  HANDOFF_ODB=$(abspath $(GATED_PNR_DIR)/final.odb) HANDOFF_GDS=$(abspath $(GATED_PNR_DIR)/final.gds) \
	  HANDOFF_REFERENCE_LEF=$(GATED_HANDOFF_REFERENCE)


.PHONY: gated-checks gated-image signoff-gated release-gated ci-gated ci-gated-place ci-gated-equiv gated-handoff

# Worst enable paths of the gates, setup at SS and hold at FF, in the flow's
# constraints (test pins free) and in capture, for the run record
gated-gate-paths: $(GATED_PNR_DIR)/final.odb scripts/gate_paths.tcl
	mkdir -p $(GATED_CHECKS_DIR)
	status=0; \
	for mode in flow capture; do for corner in SS FF; do \
	  GATE_DEF=$(GATED_PNR_DIR)/final.def GATE_SPEF=$(GATED_PNR_DIR)/final.spef GATE_SDC_DIR=$(GATED_CONSTRAINTS) \
	    GATE_CORNER=$$corner GATE_MODE=$$mode openroad -no_splash -exit -no_init scripts/gate_paths.tcl \
	    > $(GATED_CHECKS_DIR)/gate_paths_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep '^GATES' $(GATED_CHECKS_DIR)/gate_paths_$${mode}_$$corner.log || status=1; \
	done; done; \
	exit $$status

.PHONY: gated-gate-paths

# A copy whose settings gate takes its enable from the ring side must be
# reported as a crossing
gated-gate-paths-fault: $(GATED_PNR_DIR)/final.odb scripts/gate_paths.tcl tests/cases/cross_gate_enable.py
	mkdir -p $(GATED_CHECKS_DIR)/gate-paths-fault
	$(PYTHON) tests/cases/cross_gate_enable.py $(GATED_PNR_DIR)/final.def $(GATED_CHECKS_DIR)/gate-paths-fault/crossed.def
	! GATE_DEF=$(GATED_CHECKS_DIR)/gate-paths-fault/crossed.def GATE_SPEF=$(GATED_PNR_DIR)/final.spef \
	  GATE_SDC_DIR=$(GATED_CONSTRAINTS) GATE_CORNER=SS GATE_MODE=flow openroad -no_splash -exit -no_init \
	  scripts/gate_paths.tcl > $(GATED_CHECKS_DIR)/gate-paths-fault/crossed.log 2>&1
	grep -m1 '^GATES crossing: u_chan_a.u_bb_ctrl.u_gate_settings.u_icg/ENA from u_chan_a.u_plan.command_kind' \
	  $(GATED_CHECKS_DIR)/gate-paths-fault/crossed.log

.PHONY: gated-gate-paths-fault
