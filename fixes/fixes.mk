# Release 1.5, included by the top Makefile after gated/gated.mk
# Release 1.4 with the ring node's sticky status and table address mended,
# built as an ECO on 1.4's routed database, and with shift timed through the
# data clock gates. The copy, its synthesis, the checks, the hand-off and the
# sign-off runs are 1.4's recipes in build/fixes, with 1.4's patches and then
# this release's, the constraints of constraints/gated and its own
# configuration.

FIXES_BUILD ?= build/fixes
FIXES_CONFIG ?= signoff/rueda_dtx_g12_fixes.toml
FIXES_PATCHES ?= $(GATED_PATCHES) fixes/rtl.patch fixes/test.patch
FIXES_REF_PATCHES ?= $(GATED_REF_PATCHES) fixes/rtl.patch
FIXES_CONSTRAINTS ?= constraints/gated
FIXES_SYN_DIR ?= $(FIXES_BUILD)/syn
FIXES_PNR_DIR ?= $(FIXES_BUILD)/pnr
FIXES_MAKE = $(MAKE) --no-print-directory GATED_BUILD=$(FIXES_BUILD) GATED_CONFIG=$(FIXES_CONFIG) \
  GATED_PATCHES="$(FIXES_PATCHES)" GATED_REF_PATCHES="$(FIXES_REF_PATCHES)" GATED_CONSTRAINTS=$(FIXES_CONSTRAINTS) \
  GATED_RELEASE_OUT=build/signoff-release-fixes GATED_CI_OUT=build/signoff-ci-fixes GATED_UNCLOCKED_FAULT=

.PHONY: fixes-src fixes-design fixes-synth fixes-equiv fixes-gate-paths fixes-patch fixes-edit fixes-route \
  fixes-repair fixes-layout fixes-gds fixes-checks fixes-image signoff-fixes release-fixes ci-fixes ci-fixes-equiv \
  fixes-handoff

fixes-src fixes-design fixes-synth:
	$(FIXES_MAKE) $(patsubst fixes-%,gated-%,$@)

fixes-equiv: fixes-synth
	$(FIXES_MAKE) gated-equiv

