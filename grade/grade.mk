# Release 1.2, the 1.2 GHz grade, included by the top Makefile
# Release 1.1's design at the grade's clocks, with a layout of its own in the
# same outline and pins, and spare cells.

G12_BUILD ?= build/g12
G12_CONFIG ?= signoff/rueda_dtx_g12.toml
G12_CONSTRAINTS ?= constraints/g12
G12_DESIGN_JSON ?= $(G12_BUILD)/design.json
G12_SYN_DIR ?= $(G12_BUILD)/syn
G12_PNR_DIR ?= $(G12_BUILD)/pnr
G12_CHECKS_DIR ?= $(G12_BUILD)/checks

.PHONY: g12-design g12-synth g12-floorplan g12-global-place g12-place g12-cts g12-global-route \
        g12-route g12-gds g12-pins g12-check-spares g12-spares-fault g12-spare-kinds-fault g12-checks g12-image g12-handoff signoff-g12 release-g12 ci-g12 ci-g12-place

# Design description
# Release 1.1's patched copy with the grade's clocks, which come from the
# grade's periods.sdc. The file is rewritten only when its content changes.
$(G12_DESIGN_JSON): $(ECO_SRC)/design.json $(G12_CONSTRAINTS)/periods.sdc grade/design_json.py FORCE
	$(PYTHON) grade/design_json.py --design $(ECO_SRC)/design.json --periods $(G12_CONSTRAINTS)/periods.sdc \
	  --sdc $(G12_CONSTRAINTS)/func.sdc -o $@

g12-design: $(G12_DESIGN_JSON)

.PHONY: FORCE
FORCE:

