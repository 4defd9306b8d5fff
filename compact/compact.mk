# the compact derivative: release 1.1's RTL, the patched copy of the engineering change, laid out afresh by the
# flow's own stages in a smaller outline. A second make runs those stages with the derivative's settings and build
# folder, and takes the patched RTL and its synthesis from the change's rules.

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := compact/settings.tcl
COMPACT_SETTING_INPUTS := flow/lef_via_rc.tcl flow/spares.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_RTL) $(ECO_SYNTH_DIR)/$(DESIGN).v) \
  FLOW_DIR=$(COMPACT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" FLOW_OVERRIDES=$(COMPACT_SETTINGS) \
  FLOW_OVERRIDE_INPUTS="$(COMPACT_SETTING_INPUTS)"

.PHONY: compact-place compact
compact-place: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL)
	$(COMPACT_MAKE) place

compact: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL)
	$(COMPACT_MAKE) final
include compact/checks.mk