# Netlist patch
# The registers whose next state the mend touches are the four sticky status
# bits and the table address of each node. Their cones come from the
# synthesized netlist of the 1.5 copy and are matched into 1.4's routed
# netlist. 1.4's files are named by their absolute paths, as for 1.1's ECO,
# so make takes them as given; make signoff builds them first. The layout
# targets synthesize the copy before they look at the patch, so that make
# compares the netlist as it stands.
FIXES_BASE_DIR ?= build/gated/pnr
FIXES_BASE_ODB ?= $(abspath $(FIXES_BASE_DIR)/final.odb)
FIXES_BASE_NETLIST ?= $(abspath $(FIXES_BASE_DIR)/final.v)
FIXES_PATCH_JSON ?= $(FIXES_BUILD)/patch.json
FIXES_CHANGED ?= u_chan_*.u_node.underflow$$* u_chan_*.u_node.gap$$* u_chan_*.u_node.overload$$* \
  u_chan_*.u_node.overflow$$* u_chan_*.u_node.table_address[[]*

$(FIXES_BUILD)/patch.stamp: $(FIXES_BASE_NETLIST) $(FIXES_SYN_DIR)/rueda_dtx.v eco/derive_patch.py
	$(PYTHON) eco/derive_patch.py --layout $(FIXES_BASE_NETLIST) --new $(FIXES_SYN_DIR)/rueda_dtx.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM $(foreach pattern,$(FIXES_CHANGED),--changed '$(pattern)') \
	  --spare 'spare_*' --prefix eco_fixes -o $(FIXES_PATCH_JSON).new > $(FIXES_BUILD)/patch.log 2>&1 || { tail -20 $(FIXES_BUILD)/patch.log; exit 1; }
	grep '^ECO patch' $(FIXES_BUILD)/patch.log
	cmp -s $(FIXES_PATCH_JSON).new $(FIXES_PATCH_JSON) && rm $(FIXES_PATCH_JSON).new \
	  || mv $(FIXES_PATCH_JSON).new $(FIXES_PATCH_JSON)
	touch $@

$(FIXES_PATCH_JSON): $(FIXES_BUILD)/patch.stamp ;

fixes-patch: fixes-synth
	$(MAKE) --no-print-directory $(FIXES_PATCH_JSON)

# ECO stages on 1.4's database
# Release 1.1's stages, run with the gated design's settings and constraints.
FIXES_FLOW := eco/common.tcl $(FLOW_COMMON) flow/grade_g12.tcl flow/reference_pins.tcl flow/spares.tcl \
  flow/gated.tcl flow/gate_place.tcl $(wildcard $(FIXES_CONSTRAINTS)/*.sdc) $(wildcard $(G12_CONSTRAINTS)/*.sdc)
FIXES_STAGE_ENV = ECO_BASE=$(FIXES_BASE_ODB) ECO_PATCH=$(FIXES_PATCH_JSON) ECO_DIR=$(FIXES_PNR_DIR) \
  PNR_GRADE=g12 PNR_GATED=1 PNR_CONSTRAINTS=$(FIXES_CONSTRAINTS) PNR_SDC=$(FIXES_CONSTRAINTS)/flow.sdc

# A sub-make that lays out in this folder (PNR_DIR) takes the flow's rules
# for it, which this ECO must never run.
ifneq ($(abspath $(PNR_DIR)),$(abspath $(FIXES_PNR_DIR)))
define run_fixes_stage
	mkdir -p $(FIXES_PNR_DIR)
	@start=$$(date +%s); \
	$(FIXES_STAGE_ENV) $(PNR_CMD) eco/$(1).tcl > $(FIXES_PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(FIXES_PNR_DIR)/$(2).log; exit 1; }; \
	grep -E '^(ECO|Final): ' $(FIXES_PNR_DIR)/$(2).log || true; \
	echo "fixes $(2): $$(( $$(date +%s) - start )) s"
endef

$(FIXES_PNR_DIR)/1_edit.odb: $(FIXES_BASE_ODB) $(FIXES_PATCH_JSON) eco/edit.tcl $(FIXES_FLOW)
	$(call run_fixes_stage,edit,1_edit)

$(FIXES_PNR_DIR)/2_route.odb: $(FIXES_PNR_DIR)/1_edit.odb eco/route.tcl $(FIXES_FLOW)
	$(call run_fixes_stage,route,2_route)

$(FIXES_PNR_DIR)/3_repair.odb: $(FIXES_PNR_DIR)/2_route.odb eco/repair.tcl $(FIXES_FLOW)
	$(call run_fixes_stage,repair,3_repair)

$(FIXES_PNR_DIR)/final.odb: $(FIXES_PNR_DIR)/3_repair.odb eco/final.tcl $(FIXES_FLOW)
	$(call run_fixes_stage,final,final)

$(FIXES_PNR_DIR)/final.gds: $(FIXES_PNR_DIR)/final.odb flow/merge_gds.py flow/settings.tcl
	$(PYTHON_KLAYOUT) flow/merge_gds.py --settings flow/settings.tcl $(FIXES_PNR_DIR)/final.def $@ \
	  > $(FIXES_PNR_DIR)/final_gds.log 2>&1 || { tail -5 $(FIXES_PNR_DIR)/final_gds.log; exit 1; }
	tail -1 $(FIXES_PNR_DIR)/final_gds.log

FIXES_FILE_fixes-edit := 1_edit.odb
FIXES_FILE_fixes-route := 2_route.odb
FIXES_FILE_fixes-repair := 3_repair.odb
FIXES_FILE_fixes-layout := final.odb
FIXES_FILE_fixes-gds := final.gds

endif

fixes-edit fixes-route fixes-repair fixes-layout fixes-gds: fixes-synth
	$(MAKE) --no-print-directory $(FIXES_PNR_DIR)/$(FIXES_FILE_$@)

# Project checks, enable paths and picture
# 1.4's checks on the ECO layout, without the flow's unclocked count, which
# belongs to 1.4's tree stage. The picture draws the new cells and their nets
# over 1.4's routing.
fixes-checks fixes-gate-paths: fixes-layout
	$(FIXES_MAKE) $(patsubst fixes-%,gated-%,$@)

fixes-image: fixes-layout eco/image.py flow/image.py flow/settings.tcl
	$(PYTHON_KLAYOUT) eco/image.py --settings flow/settings.tcl --width $(IMAGE_WIDTH) \
	  --release 1.5 --start $(FIXES_BASE_DIR)/final.def $(FIXES_PNR_DIR)/final.def $(FIXES_PNR_DIR)/final.png

# Sign-off of release 1.5
# The frozen table of the configuration reads 1.4's DEF.
signoff-fixes: gated-gds fixes-gds
	$(FIXES_MAKE) gated-design
	status=0; \
	$(SIGNOFF) run $(FIXES_CONFIG) || status=1; \
	$(MAKE) --no-print-directory fixes-checks || status=1; \
	exit $$status

release-fixes: gated-gds fixes-gds
	$(FIXES_MAKE) release-gated

# CI: 1.4's groups with the faults, which show each new bench test failing on
# 1.4's ring node, and the equivalence of the synthesized netlist with the
# reference, register gates read as enables
ci-fixes:
	$(FIXES_MAKE) ci-gated GATED_CI_GROUPS=lock,design,bench,faults

# The two share the copy, which a sub-make writes, so they run one after the
# other.
ci-fixes-equiv: ci-fixes
	$(MAKE) --no-print-directory fixes-equiv

# Views of 1.5
# Release 1.6's views are held to this abstract (mend/mend.mk).
FIXES_HANDOFF_DIR ?= $(FIXES_BUILD)/handoff
fixes-handoff: fixes-gds
	$(FIXES_MAKE) gated-handoff GATED_HANDOFF_AFTER= GATED_HANDOFF_LAYOUT= GATED_HANDOFF_REFERENCE=

