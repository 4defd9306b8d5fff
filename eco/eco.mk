# engineering change on release 1.0's layout: the three registers that release 1.0 leaves on the free clock go
# behind clock gates, and spare cells are added. The release's RTL and scripts stay as they are, so the change
# to the RTL is a patch that is applied to a copy.

ECO_DIR ?= build/eco
ECO_SOURCE_RTL := $(RTL)
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(ECO_SOURCE_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_OUTPUTS := $(addprefix $(ECO_DIR)/final.,def odb v sdc spef gds) $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef
export ECO_DIR

# the hand-off views of the change are made by a second make with FLOW_DIR set to ECO_DIR, which needs none of the
# rules below
ifneq ($(FLOW_DIR),$(ECO_DIR))

# release 1.0's final DEF; the change is made on this layout and no other
BASE_DEF_SHA256 := 5589bf66a1cb2697a0142056b108dc9a72e04bd505a981ac7b663e3463dc4eae

# A make that takes the patched copy as its RTL has no rule for it, since the copy would be its own source. Its -o
# options would not cover this, because a make that it starts in turn does not inherit them.
ifneq ($(ECO_RTL),$(ECO_SOURCE_RTL))
$(ECO_DIR)/rtl.sha256: $(ECO_SOURCE_RTL) eco/clock_gating.patch FORCE
	$(call checksums,patch)

$(ECO_RTL) &: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(ECO_SOURCE_RTL) $(ECO_DIR)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) < eco/clock_gating.patch
endif

# the sign-off command's description of the patched design
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl.sha256
	sed 's|"rtl/|"$(ECO_DIR)/rtl/|' design.json > $@

# the own checks' second make takes SYNTH_DIR as the change's, and then the release's rules stand for these
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_RTL) $(SDC) tools/synth.tcl flow/settings.tcl FORCE
	$(call checksums,$(SYNTH_RUN) $(BUILD_THREADS))

$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(ECO_SYNTH_DIR) constraints/func.sdc $(BUILD_THREADS) $(ECO_RTL) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
endif

$(ECO_DIR)/cones.sha256: $(ECO_SYNTH_DIR)/$(DESIGN).v eco/cones.tcl eco/settings.tcl flow/settings.tcl \
  flow/broadcast.tcl flow/read_kit.tcl FORCE
	$(call checksums,$(PNR))

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.sha256
	$(call PNR_STAGE,$(ECO_DIR)/cones.log,eco/cones.tcl)

# the final stage writes its database beside the DEF
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.def

$(ECO_DIR)/change.sha256: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(ECO_DIR)/cones.tcl $(SDC) eco/eco.tcl \
  eco/common.tcl eco/settings.tcl flow/settings.tcl flow/clock_arrival.tcl flow/location.tcl flow/broadcast.tcl \
  flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

define base_check
test "$$(sha256sum < $(1) | cut -d ' ' -f 1)" = $(BASE_DEF_SHA256) || { echo "eco: $(1) is not release 1.0's layout"; exit 1; }
endef

$(addprefix $(ECO_DIR)/1_change.,def odb v sdc) &: $(ECO_DIR)/change.sha256
	@$(call base_check,$(FLOW_DIR)/final.def)
	$(call PNR_STAGE,$(ECO_DIR)/change.log,eco/eco.tcl)
	@cat $(ECO_DIR)/reports/change.rpt

# extraction with sign-off's rules, after the change and after its repair
define extract_stage
$(ECO_DIR)/$(1)_extract.sha256: $(ECO_DIR)/$(1).def $(SDC) eco/extract.tcl eco/common.tcl eco/settings.tcl \
  flow/settings.tcl flow/clock_arrival.tcl flow/read_corners.tcl $(RCX_RULES) $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	$$(call checksums,$$(PNR))

$(addprefix $(ECO_DIR)/$(1),.spef _slow.spef _fast.spef) &: $(ECO_DIR)/$(1)_extract.sha256
	ECO_STAGE=$(1) $$(call PNR_STAGE,$(ECO_DIR)/$(1)_extract.log,eco/extract.tcl)
endef
$(eval $(call extract_stage,1_change))
$(eval $(call extract_stage,final))

# setup, hold and electrical repair with new cells, where the extracted change needs it
$(ECO_DIR)/repair.sha256: $(addprefix $(ECO_DIR)/1_change,.def _slow.spef _fast.spef) $(SDC) eco/repair.tcl \
  eco/common.tcl eco/settings.tcl flow/settings.tcl flow/clock_arrival.tcl flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

$(addprefix $(ECO_DIR)/final.,def odb v sdc) &: $(ECO_DIR)/repair.sha256
	$(call PNR_STAGE,$(ECO_DIR)/repair.log,eco/repair.tcl)
	@cat $(ECO_DIR)/reports/repair.rpt

