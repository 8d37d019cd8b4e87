# Release 1.3, the overload mute as a metal-only ECO on the 1.2 GHz grade's
# routed database, included by the top Makefile

MUTE_BUILD ?= build/mute
MUTE_SRC ?= $(MUTE_BUILD)/src
MUTE_SYN_DIR ?= $(MUTE_BUILD)/syn
MUTE_PNR_DIR ?= $(MUTE_BUILD)/pnr
MUTE_CHECKS_DIR ?= $(MUTE_BUILD)/checks
MUTE_CONFIG ?= signoff/rueda_dtx_g12_mute.toml
MUTE_PATCHES ?= $(ECO_PATCHES) mute/rtl.patch mute/test.patch
MUTE_DESIGN_JSON ?= $(MUTE_BUILD)/design.json

.PHONY: mute-force mute-src mute-design mute-synth

# Patched copy
# Release 1.1's patches and then 1.3's go onto a fresh copy of the committed
# sources, and only files whose content differs are written into the copy,
# as for release 1.1.
MUTE_STAGING := $(MUTE_BUILD)/staging
MUTE_RTL_FILES := $(if $(wildcard $(MUTE_SRC)/design.json),$(shell $(ECO_RTL_LIST) $(MUTE_SRC)/design.json),\
  $(addprefix $(MUTE_SRC)/,$(shell $(ECO_RTL_LIST) design.json)))
MUTE_COPY := $(MUTE_SRC)/design.json $(MUTE_RTL_FILES)
MUTE_COPY_MISSING := $(filter-out $(wildcard $(MUTE_COPY)),$(MUTE_COPY))
MUTE_COPY_PATCHES := $(shell cat $(MUTE_BUILD)/src.stamp 2>/dev/null)
MUTE_COPY_STALE := $(MUTE_COPY_MISSING)$(filter-out $(MUTE_PATCHES),$(MUTE_COPY_PATCHES))$(filter-out $(MUTE_COPY_PATCHES),$(MUTE_PATCHES))

$(MUTE_BUILD)/src.stamp: $(MUTE_PATCHES) $(ECO_SOURCES) eco/design_json.py $(if $(MUTE_COPY_STALE),mute-force)
	rm -rf $(MUTE_STAGING)
	mkdir -p $(MUTE_STAGING) $(MUTE_SRC)
	git ls-files -z -- $(ECO_TREES) design.json | xargs -0 cp --parents -t $(MUTE_STAGING)
	for file in $(MUTE_PATCHES); do \
	  patch -d $(MUTE_STAGING) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet < $$file \
	    || { echo "mute-src: $$file does not apply to the committed sources"; exit 1; }; \
	done
	$(PYTHON) eco/design_json.py --design $(MUTE_STAGING)/design.json --copy $(MUTE_SRC) --trees $(ECO_TREES) \
	  --check $(MUTE_STAGING) -o $(MUTE_STAGING)/design.json
	rsync -rc --delete --itemize-changes $(MUTE_STAGING)/ $(MUTE_SRC)/ > $(MUTE_BUILD)/src.log
	@echo "mute-src: $$(grep -c '^>f' $(MUTE_BUILD)/src.log) files written," \
	  "$$(grep -c '^\*deleting' $(MUTE_BUILD)/src.log) deleted"
	rm -rf $(MUTE_STAGING)
	echo $(MUTE_PATCHES) > $@

$(MUTE_COPY): $(MUTE_BUILD)/src.stamp ;

mute-src: $(MUTE_COPY)

# Design description with the grade's clocks
$(MUTE_DESIGN_JSON): $(MUTE_SRC)/design.json $(G12_CONSTRAINTS)/periods.sdc grade/design_json.py FORCE
	$(PYTHON) grade/design_json.py --design $(MUTE_SRC)/design.json --periods $(G12_CONSTRAINTS)/periods.sdc \
	  --sdc $(G12_CONSTRAINTS)/func.sdc -o $@

mute-design: $(MUTE_DESIGN_JSON)

