# Checks of the netlist and layout outside sign-off

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_PYTHON ?= python3
LAYOUT_PYTHON ?= $(PYTHON_EXE)

# Inputs: the routed netlist and layout, and the parasitics by corner
NETLIST ?= build/flow/results/final.v
DEF ?= build/flow/results/final.def
GDS ?= build/flow/results/final.gds
ODB ?= build/flow/results/final.odb
SPEF_DIR ?= build/flow/results
XSTATE_NETLIST ?= $(NETLIST)
XSTATE_RTL ?= rtl/files.f
SCAN_NETLIST ?= $(NETLIST)
IRR_NETLIST ?= $(NETLIST)
CLOCK_TREE_LAYOUT ?= $(ODB)
# SRAMs that must be clocked no later than their read registers
CLOCK_TREE_SRAMS ?= *
UTILIZATION_LAYOUT ?= $(DEF)
# Target in percent, given at the start of placement only, and the list that may name its miss
UTILIZATION_TARGET ?=
UTILIZATION_PENDING ?= signoff/pending
# The start of placement holds no spare cells yet: with a target, the placed layout's are counted in
UTILIZATION_SPARES ?= $(if $(UTILIZATION_TARGET),build/flow/placed.def)
UTILIZATION_OPTIONS = $(if $(UTILIZATION_TARGET),--target $(UTILIZATION_TARGET) $(if $(UTILIZATION_PENDING),--pending $(UTILIZATION_PENDING))) \
  $(if $(UTILIZATION_SPARES),--spares $(UTILIZATION_SPARES))
TOPMETAL_LAYERS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CHECK_SDC ?= constraints/rxfe.sdc

# Simulation models of the kit
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LAYOUT_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# Four-state simulation with the kit's models; the cells' timing checks are off
CHECK_SIM = $(PIN) poppy sim --threads $(CHECK_THREADS) +define+FUNCTIONAL -nospecify
# Extra simulator options of the requirement 7 run, for example a random start state
IRR_SIM_OPTIONS ?=

# Layout sessions: OpenROAD on a DEF, the place and route tool on its own database
STA_RUN = $(PIN) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
PNR_CHECK_RUN = $(PIN) laypnr -no_init -threads $(CHECK_THREADS) -exit

.PHONY: check-xstate check-xstate-rtl check-xstate-netlist check-scan check-irr-netlist \
  check-topmetal check-clock-tree check-utilization check-selftest \
  listen-power listen-power-from-vcd listen-power-selftest sram-power sram-power-from-log sram-power-selftest probe-queue-overflow

# Fail at once where an input is missing: $(1) check, $(2) files
define check_require
	@for file in $(2); do \
	  if [ ! -f "$$file" ]; then echo "$(1): FAIL (missing $$file)"; exit 1; fi; \
	done
endef

# Run a command into a log, show the lines that match, and fail unless it exits 0
# and prints the pass line: $(1) check, $(2) log, $(3) command, $(4) lines to show, $(5) pass line
define check_run
	@mkdir -p $(dir $(2))
	@echo "$(1): log $(2)"
	@$(3) > $(2) 2>&1; status=$$?; \
	  grep -E "$(4)" $(2) || tail -20 $(2); \
	  if [ $$status -ne 0 ]; then echo "$(1): FAIL (simulator exit $$status)"; exit 1; fi; \
	  if ! grep -q "$(5)" $(2); then echo "$(1): FAIL (no pass line in $(2))"; exit 1; fi
endef

# Four-state check after reset, on the RTL and on a netlist
check-xstate:
	@status=0; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xstate-rtl || status=1; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-xstate-netlist || status=1; \
	  if [ $$status -ne 0 ]; then echo "check-xstate: FAIL (RTL or $(XSTATE_NETLIST), see above)"; exit 1; fi; \
	  echo "check-xstate: PASS (RTL and $(XSTATE_NETLIST))"

check-xstate-rtl:
	$(call check_require,check-xstate-rtl,$(XSTATE_RTL) $(SRAM_MODELS) $(CELL_MODELS))
	$(call check_run,check-xstate-rtl,$(CHECKS_DIR)/xstate/rtl.log,$(CHECK_SIM) --top rxfe_xcheck_tb -f $(XSTATE_RTL) \
	  $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck/rxfe_xcheck_tb.sv,xcheck|rror,^xcheck: PASS)
	@echo "check-xstate-rtl: PASS"

