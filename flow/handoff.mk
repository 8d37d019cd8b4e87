# Hand-off views for chip integration, included by the top Makefile

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_MODES ?= func shift capture

# The routed database and its GDS are named by their absolute paths, so that
# make takes them as given and a hand-off never reruns the layout flow.
HANDOFF_ODB ?= $(abspath $(PNR_DIR)/final.odb)
HANDOFF_GDS ?= $(abspath $(PNR_DIR)/final.gds)

HANDOFF_LEF ?= $(HANDOFF_DIR)/rueda_dtx.lef
HANDOFF_NETLIST ?= $(HANDOFF_DIR)/rueda_dtx.v
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/rueda_dtx_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_LIBS ?= $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/rueda_dtx_$(corner).lib)
CHECK_OPENROAD ?= openroad -no_splash -threads 4 -exit
CHECK_STA ?= sta -no_splash -threads 4 -exit

export HANDOFF_DIR HANDOFF_ODB

.PHONY: handoff-views handoff-check

handoff-views: $(HANDOFF_DIR)/rueda_dtx.gds $(HANDOFF_SPEF) $(HANDOFF_SDC) handoff-check

# A GDS older than the database belongs to an earlier layout.
$(HANDOFF_DIR)/rueda_dtx.gds: $(HANDOFF_GDS) $(HANDOFF_ODB)
	@test $(HANDOFF_GDS) -nt $(HANDOFF_ODB) \
	  || { echo "handoff: $(HANDOFF_GDS) is older than $(HANDOFF_ODB)"; exit 1; }
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Netlist, abstract and parasitics
$(HANDOFF_DIR)/rueda_dtx.lef $(HANDOFF_DIR)/rueda_dtx.v $(HANDOFF_SPEF) &: $(HANDOFF_ODB) flow/handoff.tcl $(FLOW_COMMON)
	mkdir -p $(HANDOFF_DIR)
	@start=$$(date +%s); \
	$(PNR_CMD) flow/handoff.tcl > $(HANDOFF_DIR)/layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/layout.log; exit 1; }; \
	grep '^Handoff: ' $(HANDOFF_DIR)/layout.log; \
	echo "layout views: $$(( $$(date +%s) - start )) s"

# Constraints of each mode
$(HANDOFF_DIR)/sdc/%.sdc: $(PNR_CONSTRAINTS)/%.sdc $(SDC_FILES) $(HANDOFF_DIR)/spef/rueda_dtx_ss.spef $(HANDOFF_ODB) \
    flow/handoff_constraints.tcl $(FLOW_COMMON)
	@start=$$(date +%s); \
	HANDOFF_MODE=$* $(PNR_CMD) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }; \
	echo "$* constraints: $$(( $$(date +%s) - start )) s"

# The timing views come from func mode without the port drivers, because the
# model would count the driving cell into every arc.
$(HANDOFF_DIR)/sdc/timing_views.sdc: $(HANDOFF_DIR)/sdc/func.sdc
	grep -v '^set_driving_cell' $< > $@

# Timing views, one session for each corner
$(HANDOFF_DIR)/lib/rueda_dtx_%.lib: $(HANDOFF_DIR)/sdc/timing_views.sdc $(HANDOFF_DIR)/spef/rueda_dtx_%.spef $(HANDOFF_ODB) \
    flow/handoff_timing.tcl $(FLOW_COMMON)
	@start=$$(date +%s); \
	HANDOFF_CORNER=$* $(PNR_CMD) flow/handoff_timing.tcl > $(HANDOFF_DIR)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/lib_$*.log; exit 1; }; \
	echo "$* timing view: $$(( $$(date +%s) - start )) s"

# Checks of the abstract and the timing views against the netlist
# Each check prints its faults and a closing PASS or FAIL line, and only a
# PASS line with a zero exit passes. With HANDOFF_REFERENCE_LEF the abstract
# is also held to that of the release whose place it takes in the chip.
HANDOFF_REFERENCE_LEF ?=

handoff-check: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_LIBS) scripts/check_abstract.tcl scripts/check_timing_views.tcl \
    scripts/compare_abstract.py
	@status=0; \
	HANDOFF_LEF=$(HANDOFF_LEF) HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  $(CHECK_OPENROAD) scripts/check_abstract.tcl > $(HANDOFF_DIR)/check_abstract.log 2>&1 || status=1; \
	grep -E '^(abstract:|PASS|FAIL|Error)' $(HANDOFF_DIR)/check_abstract.log; \
	grep -q '^PASS abstract' $(HANDOFF_DIR)/check_abstract.log || status=1; \
	HANDOFF_LIBS="$(HANDOFF_LIBS)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	  $(CHECK_STA) scripts/check_timing_views.tcl > $(HANDOFF_DIR)/check_timing_views.log 2>&1 || status=1; \
	grep -E '^(timing views:|PASS|FAIL|Error)' $(HANDOFF_DIR)/check_timing_views.log; \
	grep -q '^PASS timing views' $(HANDOFF_DIR)/check_timing_views.log || status=1; \
	if [ -n "$(HANDOFF_REFERENCE_LEF)" ]; then \
	  $(PYTHON) scripts/compare_abstract.py $(HANDOFF_LEF) $(HANDOFF_REFERENCE_LEF) \
	    > $(HANDOFF_DIR)/compare_abstract.log 2>&1 || status=1; \
	  grep -E '^(reference abstract:|PASS|FAIL|Traceback)' $(HANDOFF_DIR)/compare_abstract.log; \
	  grep -q '^PASS reference abstract' $(HANDOFF_DIR)/compare_abstract.log || status=1; \
	fi; \
	exit $$status
