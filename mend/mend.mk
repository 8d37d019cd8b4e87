# Release 1.6, included by the top Makefile after fixes/fixes.mk
# Release 1.1 with the ring node's sticky status and table address mended,
# built as an ECO on 1.1's routed database at the requirements' clocks. The
# copy, its synthesis, the netlist patch, the layout stages and the checks
# are 1.1's recipes in build/mend, with 1.1's patches and then this
# release's.

MEND_BUILD ?= build/mend
MEND_CONFIG ?= signoff/rueda_dtx_fixes.toml
MEND_PATCHES ?= eco/rtl.patch eco/test.patch mend/rtl.patch mend/test.patch
MEND_BASE_DIR ?= build/eco/pnr
MEND_PNR_DIR ?= $(MEND_BUILD)/pnr
MEND_MAKE = $(MAKE) --no-print-directory ECO_BUILD=$(MEND_BUILD) ECO_PATCHES="$(MEND_PATCHES)" \
  ECO_CONFIG=$(MEND_CONFIG) ECO_BASE_ODB=$(abspath $(MEND_BASE_DIR)/final.odb) \
  ECO_BASE_NETLIST=$(abspath $(MEND_BASE_DIR)/final.v)

.PHONY: mend-src mend-synth mend-patch mend-edit mend-route mend-repair mend-layout mend-gds mend-checks \
  mend-image signoff-mend release-mend ci-mend mend-handoff

# Netlist patch
# The registers whose next state the mend touches are the four sticky status
# bits and the table address of each node. New cells take their own prefix,
# since 1.1's carry the default one.
ifeq ($(ECO_BUILD),$(MEND_BUILD))
ECO_CHANGED = u_chan_*.u_node.underflow$$* u_chan_*.u_node.gap$$* u_chan_*.u_node.overload$$* \
  u_chan_*.u_node.overflow$$* u_chan_*.u_node.table_address[[]*
ECO_PATCH_OPTIONS = --prefix eco_mend
endif

mend-src mend-synth:
	$(MEND_MAKE) $(patsubst mend-%,eco-%,$@)

# ECO stages on 1.1's database
# 1.0's and 1.1's databases are built here first, since the sub-make takes
# them as given.
mend-patch mend-edit mend-route mend-repair mend-layout mend-gds: final eco-layout
	$(MEND_MAKE) $(patsubst mend-%,eco-%,$@)

# Project checks and picture
mend-checks: mend-layout
	$(MEND_MAKE) eco-checks

mend-image: mend-layout eco/image.py flow/image.py flow/settings.tcl
	$(PYTHON_KLAYOUT) eco/image.py --settings flow/settings.tcl --width $(IMAGE_WIDTH) \
	  --release 1.6 --start $(MEND_BASE_DIR)/final.def $(MEND_PNR_DIR)/final.def $(MEND_PNR_DIR)/final.png

# Sign-off of release 1.6
# The frozen table of the configuration reads 1.1's DEF.
signoff-mend: mend-gds
	$(MEND_MAKE) eco-src
	status=0; \
	$(SIGNOFF) run $(MEND_CONFIG) || status=1; \
	$(MAKE) --no-print-directory mend-checks || status=1; \
	exit $$status

release-mend: mend-gds
	$(MEND_MAKE) eco-src
	$(SIGNOFF) run $(MEND_CONFIG) --release --out build/signoff-release-mend

# CI: the lock, design, bench and faults checks of the mended copy
MEND_CI_GROUPS ?= lock,design,bench,faults
ci-mend:
	$(MEND_MAKE) eco-src
	$(SIGNOFF) run $(MEND_CONFIG) --only $(MEND_CI_GROUPS) --out build/signoff-ci-mend

# Views of 1.6
# Its abstract must equal 1.5's, so either release takes the same place in
# the chip.
MEND_HANDOFF_DIR ?= $(MEND_BUILD)/handoff
mend-handoff: mend-gds fixes-handoff
	$(MEND_MAKE) handoff-views HANDOFF_DIR=$(MEND_HANDOFF_DIR) \
	  HANDOFF_ODB=$(abspath $(MEND_PNR_DIR)/final.odb) HANDOFF_GDS=$(abspath $(MEND_PNR_DIR)/final.gds) \
	  HANDOFF_REFERENCE_LEF=$(FIXES_HANDOFF_DIR)/rueda_dtx.lef
