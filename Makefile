SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := srch
RTL ?= rtl/srch_pkg.sv $(filter-out rtl/srch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
export SYNTH_DIR FLOW_DIR

# a derivative layout reads a settings file of its own after the flow's, and names the scripts that its settings add
FLOW_OVERRIDES ?=
FLOW_OVERRIDE_INPUTS ?=
SETTINGS = flow/settings.tcl $(FLOW_OVERRIDES) $(FLOW_OVERRIDE_INPUTS)
export FLOW_OVERRIDES

include scripts/checks.mk

.PHONY: all
all: place

# implementation through placement

# a stage is redone when the content of its inputs changes, not their dates, so each stage depends on a file of
# checksums that is rewritten only when a sum differs
define checksums
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

SYNTH_INPUTS := $(RTL) $(SDC) tools/synth.tcl flow/settings.tcl
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(DESIGN).v $(SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/read_kit.tcl \
  $(SETTINGS)
PDN_INPUTS := $(FLOW_DIR)/1_floorplan.odb flow/pdn.tcl flow/read_kit.tcl $(SETTINGS)
PLACE_INPUTS := $(FLOW_DIR)/2_pdn.odb $(SDC) flow/place.tcl flow/clone.tcl flow/scan_stitch.tcl \
  flow/scan_enable_tree.tcl flow/location.tcl flow/broadcast.tcl flow/read_kit.tcl $(SETTINGS)

$(SYNTH_DIR)/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call checksums,$(SYNTH_RUN) $(BUILD_THREADS))

$(FLOW_DIR)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/pdn.sha256: $(PDN_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/image.sha256: $(FLOW_DIR)/3_place.def flow/image.tcl FORCE
	$(call checksums,openroad)

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(SYNTH_DIR) constraints/func.sdc $(BUILD_THREADS) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/1_floorplan.log,flow/floorplan.tcl)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/2_pdn.log,flow/pdn.tcl)

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/3_place.log,flow/place.tcl)

# the placement stage writes these beside its DEF
$(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_global.def $(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.def

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/image.sha256
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl > $(FLOW_DIR)/3_place_image.log

.PHONY: synth floorplan pdn place
synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.png
	@grep -h "^floorplan:\|^clone:\|^scan: scan_en" $(FLOW_DIR)/1_floorplan.log $(FLOW_DIR)/3_place.log
	@cat $(FLOW_DIR)/reports/place_summary.rpt

# clock tree, routing and the final views

CTS_INPUTS := $(FLOW_DIR)/3_place.def $(SDC) flow/cts.tcl flow/clock_arrival.tcl flow/read_corners.tcl \
  $(SETTINGS)
ROUTE_INPUTS := $(FLOW_DIR)/4_cts.def $(SDC) flow/route.tcl flow/clock_arrival.tcl flow/read_corners.tcl \
  $(SETTINGS)
FINAL_INPUTS := $(FLOW_DIR)/5_route.def $(SDC) flow/final.tcl flow/clock_arrival.tcl flow/read_corners.tcl \
  $(SETTINGS)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
# the SRAMs' bit-cell kit holds a few cells that are empty by design
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_DIR)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/final.sha256: $(FINAL_INPUTS) FORCE
	$(call checksums,$(PNR))

$(FLOW_DIR)/gds.sha256: $(FLOW_DIR)/final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call checksums,klayout)

$(FLOW_DIR)/final_image.sha256: $(FLOW_DIR)/final.def flow/final_image.tcl FORCE
	$(call checksums,openroad)

$(FLOW_DIR)/4_cts.def: $(FLOW_DIR)/cts.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/4_cts.log,flow/cts.tcl)

$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/route.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/5_route.log,flow/route.tcl)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/final.sha256
	$(call PNR_STAGE,$(FLOW_DIR)/6_final.log,flow/final.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.sha256
	klayout -b -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_EMPTY)' > $(FLOW_DIR)/6_gds.log 2>&1 || { tail -n 5 $(FLOW_DIR)/6_gds.log; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/6_gds.log

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final_image.sha256
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl > $(FLOW_DIR)/6_final_image.log