# Synthesis of the copy at the grade's clocks, the reference for equivalence
ifneq ($(SYN_DIR),$(MUTE_SYN_DIR))
$(MUTE_SYN_DIR)/rueda_dtx.v: $(MUTE_SRC)/design.json $(MUTE_RTL_FILES) $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory synth SYN_DIR=$(MUTE_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
	  RTL_FILES="$$($(ECO_RTL_LIST) $(MUTE_SRC)/design.json)"
endif

mute-synth: $(MUTE_SYN_DIR)/rueda_dtx.v

# Netlist patch on the spares
# The grade's final netlist and DEF are named by their absolute paths, so
# that make takes them as given and never reruns the grade's flow from here.
MUTE_BASE_ODB ?= $(abspath $(G12_PNR_DIR)/final.odb)
MUTE_BASE_NETLIST ?= $(abspath $(G12_PNR_DIR)/final.v)
MUTE_BASE_DEF ?= $(abspath $(G12_PNR_DIR)/final.def)
MUTE_EDITS ?= $(MUTE_BUILD)/edits.json
MUTE_SPARE_MAP ?= $(MUTE_BUILD)/spare_map.json
MUTE_CHANGED ?= u_chan_*.u_node.ring_out[[]4]* u_chan_*.u_out.pulse* u_chan_*.u_dsm_ctrl.status_pending[[]2]*
MUTE_TWINS ?= overload_mute=invert load_mute=load_invert run_mute=run_invert
# Spares that the fix must not use. With every other wire held, the router
# left three end-of-line markers on M2 between the wires to the B and A2 pins
# of spare_57_ao21, in each of four rounds and with A1 and A2 exchanged.
MUTE_AVOID ?= spare_57_ao21
MUTE_CELL_LEFS = $(foreach flavour,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(MUTE_BUILD)/edits.stamp: $(MUTE_BASE_NETLIST) $(MUTE_BASE_DEF) $(MUTE_SYN_DIR)/rueda_dtx.v mute/spare_patch.py \
    eco/derive_patch.py tools/spare_map.tcl mute/mute.mk $(if $(wildcard $(MUTE_EDITS)),,mute-force)
	mkdir -p $(MUTE_BUILD)
	$(PYTHON) mute/spare_patch.py --layout $(MUTE_BASE_NETLIST) --def $(MUTE_BASE_DEF) $(MUTE_CELL_LEFS) \
	  --new $(MUTE_SYN_DIR)/rueda_dtx.v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  $(foreach pattern,$(MUTE_CHANGED),--changed '$(pattern)') $(foreach twin,$(MUTE_TWINS),--twin $(twin)) \
	  $(foreach spare,$(MUTE_AVOID),--avoid $(spare)) \
	  --map-command '$(SPARE_MAP_CMD)' --work $(MUTE_BUILD)/map -o $(MUTE_EDITS).new --map $(MUTE_SPARE_MAP).new \
	  > $(MUTE_BUILD)/patch.log 2>&1 || { tail -20 $(MUTE_BUILD)/patch.log; exit 1; }
	grep -E '^(logical|mapping|scan|spares|nets)' $(MUTE_BUILD)/patch.log
	for file in $(MUTE_EDITS) $(MUTE_SPARE_MAP); do \
	  cmp -s $$file.new $$file && rm $$file.new || mv $$file.new $$file; \
	done
	touch $@

$(MUTE_EDITS) $(MUTE_SPARE_MAP): $(MUTE_BUILD)/edits.stamp ;

mute-patch: $(MUTE_EDITS)

# Layout stages on the grade's database
MUTE_FLOW := mute/common.tcl eco/common.tcl $(FLOW_COMMON)
MUTE_STAGE_ENV = ECO_BASE=$(MUTE_BASE_ODB) ECO_DIR=$(MUTE_PNR_DIR) MUTE_EDITS=$(abspath $(MUTE_EDITS)) \
  PNR_GRADE=g12 PNR_CONSTRAINTS=$(G12_CONSTRAINTS) PNR_SDC=$(G12_CONSTRAINTS)/flow.sdc

define run_mute_stage
	mkdir -p $(MUTE_PNR_DIR)
	@start=$$(date +%s); \
	$(MUTE_STAGE_ENV) $(PNR_CMD) mute/$(1).tcl > $(MUTE_PNR_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(MUTE_PNR_DIR)/$(2).log; exit 1; }; \
	grep -E '^(ECO|Final): ' $(MUTE_PNR_DIR)/$(2).log || true; \
	echo "mute $(2): $$(( $$(date +%s) - start )) s"
endef

$(MUTE_PNR_DIR)/1_edit.odb: $(MUTE_BASE_ODB) $(MUTE_EDITS) mute/edit.tcl $(MUTE_FLOW)
	$(call run_mute_stage,edit,1_edit)

$(MUTE_PNR_DIR)/2_route_scratch.def: $(MUTE_PNR_DIR)/1_edit.odb mute/route.tcl $(MUTE_FLOW)
	$(call run_mute_stage,route,2_route)

$(MUTE_PNR_DIR)/2_route.def: $(MUTE_PNR_DIR)/2_route_scratch.def mute/splice_def.py
	$(PYTHON) mute/splice_def.py --edited $(MUTE_PNR_DIR)/1_edit.def --routed $< \
	  --nets $(MUTE_PNR_DIR)/1_edit_nets.txt -o $@

$(MUTE_PNR_DIR)/final.odb: $(MUTE_PNR_DIR)/2_route.def mute/final.tcl $(MUTE_FLOW) $(wildcard $(G12_CONSTRAINTS)/*.sdc)
	$(call run_mute_stage,final,final)

$(MUTE_PNR_DIR)/final.gds: $(MUTE_PNR_DIR)/final.odb flow/merge_gds.py flow/settings.tcl
	$(PYTHON_KLAYOUT) flow/merge_gds.py --settings flow/settings.tcl $(MUTE_PNR_DIR)/final.def $@ \
	  > $(MUTE_PNR_DIR)/final_gds.log 2>&1 || { tail -5 $(MUTE_PNR_DIR)/final_gds.log; exit 1; }
	tail -1 $(MUTE_PNR_DIR)/final_gds.log

.PHONY: mute-patch mute-edit mute-route mute-layout mute-gds mute-image
mute-edit: $(MUTE_PNR_DIR)/1_edit.odb
mute-route: $(MUTE_PNR_DIR)/2_route.def
mute-layout: $(MUTE_PNR_DIR)/final.odb
mute-gds: $(MUTE_PNR_DIR)/final.gds

# Project checks on the fix's layout
# The recipes of the grade, pointed at the fix's netlist, DEF, parasitics and
# copy. The layout check and the spare check read the spare map: a used spare
# counts as logic, and a used flop must sit on a chain of its own domain.
MUTE_SETTINGS = PNR_GRADE=g12 PNR_DIR=$(MUTE_PNR_DIR) PNR_CONSTRAINTS=$(G12_CONSTRAINTS) \
  PNR_SDC=$(G12_CONSTRAINTS)/flow.sdc SYN_DIR=$(MUTE_SYN_DIR) SYNTH_SDC=$(G12_CONSTRAINTS)/func.sdc \
  CHECKS_DIR=$(MUTE_CHECKS_DIR) CHECKS_PNR_DIR=$(MUTE_PNR_DIR) DESIGN_JSON=$(MUTE_DESIGN_JSON) \
  SCAN_NETLIST=$(MUTE_PNR_DIR)/final.v TARGETS_DEF=$(MUTE_PNR_DIR)/final.def \
  TARGETS_SPEF=$(MUTE_PNR_DIR)/final.spef TARGETS_SDC_DIR=$(G12_CONSTRAINTS) SIGNOFF_CONFIG=$(MUTE_CONFIG)
MUTE_MAKE = $(MAKE) --no-print-directory $(MUTE_SETTINGS) RTL_FILES="$$($(ECO_RTL_LIST) $(MUTE_DESIGN_JSON))"

# OVERLOAD_MUTE's launching registers, the ring node's bit and clk_bb's copy,
# are spare flops. The sign-off configuration names them in its crossings and
# the layout check here, and check_launches.py holds both to the spare map.
MUTE_LAUNCH_SPARES ?= spare_37_flop_clk_ring spare_26_flop_clk_ring spare_37_flop_clk_bb spare_25_flop_clk_bb
MUTE_CROSSING_LAUNCH = (^|[./])($(subst $(space),|,$(strip $(MUTE_LAUNCH_SPARES))))([^A-Za-z0-9_]|$$)
empty :=
space := $(empty) $(empty)
MUTE_CHECK_LAYOUT = $(CHECK_LAYOUT:--def=--crossing-launch '$(ECO_CROSSING_LAUNCH)' \
  --crossing-launch '$(MUTE_CROSSING_LAUNCH)' --spare-map $(MUTE_SPARE_MAP) --def)
MUTE_CHECK_SPARES = $(PYTHON) scripts/check_spares.py --settings flow/settings.tcl --spares flow/spares.tcl \
  --spare-map $(MUTE_SPARE_MAP) --def
MUTE_FAULTS_DIR = $(MUTE_CHECKS_DIR)/spare-faults

.PHONY: mute-checks mute-check-launches mute-spare-faults

mute-check-launches: mute/check_launches.py $(MUTE_CONFIG)
	$(PYTHON) mute/check_launches.py --map $(MUTE_SPARE_MAP) --config $(MUTE_CONFIG) $(MUTE_LAUNCH_SPARES)

# Broken copies of the fix's layout that the checks must fail: a spare gate
# taken out of its cluster, a free spare's input untied and a used flop left
# off its chain
mute-spare-faults: tests/cases/strip_spare_gate.py tests/cases/untie_free_spare.py tests/cases/unchain_used_flop.py
	mkdir -p $(MUTE_FAULTS_DIR)
	$(PYTHON) tests/cases/strip_spare_gate.py $(MUTE_PNR_DIR)/final.def $(MUTE_FAULTS_DIR)/no_spare_gate.def
	! $(MUTE_CHECK_SPARES) $(MUTE_FAULTS_DIR)/no_spare_gate.def > $(MUTE_FAULTS_DIR)/no_spare_gate.log 2>&1
	grep -m1 'cluster contents off the plan' $(MUTE_FAULTS_DIR)/no_spare_gate.log
	$(PYTHON) tests/cases/untie_free_spare.py $(MUTE_PNR_DIR)/final.def $(MUTE_SPARE_MAP) $(MUTE_FAULTS_DIR)/untied_spare.def
	! $(MUTE_CHECK_SPARES) $(MUTE_FAULTS_DIR)/untied_spare.def > $(MUTE_FAULTS_DIR)/untied_spare.log 2>&1
	grep -m1 'not tied within their cluster' $(MUTE_FAULTS_DIR)/untied_spare.log
	$(PYTHON) tests/cases/unchain_used_flop.py $(MUTE_PNR_DIR)/final.def $(MUTE_SPARE_MAP) $(MUTE_FAULTS_DIR)/unchained_flop.def
	! $(MUTE_CHECK_LAYOUT) $(MUTE_FAULTS_DIR)/unchained_flop.def > $(MUTE_FAULTS_DIR)/unchained_flop.log 2>&1
	grep -m1 'on no chain' $(MUTE_FAULTS_DIR)/unchained_flop.log

mute-checks: $(MUTE_DESIGN_JSON) $(MUTE_PNR_DIR)/final.odb
	mkdir -p $(MUTE_CHECKS_DIR)
	status=0; \
	$(PYTHON) grade/release_pins.py $(MUTE_PNR_DIR)/final.def --check $(G12_PINS) || status=1; \
	$(MAKE) --no-print-directory mute-check-launches || status=1; \
	$(MUTE_MAKE) -k checks || status=1; \
	$(MUTE_CHECK_LAYOUT) $(MUTE_PNR_DIR)/final.def > $(MUTE_CHECKS_DIR)/layout.log 2>&1 || status=1; \
	grep -E '^(FAIL|OPEN)' $(MUTE_CHECKS_DIR)/layout.log; tail -1 $(MUTE_CHECKS_DIR)/layout.log; \
	$(MUTE_CHECK_SPARES) $(MUTE_PNR_DIR)/final.def > $(MUTE_CHECKS_DIR)/spares.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(MUTE_CHECKS_DIR)/spares.log; \
	$(MAKE) --no-print-directory mute-spare-faults || status=1; \
	exit $$status

# Picture of the fix: its spares and nets over the grade's routing
mute-image: $(MUTE_PNR_DIR)/final.odb mute/image.py flow/image.py flow/settings.tcl
	$(PYTHON_KLAYOUT) mute/image.py --settings flow/settings.tcl --width $(IMAGE_WIDTH) \
	  --map $(MUTE_SPARE_MAP) --nets $(MUTE_PNR_DIR)/1_edit_nets.txt $(MUTE_PNR_DIR)/final.def $(MUTE_PNR_DIR)/final.png

# Sign-off of the fix
# The grade's layout is built first by signoff-g12 in make signoff, then the
# fix, the whole sign-off and the project's checks on it.
signoff-mute: $(MUTE_DESIGN_JSON)
	$(MAKE) --no-print-directory mute-gds
	status=0; \
	$(SIGNOFF) run $(MUTE_CONFIG) || status=1; \
	$(MAKE) --no-print-directory mute-checks || status=1; \
	exit $$status

release-mute: $(MUTE_DESIGN_JSON)
	$(SIGNOFF) run $(MUTE_CONFIG) --release --out build/signoff-release-mute

# CI: the fix's lock, design and bench checks, and its six faults
MUTE_CI_GROUPS ?= lock,design,bench,faults
ci-mute: $(MUTE_DESIGN_JSON)
	$(SIGNOFF) run $(MUTE_CONFIG) --only $(MUTE_CI_GROUPS) --out build/signoff-ci-mute

# Hand-off views of the fix
# A fourth pass of the hand-off rules, whose abstract is compared with the
# grade's, since the fix keeps the grade's pins and outline.
MUTE_HANDOFF_DIR ?= $(MUTE_BUILD)/handoff
mute-handoff: $(MUTE_DESIGN_JSON) g12-handoff
	$(MAKE) --no-print-directory $(MUTE_PNR_DIR)/final.gds
	$(MUTE_MAKE) handoff-views HANDOFF_DIR=$(MUTE_HANDOFF_DIR) \
	  HANDOFF_ODB=$(abspath $(MUTE_PNR_DIR)/final.odb) HANDOFF_GDS=$(abspath $(MUTE_PNR_DIR)/final.gds) \
	  HANDOFF_REFERENCE_LEF=$(G12_HANDOFF_DIR)/rueda_dtx.lef


.PHONY: signoff-mute release-mute ci-mute mute-handoff

# Faulty patches that the mute and polarity runs must catch in the 1.3 copy,
# outside sign-off, as for release 1.1
MUTE_FAULTS ?= tests/cases/mute_without_enable.patch:mute tests/cases/mute_mid_stream.patch:mute \
  tests/cases/mute_status_clear_releases.patch:mute tests/cases/mute_hidden_after_clear.patch:mute \
  tests/cases/mute_polarity_idle_inverted.patch:polarity tests/cases/mute_polarity_mid_stream.patch:polarity

mute-faults: $(MUTE_PATCHES) tests/cases/expect_bench_fail.sh
	status=0; \
	for entry in $(MUTE_FAULTS); do \
	  fault=$${entry%%:*}; run=$${entry##*:}; \
	  RELEASE_PATCHES="$(MUTE_PATCHES)" RELEASE_PERIODS=$(G12_CONSTRAINTS)/periods.sdc \
	    tests/cases/expect_bench_fail.sh $$fault $$run $(MUTE_CHECKS_DIR)/faults/$$(basename $$fault .patch) || status=1; \
	done; \
	exit $$status

.PHONY: mute-faults

# Worst paths through the fix, for its run record
mute-fix-paths: $(MUTE_PNR_DIR)/final.odb mute/fix_paths.tcl
	$(MUTE_STAGE_ENV) $(PNR_CMD) mute/fix_paths.tcl > $(MUTE_PNR_DIR)/fix_paths.log 2>&1 \
	  || { tail -20 $(MUTE_PNR_DIR)/fix_paths.log; exit 1; }
	grep '^Fix: ' $(MUTE_PNR_DIR)/fix_paths.log

.PHONY: mute-fix-paths
