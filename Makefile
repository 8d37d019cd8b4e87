# Rueda-DTX: synthesis, layout and checks

.DEFAULT_GOAL := all

PNR_DIR ?= build/pnr
SCAN_NETLIST ?= $(PNR_DIR)/6_place.v
TARGETS_DEF ?= $(PNR_DIR)/8_global_route.def

include tools/tools.mk
include tools/checks.mk

NETLIST ?= $(SYN_DIR)/rueda_dtx.v
PNR_SDC ?= constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl
PYTHON ?= python3
LAYOUT_VIEW_CMD ?= openroad -no_splash -exit
SIGNOFF ?= signoff

export PNR_DIR PNR_SDC
export PNR_NETLIST = $(NETLIST)

.PHONY: all ci ci-place floorplan pdn scan-swap global-place scan-stitch place \
        cts global-route check-layout layout-image signoff-early clean-pnr

all: place check-layout

# Layout stages
# Each stage opens the database of the one before and saves its own, with a
# DEF beside it for the open tools and sign-off.
define run_stage
	mkdir -p $(PNR_DIR)
	@start=$$(date +%s); \
	$(PNR_CMD) flow/$(1).tcl > $(PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$(2).log; exit 1; }; \
	grep -E '^(Floorplan|Power grid|Scan|Global placement|Placement|Clock tree|Global route): ' \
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

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
scan-swap: $(PNR_DIR)/3_scan_swap.odb
global-place: $(PNR_DIR)/4_global_place.odb
scan-stitch: $(PNR_DIR)/5_scan_stitch.odb
place: $(PNR_DIR)/6_place.odb
cts: $(PNR_DIR)/7_cts.odb
global-route: $(PNR_DIR)/8_global_route.odb

# Floorplan and scan targets
# CHECK_STAGE picks the DEF, by default the placed design. Misses listed in
# the pending file are reported as open.
CHECK_STAGE ?= 6_place
PENDING ?= signoff/pending
CHECK_LAYOUT = $(PYTHON) scripts/check_layout.py --settings flow/settings.tcl --pending $(PENDING) --def
check-layout: $(PNR_DIR)/$(CHECK_STAGE).odb scripts/check_layout.py
	$(CHECK_LAYOUT) $(PNR_DIR)/$(CHECK_STAGE).def

# Picture for the README
IMAGE_STAGE ?= 6_place
layout-image: $(PNR_DIR)/$(IMAGE_STAGE).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen PNR_IMAGE_STAGE=$(IMAGE_STAGE) $(LAYOUT_VIEW_CMD) flow/image.tcl

# Sign-off's early checks on the placed database
EARLY_STAGE ?= 5_scan_stitch
SIGNOFF_CONFIG ?= signoff/rueda_dtx.toml
signoff-early: $(PNR_DIR)/$(EARLY_STAGE).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/$(EARLY_STAGE).def

# CI: the flow through global placement and scan stitching, whose stages stop
# on unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supply pins, then the floorplan and scan targets and
# sign-off's early checks on the stitched design.
ci-place: $(PNR_DIR)/5_scan_stitch.odb scripts/check_layout.py
	$(CHECK_LAYOUT) $(PNR_DIR)/5_scan_stitch.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_scan_stitch.def

ci: ci-place

clean-pnr:
	rm -f $(PNR_DIR)/[0-9]_*.odb $(PNR_DIR)/[0-9]_*.def $(PNR_DIR)/[0-9]_*.log \
	  $(PNR_DIR)/[0-9]_*.v $(PNR_DIR)/[0-9]_*.txt $(PNR_DIR)/[0-9]_*.tsv $(PNR_DIR)/[0-9]_*.png