# Synthesis and layout
# The stages of the top Makefile run again in a second make, with the grade's
# netlist, constraints, folder and settings file.
G12_SETTINGS = PNR_GRADE=g12 PNR_DIR=$(G12_PNR_DIR) PNR_CONSTRAINTS=$(G12_CONSTRAINTS) \
  PNR_SDC=$(G12_CONSTRAINTS)/flow.sdc SYN_DIR=$(G12_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
  CHECKS_DIR=$(G12_CHECKS_DIR) CHECKS_PNR_DIR=$(G12_PNR_DIR) DESIGN_JSON=$(G12_DESIGN_JSON) \
  SIGNOFF_CONFIG=$(G12_CONFIG)
G12_MAKE = $(MAKE) --no-print-directory $(G12_SETTINGS) RTL_FILES="$$($(ECO_RTL_LIST) $(G12_DESIGN_JSON))"

g12-synth: $(G12_DESIGN_JSON)
	$(G12_MAKE) synth

g12-floorplan g12-global-place g12-place g12-cts g12-global-route g12-route g12-gds: $(G12_DESIGN_JSON)
	$(G12_MAKE) $(patsubst g12-%,%,$@)

# Spare cells
# The check reads a stage's DEF, by default the final one. A copy of it
# without the ring's spare flops must fail it, and so must a copy with one
# cluster a gate short, each with its own miss, so that a crash of the check
# does not pass for the fault. Before legalization the placer's repair buffers stand
# far from their logic, so the check judges a legalized stage only (49.6 um
# at 5_scan_stitch, 21.0 um in the final DEF).
G12_SPARES_STAGE ?= final
CHECK_SPARES = $(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --spares flow/spares.tcl --def

g12-check-spares: scripts/check_spares.py flow/spares.tcl
	$(CHECK_SPARES) $(G12_PNR_DIR)/$(G12_SPARES_STAGE).def

g12-spares-fault: scripts/check_spares.py tests/cases/strip_ring_spares.py
	mkdir -p $(G12_BUILD)/spares-fault
	$(PYTHON) tests/cases/strip_ring_spares.py $(G12_PNR_DIR)/$(G12_SPARES_STAGE).def \
	  $(G12_BUILD)/spares-fault/no_ring_spares.def
	! $(CHECK_SPARES) $(G12_BUILD)/spares-fault/no_ring_spares.def > $(G12_BUILD)/spares-fault/no_ring_spares.log 2>&1
	grep -m1 'clk_ring has .* no spare flop' $(G12_BUILD)/spares-fault/no_ring_spares.log

g12-spare-kinds-fault: scripts/check_spares.py tests/cases/strip_spare_gate.py
	mkdir -p $(G12_BUILD)/spares-fault
	$(PYTHON) tests/cases/strip_spare_gate.py $(G12_PNR_DIR)/$(G12_SPARES_STAGE).def \
	  $(G12_BUILD)/spares-fault/no_spare_xor.def
	! $(CHECK_SPARES) $(G12_BUILD)/spares-fault/no_spare_xor.def > $(G12_BUILD)/spares-fault/no_spare_xor.log 2>&1
	grep -m1 'cluster contents off the plan' $(G12_BUILD)/spares-fault/no_spare_xor.log

# Pins of release 1.1
# The grade's flow places its pins from this committed table. g12-pins writes
# it from 1.1's final DEF, and the grade's checks compare the two.
# 1.1's DEF is named by its absolute path, as for the ECO's base, so that make
# takes it as given and never reruns 1.1's flow from here.
G12_PINS ?= grade/release_1_1_pins.txt
G12_REFERENCE_DEF ?= $(abspath $(ECO_PNR_DIR)/final.def)
g12-pins: $(G12_REFERENCE_DEF)
	$(PYTHON) grade/release_pins.py $(G12_REFERENCE_DEF) -o $(G12_PINS)

# Project checks on the grade's layout
# The same recipes as for 1.0 and 1.1, at the grade's clocks and with its
# constraints, the layout check with 1.1's crossing launches, and the pin
# table against 1.1's layout.
g12-checks: $(G12_DESIGN_JSON) $(G12_REFERENCE_DEF)
	mkdir -p $(G12_CHECKS_DIR)
	status=0; \
	$(PYTHON) grade/release_pins.py $(G12_REFERENCE_DEF) --check $(G12_PINS) || status=1; \
	$(G12_MAKE) -k checks TARGETS_SDC_DIR=$(G12_CONSTRAINTS) || status=1; \
	$(CHECK_LAYOUT:--def=--crossing-launch '$(ECO_CROSSING_LAUNCH)' --def) $(G12_PNR_DIR)/final.def \
	  > $(G12_CHECKS_DIR)/layout.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN)' $(G12_CHECKS_DIR)/layout.log; tail -1 $(G12_CHECKS_DIR)/layout.log; \
	$(MAKE) --no-print-directory g12-check-spares || status=1; \
	$(MAKE) --no-print-directory g12-spares-fault || status=1; \
	$(MAKE) --no-print-directory g12-spare-kinds-fault || status=1; \
	exit $$status

# Picture of the grade's layout, with the spare cells marked
g12-image: $(G12_DESIGN_JSON)
	$(G12_MAKE) layout-image IMAGE_OPTIONS="--spares spare_"

# Sign-off of the grade
# The layout is built first, then the whole sign-off and the project's checks
# run on it. The polarity faults are planted by the sign-off command itself,
# from the configuration.
signoff-g12: $(G12_DESIGN_JSON)
	$(G12_MAKE) gds
	status=0; \
	$(SIGNOFF) run $(G12_CONFIG) || status=1; \
	$(MAKE) --no-print-directory g12-checks || status=1; \
	exit $$status

release-g12: $(G12_DESIGN_JSON)
	$(SIGNOFF) run $(G12_CONFIG) --release --out build/signoff-release-g12

# CI: the grade's lock, design and bench checks, then its flow through
# global placement and scan stitching with the layout check and sign-off's
# early checks on that placement
G12_CI_GROUPS ?= lock,design,bench
ci-g12: $(G12_DESIGN_JSON)
	$(SIGNOFF) run $(G12_CONFIG) --only $(G12_CI_GROUPS) --out build/signoff-ci-g12

ci-g12-place: $(G12_DESIGN_JSON)
	$(G12_MAKE) ci-place

# Hand-off views of the grade
# A third pass of the hand-off rules, whose abstract is also compared with
# release 1.1's, so the grade takes 1.1's place in the chip.
G12_HANDOFF_DIR ?= $(G12_BUILD)/handoff
g12-handoff: $(G12_DESIGN_JSON) eco-handoff g12-gds
	$(G12_MAKE) handoff-views HANDOFF_DIR=$(G12_HANDOFF_DIR) \
	  HANDOFF_ODB=$(abspath $(G12_PNR_DIR)/final.odb) HANDOFF_GDS=$(abspath $(G12_PNR_DIR)/final.gds) \
	  HANDOFF_REFERENCE_LEF=$(ECO_HANDOFF_DIR)/rueda_dtx.lef