.PHONY: cts route final gds
cts: $(FLOW_DIR)/4_cts.def
	@cat $(FLOW_DIR)/reports/cts_insertion.rpt
route: $(FLOW_DIR)/5_route.def
	@cat $(FLOW_DIR)/reports/route_global.rpt
final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png
	@cat $(FLOW_DIR)/reports/final_summary.rpt
gds: $(FLOW_DIR)/final.gds

# checks on the placed design

.PHONY: check-floorplan check-floorplan-case check-outline-case check-fanout check-fanout-case equivalence early
check-floorplan: $(FLOW_DIR)/3_place.def
	LAYOUT_DEF=$(FLOW_DIR)/3_place.def $(PNR) scripts/check_floorplan.tcl

# the case mirrors a north macro and puts a cell into a halo, which the check must refuse
check-floorplan-case: $(FLOW_DIR)/3_place.def
	! LAYOUT_DEF=$(FLOW_DIR)/3_place.def CHECK_CASE=tests/cases/floorplan_mirrored_macro.tcl \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log
	grep -q "orientation" $(FLOW_DIR)/check_floorplan_case.log
	grep -q "halo" $(FLOW_DIR)/check_floorplan_case.log
	@echo "check-floorplan-case: the check refused the case"

# the case widens the die and the flow's outline settings by one site, which the check must refuse
check-outline-case: $(FLOW_DIR)/3_place.def
	! LAYOUT_DEF=$(FLOW_DIR)/3_place.def CHECK_CASE=tests/cases/floorplan_wider_outline.tcl \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_outline_case.log
	grep "frozen outline" $(FLOW_DIR)/check_outline_case.log
	grep -q "flow's core setting" $(FLOW_DIR)/check_outline_case.log
	@echo "check-outline-case: the check refused the wider outline"

check-fanout: $(CHECK_DEF)
	LAYOUT_DEF=$(CHECK_DEF) $(PNR) scripts/fanout_report.tcl

# the globally placed design, before cloning, is the report's bad input
check-fanout-case: $(FLOW_DIR)/3_place.def
	! LAYOUT_DEF=$(FLOW_DIR)/3_global.def $(PNR) scripts/fanout_report.tcl > $(FLOW_DIR)/check_fanout_case.log
	grep -q "FAIL" $(FLOW_DIR)/check_fanout_case.log
	@echo "check-fanout-case: the report refused the design before cloning"

equivalence: $(FLOW_DIR)/3_place.def
	$(EQUIV_RUN)

early: $(FLOW_DIR)/3_place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(FLOW_DIR)/3_place.def --out build/signoff-early

.PHONY: clean-flow
clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# sign-off and continuous integration

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
COMPACT_SIGNOFF_CONFIG := signoff/$(DESIGN)_compact.toml
LP_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp.toml
FIX_SIGNOFF_CONFIG := signoff/$(DESIGN)_lp_fix.toml

.PHONY: bench function ci signoff own-checks
# the bench on the RTL, in the sign-off command's own Verilator runs
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-bench

# bench, coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff-function

# the mutant run, on the RTL of release 2.1 as delivered, takes most of CI's time, so it runs in the background
# beside the other steps, which follow one another. It takes THREADS (4) and a layout stage eight, so the two
# together stay within twelve threads. Its output is kept in a log of its own and printed when both are done.
CI_DIR := build/ci
CI_BACKGROUND := function-lp-fix
# release 2.0's chain on its placed layout moved out of CI into make signoff, to make room for release 2.1's, which
# runs the same scripts and cases on nearly the same netlist
COMPACT_PLACED_STEPS := compact-place compact-check-floorplan compact-check-floorplan-case compact-check-scan \
  compact-check-scan-case compact-check-spare-case compact-equivalence compact-early
CI_STEPS := place check-floorplan check-floorplan-case check-outline-case check-fanout check-fanout-case check-stages \
  check-stages-case check-scan check-scan-case check-reset check-reset-case check-sram-case check-insertion-case \
  check-gating check-gating-case check-release-case equivalence early bench-eco lp-place lp-check-floorplan \
  lp-check-floorplan-case lp-check-scan lp-check-scan-case lp-check-spare-case lp-equivalence lp-early

