# release 2.1 as delivered: an engineering change on the power recovery layout that corrects the Ec/Io constant
# and keeps the ports closed until the reset synchronizer's clear is released. The layout's RTL and scripts stay as
# they are, so the change to the RTL is a patch that is applied to a copy of release 2.1's RTL.

FIX_DIR := $(LP_DIR)/fix
FIX_PATCH := eco/fix.patch
FIX_SOURCE_RTL := $(LP_RTL)
FIX_RTL := $(patsubst $(LP_DIR)/rtl/%,$(FIX_DIR)/rtl/%,$(FIX_SOURCE_RTL))
FIX_SYNTH_DIR := $(FIX_DIR)/synth
FIX_OUTPUTS := $(addprefix $(FIX_DIR)/final.,def odb v sdc gds png spef) $(FIX_DIR)/final_slow.spef \
  $(FIX_DIR)/final_fast.spef
FIX_SETTINGS := flow/settings.tcl $(LP_SETTINGS) $(LP_SETTING_INPUTS)
# the bench run that holds the Ec/Io and one-edge reset cases, which the earlier releases fail
FIX_BENCH_RUN := +test=ecio_reset

# the stages read release 2.1's settings, and the change's folder as their own
FIX_RUN = FLOW_DIR=$(LP_DIR) FLOW_OVERRIDES=$(LP_SETTINGS) ECO_DIR=$(FIX_DIR)

# the rules stand only in a make with the release's own folders, where release 2.1's RTL is the patch's source
ifeq ($(FLOW_DIR) $(SYNTH_DIR),build/flow build/synth)

$(FIX_DIR)/rtl.sha256: $(FIX_SOURCE_RTL) $(FIX_PATCH) FORCE
	$(call checksums,patch)

$(FIX_RTL) &: $(FIX_DIR)/rtl.sha256
	rm -rf $(FIX_DIR)/rtl
	mkdir -p $(FIX_DIR)/rtl
	cp $(FIX_SOURCE_RTL) $(FIX_DIR)/rtl/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(FIX_DIR) < $(FIX_PATCH)

# the sign-off command's description of the changed design: its files, and the bench with every run and the
# specification's Ec/Io constant
$(FIX_DIR)/design.json: $(LP_DIR)/design.json $(FIX_DIR)/rtl.sha256
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["files"] = sys.argv[3:]; \
	  bench = design["bench"]; bench.pop("defines", None); bench["plusargs"].append(sys.argv[2]); \
	  print(json.dumps(design, indent=2))' $< "$(FIX_BENCH_RUN)" $(FIX_RTL) > $@

$(FIX_SYNTH_DIR)/inputs.sha256: $(FIX_RTL) $(SDC) tools/synth.tcl flow/settings.tcl FORCE
	$(call checksums,$(SYNTH_RUN) $(BUILD_THREADS))

$(FIX_SYNTH_DIR)/$(DESIGN).v: $(FIX_SYNTH_DIR)/inputs.sha256
	$(SYNTH_RUN) $(FIX_SYNTH_DIR) constraints/func.sdc $(BUILD_THREADS) $(FIX_RTL) 2>&1 | tee $(FIX_SYNTH_DIR)/synth.log

# release 2.1's final layout; the change is made on this layout and no other
$(FIX_DIR)/base.sha256: $(LP_ECO_DIR)/final.def $(LP_ECO_DIR)/final.odb FORCE
	$(call checksums,cp)

$(FIX_DIR)/0_base.def $(FIX_DIR)/0_base.odb &: $(FIX_DIR)/base.sha256
	@$(call release_check,$(LP_ECO_DIR)/final.def,$(RELEASE_2_1_SHA256),2.1)
	cp $(LP_ECO_DIR)/final.def $(FIX_DIR)/0_base.def
	cp $(LP_ECO_DIR)/final.odb $(FIX_DIR)/0_base.odb

$(FIX_DIR)/change.sha256: $(FIX_DIR)/0_base.odb $(SDC) eco/fix.tcl eco/common.tcl eco/settings.tcl $(FIX_SETTINGS) \
  flow/broadcast.tcl flow/location.tcl flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

$(addprefix $(FIX_DIR)/1_change.,def odb v sdc) &: $(FIX_DIR)/change.sha256
	$(FIX_RUN) $(call PNR_STAGE,$(FIX_DIR)/change.log,eco/fix.tcl)
	@cat $(FIX_DIR)/reports/change.rpt

