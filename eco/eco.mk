# Release 1.1, the polarity ECO on the 1.0 routed database, included by the top Makefile

ECO_BUILD ?= build/eco
ECO_SRC ?= $(ECO_BUILD)/src
ECO_SYN_DIR ?= $(ECO_BUILD)/syn
ECO_PNR_DIR ?= $(ECO_BUILD)/pnr
ECO_CHECKS_DIR ?= $(ECO_BUILD)/checks
ECO_PATCHES ?= eco/rtl.patch eco/test.patch
ECO_CONFIG ?= signoff/rueda_dtx_polarity.toml

.PHONY: eco-force eco-src eco-synth eco-patch eco-edit eco-route eco-repair eco-layout eco-gds eco-checks \
        eco-handoff eco-faults eco-image signoff-polarity ci-polarity

# Patched copy
# The patches go onto a fresh copy of the committed sources in a staging
# folder, and rsync writes only the files whose content differs into the copy.
# The stamp carries the date of the last try and the patches it took, so an
# unchanged copy keeps its dates and synthesis and layout are not redone.
ECO_TREES := rtl tb model
ECO_STAGING := $(ECO_BUILD)/staging
ECO_SOURCES := $(shell git ls-files -- $(ECO_TREES) design.json)
ECO_RTL_LIST = $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'
ECO_RTL_FILES := $(if $(wildcard $(ECO_SRC)/design.json),$(shell $(ECO_RTL_LIST) $(ECO_SRC)/design.json),\
  $(addprefix $(ECO_SRC)/,$(shell $(ECO_RTL_LIST) design.json)))
ECO_COPY := $(ECO_SRC)/design.json $(ECO_RTL_FILES)
ECO_COPY_MISSING := $(filter-out $(wildcard $(ECO_COPY)),$(ECO_COPY))
ECO_COPY_PATCHES := $(shell cat $(ECO_BUILD)/src.stamp 2>/dev/null)
ECO_COPY_STALE := $(ECO_COPY_MISSING)$(filter-out $(ECO_PATCHES),$(ECO_COPY_PATCHES))$(filter-out $(ECO_COPY_PATCHES),$(ECO_PATCHES))