ci:
	rm -rf $(CI_DIR); mkdir -p $(CI_DIR); \
	  ( $(MAKE) --no-print-directory $(CI_BACKGROUND); status=$$?; echo "ci: $(CI_BACKGROUND) ended after $$SECONDS s"; \
	  exit $$status ) \
	  > $(CI_DIR)/function.log 2>&1 & beside=$$!; \
	  status=0; \
	  for step in $(CI_STEPS); do \
	    start=$$SECONDS; \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; status=1; break; }; \
	    echo "ci: $$step passed in $$((SECONDS - start)) s"; \
	  done; \
	  wait $$beside || { echo "ci: $(CI_BACKGROUND) failed"; status=1; }; \
	  cat $(CI_DIR)/function.log; exit $$status
	@echo "ci: every step passed"

# the whole sign-off on the final layout, then the own checks on the same layout; a failing sign-off still
# runs the own checks, and the target fails when either does
FINAL_CHECKS := CHECK_DEF=$(FLOW_DIR)/final.def CHECK_NETLIST=$(FLOW_DIR)/final.v CHECK_SPEF=$(FLOW_DIR)/final.spef

own-checks: $(FLOW_DIR)/final.def
	$(MAKE) --no-print-directory check-stages check-fanout check-insertion check-scan check-reset check-gating $(FINAL_CHECKS)
	$(MAKE) --no-print-directory equivalence EQUIV_NETLIST=$(FLOW_DIR)/final.v

# release 1.0's layout, the engineering change on it, the compact derivative, the power recovery and the engineering
# change on it each have a configuration of their own, run with its own log. The runs go two at a time at six threads
# each, the longest first (release 2.1's change, whose run also plants two faults in copies of the project, then the
# power recovery layout and release 1.0). The checksums and the own checks follow one after another, and a sampler records the load
# in build/signoff/load.tsv. A run's tools take more cores than its thread count at their peaks: one run at three
# threads peaked at 5.0 cores and 8.8 GB, one at seven at 8.0 cores and 11.0 GB, and runs at six at up to 10.0 cores and
# 10.7 GB, on a machine of 15 cores and 47 GB. Five runs side by side at three threads could ask for about 25 cores at
# their peaks, and under that load the sign-off command's rtl check of release 1.1 once gave up its proof. Two runs at
# six threads peaked at 13.5 cores over a minute and 20.9 GB (record: Release 2.1).
SIGNOFF_RUNS := $(DESIGN)_lp-fix:$(FIX_SIGNOFF_CONFIG) $(DESIGN)_lp:$(LP_SIGNOFF_CONFIG) $(DESIGN):$(SIGNOFF_CONFIG) \
  $(DESIGN)-eco:$(ECO_SIGNOFF_CONFIG) $(DESIGN)_compact:$(COMPACT_SIGNOFF_CONFIG)
SIGNOFF_LANES := 2
SIGNOFF_THREADS := 6
SIGNOFF_TARGETS := $(foreach run,$(SIGNOFF_RUNS),signoff-run-$(firstword $(subst :, ,$(run))))

.PHONY: $(SIGNOFF_TARGETS)
$(SIGNOFF_TARGETS): signoff-run-%:
	@mkdir -p build/signoff
	@echo "signoff: $* started at $$(date +%T)"
	@start=$$(date +%s); \
	  signoff run $(patsubst $*:%,%,$(filter $*:%,$(SIGNOFF_RUNS))) -j $(SIGNOFF_THREADS) --out build/signoff/$* \
	    > build/signoff/$*.log 2>&1; \
	  status=$$?; echo "signoff: $* ended with exit status $$status after $$(($$(date +%s) - start)) s" \
	    | tee -a build/signoff/$*.log; exit $$status

# released final DEFs
RELEASE_1_0_SHA256 := 5589bf66a1cb2697a0142056b108dc9a72e04bd505a981ac7b663e3463dc4eae
RELEASE_1_1_SHA256 := 1318985f7d26d6b2065166f25af0c851027b9f60dfc0cd7118bec2d146935ca2
RELEASE_2_0_SHA256 := 65b68ae335fe29b3e87b7267de8e21679b9970046348de8bfd8381ed228d0a05
RELEASE_2_1_SHA256 := 65f78dbcd11c1a0c23fc1d5c19f4fee2acf620cc777ccf0f88f11a2fe455943b
# release 2.1 as delivered, with its engineering change
RELEASE_2_1_ECO_SHA256 := cde2f53109d194acc9000f2968653a3671665ccd0cde5acd37eb0b08c035afac