# extraction with sign-off's rules and corner scales, after the change and after its repair
define fix_extract
$(FIX_DIR)/$(1)_extract.sha256: $(FIX_DIR)/$(1).def $(SDC) eco/extract.tcl eco/common.tcl eco/settings.tcl \
  $(FIX_SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl $(RCX_RULES) $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	$$(call checksums,$$(PNR))

$(addprefix $(FIX_DIR)/$(1),.spef _slow.spef _fast.spef) &: $(FIX_DIR)/$(1)_extract.sha256
	ECO_STAGE=$(1) $(FIX_RUN) $$(call PNR_STAGE,$(FIX_DIR)/$(1)_extract.log,eco/extract.tcl)
endef
$(eval $(call fix_extract,1_change))
$(eval $(call fix_extract,final))

# setup, hold and electrical repair with new buffers, where the extracted change needs it
$(FIX_DIR)/repair.sha256: $(addprefix $(FIX_DIR)/1_change,.def _slow.spef _fast.spef) $(SDC) eco/repair.tcl \
  eco/common.tcl eco/settings.tcl $(FIX_SETTINGS) flow/clock_arrival.tcl flow/read_corners.tcl FORCE
	$(call checksums,$(PNR))

$(addprefix $(FIX_DIR)/final.,def odb v sdc) &: $(FIX_DIR)/repair.sha256
	$(FIX_RUN) $(call PNR_STAGE,$(FIX_DIR)/repair.log,eco/repair.tcl)
	@cat $(FIX_DIR)/reports/repair.rpt

$(FIX_DIR)/gds.sha256: $(FIX_DIR)/final.def flow/stream_gds.py $(GDS_LEFS) $(GDS_CELLS) FORCE
	$(call checksums,klayout)

$(FIX_DIR)/final.gds: $(FIX_DIR)/gds.sha256
	klayout -b -r flow/stream_gds.py -rd def_file=$(FIX_DIR)/final.def -rd gds_file=$@ \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='$(GDS_EMPTY)' > $(FIX_DIR)/gds.log 2>&1 || { tail -n 5 $(FIX_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(FIX_DIR)/gds.log

$(FIX_DIR)/image.sha256: $(FIX_DIR)/final.def flow/final_image.tcl FORCE
	$(call checksums,openroad)

$(FIX_DIR)/final.png: $(FIX_DIR)/image.sha256
	FLOW_DIR=$(FIX_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/final_image.tcl > $(FIX_DIR)/image.log

endif

.PHONY: lp-fix lp-fix-rtl lp-fix-synth bench-lp-fix function-lp-fix own-checks-lp-fix
lp-fix-rtl: lp-rtl
	$(MAKE) --no-print-directory $(FIX_RTL) $(FIX_DIR)/design.json

lp-fix-synth: lp-fix-rtl
	$(MAKE) --no-print-directory $(FIX_SYNTH_DIR)/$(DESIGN).v

lp-fix: lp lp-fix-synth
	$(MAKE) --no-print-directory $(FIX_OUTPUTS)
	@cat $(FIX_DIR)/reports/final_timing.rpt

# bench, and bench with coverage and mutants, on the changed RTL in the sign-off command's own runs
bench-lp-fix: lp-fix-rtl
	signoff run $(FIX_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff-lp-fix-bench

function-lp-fix: lp-fix-rtl
	signoff run $(FIX_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff-lp-fix-function

# own checks on the changed layout, by release 2.1's second make; it takes the change's outputs, its RTL and
# synthesis, and release 2.1's placed layout as they are, so that nothing of release 2.1 is built again
FIX_SUBMAKE = $(LP_MAKE) $(addprefix -o ,$(FIX_OUTPUTS) $(FIX_RTL) $(FIX_SYNTH_DIR)/$(DESIGN).v $(LP_DIR)/3_place.def \
  $(LP_DIR)/scan_chains.txt)
FIX_CHECKS := CHECK_DEF=$(FIX_DIR)/final.def CHECK_NETLIST=$(FIX_DIR)/final.v CHECK_SPEF=$(FIX_DIR)/final_slow.spef \
  CHECK_SPEF_TYP=$(FIX_DIR)/final.spef CHECK_SPEF_FAST=$(FIX_DIR)/final_fast.spef CHECK_DIR=$(FIX_DIR)/final_checks \
  GATING_LAYOUT=lp SPARE_CASE_DEF=$(FIX_DIR)/final.def SPARE_CASE_SPEF=$(FIX_DIR)/final_slow.spef

own-checks-lp-fix: lp-fix
	$(FIX_SUBMAKE) check-stages check-fanout check-insertion check-insertion-corners check-scan check-gating \
	  $(FIX_CHECKS)
	$(FIX_SUBMAKE) check-reset $(FIX_CHECKS) RTL="$(FIX_RTL)"
	$(FIX_SUBMAKE) check-arrival-case $(FIX_CHECKS)
	$(FIX_SUBMAKE) check-spare-case $(FIX_CHECKS)
	$(FIX_SUBMAKE) equivalence $(FIX_CHECKS) RTL="$(FIX_RTL)" SYNTH_DIR=$(FIX_SYNTH_DIR) \
	  EQUIV_DIR=$(abspath $(realpath build))/lp_fix_equivalence EQUIV_NETLIST=$(FIX_DIR)/final.v

# cases for the change's own stops: a cell of the power recovery layout moved by one site, and a buffer between
# stage 2 of the reset synchronizer and the port enable's gate
FIX_CASE_DIR = $(FIX_DIR)/case
.PHONY: check-fix-case
check-fix-case: lp-fix
	rm -rf $(FIX_CASE_DIR)
	mkdir -p $(FIX_CASE_DIR)
	cp $(FIX_DIR)/0_base.odb $(FIX_CASE_DIR)/
	! CHECK_CASE=tests/cases/eco_moved_cell.tcl $(FIX_RUN) ECO_DIR=$(FIX_CASE_DIR) $(PNR) eco/fix.tcl \
	  > $(FIX_CASE_DIR)/moved.log 2>&1
	grep "legalization moved or resized 1 cells of the layout it started from" $(FIX_CASE_DIR)/moved.log
	! CHECK_CASE=tests/cases/fix_buffered_enable.tcl $(FIX_RUN) ECO_DIR=$(FIX_CASE_DIR) $(PNR) eco/fix.tcl \
	  > $(FIX_CASE_DIR)/buffered.log 2>&1
	grep "stage 2 of the reset synchronizer drives case_enable_buffer, a repeater" $(FIX_CASE_DIR)/buffered.log
	@echo "check-fix-case: the change refused the moved cell and the buffered enable"
