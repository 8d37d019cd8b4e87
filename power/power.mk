# Power over the streaming window of the workload run, included by the top
# Makefile

POWER_DIR ?= build/power

# Streaming window
# The probe runs as a second top beside the bench, on release 1.3's copy by
# default. With WINDOW_NETLIST naming a routed netlist, it runs on that
# netlist in place of the RTL.
WINDOW_DESIGN ?= $(MUTE_DESIGN_JSON)
WINDOW_NETLIST ?=
WINDOW_PROBE ?= power/window_probe.sv
WINDOW_LOG = $(POWER_DIR)/$(if $(WINDOW_NETLIST),netlist/)window.log

.PHONY: power-window power-signoff-window power-groups

power-window: $(WINDOW_DESIGN) $(WINDOW_PROBE) tools/sim_window.sh
	tools/sim_window.sh $(WINDOW_DESIGN) $(WINDOW_PROBE) $(WINDOW_LOG) $(WINDOW_NETLIST) \
	  || { tail -5 $(WINDOW_LOG); exit 1; }
	@verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(WINDOW_LOG) | tail -1); \
	[ "$$verdict" = "BENCH PASS" ] || { echo "power-window: the workload run ends '$$verdict', log $(WINDOW_LOG)"; exit 1; }
	@grep -E '^(PROBE|RUN|STREAM) ' $(WINDOW_LOG)
	@grep -E '^WINDOW from_ns=[0-9]+\.[0-9]+ to_ns=[0-9]+\.[0-9]+$$' $(WINDOW_LOG) \
	  || { echo "power-window: no window in $(WINDOW_LOG)"; grep '^WINDOW' $(WINDOW_LOG); exit 1; }

# Sign-off's power check over the window
# WINDOW_BUILD names the release's build folder, which holds design.json, the
# copy's macro models and pnr/final.def; design.json is made here, the layout
# by the release's own target. A run empties its output folder.
WINDOW_CONFIG ?= signoff/rueda_dtx_g12_window.toml
WINDOW_BUILD ?= build/mute
WINDOW_SIGNOFF ?= build/signoff-window-13

power-signoff-window: $(WINDOW_CONFIG) $(WINDOW_BUILD)/design.json
	mkdir -p $(POWER_DIR)
	/usr/bin/time -v -o $(POWER_DIR)/$(notdir $(WINDOW_SIGNOFF)).time \
	  $(SIGNOFF) run $(WINDOW_CONFIG) --only power --out $(WINDOW_SIGNOFF) -D build=$(WINDOW_BUILD) \
	  > $(POWER_DIR)/$(notdir $(WINDOW_SIGNOFF)).log 2>&1 \
	  || { tail -5 $(POWER_DIR)/$(notdir $(WINDOW_SIGNOFF)).log; exit 1; }
	tail -3 $(POWER_DIR)/$(notdir $(WINDOW_SIGNOFF)).log

# Expected saving by gate group
# Over the window, then over the whole run of 1.3's sign-off with the
# window's run for its streaming part
WHOLE_SIGNOFF ?= build/signoff/rueda_dtx_g12-mute
WINDOW_SPARE_MAP ?= $(MUTE_SPARE_MAP)

power-groups: power/groups.py
	$(PYTHON) power/groups.py $(WINDOW_SIGNOFF) --spare-map $(WINDOW_SPARE_MAP)
	$(PYTHON) power/groups.py $(WHOLE_SIGNOFF) --window $(WINDOW_SIGNOFF) --spare-map $(WINDOW_SPARE_MAP)
