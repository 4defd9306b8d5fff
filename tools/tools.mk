THREADS ?= 4

SYNTH = gatesyn
# synthesis and layout results depend on the thread count, and release 1.0 was built at eight
BUILD_THREADS := 8
PNR = laypnr -threads $(BUILD_THREADS) -no_splash -exit
EQUIV = eqcheck
SIM = poppy

KIT_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis, with the words OUT_DIR SDC THREADS RTL..
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# a layout stage, with the words LOG SCRIPT. The log keeps the whole output, and its tail is shown on failure.
# The timer only warns where a constraint's query matches nothing, so such a warning fails the stage here.
define PNR_STAGE
	$(PNR) -log $(1) $(2) > /dev/null || { tail -n 30 $(1); exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1) || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

# equivalence of the placed netlist with the RTL is proved in two steps, the synthesized netlist against the RTL
# with the synthesis stages as hints, then the synthesized netlist against the placed one. The placed netlist is
# the golden side of the second step, because its copies of registers without a reset may power up unlike their
# sources: mode replace then proves that the two agree wherever the copies power up like their sources, which
# holds from the first clock. scan_out is taken off both netlists and scan_en is held low. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real folder with its inputs one level down.
EQUIV_DIR = $(realpath build)/eqcheck
EQUIV_NETLIST ?= $(FLOW_DIR)/3_place.v
EQUIV_JOB = sed -e "s|@LIBS@|$(foreach lib,$(KIT_LIBS),'in/$(notdir $(lib))',)|; s|,\]|]|; s|@THREADS@|$(THREADS)|"
STRIP_SCAN_OUT = perl -0pe 's/,\s*scan_out\);/);/; s/\n\s*output \[15:0\] scan_out;/\n wire [15:0] scan_out;/'
define EQUIV_RUN
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp $(KIT_LIBS) $(EQUIV_DIR)/in/
	$(SYNTH) ref --top $(DESIGN) $(foreach lib,$(KIT_LIBS),--lib $(lib)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL)
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQUIV_DIR)/in/synth.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(STRIP_SCAN_OUT) $(SYNTH_DIR)/$(DESIGN).v > $(EQUIV_DIR)/in/synth_noscan.v
	$(STRIP_SCAN_OUT) $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/placed_noscan.v
	$(EQUIV_JOB) tools/eqcheck_rtl.yaml > $(EQUIV_DIR)/rtl.yaml
	$(EQUIV_JOB) tools/eqcheck_layout.yaml > $(EQUIV_DIR)/layout.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config rtl.yaml > rtl.log 2>&1 || { tail -n 5 rtl.log; exit 1; }
	tail -n 1 $(EQUIV_DIR)/rtl.log
	cd $(EQUIV_DIR) && $(EQUIV) --config layout.yaml > layout.log 2>&1 || { tail -n 5 layout.log; exit 1; }
	tail -n 1 $(EQUIV_DIR)/layout.log
endef

# the implementation tools that the flow needs on the path
IMPLEMENTATION_TOOLS = $(SYNTH) laypnr $(EQUIV) $(SIM)

.PHONY: tools-check
tools-check:
	@for tool in $(IMPLEMENTATION_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(SYNTH) --version | head -n 1
	@laypnr -version | head -n 1
	@$(EQUIV) --version | head -n 1
	@$(SIM) --version | head -n 1

# a four-state simulation, with the words TOP SOURCES.. PLUSARGS..; the kit's cell models run without their timing
SIM_RUN = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify --top

# the same simulation with every register started at zero, as the sign-off command's two-state runs start
SIM_ZERO_RUN = $(SIM) sim --threads $(THREADS) --seed 1 -nospecify --x-initial 0 --top