# with the words DEF SHA256 RELEASE
release_check = { test "$$(sha256sum < $(1) | cut -d ' ' -f 1)" = $(2) \
  && echo "signoff: $(1) is release $(3)'s layout"; } || { echo "signoff: $(1) is not release $(3)'s layout"; false; }

# the placed DEF stands for a rebuild that differs from the release
.PHONY: check-release-case
check-release-case: $(FLOW_DIR)/3_place.def
	! ($(call release_check,$(FLOW_DIR)/3_place.def,$(RELEASE_1_0_SHA256),1.0)) > $(FLOW_DIR)/check_release_case.log
	grep "is not release 1.0's layout" $(FLOW_DIR)/check_release_case.log
	@echo "check-release-case: the check refused the other layout"

# release 2.1's final DEF with its first placed cell moved east by one site
.PHONY: check-release-lp-case
check-release-lp-case: lp
	mkdir -p $(LP_DIR)/release_case
	awk '!moved && / PLACED \( [0-9]+ [0-9]+ \)/ { for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break } \
	  moved = 1 } { print }' $(LP_ECO_DIR)/final.def > $(LP_DIR)/release_case/final.def
	! cmp -s $(LP_ECO_DIR)/final.def $(LP_DIR)/release_case/final.def
	! ($(call release_check,$(LP_DIR)/release_case/final.def,$(RELEASE_2_1_SHA256),2.1)) \
	  > $(LP_DIR)/release_case/check.log
	grep "is not release 2.1's layout" $(LP_DIR)/release_case/check.log
	@echo "check-release-lp-case: the check refused the moved cell"

signoff: $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png eco compact lp lp-fix
	mkdir -p build/signoff
	python3 scripts/load_monitor.py record build/signoff/load.tsv 5 & monitor=$$!; \
	  status=0; \
	  $(MAKE) --no-print-directory -k -j $(SIGNOFF_LANES) $(SIGNOFF_TARGETS) || status=1; \
	  for run in $(SIGNOFF_RUNS); do echo "== $${run#*:}"; cat build/signoff/$${run%%:*}.log; done; \
	  $(call release_check,$(FLOW_DIR)/final.def,$(RELEASE_1_0_SHA256),1.0) || status=1; \
	  $(call release_check,$(ECO_DIR)/final.def,$(RELEASE_1_1_SHA256),1.1) || status=1; \
	  $(call release_check,$(COMPACT_ECO_DIR)/final.def,$(RELEASE_2_0_SHA256),2.0) || status=1; \
	  $(call release_check,$(LP_ECO_DIR)/final.def,$(RELEASE_2_1_SHA256),2.1) || status=1; \
	  $(call release_check,$(FIX_DIR)/final.def,$(RELEASE_2_1_ECO_SHA256),2.1 ECO) || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; \
	  $(MAKE) --no-print-directory own-checks-eco || status=1; \
	  $(MAKE) --no-print-directory own-checks-compact || status=1; \
	  $(MAKE) --no-print-directory own-checks-lp || status=1; \
	  $(MAKE) --no-print-directory own-checks-lp-fix || status=1; \
	  for step in $(COMPACT_PLACED_STEPS); do $(MAKE) --no-print-directory $$step || status=1; done; \
	  kill $$monitor; wait $$monitor; python3 scripts/load_monitor.py summary build/signoff/load.tsv; \
	  exit $$status

# hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_fill.v $(HANDOFF_SPEFS) $(HANDOFF_LIBS)
HANDOFF_REPORTS := $(HANDOFF_DIR)/stage_report.rpt $(HANDOFF_DIR)/fanout_report.rpt
HANDOFF_STAGE_SPEF := $(HANDOFF_DIR)/$(DESIGN)_slow_1p08V_125C.spef
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export HANDOFF_DIR HANDOFF_MODES HANDOFF_CORNERS

