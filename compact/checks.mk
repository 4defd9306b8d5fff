# own checks of the compact derivative, each run by its second make on the placed or the final layout

COMPACT_INPUTS := $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_RTL)
# the derivative's RTL is release 1.1's, whose clock gates already take the three registers that release 1.0
# leaves on the free clock, so the gating check judges it as a layout after the change
COMPACT_CHECKS := CHECK_DEF=$(COMPACT_ECO_DIR)/final.def CHECK_NETLIST=$(COMPACT_ECO_DIR)/final.v \
  CHECK_SPEF=$(COMPACT_ECO_DIR)/final_slow.spef CHECK_DIR=$(COMPACT_DIR)/final_checks GATING_LAYOUT=eco \
  SPARE_CASE_DEF=$(COMPACT_ECO_DIR)/final.def SPARE_CASE_SPEF=$(COMPACT_ECO_DIR)/final_slow.spef \
  EQUIV_DIR=$(abspath $(realpath build))/compact_final_equivalence EQUIV_NETLIST=$(COMPACT_ECO_DIR)/final.v

.PHONY: compact-check-floorplan compact-check-floorplan-case compact-check-scan compact-check-scan-case \
  compact-check-spare-case compact-equivalence compact-early own-checks-compact

# placed layout
compact-check-floorplan: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) check-floorplan

# the derivative's own case, then the release's two cases on the derivative's layout and settings
compact-check-floorplan-case: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) check-channel-case check-floorplan-case check-outline-case

compact-check-scan: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) check-scan

compact-check-scan-case: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) check-scan-case

# the placement stage again, in folders of its own, with a spare reach that the clusters cannot give, and with a
# functional flop whose clock is cut, which its setup check must not let stand beside the spare flops
compact-check-spare-case: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) check-spare-reach-case check-unclocked-case

compact-equivalence: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) equivalence EQUIV_DIR=$(abspath $(realpath build))/compact_equivalence

compact-early: $(COMPACT_INPUTS) $(ECO_DIR)/design.json
	$(COMPACT_MAKE) $(COMPACT_DIR)/3_place.def
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(THREADS) --early $(COMPACT_DIR)/3_place.def --out build/signoff-compact-early

# final layout
own-checks-compact: $(COMPACT_INPUTS) compact
	$(COMPACT_MAKE) check-stages check-fanout check-insertion check-scan check-reset check-gating $(COMPACT_CHECKS)
	$(COMPACT_MAKE) check-spare-case $(COMPACT_CHECKS)
	$(COMPACT_MAKE) equivalence $(COMPACT_CHECKS)

# the case moves the upper profile macro 20 um down into the channel, pushes one cell into the lower macro's halo
# and one into the blocked slot between the north macros, and moves an east port down beside the stack
ifneq ($(filter $(FLOW_OVERRIDES),$(COMPACT_OUTLINE_SETTINGS)),)
.PHONY: check-channel-case
check-channel-case: $(FLOW_DIR)/3_place.def
	! LAYOUT_DEF=$(FLOW_DIR)/3_place.def CHECK_CASE=tests/cases/floorplan_compact_channel.tcl \
	  $(PNR) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_channel_case.log
	grep "u_prof1 lies at" $(FLOW_DIR)/check_channel_case.log
	grep "profile channel of 80.00 um between u_prof0 and u_prof1, target 100.0" $(FLOW_DIR)/check_channel_case.log
	grep -m 1 "lies in the halo of .*u_prof0" $(FLOW_DIR)/check_channel_case.log
	grep "cells in the blocked slot between u_snap0 and u_snap1" $(FLOW_DIR)/check_channel_case.log
	grep "port m_dsp_tvalid at .* on the east edge, outside" $(FLOW_DIR)/check_channel_case.log
	@echo "check-channel-case: the check refused the narrowed channel, the cells in the keep-outs and the low port"

.PHONY: check-spare-reach-case
check-spare-reach-case: $(FLOW_DIR)/2_pdn.odb
	rm -rf $(FLOW_DIR)/spare_case
	mkdir -p $(FLOW_DIR)/spare_case
	cp $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/spare_case/
	! FLOW_DIR=$(FLOW_DIR)/spare_case CASE_SETTINGS=$(FLOW_OVERRIDES) \
	  FLOW_OVERRIDES=tests/cases/compact_short_spare_reach.tcl \
	  $(PNR) -log $(FLOW_DIR)/spare_case/3_place.log flow/place.tcl > /dev/null
	grep "spares: a cell lies farther than 100 um from a spare cluster" $(FLOW_DIR)/spare_case/3_place.log
	@echo "check-spare-reach-case: the placement stage refused the short spare reach"

.PHONY: check-unclocked-case
check-unclocked-case: $(FLOW_DIR)/2_pdn.odb
	rm -rf $(FLOW_DIR)/unclocked_case
	mkdir -p $(FLOW_DIR)/unclocked_case
	cp $(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/unclocked_case/
	! FLOW_DIR=$(FLOW_DIR)/unclocked_case CHECK_CASE=tests/cases/placement_unclocked_flop.tcl \
	  $(PNR) -log $(FLOW_DIR)/unclocked_case/3_place.log flow/place.tcl > /dev/null
	grep "^case: .* has no clock" $(FLOW_DIR)/unclocked_case/3_place.log
	grep "place: check_setup found unconstrained or unclocked points" $(FLOW_DIR)/unclocked_case/3_place.log
	@echo "check-unclocked-case: the placement stage refused the unclocked flop beside the spare flops"
endif
