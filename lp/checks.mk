# own checks of release 2.1, each run by its second make on the placed or the final layout

LP_CHECKS := CHECK_DEF=$(LP_ECO_DIR)/final.def CHECK_NETLIST=$(LP_ECO_DIR)/final.v \
  CHECK_SPEF=$(LP_ECO_DIR)/final_slow.spef CHECK_SPEF_TYP=$(LP_ECO_DIR)/final.spef \
  CHECK_SPEF_FAST=$(LP_ECO_DIR)/final_fast.spef CHECK_DIR=$(LP_DIR)/final_checks GATING_LAYOUT=lp \
  SPARE_CASE_DEF=$(LP_ECO_DIR)/final.def SPARE_CASE_SPEF=$(LP_ECO_DIR)/final_slow.spef \
  EQUIV_DIR=$(abspath $(realpath build))/lp_final_equivalence EQUIV_NETLIST=$(LP_ECO_DIR)/final.v

.PHONY: lp-check-floorplan lp-check-floorplan-case lp-check-scan lp-check-scan-case lp-check-spare-case \
  lp-equivalence lp-early own-checks-lp

# placed layout
lp-check-floorplan: $(LP_INPUTS)
	$(LP_MAKE) check-floorplan

lp-check-floorplan-case: $(LP_INPUTS)
	$(LP_MAKE) check-pins-case check-channel-case check-floorplan-case check-outline-case

lp-check-scan: $(LP_INPUTS)
	$(LP_MAKE) check-scan

lp-check-scan-case: $(LP_INPUTS)
	$(LP_MAKE) check-scan-case

lp-check-spare-case: $(LP_INPUTS)
	$(LP_MAKE) check-spare-reach-case check-unclocked-case

lp-equivalence: $(LP_INPUTS)
	$(LP_MAKE) equivalence EQUIV_DIR=$(abspath $(realpath build))/lp_equivalence

lp-early: $(LP_INPUTS) $(LP_DIR)/design.json
	$(LP_MAKE) $(LP_DIR)/3_place.def
	signoff run $(LP_SIGNOFF_CONFIG) -j $(THREADS) --early $(LP_DIR)/3_place.def --out build/signoff-lp-early

# final layout; the insertion delay check runs at every corner against release 2.0's arrival
own-checks-lp: $(LP_INPUTS) lp
	$(LP_MAKE) check-stages check-fanout check-insertion check-insertion-corners check-scan check-reset check-gating \
	  $(LP_CHECKS)
	$(LP_MAKE) check-arrival-case $(LP_CHECKS)
	$(LP_MAKE) check-spare-case $(LP_CHECKS)
	$(LP_MAKE) equivalence $(LP_CHECKS)

# the case moves clk_core 10 um along the south edge, inside its span, which the check of release 2.0's pin
# positions must refuse
ifeq ($(FLOW_OVERRIDES),$(LP_SETTINGS))
.PHONY: check-pins-case
check-pins-case: $(FLOW_DIR)/3_place.def
	! LAYOUT_DEF=$(FLOW_DIR)/3_place.def CHECK_CASE=tests/cases/floorplan_moved_pin.tcl \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_pins_case.log
	grep "port clk_core at .* the settings give" $(FLOW_DIR)/check_pins_case.log
	@echo "check-pins-case: the check refused the moved clock pin"
endif