$(HANDOFF_DIR)/copies.sha256: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v FORCE
	$(call checksums,cp)

$(HANDOFF_DIR)/abstract.sha256: $(FLOW_DIR)/final.odb flow/handoff_abstract.tcl $(SETTINGS) FORCE
	$(call checksums,$(PNR))

$(HANDOFF_DIR)/extract.sha256: $(FLOW_DIR)/final.odb flow/handoff_extract.tcl $(SETTINGS) $(RCX_RULES) \
  $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	$(call checksums,$(PNR))

$(HANDOFF_DIR)/constraints.sha256: $(FLOW_DIR)/final.odb $(SDC) flow/handoff_constraints.tcl flow/read_corners.tcl \
  $(SETTINGS) FORCE
	$(call checksums,$(PNR))

$(HANDOFF_DIR)/timing.sha256: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.sdc $(HANDOFF_DIR)/work/final_shift.sdc \
  $(HANDOFF_SPEFS) flow/handoff_timing.tcl $(SETTINGS) FORCE
	$(call checksums,$(PNR))

$(HANDOFF_DIR)/reports.sha256: $(FLOW_DIR)/final.def $(HANDOFF_STAGE_SPEF) scripts/stage_report.tcl \
  scripts/fanout_report.tcl constraints/func.sdc constraints/environment.sdc flow/location.tcl flow/broadcast.tcl \
  flow/read_kit.tcl $(SETTINGS) FORCE
	$(call checksums,$(PNR))

$(HANDOFF_DIR)/check.sha256: $(HANDOFF_VIEWS) $(FLOW_DIR)/final.def $(GDS_LEFS) flow/handoff_check.tcl $(SETTINGS) \
  FORCE
	$(call checksums,openroad $(HANDOFF_MODES) $(HANDOFF_CORNERS))

$(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds v): $(HANDOFF_DIR)/$(DESIGN).%: $(HANDOFF_DIR)/copies.sha256
	cp $(FLOW_DIR)/final.$* $@

# the mode SDCs as the final stage resolves them, so that they need no helper of the sign-off command
$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(FLOW_DIR)/final.sdc
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_DIR)/work/final_shift.sdc
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_fill.v &: $(HANDOFF_DIR)/abstract.sha256
	$(call PNR_STAGE,$(HANDOFF_DIR)/abstract.log,flow/handoff_abstract.tcl)

$(HANDOFF_DIR)/$(DESIGN)_%.spef: export HANDOFF_CORNER = $*
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_DIR)/extract.sha256
	$(call PNR_STAGE,$(HANDOFF_DIR)/extract_$*.log,flow/handoff_extract.tcl)

# the final stage writes the func mode's SDC, this stage the other modes' in the same way
$(HANDOFF_DIR)/work/final_%.sdc: export HANDOFF_MODE = $*
$(HANDOFF_DIR)/work/final_%.sdc: $(HANDOFF_DIR)/constraints.sha256
	$(call PNR_STAGE,$(HANDOFF_DIR)/constraints_$*.log,flow/handoff_constraints.tcl)

# each view is written in a session of its own, since with several corners loaded every view takes the slow
# corner's clock-to-output delays
$(HANDOFF_DIR)/$(DESIGN)_%.lib: export HANDOFF_MODE = $(firstword $(subst _, ,$*))
$(HANDOFF_DIR)/$(DESIGN)_%.lib: export HANDOFF_CORNER = $(patsubst $(HANDOFF_MODE)_%,%,$*)
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DIR)/timing.sha256
	$(call PNR_STAGE,$(HANDOFF_DIR)/timing_$*.log,flow/handoff_timing.tcl)

# the reports of the final layout, the stage report on the slow corner's parasitics of the views
$(HANDOFF_DIR)/stage_report.rpt: $(HANDOFF_DIR)/reports.sha256
	LAYOUT_DEF=$(FLOW_DIR)/final.def LAYOUT_SPEF=$(HANDOFF_STAGE_SPEF) $(PNR) scripts/stage_report.tcl > $@ \
	  || { tail -n 8 $@; exit 1; }

