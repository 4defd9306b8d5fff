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
