# Tools of the rxfe flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck

# Run a Tcl script of OpenROAD commands in the place and route tool
PNR_RUN = $(PIN) $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Settings that the tool needs to time the hand-off views as sign-off does
PNR_VIEW_SETTINGS ?= tools/view_timing.tcl

# The stock flow with the place and route tool in place of OpenROAD
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(PNR_EXE))

# Synthesize: $(1) output folder, $(2) IQ_TAPS
define synthesize
	@echo "synthesis: IQ_TAPS=$(2) into $(1)"
	@mkdir -p $(1)
	SYNTH_THREADS=$(THREADS) SDC_FILE=constraints/rxfe.sdc \
	$(PIN) $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(1)/synth.log
endef

# Router options of the functional ECO: antenna cures by metal bridges alone,
# so that the router adds no cell
ECO_ROUTE_ARGS ?= -bridge_antennas

# Synthesize an ECO cone onto the spare cells' types alone: $(1) netlist,
# $(2) top module, $(3) list of spare types, $(4) sources
define synthesize_cone
	@echo "synthesis: $(2) onto the spare types of $(3)"
	@mkdir -p $(dir $(1))
	$(PIN) $(SYNTH_EXE) tools/synth_cone.tcl $(1) $(2) $(3) $(4) > $(basename $(1)).log 2>&1 \
	  || { tail -30 $(basename $(1)).log; exit 1; }
	@grep -h "synth_cone:\|FLOW-040" $(basename $(1)).log
endef

# Prove $(2), a netlist with stitched scan chains, equal to the RTL in $(1)
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
define equivalence
	@echo "equivalence: RTL against $(2)"
	@rm -rf $(1) && mkdir -p $(1)/in
	$(PIN) $(SYNTH_EXE) ref --top rxfe -G IQ_TAPS=$(IQ_TAPS) $(foreach lib,$(SLOW_LIB_FILES),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/ref.found $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -30 $(1)/ref.log; exit 1; }
	$(PYTHON) tools/equivalence_job.py --netlist $(2) --stages $(SYNTH_DIR)/stages --findings $(1)/ref.found \
	  --libs "$(SLOW_LIB_FILES)" --threads $(THREADS) --folder $(1)
	cd $$(realpath $(1)) && $(PIN) $(EQUIV_EXE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -15 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"
endef

# The machine's design tools, which no package registry serves
.PHONY: check-tools
check-tools:
	@for tool in verilator signoff gatesyn laypnr poppy eqcheck openroad sta klayout; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "check-tools: FAIL, the machine lacks $$tool"; exit 1; }; \
	done; echo "check-tools: pass"