$(HANDOFF_DIR)/fanout_report.rpt: $(HANDOFF_DIR)/reports.sha256
	LAYOUT_DEF=$(FLOW_DIR)/final.def $(PNR) scripts/fanout_report.tcl > $@ || { tail -n 3 $@; exit 1; }

$(HANDOFF_DIR)/check.log: $(HANDOFF_DIR)/check.sha256
	openroad -no_splash -exit -threads $(THREADS) flow/handoff_check.tcl > $@ || { grep "^handoff:" $@; tail -n 3 $@; exit 1; }

# the views of the released layouts: release 2.1 as delivered, with its engineering change, by default, and
# release 2.1's power recovery layout before the change and releases 2.0, 1.1 and 1.0 on request
.PHONY: handoff handoff-2.1-base handoff-2.0 handoff-1.1 handoff-1.0 handoff-views check-handoff-case
handoff: lp-fix
	$(LP_MAKE) handoff-views FLOW_DIR=$(FIX_DIR) HANDOFF_DIR=$(FIX_DIR)/handoff $(addprefix -o ,$(FIX_OUTPUTS))

handoff-2.1-base: lp
	$(LP_MAKE) handoff-views FLOW_DIR=$(LP_ECO_DIR) HANDOFF_DIR=$(LP_DIR)/handoff $(addprefix -o ,$(LP_OUTPUTS))

handoff-2.0: compact
	$(COMPACT_MAKE) handoff-views FLOW_DIR=$(COMPACT_ECO_DIR) HANDOFF_DIR=$(COMPACT_DIR)/handoff \
	  $(addprefix -o ,$(COMPACT_OUTPUTS))

handoff-1.1: eco
	$(MAKE) --no-print-directory handoff-views FLOW_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
	  $(addprefix -o ,$(ECO_OUTPUTS))

handoff-1.0:
	$(MAKE) --no-print-directory handoff-views

.NOTPARALLEL: handoff-views
handoff-views: $(HANDOFF_DIR)/check.log $(HANDOFF_REPORTS)
	@grep -h "^handoff:" $(HANDOFF_DIR)/check.log
	@grep -h "^spread\|^stage_report:\|^fanout:" $(HANDOFF_REPORTS)
	@grep -H "^worst slack" $(HANDOFF_DIR)/timing_*.log

# the first case copies the views with clk_core's gate area moved ahead of the model statement that clears it,
# scan_mode's diode left out of its diffusion area, a gate area on VDD, without one shift view and the fast corner's
# parasitics, and with the typical corner's parasitics cut in half; the second gives every corner the slow
# corner's parasitics
HANDOFF_CASE_DIR = $(CHECK_DIR)/handoff_case
check-handoff-case: $(HANDOFF_DIR)/check.log
	tests/cases/handoff_damaged.sh $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)/damaged
	! HANDOFF_DIR=$(HANDOFF_CASE_DIR)/damaged openroad -no_splash -exit -threads $(THREADS) flow/handoff_check.tcl \
	  > $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL PIN clk_core has no antenna figure" $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL PIN scan_mode diffusion area 0.7086 um2 as read back, 2.0154 um2" $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL supply PIN VDD has antenna figures" $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL no view .*$(DESIGN)_shift_fast_1p32V_m40C.lib" $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL no parasitics .*$(DESIGN)_fast_1p32V_m40C.spef" $(HANDOFF_CASE_DIR)/damaged.log
	grep "FAIL .*$(DESIGN)_typ_1p20V_25C.spef \(does not read\|leaves\)" $(HANDOFF_CASE_DIR)/damaged.log
	tests/cases/handoff_one_spef.sh $(HANDOFF_DIR) $(HANDOFF_CASE_DIR)/one_spef
	! HANDOFF_DIR=$(HANDOFF_CASE_DIR)/one_spef openroad -no_splash -exit -threads $(THREADS) flow/handoff_check.tcl \
	  > $(HANDOFF_CASE_DIR)/one_spef.log
	grep "FAIL wire capacitance does not fall" $(HANDOFF_CASE_DIR)/one_spef.log
	@echo "check-handoff-case: the check refused the damaged views and the single SPEF"

include eco/eco.mk
include compact/compact.mk
include lp/lp.mk
include eco/fix.mk
include scripts/power.mk
