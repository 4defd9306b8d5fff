# the placed design until the final database exists
CHECK_DEF ?= $(FLOW_DIR)/3_place.def
CHECK_NETLIST ?= $(FLOW_DIR)/3_place.v
CHECK_SPEF ?=
SCAN_LOG ?= $(FLOW_DIR)/3_place.log
SCAN_ORDER ?= $(FLOW_DIR)/scan_chains.txt
CHECK_DIR ?= $(FLOW_DIR)/checks

.PHONY: check-stages check-stages-case check-insertion check-insertion-corners check-arrival-case check-insertion-case \
  check-scan check-scan-case \
  check-scan-order-case check-reset check-reset-case check-sram-case check-gating check-gating-case check-spare-case

# energy path stages
check-stages: $(CHECK_DEF)
	LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) $(PNR) scripts/stage_report.tcl

# the case clocks the profile read registers late, so the read stage and E2 drift apart
check-stages-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	! LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) CHECK_CASE=tests/cases/stage_late_read_clock.tcl \
	  $(PNR) scripts/stage_report.tcl > $(CHECK_DIR)/stage_report_case.log
	grep "^spread" $(CHECK_DIR)/stage_report_case.log
	grep -q "^stage_report: FAIL" $(CHECK_DIR)/stage_report_case.log
	@echo "check-stages-case: the report refused the late read clock"

# clock insertion delay
check-insertion: $(CHECK_DEF)
	LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) $(PNR) scripts/insertion_delay.tcl

# the same at the typical and fast corners, on their own parasitics, for a layout whose settings name the
# arrival of the release that it must keep
CHECK_SPEF_TYP ?=
CHECK_SPEF_FAST ?=
check-insertion-corners: $(CHECK_DEF)
	LAYOUT_CORNER=typ LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF_TYP) $(PNR) scripts/insertion_delay.tcl
	LAYOUT_CORNER=fast LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF_FAST) $(PNR) scripts/insertion_delay.tcl

# the case moves the reference arrival 0.15 ns earlier and holds the SRAM leads to 0.2 ns, which the check must
# refuse
check-arrival-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	! LAYOUT_DEF=$(CHECK_DEF) LAYOUT_SPEF=$(CHECK_SPEF) CHECK_CASE=tests/cases/clock_arrival_moved.tcl \
	  $(PNR) scripts/insertion_delay.tcl > $(CHECK_DIR)/arrival_case.log
	grep "^mean arrival moves by" $(CHECK_DIR)/arrival_case.log
	grep -m 1 "outside 0 to 0.2 ns" $(CHECK_DIR)/arrival_case.log
	@echo "check-arrival-case: the check refused the moved arrival and the long SRAM leads"

# the placed design, which has no clock tree, is the check's bad input
check-insertion-case: $(FLOW_DIR)/3_place.def
	@mkdir -p $(CHECK_DIR)
	! LAYOUT_DEF=$(FLOW_DIR)/3_place.def $(PNR) scripts/insertion_delay.tcl > $(CHECK_DIR)/insertion_delay_case.log
	grep "no clock tree" $(CHECK_DIR)/insertion_delay_case.log
	@echo "check-insertion-case: the check refused the design without a tree"

# scan order as stitched, then a shift through every chain
check-scan: $(CHECK_NETLIST) $(SCAN_ORDER)
	tclsh scripts/scan_order.tcl $(CHECK_NETLIST) $(SCAN_ORDER)
	SIM_RUN="$(SIM_RUN)" scripts/scan_shift.sh $(CHECK_NETLIST) $(SCAN_LOG) $(CHECK_DIR)/scan

# the case trades two scan data connections in a copy of the netlist
check-scan-case: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)/scan_case
	tclsh tests/cases/scan_swapped_netlist.tcl $(CHECK_NETLIST) $(CHECK_DIR)/scan_case/swapped.v
	! SIM_RUN="$(SIM_RUN)" scripts/scan_shift.sh $(CHECK_DIR)/scan_case/swapped.v $(SCAN_LOG) $(CHECK_DIR)/scan_case \
	  > $(CHECK_DIR)/scan_shift_case.log
	grep "wrong" $(CHECK_DIR)/scan_shift_case.log | grep -v " 0 wrong"
	grep -q "chains do not shift" $(CHECK_DIR)/scan_shift_case.log
	@echo "check-scan-case: the simulation refused the swapped chains"
	$(MAKE) --no-print-directory check-scan-order-case

# the case lets two neighbouring flops of one chain trade places, which keeps every length, so only the order
# check can see it
check-scan-order-case: $(CHECK_NETLIST) $(SCAN_ORDER)
	@mkdir -p $(CHECK_DIR)/scan_case
	tclsh tests/cases/scan_reordered_netlist.tcl $(CHECK_NETLIST) $(CHECK_DIR)/scan_case/reordered.v
	! tclsh scripts/scan_order.tcl $(CHECK_DIR)/scan_case/reordered.v $(SCAN_ORDER) > $(CHECK_DIR)/scan_order_case.log
	grep "position" $(CHECK_DIR)/scan_order_case.log
	grep -q "^scan_order: FAIL" $(CHECK_DIR)/scan_order_case.log
	@echo "check-scan-order-case: the order check refused the reordered chain"