$(ECO_BUILD)/src.stamp: $(ECO_PATCHES) $(ECO_SOURCES) eco/design_json.py $(if $(ECO_COPY_STALE),eco-force)
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING) $(ECO_SRC)
	git ls-files -z -- $(ECO_TREES) design.json | xargs -0 cp --parents -t $(ECO_STAGING)
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_STAGING) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$file \
	    || { echo "eco-src: $$file does not apply to the committed sources"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py --design $(ECO_STAGING)/design.json --copy $(ECO_SRC) --trees $(ECO_TREES) \
	  --check $(ECO_STAGING) -o $(ECO_STAGING)/design.json
	rsync -rc --delete --itemize-changes $(ECO_STAGING)/ $(ECO_SRC)/ > $(ECO_BUILD)/src.log
	@echo "eco-src: $$(grep -c '^>f' $(ECO_BUILD)/src.log) files written," \
	  "$$(grep -c '^\*deleting' $(ECO_BUILD)/src.log) deleted"
	rm -rf $(ECO_STAGING)
	echo $(ECO_PATCHES) > $@

$(ECO_COPY): $(ECO_BUILD)/src.stamp ;

eco-src: $(ECO_COPY)

# Synthesis of the copy
# The synthesis rule is reused with the frozen settings, only the folder and
# the RTL files change. Inside that second make the rule of tools.mk stands.
ifneq ($(SYN_DIR),$(ECO_SYN_DIR))
$(ECO_SYN_DIR)/rueda_dtx.v: $(ECO_SRC)/design.json $(ECO_RTL_FILES) $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory synth SYN_DIR=$(ECO_SYN_DIR) RTL_FILES="$$($(ECO_RTL_LIST) $(ECO_SRC)/design.json)"
endif

eco-synth: $(ECO_SYN_DIR)/rueda_dtx.v

# Netlist patch
# Derived from the 1.0 routed netlist and the copy's synthesized netlist, for
# the registers whose next state the RTL change touches. 1.0's files are named
# by their absolute paths, as for the hand-off, so that make takes them as
# given and the ECO never reruns the 1.0 flow; make signoff builds them first.
# The patch is replaced only when its content changes, with a stamp as for the
# copy.
ECO_BASE_ODB ?= $(abspath $(PNR_DIR)/final.odb)
ECO_BASE_NETLIST ?= $(abspath $(PNR_DIR)/final.v)
ECO_PATCH_JSON ?= $(ECO_BUILD)/patch.json
ECO_CHANGED ?= u_chan_*.u_node.ring_out[[]3]* u_chan_*.u_out.pulse*
ECO_PATCH_OPTIONS ?=
ECO_DERIVE = $(PYTHON) eco/derive_patch.py --layout $(ECO_BASE_NETLIST) --new $(ECO_SYN_DIR)/rueda_dtx.v \
  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(foreach pattern,$(ECO_CHANGED),--changed '$(pattern)') \
  $(ECO_PATCH_OPTIONS) -o $(ECO_PATCH_JSON).new

$(ECO_BUILD)/patch.stamp: $(ECO_BASE_NETLIST) $(ECO_SYN_DIR)/rueda_dtx.v eco/derive_patch.py \
    $(if $(wildcard $(ECO_PATCH_JSON)),,eco-force)
	$(ECO_DERIVE) > $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	tail -3 $(ECO_BUILD)/patch.log
	cmp -s $(ECO_PATCH_JSON).new $(ECO_PATCH_JSON) && rm $(ECO_PATCH_JSON).new || mv $(ECO_PATCH_JSON).new $(ECO_PATCH_JSON)
	touch $@

$(ECO_PATCH_JSON): $(ECO_BUILD)/patch.stamp ;

eco-patch: $(ECO_PATCH_JSON)

# Layout stages on the 1.0 database
# Each stage opens the database of the one before, as in the 1.0 flow, and
# the first one opens 1.0's routed database with the patch.
ECO_FLOW := eco/common.tcl $(FLOW_COMMON)

define run_eco_stage
	mkdir -p $(ECO_PNR_DIR)
	@start=$$(date +%s); \
	ECO_BASE=$(ECO_BASE_ODB) ECO_PATCH=$(ECO_PATCH_JSON) ECO_DIR=$(ECO_PNR_DIR) \
	  $(PNR_CMD) eco/$(1).tcl > $(ECO_PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(ECO_PNR_DIR)/$(2).log; exit 1; }; \
	grep -E '^(ECO|Final): ' $(ECO_PNR_DIR)/$(2).log || true; \
	echo "eco $(2): $$(( $$(date +%s) - start )) s"
endef

$(ECO_PNR_DIR)/1_edit.odb: $(ECO_BASE_ODB) $(ECO_PATCH_JSON) eco/edit.tcl $(ECO_FLOW)
	$(call run_eco_stage,edit,1_edit)

$(ECO_PNR_DIR)/2_route.odb: $(ECO_PNR_DIR)/1_edit.odb eco/route.tcl $(ECO_FLOW)
	$(call run_eco_stage,route,2_route)

$(ECO_PNR_DIR)/3_repair.odb: $(ECO_PNR_DIR)/2_route.odb eco/repair.tcl $(ECO_FLOW) $(SDC_FILES)
	$(call run_eco_stage,repair,3_repair)

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/3_repair.odb eco/final.tcl $(ECO_FLOW) $(SDC_FILES)
	$(call run_eco_stage,final,final)

eco-edit: $(ECO_PNR_DIR)/1_edit.odb
eco-route: $(ECO_PNR_DIR)/2_route.odb
eco-repair: $(ECO_PNR_DIR)/3_repair.odb
eco-layout: $(ECO_PNR_DIR)/final.odb

# GDS of the ECO layout, streamed as for 1.0
$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/merge_gds.py flow/settings.tcl
	$(PYTHON_KLAYOUT) flow/merge_gds.py --settings flow/settings.tcl $(ECO_PNR_DIR)/final.def $@ \
	  > $(ECO_PNR_DIR)/final_gds.log 2>&1 || { tail -5 $(ECO_PNR_DIR)/final_gds.log; exit 1; }
	tail -1 $(ECO_PNR_DIR)/final_gds.log

eco-gds: $(ECO_PNR_DIR)/final.gds

# Picture of the ECO for the README: its cells and nets over 1.0's routing
eco-image: $(ECO_PNR_DIR)/final.odb eco/image.py flow/image.py flow/settings.tcl
	$(PYTHON_KLAYOUT) eco/image.py --settings flow/settings.tcl --width $(IMAGE_WIDTH) \
	  --start $(PNR_DIR)/final.def $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.png

# Project checks on the ECO layout
# The same recipes as for 1.0, pointed at the ECO's netlist, DEF and
# parasitics and at the patched RTL, each in its own folder.
ECO_CHECK_SETTINGS = CHECKS_DIR=$(ECO_CHECKS_DIR) CHECKS_PNR_DIR=$(ECO_PNR_DIR) DESIGN_JSON=$(ECO_SRC)/design.json \
  SCAN_NETLIST=$(ECO_PNR_DIR)/final.v TARGETS_DEF=$(ECO_PNR_DIR)/final.def \
  TARGETS_SPEF=$(ECO_PNR_DIR)/final.spef XPROP_RTL="$$($(ECO_RTL_LIST) $(ECO_SRC)/design.json)"

# The chain-end rule also takes the ECO's own crossing launches, which the
# frozen flow settings do not name.
ECO_CROSSING_LAUNCH ?= (^|[./])(u_node[./]invert|u_bb_ctrl[./]load_invert)([^A-Za-z0-9_]|$$)

eco-checks: $(ECO_PNR_DIR)/final.odb $(ECO_COPY)
	mkdir -p $(ECO_CHECKS_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_SETTINGS) || status=1; \
	$(CHECK_LAYOUT:--def=--crossing-launch '$(ECO_CROSSING_LAUNCH)' --def) $(ECO_PNR_DIR)/final.def \
	  > $(ECO_CHECKS_DIR)/layout.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN)' $(ECO_CHECKS_DIR)/layout.log; tail -1 $(ECO_CHECKS_DIR)/layout.log; \
	exit $$status

