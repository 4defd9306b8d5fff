# release 2.1, the power recovery: release 2.0's RTL with a second patch, laid out afresh in release 2.0's outline
# by the flow's own stages and then by the same ECO stage. A second make runs those stages with the release's
# settings and build folder.

LP_DIR := build/lp
LP_PATCH := lp/power_recovery.patch
LP_SETTINGS := lp/settings.tcl
LP_PINS := lp/pins_release_2_0.tcl
LP_SETTING_INPUTS := $(COMPACT_SETTINGS) $(COMPACT_SETTING_INPUTS) $(LP_PINS)
LP_SYNTH_DIR := $(LP_DIR)/synth

# patched RTL: every file of release 2.0's copy, and any file that the patch adds, in the order of RTL
LP_PATCHED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\.sv\).*|\1|p' $(LP_PATCH))
LP_SOURCE_RTL := $(ECO_RTL)
LP_FILES := $(patsubst $(ECO_DIR)/rtl/%,$(LP_DIR)/rtl/%,$(LP_SOURCE_RTL)) $(addprefix $(LP_DIR)/,$(LP_PATCHED))
LP_RTL := $(firstword $(LP_FILES)) $(sort $(filter-out $(firstword $(LP_FILES)),$(LP_FILES)))

# release 1.1's synthesis is taken as it stands, since the second make's RTL is not release 1.1's
LP_MAKE = $(MAKE) --no-print-directory \
  $(addprefix -o ,$(LP_RTL) $(LP_SYNTH_DIR)/$(DESIGN).v $(ECO_SYNTH_DIR)/$(DESIGN).v) \
  FLOW_DIR=$(LP_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) RTL="$(LP_RTL)" FLOW_OVERRIDES=$(LP_SETTINGS) \
  FLOW_OVERRIDE_INPUTS="$(LP_SETTING_INPUTS)"

LP_ECO_DIR := $(LP_DIR)/eco
LP_OUTPUTS := $(addprefix $(LP_ECO_DIR)/final.,def odb v sdc gds png spef) $(LP_ECO_DIR)/final_slow.spef \
  $(LP_ECO_DIR)/final_fast.spef
LP_INPUTS := $(LP_SYNTH_DIR)/$(DESIGN).v $(LP_RTL)

# the second make takes the patched copy as its RTL, so it has no rule for it
ifneq ($(sort $(LP_RTL)),$(sort $(LP_SOURCE_RTL)))
$(LP_DIR)/rtl.sha256: $(LP_SOURCE_RTL) $(LP_PATCH) FORCE
	$(call checksums,patch)

# a patch that removes a file or leaves one empty stops here
$(LP_RTL) &: $(LP_DIR)/rtl.sha256
	rm -rf $(LP_DIR)/rtl
	mkdir -p $(LP_DIR)/rtl
	cp $(LP_SOURCE_RTL) $(LP_DIR)/rtl/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(LP_DIR) < $(LP_PATCH)
	@for file in $(LP_RTL); do test -s $$file || { echo "lp: the patch leaves no $$file"; exit 1; }; done
endif

# the sign-off command's description of the patched design, whose files follow the patch
$(LP_DIR)/design.json: design.json $(LP_DIR)/rtl.sha256
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = sys.argv[2:]; \
	  print(json.dumps(design, indent=2))' design.json $(LP_RTL) > $@

ifneq ($(SYNTH_DIR),$(LP_SYNTH_DIR))
$(LP_SYNTH_DIR)/inputs.sha256: $(LP_RTL) $(SDC) tools/synth.tcl flow/settings.tcl FORCE
	$(call checksums,$(SYNTH_RUN) $(BUILD_THREADS))

