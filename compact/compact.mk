# the compact derivative: release 1.1's RTL, the patched copy of the engineering change, laid out afresh by the
# flow's own stages in a smaller outline. A second make runs those stages with the derivative's settings and build
# folder, and takes the patched RTL and its synthesis from the change's rules.

COMPACT_DIR ?= build/compact
COMPACT_SETTINGS := compact/settings.tcl
# release 2.1 starts from these settings, and its layout takes the same floorplan and spare cases
COMPACT_OUTLINE_SETTINGS := $(COMPACT_SETTINGS) lp/settings.tcl
COMPACT_SETTING_INPUTS := flow/lef_via_rc.tcl flow/spares.tcl
COMPACT_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_RTL) $(ECO_SYNTH_DIR)/$(DESIGN).v) \
  FLOW_DIR=$(COMPACT_DIR) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" FLOW_OVERRIDES=$(COMPACT_SETTINGS) \
  FLOW_OVERRIDE_INPUTS="$(COMPACT_SETTING_INPUTS)"

COMPACT_ECO_DIR := $(COMPACT_DIR)/eco
COMPACT_OUTPUTS := $(addprefix $(COMPACT_ECO_DIR)/final.,def odb v sdc gds png) \
  $(COMPACT_ECO_DIR)/final_slow.spef $(COMPACT_ECO_DIR)/final_fast.spef

.PHONY: compact-place compact compact-routed
compact-place: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL)
	$(COMPACT_MAKE) place

compact-routed: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL)
	$(COMPACT_MAKE) final

compact: $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL) $(ECO_DIR)/design.json
	$(COMPACT_MAKE) $(COMPACT_OUTPUTS)
	@cat $(COMPACT_ECO_DIR)/reports/final_timing.rpt

# the derivative's ECO stage, on its routed database: extraction with sign-off's rules and corner scales, then
# repair with new buffers alone where the margins of release 1.1's change are not met, then extraction again.
# Its rules stand only in the second make, where the routed database is a file target.
ifeq ($(FLOW_OVERRIDES) $(FLOW_DIR),$(COMPACT_SETTINGS) $(COMPACT_DIR))
COMPACT_ECO_RUN = ECO_DIR=$(COMPACT_ECO_DIR)

$(COMPACT_ECO_DIR)/start.sha256: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb FORCE
	$(call checksums,cp)

$(COMPACT_ECO_DIR)/1_change.def $(COMPACT_ECO_DIR)/1_change.odb &: $(COMPACT_ECO_DIR)/start.sha256
	cp $(FLOW_DIR)/final.def $(COMPACT_ECO_DIR)/1_change.def
	cp $(FLOW_DIR)/final.odb $(COMPACT_ECO_DIR)/1_change.odb

define compact_extract
$(COMPACT_ECO_DIR)/$(1)_extract.sha256: $(COMPACT_ECO_DIR)/$(1).def $(SDC) eco/extract.tcl eco/common.tcl \
  eco/settings.tcl $(SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl $(RCX_RULES) \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	$$(call checksums,$$(PNR))

$(addprefix $(COMPACT_ECO_DIR)/$(1),.spef _slow.spef _fast.spef) &: $(COMPACT_ECO_DIR)/$(1)_extract.sha256
	ECO_STAGE=$(1) $(COMPACT_ECO_RUN) $$(call PNR_STAGE,$(COMPACT_ECO_DIR)/$(1)_extract.log,eco/extract.tcl)
endef
$(eval $(call compact_extract,1_change))
$(eval $(call compact_extract,final))

$(COMPACT_ECO_DIR)/repair.sha256: $(addprefix $(COMPACT_ECO_DIR)/1_change,.def _slow.spef _fast.spef) $(SDC) \
  eco/repair.tcl eco/common.tcl eco/settings.tcl $(SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

$(addprefix $(COMPACT_ECO_DIR)/final.,def odb v sdc) &: $(COMPACT_ECO_DIR)/repair.sha256
	$(COMPACT_ECO_RUN) $(call PNR_STAGE,$(COMPACT_ECO_DIR)/repair.log,eco/repair.tcl)
	@cat $(COMPACT_ECO_DIR)/reports/repair.rpt

$(COMPACT_ECO_DIR)/gds.sha256: $(COMPACT_ECO_DIR)/final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call checksums,klayout)

$(COMPACT_ECO_DIR)/final.gds: $(COMPACT_ECO_DIR)/gds.sha256
	klayout -b -r flow/stream_gds.py -rd def_file=$(COMPACT_ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_EMPTY)' > $(COMPACT_ECO_DIR)/gds.log 2>&1 || { tail -n 5 $(COMPACT_ECO_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(COMPACT_ECO_DIR)/gds.log

$(COMPACT_ECO_DIR)/image.sha256: $(COMPACT_ECO_DIR)/final.def flow/final_image.tcl FORCE
	$(call checksums,openroad)

$(COMPACT_ECO_DIR)/final.png: $(COMPACT_ECO_DIR)/image.sha256
	FLOW_DIR=$(COMPACT_ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl \
	  > $(COMPACT_ECO_DIR)/image.log
endif
include compact/checks.mk