# Faulty patches that the polarity run must catch: INVERT applied to the idle
# word, and INVERT taking effect in the middle of a stream
ECO_FAULTS ?= tests/cases/polarity_idle_inverted.patch tests/cases/polarity_mid_stream.patch

eco-faults: $(ECO_PATCHES) $(ECO_FAULTS) tests/cases/expect_bench_fail.sh
	status=0; \
	for fault in $(ECO_FAULTS); do \
	  tests/cases/expect_bench_fail.sh $$fault polarity $(ECO_CHECKS_DIR)/faults/$$(basename $$fault .patch) || status=1; \
	done; \
	exit $$status

# Sign-off of the ECO
signoff-polarity: $(ECO_PNR_DIR)/final.gds $(ECO_SRC)/design.json
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	$(MAKE) --no-print-directory eco-faults || status=1; \
	exit $$status

# CI: sign-off's checks of the patched design and bench, with coverage and
# mutants as for 1.0, and the two faults of the configuration planted in the
# patched copy
ECO_CI_GROUPS ?= lock,design,bench,coverage,mutants,faults
ci-polarity: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_CI_GROUPS) --out build/signoff-ci-polarity

# Hand-off views of the ECO layout
# The second pass goes through the same rules into its own folder, and takes
# the ECO database and GDS as given.
ECO_HANDOFF_DIR ?= $(ECO_BUILD)/handoff
eco-handoff: gds
	$(MAKE) --no-print-directory $(ECO_PNR_DIR)/final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  HANDOFF_ODB=$(abspath $(ECO_PNR_DIR)/final.odb) HANDOFF_GDS=$(abspath $(ECO_PNR_DIR)/final.gds)

