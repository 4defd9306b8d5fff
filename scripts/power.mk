# workload power of a final layout by unit and class, from the sign-off command's per-instance power, with the share
# of cycles in which each clock gate and SRAM works, from the workload on the layout's RTL

POWER_DIR := build/power
POWER_TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# configuration, output folder, final netlist, RTL
define power_analysis
	signoff run $(1) -j $(THREADS) --only power --out $(2)/signoff
	SIM_RUN="$(SIM_ZERO_RUN)" scripts/enable_share.sh $(2)/enable_share.log $(4)
	python3 scripts/power_analysis.py --instances $(2)/signoff/power/instances.tsv \
	  --activity $(2)/signoff/activity/activity.tcl --netlist $(3) --liberty $(POWER_TYP_LIB) \
	  --shares $(2)/enable_share.log > $(2)/power_analysis.rpt || { tail -n 3 $(2)/power_analysis.rpt; exit 1; }
	head -n 16 $(2)/power_analysis.rpt
endef

.PHONY: power-analysis-2.0
power-analysis-2.0: compact
	$(call power_analysis,$(COMPACT_SIGNOFF_CONFIG),$(POWER_DIR)/2.0,$(COMPACT_ECO_DIR)/final.v,$(ECO_RTL))

.PHONY: power-analysis
power-analysis: lp
	$(call power_analysis,$(LP_SIGNOFF_CONFIG),$(POWER_DIR)/2.1,$(LP_ECO_DIR)/final.v,$(LP_RTL))

# routed wire and extracted capacitance of releases 2.0 and 2.1 by net class and unit
.PHONY: wire-compare
wire-compare: compact lp
	mkdir -p $(POWER_DIR)
	WIRE_ODB=$(COMPACT_ECO_DIR)/final.odb WIRE_SPEF=$(COMPACT_ECO_DIR)/final.spef WIRE_OUT=$(POWER_DIR)/wire_2.0.tsv \
	  $(PNR) scripts/wire_compare.tcl
	WIRE_ODB=$(LP_ECO_DIR)/final.odb WIRE_SPEF=$(LP_ECO_DIR)/final.spef WIRE_OUT=$(POWER_DIR)/wire_2.1.tsv \
	  $(PNR) scripts/wire_compare.tcl
	WIRE_COMPARE="2.0 $(POWER_DIR)/wire_2.0.tsv 2.1 $(POWER_DIR)/wire_2.1.tsv" tclsh scripts/wire_compare.tcl \
	  > $(POWER_DIR)/wire_compare.rpt
	cat $(POWER_DIR)/wire_compare.rpt

# the clock tree stage alone on the placed databases of releases 2.0 and 2.1, as built and with a bound on skew
CLOCK_TREE_TRIALS := "" "-max_skew 0.2" "-max_skew 0.1"

.PHONY: clock-tree-trials
clock-tree-trials: compact lp
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/clock_tree_trials.rpt
	for options in $(CLOCK_TREE_TRIALS); do \
	  for release in $(COMPACT_DIR):$(COMPACT_SETTINGS) $(LP_DIR):$(LP_SETTINGS); do \
	    FLOW_DIR=$${release%%:*} FLOW_OVERRIDES=$${release#*:} TRIAL_OPTIONS="$$options" \
	      $(PNR) scripts/clock_tree_trial.tcl > $(POWER_DIR)/clock_tree_trial.log 2>&1 \
	      || { tail -n 5 $(POWER_DIR)/clock_tree_trial.log; exit 1; }; \
	    grep "^trial:" $(POWER_DIR)/clock_tree_trial.log >> $(POWER_DIR)/clock_tree_trials.rpt; \
	  done; \
	done
	cat $(POWER_DIR)/clock_tree_trials.rpt