# control outputs after reset, on the RTL and on the netlist
check-reset: $(CHECK_NETLIST)
	SIM_RUN="$(SIM_RUN)" scripts/reset_check.sh $(CHECK_DIR)/reset/rtl.log $(RTL)
	SIM_RUN="$(SIM_RUN)" scripts/reset_check.sh $(CHECK_DIR)/reset/netlist.log $(CHECK_NETLIST)

# the case is a copy of the RTL whose output register leaves tlast_q out of its reset
RESET_CASE_DIR = $(CHECK_DIR)/reset_case
check-reset-case:
	tests/cases/reset_without_tlast.sh $(RESET_CASE_DIR)/rtl
	! SIM_RUN="$(SIM_RUN)" scripts/reset_check.sh $(RESET_CASE_DIR)/rtl.log $(patsubst rtl/%,$(RESET_CASE_DIR)/rtl/%,$(RTL)) \
	  > $(RESET_CASE_DIR)/reset_check.log
	grep -m 3 "m_dsp_tlast x" $(RESET_CASE_DIR)/reset_check.log
	grep -q "a control output is unknown" $(RESET_CASE_DIR)/rtl.log
	@echo "check-reset-case: the simulation found the unknown output"

# the case is a copy of the RTL whose profile SRAM wrapper holds A_REN high, so that every profile write drives the
# read data, which the bench's macro model must report
SRAM_CASE_DIR = $(CHECK_DIR)/sram_case
check-sram-case:
	! SIM_RUN="$(SIM_RUN)" tests/cases/sram_read_through_write.sh $(SRAM_CASE_DIR)
	grep -m 3 "drives the read data" $(SRAM_CASE_DIR)/bench.log
	@echo "check-sram-case: the macro model refused the write-through"

# clock gating of every flop; GATING_LAYOUT=eco judges a layout after the clock gate ECO, whose three new gates
# take registers that release 1.0 lists on the free clock
GATING_LAYOUT ?= base
check-gating: $(CHECK_DEF)
	GATING_LAYOUT=$(GATING_LAYOUT) LAYOUT_DEF=$(CHECK_DEF) $(PNR) scripts/clock_gating.tcl

# the case moves the cell peak registers off their clock gate onto the clock port's net
check-gating-case: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	! GATING_LAYOUT=$(GATING_LAYOUT) LAYOUT_DEF=$(CHECK_DEF) CHECK_CASE=tests/cases/gating_free_clock.tcl \
	  $(PNR) scripts/clock_gating.tcl > $(CHECK_DIR)/clock_gating_case.log
	grep "u_energy.peak_p_q is on the free clock with no reason listed" $(CHECK_DIR)/clock_gating_case.log
	grep -q "^clock_gating: FAIL" $(CHECK_DIR)/clock_gating_case.log
	@echo "check-gating-case: the check refused the registers moved off their gate"

# the case adds a scan flop outside the spare pattern with its clock, data and reset tied low, which the gating and
# insertion checks and the flow's clock arrival procedures must refuse. The last two need a clock tree, so the case
# runs on the final layout.
SPARE_CASE_DEF ?= $(FLOW_DIR)/final.def
SPARE_CASE_SPEF ?= $(FLOW_DIR)/final.spef
SPARE_CASE_DIR = $(CHECK_DIR)/spare_case
SPARE_CASE = LAYOUT_DEF=$(SPARE_CASE_DEF) CHECK_CASE=tests/cases/tied_clock_flop.tcl
check-spare-case: $(SPARE_CASE_DEF)
	@mkdir -p $(SPARE_CASE_DIR)
	! GATING_LAYOUT=$(GATING_LAYOUT) $(SPARE_CASE) $(PNR) scripts/clock_gating.tcl \
	  > $(SPARE_CASE_DIR)/clock_gating.log
	grep -x "FAIL case_tied_dff/CLK is clocked from cell case_tied_tielo" $(SPARE_CASE_DIR)/clock_gating.log
	grep -q "^clock_gating: FAIL" $(SPARE_CASE_DIR)/clock_gating.log
	! LAYOUT_SPEF=$(SPARE_CASE_SPEF) $(SPARE_CASE) $(PNR) scripts/insertion_delay.tcl \
	  > $(SPARE_CASE_DIR)/insertion_delay.log
	grep -x "1 clock pins have no arrival, first case_tied_dff/CLK" $(SPARE_CASE_DIR)/insertion_delay.log
	grep -q "^insertion_delay: FAIL" $(SPARE_CASE_DIR)/insertion_delay.log
	! LAYOUT_SPEF=$(SPARE_CASE_SPEF) INSERTION_REPORT=$(SPARE_CASE_DIR)/insertion.rpt $(SPARE_CASE) \
	  $(PNR) tests/cases/clock_arrival_driver.tcl > $(SPARE_CASE_DIR)/clock_arrival.log
	grep "no clock arrival at case_tied_dff/CLK in corner slow" $(SPARE_CASE_DIR)/clock_arrival.log
	@echo "check-spare-case: the checks and the clock arrival procedures refused the tied flop"