$(LP_SYNTH_DIR)/$(DESIGN).v: $(LP_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(LP_SYNTH_DIR) constraints/func.sdc $(BUILD_THREADS) $(LP_RTL) 2>&1 | tee $(LP_SYNTH_DIR)/synth.log
endif

# release 2.0's pin positions, which release 2.1 keeps, are generated from release 2.0's final DEF and committed
.PHONY: lp-pins
lp-pins: compact
	LAYOUT_DEF=$(COMPACT_ECO_DIR)/final.def LAYOUT_SHA256=$$(sha256sum < $(COMPACT_ECO_DIR)/final.def | cut -d ' ' -f 1) \
	  PIN_POSITIONS=$(LP_PINS) $(PNR) scripts/pin_positions.tcl

.PHONY: lp-rtl lp-synth lp-place lp-routed lp
lp-rtl: $(LP_RTL) $(LP_DIR)/design.json
lp-synth: $(LP_SYNTH_DIR)/$(DESIGN).v

lp-place: $(LP_INPUTS)
	$(LP_MAKE) place

lp-routed: $(LP_INPUTS)
	$(LP_MAKE) final

lp: $(LP_INPUTS) $(LP_DIR)/design.json
	$(LP_MAKE) $(LP_OUTPUTS)
	@cat $(LP_ECO_DIR)/reports/final_timing.rpt

# the ECO stage on the routed database, as release 2.0's: extraction with sign-off's rules and corner scales, repair
# with new buffers alone where release 1.1's margins are not met, then extraction again. Its rules stand only in
# the second make, where the routed database is a file target.
ifeq ($(FLOW_OVERRIDES) $(FLOW_DIR),$(LP_SETTINGS) $(LP_DIR))
LP_ECO_RUN = ECO_DIR=$(LP_ECO_DIR)

$(LP_ECO_DIR)/start.sha256: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb FORCE
	$(call checksums,cp)

$(LP_ECO_DIR)/1_change.def $(LP_ECO_DIR)/1_change.odb &: $(LP_ECO_DIR)/start.sha256
	cp $(FLOW_DIR)/final.def $(LP_ECO_DIR)/1_change.def
	cp $(FLOW_DIR)/final.odb $(LP_ECO_DIR)/1_change.odb

define lp_extract
$(LP_ECO_DIR)/$(1)_extract.sha256: $(LP_ECO_DIR)/$(1).def $(SDC) eco/extract.tcl eco/common.tcl eco/settings.tcl \
  $(SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl $(RCX_RULES) $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	$$(call checksums,$$(PNR))

$(addprefix $(LP_ECO_DIR)/$(1),.spef _slow.spef _fast.spef) &: $(LP_ECO_DIR)/$(1)_extract.sha256
	ECO_STAGE=$(1) $(LP_ECO_RUN) $$(call PNR_STAGE,$(LP_ECO_DIR)/$(1)_extract.log,eco/extract.tcl)
endef
$(eval $(call lp_extract,1_change))
$(eval $(call lp_extract,final))

$(LP_ECO_DIR)/repair.sha256: $(addprefix $(LP_ECO_DIR)/1_change,.def _slow.spef _fast.spef) $(SDC) \
  eco/repair.tcl eco/common.tcl eco/settings.tcl $(SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

$(addprefix $(LP_ECO_DIR)/final.,def odb v sdc) &: $(LP_ECO_DIR)/repair.sha256
	$(LP_ECO_RUN) $(call PNR_STAGE,$(LP_ECO_DIR)/repair.log,eco/repair.tcl)
	@cat $(LP_ECO_DIR)/reports/repair.rpt

$(LP_ECO_DIR)/gds.sha256: $(LP_ECO_DIR)/final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call checksums,klayout)

$(LP_ECO_DIR)/final.gds: $(LP_ECO_DIR)/gds.sha256
	klayout -b -r flow/stream_gds.py -rd def_file=$(LP_ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_EMPTY)' > $(LP_ECO_DIR)/gds.log 2>&1 || { tail -n 5 $(LP_ECO_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(LP_ECO_DIR)/gds.log

$(LP_ECO_DIR)/image.sha256: $(LP_ECO_DIR)/final.def flow/final_image.tcl FORCE
	$(call checksums,openroad)

$(LP_ECO_DIR)/final.png: $(LP_ECO_DIR)/image.sha256
	FLOW_DIR=$(LP_ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl \
	  > $(LP_ECO_DIR)/image.log
endif

# bench, and bench with coverage and mutants, on the patched RTL in the sign-off command's own runs
.PHONY: bench-lp function-lp
bench-lp: $(LP_RTL) $(LP_DIR)/design.json
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-lp-bench

function-lp: $(LP_RTL) $(LP_DIR)/design.json
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-lp-function

include lp/checks.mk