$(ECO_DIR)/gds.sha256: $(ECO_DIR)/final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call checksums,klayout)

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.sha256
	klayout -b -r flow/stream_gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_EMPTY)' > $(ECO_DIR)/gds.log 2>&1 || { tail -n 5 $(ECO_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(ECO_DIR)/gds.log

$(ECO_DIR)/image.sha256: $(ECO_DIR)/final.gds $(ECO_DIR)/final.def eco/image.py FORCE
	$(call checksums,klayout)

$(ECO_DIR)/final.png: $(ECO_DIR)/image.sha256
	klayout -b -r eco/image.py -rd gds_file=$(ECO_DIR)/final.gds -rd def_file=$(ECO_DIR)/final.def -rd png_file=$@ \
	  > $(ECO_DIR)/image.log 2>&1 || { tail -n 5 $(ECO_DIR)/image.log; exit 1; }
	@grep "^image:" $(ECO_DIR)/image.log

# the bench on the patched RTL, in the sign-off command's own runs
.PHONY: bench-eco
bench-eco: $(ECO_RTL) $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-eco-bench

.PHONY: eco eco-rtl eco-synth
eco-rtl: $(ECO_RTL) $(ECO_DIR)/design.json
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
eco: $(ECO_OUTPUTS) $(ECO_DIR)/final.png $(ECO_DIR)/design.json
	@cat $(ECO_DIR)/reports/final_timing.rpt

# own checks on the changed layout; the sub-make takes the change's outputs as they are, so that the patched RTL
# given to it never reaches the release's own rules
ECO_SUBMAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_OUTPUTS) $(ECO_RTL) $(FLOW_DIR)/scan_chains.txt \
  $(FLOW_DIR)/3_place.def $(ECO_SYNTH_DIR)/$(DESIGN).v)
ECO_CHECKS := CHECK_DEF=$(ECO_DIR)/final.def CHECK_NETLIST=$(ECO_DIR)/final.v CHECK_SPEF=$(ECO_DIR)/final_slow.spef \
  CHECK_DIR=$(ECO_DIR)/checks GATING_LAYOUT=eco RTL="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
  EQUIV_DIR=$(abspath $(realpath build))/eco_equivalence EQUIV_NETLIST=$(ECO_DIR)/final.v

.PHONY: own-checks-eco
own-checks-eco: $(ECO_OUTPUTS)
	$(ECO_SUBMAKE) check-stages check-fanout check-insertion check-scan check-reset check-gating $(ECO_CHECKS)
	$(ECO_SUBMAKE) check-spare-case $(ECO_CHECKS) SPARE_CASE_DEF=$(ECO_DIR)/final.def SPARE_CASE_SPEF=$(ECO_DIR)/final_slow.spef
	$(ECO_SUBMAKE) equivalence $(ECO_CHECKS)

# cases for the change's own stops: a base layout with one more line, gated flops that must land within 5 ps of
# the target, spare clusters that must reach every cell within 100 um, and a release cell moved by one site
ECO_CASE_DIR = $(ECO_DIR)/case
ECO_CASE_RUN = ECO_DIR=$(ECO_CASE_DIR) $(PNR) eco/eco.tcl
.PHONY: check-eco-case
check-eco-case: $(FLOW_DIR)/final.def $(ECO_DIR)/cones.tcl
	rm -rf $(ECO_CASE_DIR)
	mkdir -p $(ECO_CASE_DIR)
	cp $(ECO_DIR)/cones.tcl $(ECO_CASE_DIR)/
	{ echo "# case"; cat $(FLOW_DIR)/final.def; } > $(ECO_CASE_DIR)/changed_base.def
	! ($(call base_check,$(ECO_CASE_DIR)/changed_base.def)) > $(ECO_CASE_DIR)/base.log
	grep "is not release 1.0's layout" $(ECO_CASE_DIR)/base.log
	! CHECK_CASE=tests/cases/eco_tight_arrival.tcl $(ECO_CASE_RUN) > $(ECO_CASE_DIR)/arrival.log 2>&1
	grep "lands its flops .* from the target at best" $(ECO_CASE_DIR)/arrival.log
	! CHECK_CASE=tests/cases/eco_short_spare_reach.tcl $(ECO_CASE_RUN) > $(ECO_CASE_DIR)/reach.log 2>&1
	grep "farther than 100 um from a spare cluster" $(ECO_CASE_DIR)/reach.log
	! CHECK_CASE=tests/cases/eco_moved_cell.tcl $(ECO_CASE_RUN) > $(ECO_CASE_DIR)/moved.log 2>&1
	grep "legalization moved or resized 1 cells of the layout it started from" $(ECO_CASE_DIR)/moved.log
	@echo "check-eco-case: the change refused the other base, the late flops, the short reach and the moved cell"

endif