check-xstate-netlist:
	$(call check_require,check-xstate-netlist,$(XSTATE_NETLIST) $(SRAM_MODELS) $(CELL_MODELS))
	$(call check_run,check-xstate-netlist,$(CHECKS_DIR)/xstate/netlist.log,$(CHECK_SIM) --top rxfe_xcheck_tb \
	  $(XSTATE_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/xcheck/rxfe_xcheck_tb.sv,xcheck|rror,^xcheck: PASS)
	@echo "check-xstate-netlist: PASS ($(XSTATE_NETLIST))"

# Scan chains: trace them in the netlist, then shift a pattern through each
check-scan:
	$(call check_require,check-scan,$(SCAN_NETLIST) $(SLOW_LIB_FILES) $(SRAM_MODELS) $(CELL_MODELS))
	@mkdir -p $(CHECKS_DIR)/scan
	$(CHECK_PYTHON) tests/scan/scan_chains.py --netlist $(SCAN_NETLIST) --liberty $(SLOW_LIB_FILES) \
	  --report $(CHECKS_DIR)/scan/chains.txt --plusargs $(CHECKS_DIR)/scan/chains.f \
	  || { echo "check-scan: FAIL (trace of $(SCAN_NETLIST))"; exit 1; }
	$(call check_run,check-scan,$(CHECKS_DIR)/scan/shift.log,$(CHECK_SIM) --top rxfe_scan_tb -f $(CHECKS_DIR)/scan/chains.f \
	  $(SCAN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tests/scan/rxfe_scan_tb.sv,scan shift|rror,^scan shift: PASS)
	@echo "check-scan: PASS ($$(grep -vc '^#' $(CHECKS_DIR)/scan/chains.txt) chains in $(SCAN_NETLIST))"

# Requirement 7 on a netlist: the bench's image-rejection run, whose figure is the lowest
# image over the full-band packets, held to the sign-off goal
IRR_GOALS ?= signoff/rxfe.limits.toml

check-irr-netlist:
	$(call check_require,check-irr-netlist,$(IRR_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tb/rxfe_tb.sv $(IRR_GOALS))
	@mkdir -p $(CHECKS_DIR)/irr
	@echo "check-irr-netlist: +test=irr on $(IRR_NETLIST), log $(CHECKS_DIR)/irr/run.log"
	@start=$$(date +%s.%N); \
	  $(CHECK_SIM) $(IRR_SIM_OPTIONS) --top rxfe_tb $(IRR_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) tb/rxfe_tb.sv \
	    +test=irr +period_ns=8.333 > $(CHECKS_DIR)/irr/run.log 2>&1; status=$$?; \
	  $(CHECK_PYTHON) tests/netlist/bench_result.py --log $(CHECKS_DIR)/irr/run.log --figure image_rejection_db \
	    --goal $(IRR_GOALS) --status $$status --started $$start --label check-irr-netlist

# TopMetal2 must stay empty, and its spacing rule is measured all the same
check-topmetal:
	$(call check_require,check-topmetal,$(GDS) $(TOPMETAL_LAYERS))
	$(LAYOUT_PYTHON) scripts/check_topmetal.py --gds $(GDS) --layers $(TOPMETAL_LAYERS)

# Clock insertion delay and skew over registers and SRAM clock pins, at each corner
CLOCK_TREE_ENV = SDC_FILE=$(CHECK_SDC) SIGNOFF_MODE=func SPEF_DIR=$(SPEF_DIR) DELAY_LINE="$(CLOCK_TREE_SRAMS)" \
  $(if $(filter %.odb,$(CLOCK_TREE_LAYOUT)),ODB_FILE=$(CLOCK_TREE_LAYOUT),DEF_FILE=$(CLOCK_TREE_LAYOUT) LEF_FILES="$(LAYOUT_LEFS)")
CLOCK_TREE_TOOL = $(if $(filter %.odb,$(CLOCK_TREE_LAYOUT)),$(PNR_CHECK_RUN),$(STA_RUN))

check-clock-tree:
	$(call check_require,check-clock-tree,$(CLOCK_TREE_LAYOUT) $(CHECK_SDC))
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	  $(CLOCK_TREE_ENV) CORNER=slow LIB_FILES="$(SLOW_LIB_FILES)" $(CLOCK_TREE_TOOL) scripts/check_clock_tree.tcl \
	    > $(CHECKS_DIR)/clock_tree/slow.log 2>&1 || status=1; \
	  grep "^check_clock_tree" $(CHECKS_DIR)/clock_tree/slow.log || { tail -20 $(CHECKS_DIR)/clock_tree/slow.log; status=1; }; \
	  $(CLOCK_TREE_ENV) CORNER=typ LIB_FILES="$(TYP_LIB_FILES)" $(CLOCK_TREE_TOOL) scripts/check_clock_tree.tcl \
	    > $(CHECKS_DIR)/clock_tree/typ.log 2>&1 || status=1; \
	  grep "^check_clock_tree" $(CHECKS_DIR)/clock_tree/typ.log || { tail -20 $(CHECKS_DIR)/clock_tree/typ.log; status=1; }; \
	  $(CLOCK_TREE_ENV) CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" $(CLOCK_TREE_TOOL) scripts/check_clock_tree.tcl \
	    > $(CHECKS_DIR)/clock_tree/fast.log 2>&1 || status=1; \
	  grep "^check_clock_tree" $(CHECKS_DIR)/clock_tree/fast.log || { tail -20 $(CHECKS_DIR)/clock_tree/fast.log; status=1; }; \
	  if [ $$status -ne 0 ]; then echo "check-clock-tree: FAIL (see the corners above)"; exit 1; fi; \
	  echo "check-clock-tree: PASS (slow, typical and fast)"

# Core utilization and outlines; the place and route tool's database is written out as DEF first
check-utilization:
	$(call check_require,check-utilization,$(UTILIZATION_LAYOUT))
	@mkdir -p $(CHECKS_DIR)/utilization
ifneq ($(filter %.odb,$(UTILIZATION_LAYOUT)),)
	ODB_FILE=$(UTILIZATION_LAYOUT) DEF_FILE=$(CHECKS_DIR)/utilization/layout.def $(PNR_CHECK_RUN) flow/write_def.tcl \
	  > $(CHECKS_DIR)/utilization/write_def.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/utilization/write_def.log; echo "check-utilization: FAIL (cannot read $(UTILIZATION_LAYOUT))"; exit 1; }
	$(CHECK_PYTHON) scripts/check_utilization.py --def $(CHECKS_DIR)/utilization/layout.def --lefs $(LAYOUT_LEFS) \
	  $(UTILIZATION_OPTIONS)
else
	$(CHECK_PYTHON) scripts/check_utilization.py --def $(UTILIZATION_LAYOUT) --lefs $(LAYOUT_LEFS) $(UTILIZATION_OPTIONS)
endif

# Every check must fail on its bad input, for the cause that the input carries
CHECK_CASES = tests/cases/checks
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Run a check on a bad input and expect its failure: $(1) name, $(2) target and variables, $(3) expected text
define check_expect_failure
	@echo "check-selftest: $(1)"
	@$(CHECK_MAKE) $(2) > $(CHECKS_DIR)/selftest/$(1).log 2>&1; status=$$?; \
	  grep -E "^[A-Za-z_ -]+: ([a-z]+ )?FAIL \(" $(CHECKS_DIR)/selftest/$(1).log | sed 's/^/check-selftest:   /'; \
	  if [ $$status -eq 0 ]; then echo "check-selftest: FAIL ($(1) passed on its bad input)"; exit 1; fi; \
	  if ! grep -q "$(3)" $(CHECKS_DIR)/selftest/$(1).log; then \
	    echo "check-selftest: FAIL ($(1) failed without \"$(3)\", see $(CHECKS_DIR)/selftest/$(1).log)"; exit 1; fi
endef

check-selftest:
	@mkdir -p $(CHECKS_DIR)/selftest
	$(call check_expect_failure,xstate,check-xstate-netlist XSTATE_NETLIST=$(CHECK_CASES)/rxfe_small.v \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/xstate,unknown in or after reset: tone_last)
	$(call check_expect_failure,xstate_gate,check-xstate-netlist XSTATE_NETLIST=$(CHECK_CASES)/rxfe_small_gate.v \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/xstate_gate,clock gate enable UNKNOWN after reset)
	@echo "check-selftest: scan on the good small netlist"
	@$(CHECK_MAKE) check-scan SCAN_NETLIST=$(CHECK_CASES)/rxfe_small.v CHECKS_DIR=$(CHECKS_DIR)/selftest/good \
	  > $(CHECKS_DIR)/selftest/scan_good.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/selftest/scan_good.log; echo "check-selftest: FAIL (scan on the good small netlist)"; exit 1; }
	@grep "^check-scan: PASS" $(CHECKS_DIR)/selftest/scan_good.log | sed 's/^/check-selftest:   /'
	$(call check_expect_failure,scan_broken,check-scan SCAN_NETLIST=$(CHECK_CASES)/rxfe_small_broken.v \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/broken,chain 5 is broken)
	$(call check_expect_failure,scan_stuck,check-scan SCAN_NETLIST=$(CHECK_CASES)/rxfe_small_stuck.v \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/stuck,scan shift: FAIL)
	$(call check_expect_failure,irr,check-irr-netlist IRR_NETLIST=$(CHECK_CASES)/rxfe_small.v \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/irr,BENCH FAIL)
	$(call check_expect_failure,topmetal,check-topmetal GDS=$(CHECK_CASES)/topmetal_bad.gds,2 TopMetal2 spacing violations)
	$(call check_expect_failure,clock_tree,check-clock-tree CLOCK_TREE_LAYOUT=$(CHECK_CASES)/clock_late.def SPEF_DIR=$(CHECK_CASES) \
	  CHECKS_DIR=$(CHECKS_DIR)/selftest/clock_tree,clocked later than its earliest read register)
	$(call check_expect_failure,utilization,check-utilization UTILIZATION_LAYOUT=$(CHECK_CASES)/utilization_unknown_cell.def,in no LEF)
	$(call check_expect_failure,utilization_target,check-utilization UTILIZATION_LAYOUT=$(CHECK_CASES)/clock_late.def \
	  UTILIZATION_TARGET=10.00 UTILIZATION_PENDING= UTILIZATION_SPARES=,over the 10.00% target and not listed)
	$(call check_expect_failure,utilization_spares,check-utilization UTILIZATION_LAYOUT=$(CHECK_CASES)/clock_late.def \
	  UTILIZATION_TARGET=18.50 UTILIZATION_PENDING= UTILIZATION_SPARES=$(CHECK_CASES)/utilization_spares.def,with 40 spare cells.*over the 18.50% target)
	$(call check_expect_failure,utilization_no_spares,check-utilization UTILIZATION_LAYOUT=$(CHECK_CASES)/clock_late.def \
	  UTILIZATION_TARGET=18.50 UTILIZATION_PENDING= UTILIZATION_SPARES=$(CHECK_CASES)/clock_late.def,no spare cell)
	@echo "check-selftest: PASS (every check failed on its bad input)"

# Listening power: the routed netlist takes one packet of the workload, then noise
# samples with no packet open, and the power engine reads the activity of a quiet
# window at the typical corner on sign-off's extracted parasitics
LISTEN_NETLIST ?= build/flow/results/final.v
LISTEN_DEF ?= build/flow/results/final.def
LISTEN_SPEF ?= build/signoff/rxfe/parasitics/typ_1p20V_25C.spef
# Half of release 1.1's own listening figure, 16.909 mW (run listen-01)
LISTEN_AIM_MW ?= 8.455
LISTEN_PENDING ?= signoff/pending
LISTEN_DIR ?= $(CHECKS_DIR)/listen
LISTEN_VCD ?= $(LISTEN_DIR)/window.vcd
LISTEN_SCOPE ?= rxfe_listen_tb/dut
LISTEN_BENCH = tests/power/rxfe_listen_tb.sv
# Libraries of the power engine's corner
LISTEN_LIB_FILES ?= $(TYP_LIB_FILES)

listen-power:
	$(call check_require,listen-power,$(LISTEN_NETLIST) $(SRAM_MODELS) $(CELL_MODELS) $(LISTEN_BENCH))
	@rm -f $(LISTEN_VCD)
	$(call check_run,listen-power,$(LISTEN_DIR)/sim.log,$(CHECK_SIM) --top rxfe_listen_tb $(LISTEN_NETLIST) \
	  $(SRAM_MODELS) $(CELL_MODELS) $(LISTEN_BENCH) +vcd=$(LISTEN_VCD),^listen|rror,^listen: PASS)
	@$(CHECK_MAKE) listen-power-from-vcd

# The power engine and the verdict on a VCD already written
listen-power-from-vcd:
	$(call check_require,listen-power,$(LISTEN_DEF) $(LISTEN_SPEF) $(LISTEN_VCD) $(LAYOUT_LEFS) $(LISTEN_LIB_FILES) $(CHECK_SDC))
	@mkdir -p $(LISTEN_DIR)
	@rm -f $(addprefix $(LISTEN_DIR)/,power.rpt instances.tsv activity.txt)
	@echo "listen-power: power engine on $(LISTEN_DEF), $(LISTEN_SPEF) and $(LISTEN_VCD), log $(LISTEN_DIR)/power.log"
	@OUT_DIR=$(LISTEN_DIR) DEF_FILE=$(LISTEN_DEF) LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$(LISTEN_LIB_FILES)" \
	  SDC_FILE=$(CHECK_SDC) SPEF_FILE=$(LISTEN_SPEF) VCD_FILE=$(LISTEN_VCD) VCD_SCOPE=$(LISTEN_SCOPE) \
	  $(STA_RUN) scripts/listen_power.tcl > $(LISTEN_DIR)/power.log 2>&1; status=$$?; \
	  grep "^listen_power: .*\(FAIL\|instances in\|read,\)" $(LISTEN_DIR)/power.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^listen_power: done" $(LISTEN_DIR)/power.log; then \
	    tail -5 $(LISTEN_DIR)/power.log; echo "listen-power: FAIL (power engine exit $$status, see $(LISTEN_DIR)/power.log)"; exit 1; fi
	@$(CHECK_PYTHON) scripts/listen_verdict.py --folder $(LISTEN_DIR) --aim-mw "$(LISTEN_AIM_MW)" --pending "$(LISTEN_PENDING)"

# The check on the small layout of the clock-tree self-test: it must pass on good
# activity and fail for the cause that each bad input carries
LISTEN_SELFTEST_DIR = $(CHECKS_DIR)/listen_selftest
LISTEN_SMALL = LISTEN_DEF=$(CHECK_CASES)/clock_late.def LISTEN_SPEF=$(CHECK_CASES)/clock_late.spef

# Run the check on the small layout and expect its outcome and a line:
# $(1) name, $(2) variables, $(3) exit status zero or nonzero, $(4) expected text
define listen_expect
	@echo "listen-power-selftest: $(1)"
	@$(CHECK_MAKE) listen-power-from-vcd $(LISTEN_SMALL) LISTEN_DIR=$(LISTEN_SELFTEST_DIR)/$(1) $(2) \
	  > $(LISTEN_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  grep "^listen-power: \(PASS\|MISS\|FAIL\)" $(LISTEN_SELFTEST_DIR)/$(1).log | sed 's/^/listen-power-selftest:   /'; \
	  case "$$status:$(3)" in 0:nonzero|[1-9]*:zero) \
	    echo "listen-power-selftest: FAIL ($(1) exited $$status, expected $(3))"; exit 1;; esac; \
	  if ! grep -q "$(4)" $(LISTEN_SELFTEST_DIR)/$(1).log; then \
	    echo "listen-power-selftest: FAIL ($(1) without \"$(4)\", see $(LISTEN_SELFTEST_DIR)/$(1).log)"; exit 1; fi
endef

listen-power-selftest:
	@mkdir -p $(LISTEN_SELFTEST_DIR)
	@echo "listen-power   listed for the self-test" > $(LISTEN_SELFTEST_DIR)/pending
	$(call listen_expect,good,LISTEN_VCD=$(CHECK_CASES)/listen_window.vcd LISTEN_AIM_MW=1000,zero,^listen-power: PASS)
	$(call listen_expect,no_scope,LISTEN_VCD=$(CHECK_CASES)/listen_no_scope.vcd LISTEN_AIM_MW=1000,nonzero,FAIL .0.0% of the pins annotated from the simulation)
	$(call listen_expect,early_dump,LISTEN_VCD=$(CHECK_CASES)/listen_early_dump.vcd LISTEN_AIM_MW=1000,nonzero,FAIL .clk rises 0.5000 times a period)
	$(call listen_expect,clock_held,LISTEN_VCD=$(CHECK_CASES)/listen_clock_held.vcd LISTEN_AIM_MW=1000,nonzero,FAIL .3 annotated pins where the power engine's activity differs)
	$(call listen_expect,over_aim,LISTEN_VCD=$(CHECK_CASES)/listen_window.vcd LISTEN_AIM_MW=0.001 LISTEN_PENDING=,nonzero,aim of at most 0.001 mW.*no pending list)
	$(call listen_expect,over_aim_listed,LISTEN_VCD=$(CHECK_CASES)/listen_window.vcd LISTEN_AIM_MW=0.001 LISTEN_PENDING=$(LISTEN_SELFTEST_DIR)/pending,zero,^listen-power: MISS)
	$(call listen_expect,no_spef,LISTEN_VCD=$(CHECK_CASES)/listen_window.vcd LISTEN_SPEF=$(LISTEN_SELFTEST_DIR)/none.spef,nonzero,FAIL .missing $(LISTEN_SELFTEST_DIR)/none.spef)
	@echo "listen-power-selftest: PASS (the check passed on good activity and failed on each bad input for its cause)"

# SRAM clock-pin power: the RTL takes the workload with a counter bound to every
# SRAM clock pin, and the edges counted in each state of MEN, WEN and REN, priced
# by the kit's typical Liberty, stand beside the SRAM power of a sign-off run.
# Sign-off's SRAM total may lie at most SRAM_POWER_MARGIN percent below the count.
SRAM_POWER_RTL ?= rtl/files.f
SRAM_POWER_SIGNOFF ?= build/signoff/rxfe/power/instances.tsv
SRAM_POWER_LIBERTY ?= $(ADDITIONAL_TYP_LIBS)
# The goal on power_mw in signoff/rxfe.toml
SRAM_POWER_AIM_MW ?= 36.0
SRAM_POWER_PERIOD_NS = 8.333
SRAM_POWER_DIR ?= $(CHECKS_DIR)/sram_power
SRAM_POWER_LOG ?= $(SRAM_POWER_DIR)/sim.log
SRAM_POWER_COUNTER = tests/power/sram_states.sv
SRAM_POWER = $(CHECK_PYTHON) scripts/sram_power.py --period-ns $(SRAM_POWER_PERIOD_NS) --aim-mw $(SRAM_POWER_AIM_MW)

sram-power:
	$(call check_require,sram-power,$(SRAM_POWER_RTL) $(SRAM_MODELS) $(CELL_MODELS) tb/rxfe_tb.sv $(SRAM_POWER_COUNTER) \
	  $(SRAM_POWER_LIBERTY) $(SRAM_POWER_SIGNOFF))
	$(call check_run,sram-power,$(SRAM_POWER_LOG),$(CHECK_SIM) --top rxfe_tb -f $(SRAM_POWER_RTL) $(SRAM_MODELS) $(CELL_MODELS) \
	  tb/rxfe_tb.sv $(SRAM_POWER_COUNTER) +test=workload +period_ns=$(SRAM_POWER_PERIOD_NS),^BENCH|^FIGURE|rror,^BENCH PASS)
	@$(CHECK_MAKE) sram-power-from-log

# The pricing and the verdict on a log already written
sram-power-from-log:
	@$(SRAM_POWER) --log $(SRAM_POWER_LOG) --liberty $(SRAM_POWER_LIBERTY) --signoff $(SRAM_POWER_SIGNOFF)

# The pricing must pass where sign-off agrees with a crafted count, and fail for
# the cause that each bad input carries: a table whose SRAMs are priced low
# enough to pass an aim of 5 mW that the counted states miss, an unknown pin
# and a Liberty file without a state. It needs no simulation and no layout.
SRAM_POWER_CASES = tests/cases/sram_power
SRAM_POWER_SELFTEST_DIR = $(SRAM_POWER_DIR)/selftest
SRAM_POWER_BAD_LIBERTY = $(SRAM_POWER_SELFTEST_DIR)/no_read_state.lib

# Price a case and expect its outcome and a line: $(1) name, $(2) variables,
# $(3) exit status zero or nonzero, $(4) expected text
define sram_power_expect
	@echo "sram-power-selftest: $(1)"
	@$(CHECK_MAKE) sram-power-from-log SRAM_POWER_LOG=$(SRAM_POWER_CASES)/states.log $(2) \
	  > $(SRAM_POWER_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	  grep "^sram-power: \(PASS\|FAIL\)" $(SRAM_POWER_SELFTEST_DIR)/$(1).log | sed 's/^/sram-power-selftest:   /'; \
	  case "$$status:$(3)" in 0:nonzero|[1-9]*:zero) \
	    echo "sram-power-selftest: FAIL ($(1) exited $$status, expected $(3))"; exit 1;; esac; \
	  if ! grep -q "$(4)" $(SRAM_POWER_SELFTEST_DIR)/$(1).log; then \
	    echo "sram-power-selftest: FAIL ($(1) without \"$(4)\", see $(SRAM_POWER_SELFTEST_DIR)/$(1).log)"; exit 1; fi
endef

sram-power-selftest:
	@mkdir -p $(SRAM_POWER_SELFTEST_DIR)
	@sed '/when : "A_MEN  & !A_WEN & A_REN";/d' $(firstword $(SRAM_POWER_LIBERTY)) > $(SRAM_POWER_BAD_LIBERTY)
	$(call sram_power_expect,agree,SRAM_POWER_SIGNOFF=$(SRAM_POWER_CASES)/instances_agree.tsv,zero,^sram-power: PASS)
	$(call sram_power_expect,low,SRAM_POWER_SIGNOFF=$(SRAM_POWER_CASES)/instances_low.tsv SRAM_POWER_AIM_MW=5.0,nonzero,FAIL .9.466 mW with the counted SRAM states, over the aim of at most 5 mW)
	$(call sram_power_expect,unknown,SRAM_POWER_SIGNOFF=$(SRAM_POWER_CASES)/instances_agree.tsv \
	  SRAM_POWER_LOG=$(SRAM_POWER_CASES)/states_unknown.log,nonzero,FAIL .3 edges of u_delay_ram.u_macro port A saw an unknown)
	$(call sram_power_expect,liberty,SRAM_POWER_SIGNOFF=$(SRAM_POWER_CASES)/instances_agree.tsv \
	  SRAM_POWER_LIBERTY="$(SRAM_POWER_BAD_LIBERTY) $(wordlist 2,9,$(SRAM_POWER_LIBERTY))",nonzero,A_CLK has an internal_power entry without a when condition)
	@echo "sram-power-selftest: PASS (the pricing passed where sign-off agrees and failed on each bad input for its cause)"

# Run queue-overflow-01's case in the four-state simulator: a legacy packet of 636 samples and
# eleven, then twelve one-sample packets a slot behind it. Twelve pushed a 17th entry onto the FFT
# engine's queue before the marker hold, and the bench's timing model fails on such an entry, so
# both runs must pass. XSTATE_RTL names the RTL.
probe-queue-overflow:
	$(call check_require,probe-queue-overflow,$(XSTATE_RTL) $(SRAM_MODELS) $(CELL_MODELS) tb/rxfe_tb.sv)
	@mkdir -p $(CHECKS_DIR)/queue_overflow
	@failed=""; \
	for aborted in 11 12; do \
	  log=$(CHECKS_DIR)/queue_overflow/aborted_$$aborted.log; \
	  echo "probe-queue-overflow: $$aborted one-sample packets on $(XSTATE_RTL), log $$log"; \
	  $(CHECK_SIM) --top rxfe_tb -f $(XSTATE_RTL) $(SRAM_MODELS) $(CELL_MODELS) tb/rxfe_tb.sv \
	    +test=queue_overflow +aborted=$$aborted +period_ns=8.333 > $$log 2>&1; status=$$?; \
	  grep -E "queue overflow:|17th entry|queue_space|BENCH (PASS|FAIL)" $$log | head -4; \
	  if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $$log; then failed="$$failed $$aborted"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "probe-queue-overflow: FAIL (the run with$$failed one-sample packets did not pass)"; exit 1; fi; \
	echo "probe-queue-overflow: PASS (eleven and twelve one-sample packets, the FFT engine's queue within 16 entries)"
