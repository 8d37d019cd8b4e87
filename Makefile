# Rueda-DTX: synthesis, layout and checks

.DEFAULT_GOAL := all

PNR_DIR ?= build/pnr
SCAN_NETLIST ?= $(PNR_DIR)/final.v
TARGETS_DEF ?= $(PNR_DIR)/final.def
TARGETS_SPEF ?= $(PNR_DIR)/final.spef

include tools/tools.mk
include tools/checks.mk

NETLIST ?= $(SYN_DIR)/rueda_dtx.v
PNR_SDC ?= constraints/flow.sdc
PNR_CONSTRAINTS ?= constraints
PNR_GRADE ?=
SDC_FILES := $(wildcard constraints/*.sdc) $(if $(PNR_GRADE),$(wildcard $(PNR_CONSTRAINTS)/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/common.tcl \
  $(if $(PNR_GRADE),flow/grade_$(PNR_GRADE).tcl flow/reference_pins.tcl flow/spares.tcl grade/release_1_1_pins.txt) \
  $(if $(PNR_GATED),flow/gated.tcl flow/gate_place.tcl)
ECO_STAGE_FILES := $(if $(PNR_GRADE),flow/leakage.tcl)
PYTHON ?= python3
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
SIGNOFF ?= signoff

export PNR_DIR PNR_SDC PNR_CONSTRAINTS PNR_GRADE
export PNR_NETLIST = $(NETLIST)

include flow/handoff.mk
include eco/eco.mk
include grade/grade.mk
include mute/mute.mk
include gated/gated.mk
include tools/gated.mk
include fixes/fixes.mk
include mend/mend.mk
include power/power.mk
include tests/gating/gating.mk

.PHONY: all ci ci-place ci-signoff ci-equiv floorplan pdn scan-swap global-place scan-stitch place \
        cts global-route route eco final gds check-layout layout-image signoff-early \
        signoff-layout signoff-base signoff handoff clean-pnr

all: gds check-layout

# Layout stages
# Each stage opens the database of the one before and saves its own, with a
# DEF beside it for the open tools and sign-off.
define run_stage
	mkdir -p $(PNR_DIR)
	@start=$$(date +%s); \
	$(PNR_CMD) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }; \
	grep -E '^(Floorplan|Power grid|Scan|Global placement|Placement|Clock tree|Global route|Detailed route|ECO|Final): ' \
	  $(PNR_DIR)/$(2).log || true; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,floorplan,1_floorplan)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,pdn,2_pdn)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call run_stage,scan_swap,3_scan_swap)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_scan_swap.odb flow/global_place.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,global_place,4_global_place)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_global_place.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call run_stage,scan_stitch,5_scan_stitch)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_scan_stitch.odb flow/place.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,place,6_place)

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,cts,7_cts)

$(PNR_DIR)/8_global_route.odb: $(PNR_DIR)/7_cts.odb flow/global_route.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,global_route,8_global_route)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/8_global_route.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,route,9_route)

$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/9_route.odb flow/eco.tcl $(FLOW_COMMON) $(ECO_STAGE_FILES) $(SDC_FILES)
	$(call run_stage,eco,10_eco)

$(PNR_DIR)/final.odb: $(PNR_DIR)/10_eco.odb flow/final.tcl $(FLOW_COMMON) $(SDC_FILES)
	$(call run_stage,final,final)

# GDS, streamed by KLayout from the final DEF with the kit's cell layouts
$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/merge_gds.py flow/settings.tcl
	$(PYTHON_KLAYOUT) flow/merge_gds.py --settings flow/settings.tcl $(PNR_DIR)/final.def $@ \
	  > $(PNR_DIR)/final_gds.log 2>&1 || { tail -5 $(PNR_DIR)/final_gds.log; exit 1; }
	tail -1 $(PNR_DIR)/final_gds.log

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan_swap.odb
global-place: $(PNR_DIR)/4_global_place.odb
scan-stitch: $(PNR_DIR)/5_scan_stitch.odb
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
global-route: $(PNR_DIR)/8_global_route.odb
route: $(PNR_DIR)/9_route.odb
eco: $(PNR_DIR)/10_eco.odb
final: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

# Floorplan and scan targets
# CHECK_STAGE picks the DEF, by default the final design. Misses listed in
# the pending file are reported as open.
CHECK_STAGE ?= final
PENDING ?= signoff/pending
CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py --settings flow/settings.tcl --pending $(PENDING) --def
check-layout: $(PNR_DIR)/$(CHECK_STAGE).odb scripts/check_layout.py
	$(CHECK_LAYOUT) $(PNR_DIR)/$(CHECK_STAGE).def

# Picture for the README
# Drawn by KLayout from the stage's DEF. The clock trees are traced from the
# clock nets, so the stage must be 7_cts or a later one.
IMAGE_STAGE ?= final
IMAGE_WIDTH ?= 1200
IMAGE_FILE ?= $(PNR_DIR)/$(IMAGE_STAGE).png
IMAGE_OPTIONS ?=
layout-image: $(PNR_DIR)/$(IMAGE_STAGE).odb flow/image.py flow/settings.tcl
	$(PYTHON_KLAYOUT) flow/image.py --settings flow/settings.tcl --width $(IMAGE_WIDTH) $(IMAGE_OPTIONS) \
	  $(PNR_DIR)/$(IMAGE_STAGE).def $(IMAGE_FILE)

# Sign-off's early checks on the placed database
EARLY_STAGE ?= 5_scan_stitch
SIGNOFF_CONFIG ?= signoff/rueda_dtx.toml
signoff-early: $(PNR_DIR)/$(EARLY_STAGE).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/$(EARLY_STAGE).def

# CI: sign-off's checks of the design and bench, the flow through global
# placement and scan stitching, whose stages stop on unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supply pins,
# then the floorplan and scan targets, sign-off's early checks on the stitched
# design and the equivalence of its netlist with the RTL. Mutants and coverage
# joined once the bench passed and the RTL was frozen; the mutants take about
# 16 minutes of the run. The polarity ECO adds the same groups on its patched
# copy, and the 1.2 GHz grade its lock, design and bench checks and its own
# flow through scan stitching with the same checks on that placement. The
# overload mute of release 1.3 adds its lock, design, bench and faults, and
# the clock gating of release 1.4 its lock, design and bench checks, its flow
# through scan stitching with the same checks, and the equivalence of its
# synthesized netlist with the reference, gates read as enables. Release 1.5
# adds its lock, design, bench and faults checks, and its flow through scan
# stitching with the same equivalence checks as 1.4. Release 1.6 adds its
# lock, design, bench and faults checks.
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_GROUPS) --out build/signoff-ci

ci-place: $(PNR_DIR)/5_scan_stitch.odb scripts/check_layout.py
	$(CHECK_LAYOUT) $(PNR_DIR)/5_scan_stitch.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_scan_stitch.def

ci-equiv: $(PNR_DIR)/5_scan_stitch.odb
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/5_scan_stitch.v EQUIV_DIR=$(PNR_DIR)/equiv

ci: ci-signoff ci-place ci-equiv ci-polarity ci-g12 ci-g12-place ci-mute ci-gated ci-gated-place ci-gated-equiv \
  ci-fixes ci-fixes-equiv ci-mend

# Sign-off
# signoff-layout runs the layout and timing groups alone, which takes a
# fraction of the memory of a whole run. signoff builds the two releases on
# offer, 1.6 and 1.5, with the layouts that they start from, to GDS, then
# runs the whole sign-off and the project's own checks on each, and fails if
# any of them failed. signoff-base does the same for 1.0's layout.
LAYOUT_GROUPS ?= slack,electrical,clocks,placement,macros,grid,routing
signoff-layout: $(PNR_DIR)/final.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(LAYOUT_GROUPS) --out build/signoff-layout

signoff-base: $(PNR_DIR)/final.gds
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(CHECK_LAYOUT) $(PNR_DIR)/final.def || status=1; \
	exit $$status

signoff:
	status=0; \
	$(MAKE) signoff-mend || status=1; \
	$(MAKE) signoff-fixes || status=1; \
	exit $$status

# Views of the releases on offer, 1.6 in build/mend/handoff and 1.5 in
# build/fixes/handoff
handoff: mend-handoff fixes-handoff

# Model analyses outside CI
.PHONY: model-analysis
model-analysis:
	$(PYTHON) model/rounding_bits.py

clean-pnr:
	rm -f $(PNR_DIR)/[0-9]*_*.odb $(PNR_DIR)/[0-9]*_*.def $(PNR_DIR)/[0-9]*_*.log \
	  $(PNR_DIR)/[0-9]*_*.v $(PNR_DIR)/[0-9]*_*.txt $(PNR_DIR)/[0-9]*_*.tsv $(PNR_DIR)/[0-9]*_*.png \
	  $(PNR_DIR)/[0-9]*_*.spef $(PNR_DIR)/[0-9]*_*.rpt $(PNR_DIR)/final.* $(PNR_DIR)/final_*
