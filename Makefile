# rxfe build

# Filter taps, as the top module sets them
IQ_TAPS ?= 2

# Run on the machine's last eight cores at most, pinned
CORES := $(shell nproc)
THREADS ?= $(shell echo $$(( $(CORES) < 8 ? $(CORES) : 8 )))
CPUS ?= $(shell echo $$(( $(CORES) - $(THREADS) )))-$(shell echo $$(( $(CORES) - 1 )))
PIN = taskset -c $(CPUS)
PYTHON ?= python3

include flow/kit.mk
include tools/tools.mk

BUILD := build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan
RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/rxfe/base
REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/rxfe/base

RTL_LIST ?= rtl/files.f
RTL_FILES ?= $(shell sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' $(RTL_LIST))

ORFS = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_DIR)) \
  FLOORPLAN_BUILD=$(abspath $(FLOORPLAN_DIR)) NUM_CORES=$(THREADS) $(ORFS_TOOLS)

.PHONY: all synth floorplan place cts grt route eco final gds eco-src eco-synth eco-layout eco-gds views check-views check-views-selftest signoff signoff-only picture-routed \
  corner-listen-power check-queue-room check-queue-room-selftest check-spaced-writes check-spaced-writes-selftest \
  check-delay-busy check-delay-busy-selftest \
  check-fill-set check-fill-set-selftest \
  check-view-case check-view-case-selftest \
  ci ci-bench ci-mutants ci-flow flow-checks equivalence signoff-early \
  check-floorplan check-floorplan-selftest check-spares check-flow-selftest trial-synth picture congestion-map clean \
  control-cells cell-classes cell-classes-selftest density density-selftest antenna-strict antenna-strict-selftest \
  corner-power hold-compare hold-compare-selftest \
  unit unit-front unit-back unit-ctl

.DEFAULT_GOAL := all
all: place

# Synthesis
synth: $(SYNTH_DIR)/rxfe.v

# Synthesize again whenever IQ_TAPS differs from the last synthesis
TAPS_STAMP := $(SYNTH_DIR)/iq_taps.txt
$(shell mkdir -p $(SYNTH_DIR) && { [ "$$(cat $(TAPS_STAMP) 2>/dev/null)" = "$(IQ_TAPS)" ] || echo $(IQ_TAPS) > $(TAPS_STAMP); })

$(SYNTH_DIR)/rxfe.v: $(RTL_LIST) $(RTL_FILES) constraints/rxfe.sdc tools/synth.tcl $(TAPS_STAMP)
	$(call synthesize,$(SYNTH_DIR),$(IQ_TAPS))

# Trial synthesis of the filter sizes
TRIAL_TAPS := 2 3 4 5 6

trial-synth: $(foreach taps,$(TRIAL_TAPS),$(SYNTH_DIR)/taps_$(taps)/rxfe.v)
	$(PYTHON) tools/trial_table.py --placed $(REPORTS)/place_summary.txt \
	  $(foreach taps,$(TRIAL_TAPS),$(SYNTH_DIR)/taps_$(taps)) | tee $(SYNTH_DIR)/trial_table.txt

$(SYNTH_DIR)/taps_%/rxfe.v: $(RTL_LIST) $(RTL_FILES) constraints/rxfe.sdc tools/synth.tcl
	$(call synthesize,$(SYNTH_DIR)/taps_$*,$*)

# Floorplan: die, macros, pins, halos, power grid and scan flops
floorplan: $(RESULTS)/2_floorplan.odb

FLOORPLAN_SOURCES := flow/config.mk flow/kit.mk flow/floorplan.py flow/floorplan_util.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/halos.tcl flow/pdn.tcl flow/post_floorplan.tcl flow/ties.tcl flow/scan_swap.tcl \
  flow/pin_positions.tcl

# The floorplan step's setup repair runs with a margin that leaves every path
# alone: with no placement it would rebuffer the netlist by wire-load models.
$(RESULTS)/2_floorplan.odb: $(SYNTH_DIR)/rxfe.v constraints/rxfe.sdc $(FLOORPLAN_SOURCES)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_DIR)/rxfe.v \
	  --lefs "$(SC_LEF) $(MACRO_LEFS)" --out $(FLOORPLAN_DIR)
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/rxfe.v $(RESULTS)/1_2_yosys.v
	cp constraints/rxfe.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) SETUP_SLACK_MARGIN=-1000 do-1_synth do-floorplan
	ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def $(PNR_RUN) flow/write_def.tcl

# Placement: first placement, scan stitching, timing-driven placement, spare
# cells and repair
place: $(REPORTS)/place_summary.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/spares.tcl flow/control_registers.txt \
  flow/place_repair.tcl
	$(ORFS) do-place
	ODB_FILE=$(RESULTS)/3_place.odb DEF_FILE=$(RESULTS)/3_place.def VERILOG_FILE=$(RESULTS)/3_place.v \
	  $(PNR_RUN) flow/write_def.tcl
	cp $(RESULTS)/3_place.def $(FLOW_DIR)/placed.def

# Placement reports: timing, delay-line read, FFT channel, congestion and IR drop
$(REPORTS)/place_summary.txt: $(RESULTS)/3_place.odb flow/report_place.tcl flow/report_ir.tcl
	RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	  $(PNR_RUN) flow/report_place.tcl > $(REPORTS)/place_report.log 2>&1 \
	  || { tail -30 $(REPORTS)/place_report.log; exit 1; }
	ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=constraints/rxfe.sdc REPORTS_DIR=$(REPORTS) \
	  $(PNR_RUN) flow/report_ir.tcl > $(REPORTS)/place_ir.log 2>&1 \
	  || { tail -30 $(REPORTS)/place_ir.log; exit 1; }
	cat $(REPORTS)/place_ir.txt >> $@
	@cat $@

# Clock tree, then setup and hold repair on the built tree
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.mk flow/clock_tree.tcl flow/cts_repair.tcl flow/fastroute.tcl
	$(ORFS) do-cts
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/4_cts.def $(PNR_RUN) flow/write_def.tcl

# Global route with repair and antenna diodes
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.mk flow/fastroute.tcl
	$(ORFS) do-5_1_grt
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/5_1_grt.def $(PNR_RUN) flow/write_def.tcl

# Detailed route, antenna repair and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$@ DEF_FILE=$(RESULTS)/5_route.def $(PNR_RUN) flow/write_def.tcl

# Routed database with its extraction
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# ECO on the routed database: repair on the parasitics of each corner, then
# routing of the touched nets. Its output is the fill stage of the flow variant
# eco, from which the final database, extraction and GDS are made.
include flow/eco.mk
ECO_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/rxfe/eco
ECO_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/rxfe/eco
ECO_REPORT := $(ECO_REPORTS)/eco.txt
ECO_VARIANT = $(ORFS) FLOW_VARIANT=eco

eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/eco.mk flow/corner_parasitics.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT_ODB=$(abspath $(RESULTS)/6_final.odb) \
	  ECO_OUTPUT_ODB=$(abspath $@) ECO_OUTPUT_SPEF=$(abspath $(ECO_RESULTS)/6_0_eco.spef) \
	  ECO_REPORT=$(abspath $(ECO_REPORT)) ECO_DRC_REPORT=$(abspath $(ECO_REPORTS)/6_0_eco_drc.rpt) run
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	touch $@
	@cat $(ECO_REPORT)

# Final database, DEF, netlist and parasitics from the ECO, copied under fixed names
FINAL_DIR := $(FLOW_DIR)/results
final: $(FINAL_DIR)/final.def

$(FINAL_DIR)/final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_VARIANT) do-6_report
	cp $(ECO_RESULTS)/6_final.odb $(FINAL_DIR)/final.odb
	cp $(ECO_RESULTS)/6_final.v $(FINAL_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(FINAL_DIR)/final.spef
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL_DIR)/final.sdc
	cp $(ECO_RESULTS)/6_final.def $@

# Layout with the SRAMs merged in, and the TopMetal2 check on it
gds: $(FINAL_DIR)/final.gds

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def
	$(ECO_VARIANT) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@
	$(MAKE) --no-print-directory check-topmetal GDS=$@

# Functional ECO: the change in eco/ made in metal alone on the routed base.
# Its RTL, bench and document edits are applied to a copy of the sources in
# build/eco/src, so that the base's own sources still rebuild its layout.
ECO_DIR := $(BUILD)/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH ?= eco/status_clear.patch
ECO_FOLDERS := rtl tb doc
ECO_DESIGN := $(ECO_DIR)/design.json

eco-src: $(ECO_DESIGN)

# Copy the sources and apply the patch, failing on any hunk that does not apply
# as written. The layout pictures are no prerequisite, because make would draw
# them again from the placed layout.
$(ECO_DESIGN): $(ECO_PATCH) design.json $(filter-out %.png,$(shell find $(ECO_FOLDERS) -type f)) scripts/eco_design.py
	rm -rf $(ECO_SOURCE) $@ && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FOLDERS) design.json $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO_PATCH))
	$(PYTHON) scripts/eco_design.py --copy $(ECO_SOURCE) --folders $(ECO_FOLDERS) --out $@
	sed 's@^rtl/@$(ECO_SOURCE)/rtl/@' $(ECO_SOURCE)/$(RTL_LIST) > $(ECO_DIR)/files.f

# Patched RTL through the base's synthesis: the reference of the ECO's equivalence
ECO_SYNTH_DIR := $(ECO_DIR)/synth
eco-synth: $(ECO_SYNTH_DIR)/rxfe.v

$(ECO_SYNTH_DIR)/rxfe.v: RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(shell sed -e 's@//.*@@' -e '/^[[:space:]]*$$/d' $(ECO_SOURCE)/$(RTL_LIST)))
$(ECO_SYNTH_DIR)/rxfe.v: $(ECO_DESIGN) constraints/rxfe.sdc tools/synth.tcl $(TAPS_STAMP)
	$(call synthesize,$(ECO_SYNTH_DIR),$(IQ_TAPS))

# The change's cone, synthesized onto the free spare types of the routed base,
# mapped onto the nearest spares and routed in metal alone. Its output is the
# fill stage of the flow variant change, from which the ECO's final database,
# extraction and GDS are made.
ECO_BASE_ODB := $(FINAL_DIR)/final.odb
ECO_CONE ?= eco/status_clear_cone.sv
ECO_CONE_TOP ?= status_clear_cone
ECO_CONE_DIR := $(ECO_DIR)/cone
SPARE_PATTERN ?= spare_*
CHANGE_RESULTS := $(FLOW_DIR)/results/$(PLATFORM)/rxfe/change
CHANGE_REPORTS := $(FLOW_DIR)/reports/$(PLATFORM)/rxfe/change
CHANGE_VARIANT = $(ORFS) FLOW_VARIANT=change

$(ECO_CONE_DIR)/spare_types.txt: $(FINAL_DIR)/final.def flow/spare_types.tcl
	@mkdir -p $(ECO_CONE_DIR)
	ODB_FILE=$(ECO_BASE_ODB) SPARE_PATTERN='$(SPARE_PATTERN)' SPARE_TYPES=$@ \
	  $(PNR_RUN) flow/spare_types.tcl > $(ECO_CONE_DIR)/spare_types.log 2>&1 \
	  || { tail -20 $(ECO_CONE_DIR)/spare_types.log; exit 1; }
	@grep "^spare_types:" $(ECO_CONE_DIR)/spare_types.log

# The cone goes through synthesis rather than a mapping script of our own:
# synthesis covers it with whatever types the base's spares offer, and proves
# its netlist against the cone, where a script would fix one mix of types.
$(ECO_CONE_DIR)/cone.v: $(ECO_CONE) $(ECO_CONE_DIR)/spare_types.txt tools/synth_cone.tcl
	$(call synthesize_cone,$@,$(ECO_CONE_TOP),$(ECO_CONE_DIR)/spare_types.txt,$(ECO_CONE))

eco-layout: $(CHANGE_RESULTS)/6_1_fill.odb

$(CHANGE_RESULTS)/6_1_fill.odb: $(FINAL_DIR)/final.def $(ECO_CONE_DIR)/cone.v flow/change.tcl flow/eco.mk \
  flow/corner_parasitics.tcl flow/fastroute.tcl
	@mkdir -p $(CHANGE_RESULTS) $(CHANGE_REPORTS)
	rm -f $@
	$(CHANGE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/change.tcl RUN_LOG_NAME_STEM=6_0_change \
	  CHANGE_INPUT_ODB=$(abspath $(ECO_BASE_ODB)) CHANGE_CONE=$(abspath $(ECO_CONE_DIR)/cone.v) \
	  SPARE_PATTERN='$(SPARE_PATTERN)' CHANGE_OUTPUT_ODB=$(abspath $@) CHANGE_OUTPUT_DEF=$(abspath $(@:.odb=.def)) \
	  CHANGE_OUTPUT_SPEF=$(abspath $(CHANGE_RESULTS)/6_0_change.spef) CHANGE_REPORT=$(abspath $(CHANGE_REPORTS)/change.txt) \
	  CHANGE_DRC_REPORT=$(abspath $(CHANGE_REPORTS)/6_0_change_drc.rpt) DETAILED_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" run
	@test -f $@ || { echo "eco-layout: FAIL (the stage wrote no $@)"; exit 1; }
	cp $(FINAL_DIR)/final.sdc $(CHANGE_RESULTS)/6_1_fill.sdc

# Final database, DEF, netlist, parasitics and GDS of the ECO, under fixed names
ECO_FINAL_DIR := $(ECO_DIR)/results
eco-gds: $(ECO_FINAL_DIR)/final.gds

$(ECO_FINAL_DIR)/final.def: $(CHANGE_RESULTS)/6_1_fill.odb
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(CHANGE_RESULTS)/6_1_fill.sdc $(CHANGE_RESULTS)/6_final.sdc
	$(CHANGE_VARIANT) do-6_report
	cp $(CHANGE_RESULTS)/6_final.odb $(ECO_FINAL_DIR)/final.odb
	cp $(CHANGE_RESULTS)/6_final.v $(ECO_FINAL_DIR)/final.v
	cp $(CHANGE_RESULTS)/6_final.spef $(ECO_FINAL_DIR)/final.spef
	cp $(CHANGE_RESULTS)/6_final.sdc $(ECO_FINAL_DIR)/final.sdc
	cp $(CHANGE_RESULTS)/6_final.def $@

$(ECO_FINAL_DIR)/final.gds: $(ECO_FINAL_DIR)/final.def
	$(CHANGE_VARIANT) do-gds
	cp $(CHANGE_RESULTS)/6_final.gds $@
	$(MAKE) --no-print-directory check-topmetal GDS=$@


# Layer density of the layout against the kit's density rules. The block carries
# no fill, so layers under the kit's minimum are listed, not failed. With
# DENSITY_TABLE set, the table is also written there as an RST list-table whose
# title is DENSITY_CAPTION (doc/density_table.rst for the integration notes).
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_RULES = $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
  $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_GDS ?= $(FINAL_DIR)/final.gds
DENSITY_DIR ?= $(BUILD)/density
DENSITY_TABLE ?=
DENSITY_CAPTION ?= Layer density without fill

density:
	@mkdir -p $(DENSITY_DIR)
	$(PIN) $(LAYOUT_PYTHON) scripts/density.py --gds $(DENSITY_GDS) --layers $(KIT_KLAYOUT)/tech/sg13g2.lyp \
	  --rules $(DENSITY_RULES) --macros $(MACROS) --report $(DENSITY_DIR)/density.txt \
	  $(if $(DENSITY_TABLE),--table $(DENSITY_TABLE) --caption "$(DENSITY_CAPTION)")

# The density script must fail on a missing layout and on one that it cannot read
density-selftest:
	@mkdir -p $(DENSITY_DIR)/selftest
	@echo "not a layout" > $(DENSITY_DIR)/selftest/bad.gds
	@for layout in $(DENSITY_DIR)/selftest/missing.gds $(DENSITY_DIR)/selftest/bad.gds; do \
	  $(MAKE) --no-print-directory density DENSITY_GDS=$$layout DENSITY_DIR=$(DENSITY_DIR)/selftest \
	    > $(DENSITY_DIR)/selftest/run.log 2>&1; status=$$?; \
	  grep "^density: FAIL" $(DENSITY_DIR)/selftest/run.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^density: FAIL (\(missing\|cannot read\) $$layout" $(DENSITY_DIR)/selftest/run.log; then \
	    echo "density-selftest: FAIL, $$layout was not rejected"; exit 1; fi; \
	done; echo "density-selftest: pass"

# Layer-by-layer antenna reading
ANTENNA_GDS ?= $(FINAL_DIR)/final.gds
ANTENNA_TOP ?= rxfe
ANTENNA_DIR ?= $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 1
ANTENNA_STRICT = $(PIN) $(PYTHON) scripts/antenna_strict.py --kit-deck $(KIT_KLAYOUT)/tech/drc/rule_decks/antenna.drc \
  --threads $(ANTENNA_THREADS)

antenna-strict:
	$(ANTENNA_STRICT) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) --work $(ANTENNA_DIR)

# Three gates, two unprotected
ANTENNA_SELFTEST_DIR = $(ANTENNA_DIR)/selftest

antenna-strict-selftest:
	@mkdir -p $(ANTENNA_SELFTEST_DIR)
	@$(LAYOUT_PYTHON) tests/cases/antenna/make_case.py --gds $(ANTENNA_SELFTEST_DIR)/case.gds
	@for case in bare_gate:FAIL late_diode:FAIL guarded_gate:PASS; do \
	  top=$${case%%:*}; verdict=$${case#*:}; \
	  $(ANTENNA_STRICT) --gds $(ANTENNA_SELFTEST_DIR)/case.gds --top $$top --work $(ANTENNA_SELFTEST_DIR)/$$top \
	    > $(ANTENNA_SELFTEST_DIR)/$$top.log 2>&1; status=$$?; \
	  echo "antenna-strict-selftest: $$top: $$(tail -1 $(ANTENNA_SELFTEST_DIR)/$$top.log)"; \
	  if [ $$verdict = PASS ] && { [ $$status -ne 0 ] || ! grep -q "^antenna_strict: PASS" $(ANTENNA_SELFTEST_DIR)/$$top.log; }; then \
	    echo "antenna-strict-selftest: FAIL ($$top, whose diode Metal1 joins, did not pass)"; exit 1; fi; \
	  if [ $$verdict = FAIL ] && { [ $$status -eq 0 ] || ! grep -q "^antenna_strict: FAIL (6 items under Ant.b_Metal2," $(ANTENNA_SELFTEST_DIR)/$$top.log; }; then \
	    echo "antenna-strict-selftest: FAIL ($$top was not rejected from Metal2 on)"; exit 1; fi; \
	done; echo "antenna-strict-selftest: pass"

# Workload power by corner
# Each corner takes sign-off's workload activity and port loads, and the
# parasitics that sign-off extracted for it. The kit's SRAM views at the fast
# supply are made for -55 C, so the fast figure is an estimate.
CORNER_POWER_LAYOUT ?= $(ECO_FINAL_DIR)
CORNER_POWER_SIGNOFF ?= $(ECO_SIGNOFF_DIR)
CORNER_POWER_DIR ?= $(BUILD)/corner_power
CORNER_POWER_CORNERS ?= slow typ fast
CORNER_POWER_TOLERANCE ?= 0.1

corner-power:
	@for corner in $(CORNER_POWER_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(firstword $(SLOW_LIB_FILES))"; macros="$(ADDITIONAL_SLOW_LIBS)"; spef=slow_1p08V_125C;; \
	    typ) libs="$(firstword $(TYP_LIB_FILES))"; macros="$(ADDITIONAL_TYP_LIBS)"; spef=typ_1p20V_25C;; \
	    fast) libs="$(firstword $(FAST_LIB_FILES))"; macros="$(ADDITIONAL_FAST_LIBS)"; spef=fast_1p32V_m40C;; \
	    *) echo "corner-power: FAIL (unknown corner $$corner)"; exit 1;; \
	  esac; \
	  mkdir -p $(CORNER_POWER_DIR)/$$corner; rm -f $(CORNER_POWER_DIR)/$$corner/figures.txt; \
	  echo "corner-power: $$corner on $(CORNER_POWER_LAYOUT)/final.def, log $(CORNER_POWER_DIR)/$$corner/power.log"; \
	  CORNER=$$corner OUT_DIR=$(CORNER_POWER_DIR)/$$corner DEF_FILE=$(CORNER_POWER_LAYOUT)/final.def \
	    LEF_FILES="$(LAYOUT_LEFS)" LIB_FILES="$$libs" MACRO_LIB_FILES="$$macros" SPEF_FILE=$(CORNER_POWER_SIGNOFF)/parasitics/$$spef.spef \
	    PORTS_SDC=$(CORNER_POWER_SIGNOFF)/power/ports.sdc ACTIVITY_FILE=$(CORNER_POWER_SIGNOFF)/activity/activity.tcl \
	    $(STA_RUN) scripts/corner_power.tcl > $(CORNER_POWER_DIR)/$$corner/power.log 2>&1; status=$$?; \
	  grep "^corner_power: \(FAIL\|.* total\|.* read,\|.* pins\|.* made\)" $(CORNER_POWER_DIR)/$$corner/power.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^corner_power: done" $(CORNER_POWER_DIR)/$$corner/power.log; then \
	    tail -5 $(CORNER_POWER_DIR)/$$corner/power.log; echo "corner-power: FAIL ($$corner, exit $$status)"; exit 1; fi; \
	done
	$(PYTHON) scripts/corner_power.py --folder $(CORNER_POWER_DIR) --corners $(CORNER_POWER_CORNERS) \
	  --signoff $(CORNER_POWER_SIGNOFF)/report.json --tolerance $(CORNER_POWER_TOLERANCE)

# Listening power by corner
# Each corner prices the listening window that the ECO's listen-power check
# simulated, with that corner's libraries and sign-off's parasitics for it. The
# aim is set at the typical corner; the other corners are held to it as well.
CORNER_LISTEN_DIR ?= $(BUILD)/corner_listen
CORNER_LISTEN_VCD ?= $(BUILD)/checks/eco/listen/window.vcd

corner-listen-power:
	@mkdir -p $(CORNER_LISTEN_DIR)
	@for corner in $(CORNER_POWER_CORNERS); do \
	  case $$corner in \
	    slow) libs="$(SLOW_LIB_FILES)"; spef=slow_1p08V_125C;; \
	    typ) libs="$(TYP_LIB_FILES)"; spef=typ_1p20V_25C;; \
	    fast) libs="$(FAST_LIB_FILES)"; spef=fast_1p32V_m40C;; \
	    *) echo "corner-listen-power: FAIL (unknown corner $$corner)"; exit 1;; \
	  esac; \
	  echo "corner-listen-power: $$corner, log $(CORNER_LISTEN_DIR)/$$corner.log"; \
	  $(MAKE) --no-print-directory listen-power-from-vcd LISTEN_DIR=$(CORNER_LISTEN_DIR)/$$corner \
	    LISTEN_DEF=$(CORNER_POWER_LAYOUT)/final.def LISTEN_VCD=$(CORNER_LISTEN_VCD) LISTEN_LIB_FILES="$$libs" \
	    LISTEN_SPEF=$(CORNER_POWER_SIGNOFF)/parasitics/$$spef.spef > $(CORNER_LISTEN_DIR)/$$corner.log 2>&1; status=$$?; \
	  grep "^listen-power: \(PASS\|MISS\|FAIL\)" $(CORNER_LISTEN_DIR)/$$corner.log | sed "s/^/corner-listen-power: $$corner: /"; \
	  if [ $$status -ne 0 ]; then echo "corner-listen-power: FAIL ($$corner)"; exit 1; fi; \
	done

# Hand-off views: layout, abstract, netlists, parasitics and Liberty by corner, and the SDC of each mode
# They are made from the ECO's layout, which is the one handed over, with its sign-off
# configuration and its interface chapter
VIEW_LAYOUT ?= $(ECO_FINAL_DIR)
VIEW_TOML ?= signoff/rxfe_eco.toml
VIEW_INTERFACE ?= $(ECO_SOURCE)/doc/interface.rst
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typ = $(TYP_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/rxfe_$(corner).lib $(VIEWS_DIR)/rxfe_$(corner)_shift.lib)

views: $(VIEWS_DIR)/rxfe.lef $(VIEW_TIMING) $(VIEWS_DIR)/rxfe_func.sdc $(VIEWS_DIR)/rxfe_shift.sdc
	cp $(VIEW_LAYOUT)/final.gds $(VIEWS_DIR)/rxfe.gds
	cp $(VIEW_LAYOUT)/final.v $(VIEWS_DIR)/rxfe.v
	cp $(VIEW_LAYOUT)/final.spef $(VIEWS_DIR)/rxfe.spef
	@ls -l $(VIEWS_DIR)

# Abstract, and the netlist with supply pins
$(VIEWS_DIR)/rxfe.lef: $(VIEW_LAYOUT)/final.gds flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	ODB_FILE=$(VIEW_LAYOUT)/final.odb LEF_FILE=$@ NETLIST_FILE=$(VIEWS_DIR)/rxfe_pg.v \
	  $(PNR_RUN) flow/abstract.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.log; exit 1; }

# Parasitics of each corner, from sign-off's extraction of the final layout:
# maximum RC at the slow corner, minimum at the fast one
VIEW_PARASITICS := $(VIEWS_DIR)/parasitics

$(VIEW_PARASITICS)/report.json: $(VIEW_LAYOUT)/final.gds $(ECO_DESIGN)
	@mkdir -p $(VIEWS_DIR)
	$(PIN) signoff run $(VIEW_TOML) -j $(THREADS) --only parasitics --out $(VIEW_PARASITICS)

$(VIEWS_DIR)/rxfe_%.spef: $(VIEW_PARASITICS)/report.json
	cp $(VIEW_PARASITICS)/parasitics/$*_*.spef $@

# The timing views leave out the port drivers, which a model would count into every arc
$(VIEWS_DIR)/timing_view.sdc: constraints/rxfe.sdc
	@mkdir -p $(VIEWS_DIR)
	sed '/set_driving_cell/d' $< > $@

# Timing view of one corner and mode, each in a session of its own: $(1) corner, $(2) mode, $(3) file
define timing_view
$(3): $(VIEWS_DIR)/rxfe_$(1).spef $(VIEWS_DIR)/timing_view.sdc flow/timing_view.tcl $(PNR_VIEW_SETTINGS)
	LIB_FILES="$$(VIEW_LIBS_$(1))" ODB_FILE=$(VIEW_LAYOUT)/final.odb SPEF_FILE=$(VIEWS_DIR)/rxfe_$(1).spef \
	  SDC_FILE=$(VIEWS_DIR)/timing_view.sdc SIGNOFF_MODE=$(2) LIB_FILE=$(3) TOOL_SETTINGS=$(PNR_VIEW_SETTINGS) \
	  $$(PNR_RUN) flow/timing_view.tcl > $(3:.lib=.log) 2>&1 || { tail -20 $(3:.lib=.log); exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),func,$(VIEWS_DIR)/rxfe_$(corner).lib)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner),shift,$(VIEWS_DIR)/rxfe_$(corner)_shift.lib)))

# Constraints of each mode, written out whole with the budgets as numbers
$(VIEWS_DIR)/rxfe_func.sdc $(VIEWS_DIR)/rxfe_shift.sdc: $(VIEWS_DIR)/rxfe_%.sdc: $(VIEWS_DIR)/rxfe_slow.spef \
  constraints/rxfe.sdc flow/mode_sdc.tcl
	LIB_FILES="$(SLOW_LIB_FILES)" ODB_FILE=$(VIEW_LAYOUT)/final.odb SPEF_FILE=$(VIEWS_DIR)/rxfe_slow.spef \
	  SDC_FILE=constraints/rxfe.sdc SIGNOFF_MODE=$* OUT_FILE=$@ \
	  $(PNR_RUN) flow/mode_sdc.tcl > $(VIEWS_DIR)/rxfe_$*_sdc.log 2>&1 || { tail -20 $(VIEWS_DIR)/rxfe_$*_sdc.log; exit 1; }

# Read the views back as the chip team uses them, whatever make views last built.
# A port's timing through its Liberty view may differ from flat timing by
# VIEW_TOLERANCE at most (ns).
CHECK_VIEWS_DIR := $(BUILD)/checks/views
VIEW_TOLERANCE ?= 0.010
CHECK_VIEWS = $(PIN) $(LAYOUT_PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --work $(CHECK_VIEWS_DIR) \
  --toml $(VIEW_TOML) --def $(VIEW_LAYOUT)/final.def --interface $(VIEW_INTERFACE) --layers $(TOPMETAL_LAYERS) \
  --slow-libs $(SLOW_LIB_FILES) --typ-libs $(TYP_LIB_FILES) --fast-libs $(FAST_LIB_FILES) \
  --models $(CELL_MODELS) $(SRAM_MODELS) --tolerance $(VIEW_TOLERANCE)
CHECK_VIEWS_ONLY ?= gds,lef,netlist,spef,sdc,liberty

check-views: $(ECO_DESIGN)
	$(CHECK_VIEWS) --only $(CHECK_VIEWS_ONLY)

# Each view's check must fail on a spoiled copy of that view
check-views-selftest:
	$(CHECK_VIEWS) --only $(CHECK_VIEWS_ONLY) --selftest

# A small case of enable registers: its timing view must give the hold time of
# the mux select that flat timing gives, under the settings of the views
VIEW_CASE_DIR := $(BUILD)/checks/view_case
VIEW_CASE = $(PYTHON) scripts/check_view_case.py --router "$(PNR_RUN)" --sta "$(PIN) sta" \
  --libs $(firstword $(SLOW_LIB_FILES)) --netlist tests/cases/views/enable_mux.v --top enable_mux \
  --sdc tests/cases/views/enable_mux.sdc --port ready --tolerance 0.001

check-view-case:
	$(VIEW_CASE) --settings $(PNR_VIEW_SETTINGS) --work $(VIEW_CASE_DIR)

# The same case must fail on its hold time without the settings
check-view-case-selftest:
	@mkdir -p $(VIEW_CASE_DIR)/selftest
	@touch $(VIEW_CASE_DIR)/selftest/no_settings.tcl
	@$(VIEW_CASE) --settings $(VIEW_CASE_DIR)/selftest/no_settings.tcl --work $(VIEW_CASE_DIR)/selftest \
	  > $(VIEW_CASE_DIR)/selftest/check.log 2>&1; status=$$?; cat $(VIEW_CASE_DIR)/selftest/check.log; \
	  if [ $$status -eq 0 ]; then echo "check-view-case-selftest: FAIL, the view passed without the settings"; exit 1; fi; \
	  if ! grep -q "FAIL (hold slack of ready" $(VIEW_CASE_DIR)/selftest/check.log; then \
	    echo "check-view-case-selftest: FAIL, the case failed for another cause"; exit 1; fi; \
	  echo "check-view-case-selftest: pass"

# Sign-off: the base and its ECO to GDS, the sign-off command whole on each, then the
# project's own checks on each. The two runs go side by side where the machine has
# four cores or more beside the base's, the ECO's on the first ones.
SIGNOFF_DIR := $(BUILD)/signoff/rxfe
ECO_SIGNOFF_DIR := $(BUILD)/signoff/rxfe_eco
SIGNOFF_OPTIONS ?=
SPARE_CORES := $(shell echo $$(( $(CORES) - $(THREADS) )))
ECO_THREADS ?= $(shell echo $$(( $(SPARE_CORES) >= 4 ? ($(SPARE_CORES) < $(THREADS) ? $(SPARE_CORES) : $(THREADS)) : $(THREADS) )))
ECO_CPUS ?= $(shell [ $(SPARE_CORES) -ge 4 ] && echo 0-$$(( $(SPARE_CORES) - 1 )) || echo $(CPUS))
BASE_SIGNOFF = $(PIN) signoff run signoff/rxfe.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_OPTIONS) > $(SIGNOFF_DIR).log 2>&1
ECO_SIGNOFF = taskset -c $(ECO_CPUS) signoff run signoff/rxfe_eco.toml -j $(ECO_THREADS) --out $(ECO_SIGNOFF_DIR) \
  $(SIGNOFF_OPTIONS) > $(ECO_SIGNOFF_DIR).log 2>&1

# Inputs of the project's checks on the ECO: its layout, its sign-off run and the patched RTL
ECO_CHECKS = CHECKS_DIR=$(BUILD)/checks/eco NETLIST=$(ECO_FINAL_DIR)/final.v DEF=$(ECO_FINAL_DIR)/final.def \
  GDS=$(ECO_FINAL_DIR)/final.gds ODB=$(ECO_FINAL_DIR)/final.odb SPEF_DIR=$(ECO_FINAL_DIR) \
  LISTEN_NETLIST=$(ECO_FINAL_DIR)/final.v LISTEN_DEF=$(ECO_FINAL_DIR)/final.def \
  LISTEN_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/typ_1p20V_25C.spef XSTATE_RTL=$(ECO_DIR)/files.f \
  SRAM_POWER_RTL=$(ECO_DIR)/files.f SRAM_POWER_SIGNOFF=$(ECO_SIGNOFF_DIR)/power/instances.tsv
PROJECT_CHECKS = check-scan check-xstate check-irr-netlist check-clock-tree check-topmetal listen-power sram-power

# Only the verdict SIGNOFF PASS passes: an open item on the pending list still fails here.
signoff: gds eco-gds eco-synth
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	  if [ $(SPARE_CORES) -ge 4 ]; then \
	    echo "signoff: base on cores $(CPUS), ECO on cores $(ECO_CPUS), logs $(SIGNOFF_DIR).log and $(ECO_SIGNOFF_DIR).log"; \
	    $(BASE_SIGNOFF) & base=$$!; $(ECO_SIGNOFF) & eco=$$!; wait $$base; wait $$eco; \
	  else \
	    echo "signoff: base, then ECO, on cores $(CPUS)"; $(BASE_SIGNOFF); $(ECO_SIGNOFF); \
	  fi; \
	  for run in $(SIGNOFF_DIR) $(ECO_SIGNOFF_DIR); do \
	    grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |fail |^SIGNOFF" $$run.log; \
	    tail -1 $$run.log | grep -q "^SIGNOFF PASS" || { echo "signoff: the verdict of $$run is not SIGNOFF PASS"; status=1; }; \
	  done; \
	  for check in unit check-tones-all check-spares check-forward-item check-fill-set check-queue-room check-spaced-writes \
    check-delay-busy \
	    $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	  done; \
	  for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || { echo "signoff: $$check of the ECO failed"; status=1; }; \
	  done; \
	  $(MAKE) --no-print-directory check-utilization UTILIZATION_LAYOUT=$(RESULTS)/2_floorplan.def UTILIZATION_TARGET=53.00 \
	    UTILIZATION_SPARES=$(FLOW_DIR)/placed.def \
	    || { echo "signoff: check-utilization at the start of placement failed"; status=1; }; \
	  $(MAKE) --no-print-directory check-utilization UTILIZATION_LAYOUT=$(FINAL_DIR)/final.def \
	    || { echo "signoff: check-utilization on the final layout failed"; status=1; }; \
	  if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	  echo "signoff: PASS"

# Some sign-off checks on the routed layout, between layouts
SIGNOFF_ONLY ?= slack,electrical
signoff-only: gds
	$(PIN) signoff run signoff/rxfe.toml -j $(THREADS) --only $(SIGNOFF_ONLY) --out $(BUILD)/signoff-only

# Hold slack of the routed layout at each corner, timed as the ECO stage times
# it, next to sign-off's slack on the same endpoints from a sign-off run's
# timing reports. HOLD_COMPARE_SPEF names one file to read at every corner in
# place of the stage's extraction by corner.
HOLD_COMPARE_DIR ?= $(BUILD)/hold_compare
HOLD_COMPARE_LAYOUT ?= $(FINAL_DIR)/final.odb
HOLD_COMPARE_SIGNOFF ?= $(BUILD)/signoff-only
HOLD_COMPARE_SPEF ?=
HOLD_COMPARE_CORNERS ?= $(ECO_CORNERS)
HOLD_COMPARE_COUNT ?= 10
HOLD_COMPARE = $(PYTHON) scripts/hold_compare.py --corners $(HOLD_COMPARE_CORNERS) --count $(HOLD_COMPARE_COUNT)

hold-compare:
	@test -f $(HOLD_COMPARE_LAYOUT) || { echo "hold_compare: FAIL (missing $(HOLD_COMPARE_LAYOUT))"; exit 1; }
	$(HOLD_COMPARE) --signoff $(HOLD_COMPARE_SIGNOFF) --check-signoff
	@mkdir -p $(HOLD_COMPARE_DIR)
	@rm -f $(HOLD_COMPARE_DIR)/flow_slack.tsv
	$(ORFS) FLOW_VARIANT=hold RUN_SCRIPT=$(CURDIR)/scripts/hold_compare.tcl RUN_LOG_NAME_STEM=hold_compare \
	  ECO_CORNERS="$(HOLD_COMPARE_CORNERS)" HOLD_COMPARE_ODB=$(abspath $(HOLD_COMPARE_LAYOUT)) \
	  HOLD_COMPARE_SPEF=$(if $(HOLD_COMPARE_SPEF),$(abspath $(HOLD_COMPARE_SPEF))) \
	  HOLD_COMPARE_FOLDER=$(abspath $(HOLD_COMPARE_DIR)) run > $(HOLD_COMPARE_DIR)/timing.log 2>&1 \
	  || { tail -20 $(HOLD_COMPARE_DIR)/timing.log; echo "hold_compare: FAIL (timing of $(HOLD_COMPARE_LAYOUT))"; exit 1; }
	@grep "^hold_compare:" $(HOLD_COMPARE_DIR)/timing.log
	$(HOLD_COMPARE) --signoff $(HOLD_COMPARE_SIGNOFF) --flow $(HOLD_COMPARE_DIR)/flow_slack.tsv \
	  --report $(HOLD_COMPARE_DIR)/hold_compare.txt

# The comparison must list the small case and fail on a missing sign-off run,
# a corner without its report, a report cut short and an endpoint that
# sign-off does not list. It needs no layout.
HOLD_CASES := tests/cases/hold_compare
HOLD_SELFTEST := $(HOLD_COMPARE_DIR)/selftest
HOLD_SELFTEST_RUN = $(PYTHON) scripts/hold_compare.py --corners slow typ fast --count 3 --flow $(HOLD_CASES)/flow_slack.tsv

hold-compare-selftest:
	@rm -rf $(HOLD_SELFTEST) && mkdir -p $(HOLD_SELFTEST)
	@echo "hold-compare-selftest: the small case"
	@$(HOLD_SELFTEST_RUN) --signoff $(HOLD_CASES)/signoff > $(HOLD_SELFTEST)/good.log 2>&1 \
	  || { cat $(HOLD_SELFTEST)/good.log; echo "hold-compare-selftest: FAIL (the small case failed)"; exit 1; }
	@grep "^hold_compare: done" $(HOLD_SELFTEST)/good.log
	@cp -r $(HOLD_CASES)/signoff $(HOLD_SELFTEST)/no_corner && rm $(HOLD_SELFTEST)/no_corner/timing/func/typ_*/sta.tsv
	@cp -r $(HOLD_CASES)/signoff $(HOLD_SELFTEST)/cut_short && sed -i '/^end$$/d' $(HOLD_SELFTEST)/cut_short/timing/func/fast_*/sta.tsv
	@cp -r $(HOLD_CASES)/signoff $(HOLD_SELFTEST)/no_endpoint && sed -i '/A_DIN\[31\]/d' $(HOLD_SELFTEST)/no_endpoint/timing/func/fast_*/sta.tsv
	@for case in "missing:missing sign-off folder" "no_corner:missing $(HOLD_SELFTEST)/no_corner/timing/func/typ_" "cut_short:has no end line" \
	    "no_endpoint:sign-off has no early slack for u_chan_ram.u_macro/A_DIN[31]"; do \
	  name=$${case%%:*}; cause=$${case#*:}; \
	  $(HOLD_SELFTEST_RUN) --signoff $(HOLD_SELFTEST)/$$name > $(HOLD_SELFTEST)/$$name.log 2>&1; status=$$?; \
	  echo "hold-compare-selftest: $$name: $$(grep '^hold_compare: FAIL' $(HOLD_SELFTEST)/$$name.log)"; \
	  if [ $$status -eq 0 ] || ! grep "^hold_compare: FAIL (" $(HOLD_SELFTEST)/$$name.log | grep -qF "$$cause"; then \
	    echo "hold-compare-selftest: FAIL ($$name was not rejected for \"$$cause\")"; exit 1; fi; \
	done; echo "hold-compare-selftest: pass"

# Pictures of the placed and the routed layout, standard cells coloured by unit.
# A cell without a unit in its name takes the unit of the registers it connects to.
PLACED_DEF ?= $(FLOW_DIR)/placed.def
ROUTED_DEF ?= $(ECO_FINAL_DIR)/final.def
PICTURE_DIR := $(BUILD)/pictures
UNIT_PICTURE = $(PIN) $(LAYOUT_PYTHON) scripts/unit_picture.py --lefs $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --width 1000

$(FLOW_DIR)/placed.def: $(RESULTS)/3_place.odb ;

picture: doc/rxfe_placed.png

doc/rxfe_placed.png: $(PLACED_DEF) scripts/unit_picture.py
	@mkdir -p $(PICTURE_DIR)
	$(UNIT_PICTURE) --def $(PLACED_DEF) --image $@ --table $(PICTURE_DIR)/placed_classes.txt

picture-routed: doc/rxfe_routed.png

doc/rxfe_routed.png: $(ROUTED_DEF) scripts/unit_picture.py
	@mkdir -p $(PICTURE_DIR)
	$(UNIT_PICTURE) --def $(ROUTED_DEF) --image $@ --table $(PICTURE_DIR)/routed_classes.txt

# Congestion map of the placed design from the global route estimate
congestion-map: runs/rxfe_congestion.png

runs/rxfe_congestion.png: $(PLACED_DEF) flow/congestion.tcl
	FASTROUTE_TCL=flow/fastroute.tcl DEF_FILE=$(PLACED_DEF) IMAGE_WIDTH=480 \
	  CONGESTION_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -no_splash -threads $(THREADS) -exit flow/congestion.tcl \
	  > $(REPORTS)/congestion.log 2>&1 || { tail -20 $(REPORTS)/congestion.log; exit 1; }

# Checks of the placed design
flow-checks: place
	ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=constraints/rxfe.sdc REPORTS_DIR=$(REPORTS) \
	  $(PNR_RUN) flow/check_flow.tcl > $(REPORTS)/flow_checks.log 2>&1; \
	  status=$$?; grep "^check_flow" $(REPORTS)/flow_checks.log; exit $$status

equivalence: place
	$(call equivalence,$(FLOW_DIR)/equivalence,$(RESULTS)/3_place.v)

signoff-early: place
	signoff run signoff/rxfe.toml --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff-early

check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start-def $(RESULTS)/2_floorplan.def \
	  --lefs "$(SC_LEF) $(MACRO_LEFS)" --config flow/config.mk --chains $(REPORTS)/scan_chains.txt \
	  --spares $(REPORTS)/spares.txt

# The scan chains and the spare cells once more on the routed layout: every
# spare kept with its master, its inputs tied and its output open
check-spares:
	$(PYTHON) scripts/check_floorplan.py --def $(FINAL_DIR)/final.def --lefs "$(SC_LEF) $(MACRO_LEFS)" \
	  --chains $(REPORTS)/scan_chains.txt --spares $(REPORTS)/spares.txt --only chains,spares

check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan --lefs "$(SC_LEF) $(MACRO_LEFS)"

# The flow checks must fail on constraints that name a port that is not there
check-flow-selftest: place
	@mkdir -p $(FLOW_DIR)/selftest
	sed 's/get_ports tone_ready/get_ports tone_redy/' constraints/rxfe.sdc > $(FLOW_DIR)/selftest/rxfe.sdc
	ODB_FILE=$(RESULTS)/3_place.odb SDC_FILE=$(FLOW_DIR)/selftest/rxfe.sdc REPORTS_DIR=$(FLOW_DIR)/selftest \
	  $(PNR_RUN) flow/check_flow.tcl > $(FLOW_DIR)/selftest/check.log 2>&1; \
	  status=$$?; grep "^check_flow: FAIL" $(FLOW_DIR)/selftest/check.log; \
	  if [ $$status -ne 0 ] && grep -q "matches nothing: get_ports tone_redy" $(FLOW_DIR)/selftest/check.log; \
	  then echo "check-flow-selftest: pass"; else echo "check-flow-selftest: FAIL"; exit 1; fi

ci-flow: flow-checks check-flow-selftest equivalence signoff-early check-floorplan check-floorplan-selftest

# Sign-off of the sources: lock, design description, bench and coverage of the base, and
# the patched bench of the ECO
ci-bench: $(ECO_DESIGN)
	signoff run signoff/rxfe.toml --only lock,design,bench,coverage --out $(BUILD)/signoff-ci
	signoff run signoff/rxfe_eco.toml --only lock,design,bench --out $(BUILD)/signoff-ci-eco

# Whole mutant draws of both configurations, side by side, each pinned to cores of its own.
# The draws' proofs have a CPU-time limit, so neither may share a core with other work (run
# mutants-07). A draw that ends OPEN on its pending row passes here, as it does in sign-off.
MUTANT_CORES := $(shell echo $$(( $(CORES) - $(THREADS) )))
MUTANT_BASE_CPUS ?= 0-$(shell echo $$(( $(MUTANT_CORES) - 1 )))

ci-mutants: $(ECO_DESIGN)
	@mkdir -p $(BUILD)
	@if [ $(MUTANT_CORES) -ge 4 ]; then \
	  echo "ci-mutants: base on cores $(MUTANT_BASE_CPUS), ECO on cores $(CPUS), logs $(BUILD)/ci-mutants-base.log and $(BUILD)/ci-mutants-eco.log"; \
	  taskset -c $(MUTANT_BASE_CPUS) signoff run signoff/rxfe.toml --only mutants -j $(MUTANT_CORES) \
	    --out $(BUILD)/signoff-ci-mutants > $(BUILD)/ci-mutants-base.log 2>&1 & base=$$!; \
	  $(PIN) signoff run signoff/rxfe_eco.toml --only mutants -j $(THREADS) \
	    --out $(BUILD)/signoff-ci-eco-mutants > $(BUILD)/ci-mutants-eco.log 2>&1 & eco=$$!; \
	  wait $$base; base_status=$$?; wait $$eco; eco_status=$$?; \
	else \
	  echo "ci-mutants: base, then ECO, on cores $(CPUS)"; \
	  $(PIN) signoff run signoff/rxfe.toml --only mutants -j $(THREADS) \
	    --out $(BUILD)/signoff-ci-mutants > $(BUILD)/ci-mutants-base.log 2>&1; base_status=$$?; \
	  $(PIN) signoff run signoff/rxfe_eco.toml --only mutants -j $(THREADS) \
	    --out $(BUILD)/signoff-ci-eco-mutants > $(BUILD)/ci-mutants-eco.log 2>&1; eco_status=$$?; \
	fi; \
	for log in base eco; do \
	  echo "ci-mutants: $$log"; grep -E "^(PASS|FAIL|OPEN|ERROR) |fail |^SIGNOFF" $(BUILD)/ci-mutants-$$log.log; \
	done; \
	if [ $$base_status -ne 0 ] || [ $$eco_status -ne 0 ]; then \
	  echo "ci-mutants: FAIL (exit $$base_status for the base, $$eco_status for the ECO)"; exit 1; fi; \
	for log in base eco; do \
	  tail -1 $(BUILD)/ci-mutants-$$log.log | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)" \
	    || { echo "ci-mutants: FAIL (no verdict in $(BUILD)/ci-mutants-$$log.log)"; exit 1; }; \
	done; echo "ci-mutants: pass"

# Per-tone EVM of the channel estimate: flat channels in CI, the two-path channel at sign-off
check-tones:
	$(PYTHON) -m model.tone_check --channel flat

check-tones-all:
	$(PYTHON) -m model.tone_check

# The tone check must reject the constant edge fill of the first plan
check-tones-selftest:
	@mkdir -p $(BUILD); $(PYTHON) -m model.tone_check --channel flat --bad-fill > $(BUILD)/tone_check_selftest.log 2>&1; \
	  cat $(BUILD)/tone_check_selftest.log; \
	  if grep -q "^tone_check: FAIL on" $(BUILD)/tone_check_selftest.log; then echo "check-tones-selftest: pass"; \
	  else echo "check-tones-selftest: FAIL, the constant fill was not rejected"; exit 1; fi

# Cell types of the control logic that the spare cells follow: gates whose
# every path ends at one control region's registers, by type
control-cells: $(SYNTH_DIR)/rxfe.v
	$(PYTHON) scripts/control_cells.py --netlist $(SYNTH_DIR)/rxfe.v --liberty $(firstword $(SLOW_LIB_FILES)) \
	  --regions flow/control_registers.txt

# Placed cells by class on the final layout, and the class script's own test
cell-classes:
	$(PYTHON) scripts/cell_classes.py $(FINAL_DIR)/final.def

cell-classes-selftest:
	@if head -c 2000 $(FINAL_DIR)/final.def | $(PYTHON) scripts/cell_classes.py /dev/stdin > /dev/null; then \
	  echo "cell-classes-selftest: FAIL, a cut layout passed"; exit 1; \
	else echo "cell-classes-selftest: pass"; fi

# Mutant 29 of the sign-off draw holds bit 3 of the equalizer's item at 0 in FORWARD, and the
# draw's proof of it stops at its CPU limit on the base. This proof stands in for it: item holds
# 128, the count on which FIT ends, through FORWARD, so the bit is 0 wherever the mutant acts.
FORMAL_DIR := $(BUILD)/formal
FORMAL_FILES := tests/formal/forward_item.sby tests/formal/forward_item.sv tests/formal/clock_gate_box.sv rtl/rxfe_twiddle.sv
FORWARD_ITEM_RTL ?= rtl/rxfe_equalizer.sv
FORWARD_ITEM_EDIT ?= cat

check-forward-item:
	@command -v sby >/dev/null || { echo "check-forward-item: FAIL, sby not found"; exit 1; }
	@rm -rf $(FORMAL_DIR)/forward_item && mkdir -p $(FORMAL_DIR)/forward_item
	@cp $(FORMAL_FILES) $(FORMAL_DIR)/forward_item/
	@$(PYTHON) tests/formal/strip_assertions.py $(FORWARD_ITEM_RTL) $(FORMAL_DIR)/forward_item/stripped.sv
	@$(FORWARD_ITEM_EDIT) $(FORMAL_DIR)/forward_item/stripped.sv > $(FORMAL_DIR)/forward_item/rxfe_equalizer.sv
	@cd $(FORMAL_DIR)/forward_item && $(PIN) sby -f forward_item.sby > sby.log 2>&1; status=$$?; \
	  grep "summary\|DONE" sby.log | tail -4; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" sby.log; then echo "check-forward-item: FAIL, log $(FORMAL_DIR)/forward_item/sby.log"; exit 1; fi
	@echo "check-forward-item: PASS (item holds 128 through FORWARD, proved by k-induction)"

# The proof must fail when FIT ends on a count with bit 3 set
check-forward-item-selftest:
	@if $(MAKE) --no-print-directory check-forward-item FORWARD_ITEM_EDIT="sed s/count\ =\ 9\'d128\;/count\ =\ 9\'d136\;/" \
	    > $(BUILD)/forward_item_selftest.log 2>&1; then \
	  echo "check-forward-item-selftest: FAIL, a FIT count of 136 was proved"; exit 1; \
	else grep "summary\|DONE" $(FORMAL_DIR)/forward_item/sby.log | tail -2; echo "check-forward-item-selftest: pass"; fi

# Mutant 17 of the sign-off draw inverts bit 2 of the FFT engine's fill_set on a restart, and the
# draw's proof of it stops at its CPU limit on the base. This proof stands in for it: the engine
# from rtl/ and a copy with the mutant's edit, on the same free inputs, have equal output ports in
# every cycle. FILL_SET_EDIT makes the copy and must change exactly one line.
FILL_SET_DIR ?= $(FORMAL_DIR)/fill_set
FILL_SET_EDIT ?= sed -e '/else if (restart) begin$$/{n;/in_packet <= 1.b0;/{n;s/^\( *\)in_window <= 1.b0;$$/&\n\1fill_set[2] <= !fill_set[2];/}}'
FILL_SET_FILES := tests/formal/fill_set.sby tests/formal/fill_set.sv tests/formal/fill_set_packet.sv \
  tests/formal/clock_gate_cell.sv rtl/rxfe_twiddle.sv

check-fill-set:
	@command -v sby >/dev/null || { echo "check-fill-set: FAIL, sby not found"; exit 1; }
	@rm -rf $(FILL_SET_DIR) && mkdir -p $(FILL_SET_DIR)
	@cp $(FILL_SET_FILES) $(FILL_SET_DIR)/
	@$(PYTHON) tests/formal/strip_properties.py rtl/rxfe_fft.sv $(FILL_SET_DIR)/rxfe_fft.sv
	@$(FILL_SET_EDIT) $(FILL_SET_DIR)/rxfe_fft.sv > $(FILL_SET_DIR)/edited.sv
	@changed=$$(diff $(FILL_SET_DIR)/rxfe_fft.sv $(FILL_SET_DIR)/edited.sv | grep -c '^>'); [ "$$changed" = 1 ] \
	  || { echo "check-fill-set: FAIL, the edit changed $$changed lines of the engine, not 1"; exit 1; }
	@diff $(FILL_SET_DIR)/rxfe_fft.sv $(FILL_SET_DIR)/edited.sv | grep '^>' | sed 's/^> */check-fill-set: edited line: /'
	@sed 's/^module rxfe_fft #(/module rxfe_fft_mutant #(/' $(FILL_SET_DIR)/edited.sv > $(FILL_SET_DIR)/rxfe_fft_mutant.sv
	@[ "$$(grep -c '^module rxfe_fft_mutant #(' $(FILL_SET_DIR)/rxfe_fft_mutant.sv)" = 1 ] \
	  || { echo "check-fill-set: FAIL, the edited copy of the engine was not renamed"; exit 1; }
	@echo "check-fill-set: k-induction on the engine and its edited copy, log $(FILL_SET_DIR)/proof.log"
	@cd $(FILL_SET_DIR) && $(PIN) sby -f fill_set.sby proof > proof.log 2>&1; status=$$?; \
	  grep "summary\|DONE" proof.log | tail -4; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" proof.log || ! grep -q "successful proof by k-induction" proof.log; then \
	    echo "check-fill-set: FAIL, log $(FILL_SET_DIR)/proof.log"; exit 1; fi
	@echo "check-fill-set: PASS (the engine and its edited copy have equal ports in every cycle, proved by k-induction)"

# The proof must fail when bit 2 of fill_set is inverted on a window start, where the window's
# samples read it, and the same model must then show a difference at the ports within one packet
FILL_SET_SELFTEST_DIR ?= $(FORMAL_DIR)/fill_set_selftest

check-fill-set-selftest:
	@mkdir -p $(BUILD)
	@echo "check-fill-set-selftest: the proof with bit 2 of fill_set inverted on a window start, log $(BUILD)/fill_set_selftest.log"
	@if $(MAKE) --no-print-directory check-fill-set FILL_SET_DIR=$(FILL_SET_SELFTEST_DIR) \
	    FILL_SET_EDIT="sed -e 's/fill_set <= next_set;/fill_set <= {!next_set[2], next_set[1:0]};/'" \
	    > $(BUILD)/fill_set_selftest.log 2>&1; then \
	  echo "check-fill-set-selftest: FAIL, the proof passed with a fill_set that the samples read"; exit 1; fi
	@grep -q "fill_set <= {!next_set\[2\], next_set\[1:0\]};" $(FILL_SET_SELFTEST_DIR)/rxfe_fft_mutant.sv \
	  || { echo "check-fill-set-selftest: FAIL, the edited copy does not invert bit 2 on a window start"; exit 1; }
	@grep "summary\|DONE" $(FILL_SET_SELFTEST_DIR)/proof.log | tail -3
	@grep -q "DONE (UNKNOWN\|DONE (FAIL" $(FILL_SET_SELFTEST_DIR)/proof.log \
	  || { echo "check-fill-set-selftest: FAIL, the proof did not come to a verdict, log $(FILL_SET_SELFTEST_DIR)/proof.log"; exit 1; }
	@echo "check-fill-set-selftest: search for a difference at the ports, log $(FILL_SET_SELFTEST_DIR)/trace.log"
	@cd $(FILL_SET_SELFTEST_DIR) && $(PIN) sby -f fill_set.sby trace > trace.log 2>&1; \
	  grep "summary\|DONE" trace.log | tail -3; \
	  if ! grep -q "DONE (FAIL" trace.log || ! grep -q "failed assertion fill_set.port_.* step [0-9]" trace.log; then \
	    echo "check-fill-set-selftest: FAIL, no difference at the ports found, log $(FILL_SET_SELFTEST_DIR)/trace.log"; exit 1; fi
	@echo "check-fill-set-selftest: pass (the induction fails, and the trace finds the ports differing in cycle" \
	  "$$(sed -n 's/.*failed assertion fill_set.port_.* step \([0-9]*\)$$/\1/p' $(FILL_SET_SELFTEST_DIR)/trace.log | head -1))"

# The delay line's busy flag has a term for each of its output strobes. The proof shows that the
# five strobes est_start, est_valid, lag16_valid, lag64_valid and dp_valid come only while another
# term of busy is 1, so their terms never decide busy; the reach task shows one packet bringing all
# five. DELAY_BUSY_EDIT rewrites the claims, for the self-test.
DELAY_BUSY_DIR ?= $(FORMAL_DIR)/delay_busy
DELAY_BUSY_EDIT ?= cat
DELAY_BUSY_FILES := tests/formal/delay_busy.sby tests/formal/delay_busy_reach.sv tests/formal/clock_gate_cell.sv

check-delay-busy:
	@command -v sby >/dev/null || { echo "check-delay-busy: FAIL, sby not found"; exit 1; }
	@rm -rf $(DELAY_BUSY_DIR) && mkdir -p $(DELAY_BUSY_DIR)
	@cp $(DELAY_BUSY_FILES) $(DELAY_BUSY_DIR)/
	@$(DELAY_BUSY_EDIT) tests/formal/delay_busy.sv > $(DELAY_BUSY_DIR)/delay_busy.sv
	@$(PYTHON) tests/formal/strip_properties.py rtl/rxfe_delay.sv $(DELAY_BUSY_DIR)/rxfe_delay.sv
	@echo "check-delay-busy: k-induction on the delay line, log $(DELAY_BUSY_DIR)/proof.log"
	@cd $(DELAY_BUSY_DIR) && $(PIN) sby -f delay_busy.sby proof > proof.log 2>&1; status=$$?; \
	  grep "summary\|DONE" proof.log | tail -3; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" proof.log || ! grep -q "successful proof by k-induction" proof.log; then \
	    echo "check-delay-busy: FAIL, log $(DELAY_BUSY_DIR)/proof.log"; exit 1; fi
	@echo "check-delay-busy: one packet through the five strobes, log $(DELAY_BUSY_DIR)/reach.log"
	@cd $(DELAY_BUSY_DIR) && $(PIN) sby -f delay_busy.sby reach > reach.log 2>&1; \
	  if ! grep -q "DONE (FAIL" reach.log || ! grep -q "failed assertion delay_busy_reach.strobes_seen .* step [0-9]" reach.log; then \
	    echo "check-delay-busy: FAIL, no trace brings all five strobes, log $(DELAY_BUSY_DIR)/reach.log"; exit 1; fi
	@echo "check-delay-busy: PASS (the five strobes come only with another term of busy, proved by k-induction;" \
	  "all five seen by cycle $$(sed -n 's/.*failed assertion delay_busy_reach.strobes_seen .* step \([0-9]*\)$$/\1/p' $(DELAY_BUSY_DIR)/reach.log | head -1))"

# The proof must fail when it also claims the end marker, which comes alone
DELAY_BUSY_SELFTEST_DIR ?= $(FORMAL_DIR)/delay_busy_selftest

check-delay-busy-selftest:
	@mkdir -p $(BUILD)
	@echo "check-delay-busy-selftest: the proof with a claim on dp_end, log $(BUILD)/delay_busy_selftest.log"
	@if $(MAKE) --no-print-directory check-delay-busy DELAY_BUSY_DIR=$(DELAY_BUSY_SELFTEST_DIR) \
	    DELAY_BUSY_EDIT="sed -e '/dp_valid_held:/a dp_end_held: assert (!dp_end || held);'" \
	    > $(BUILD)/delay_busy_selftest.log 2>&1; then \
	  echo "check-delay-busy-selftest: FAIL, the proof passed with a claim on the end marker"; exit 1; fi
	@grep -q "^dp_end_held: assert (!dp_end || held);" $(DELAY_BUSY_SELFTEST_DIR)/delay_busy.sv \
	  || { echo "check-delay-busy-selftest: FAIL, the claim on dp_end was not added"; exit 1; }
	@grep -q "failed assertion .*dp_end_held.* step [0-9]" $(DELAY_BUSY_SELFTEST_DIR)/proof.log \
	  || { echo "check-delay-busy-selftest: FAIL, the proof did not fail on dp_end, log $(DELAY_BUSY_SELFTEST_DIR)/proof.log"; exit 1; }
	@echo "check-delay-busy-selftest: pass (dp_end comes alone in step" \
	  "$$(sed -n 's/.*failed assertion .*dp_end_held.* step \([0-9]*\)$$/\1/p' $(DELAY_BUSY_SELFTEST_DIR)/proof.log | head -1))"

# No push finds the FFT engine's queue of 16 full (FFT engine chapter, section Room for end
# markers). The proof takes the delay line, filter, derotator and engine from rtl/ without their
# concurrent assertions, with the filter size that synthesis takes, and leaves the outputs of every
# other unit into them free. QUEUE_ROOM_EDIT rewrites the delay line, for the self-test.
QUEUE_ROOM_DIR ?= $(FORMAL_DIR)/queue_room
QUEUE_ROOM_EDIT ?= cat
QUEUE_ROOM_FILES := tests/formal/queue_room.sv tests/formal/abort_burst.sv tests/formal/clock_gate_cell.sv \
  rtl/rxfe_twiddle.sv

check-queue-room:
	@command -v sby >/dev/null || { echo "check-queue-room: FAIL, sby not found"; exit 1; }
	@rm -rf $(QUEUE_ROOM_DIR) && mkdir -p $(QUEUE_ROOM_DIR)
	@cp $(QUEUE_ROOM_FILES) $(QUEUE_ROOM_DIR)/
	@sed "s/read_slang --top/read_slang -G IQ_TAPS=$(IQ_TAPS) --top/" tests/formal/queue_room.sby > $(QUEUE_ROOM_DIR)/queue_room.sby
	@[ "$$(grep -c "read_slang -G IQ_TAPS=$(IQ_TAPS) --top" $(QUEUE_ROOM_DIR)/queue_room.sby)" = 2 ] \
	  || { echo "check-queue-room: FAIL, the filter size is not set in $(QUEUE_ROOM_DIR)/queue_room.sby"; exit 1; }
	@for unit in rxfe_iq_filter rxfe_derotator rxfe_fft; do \
	  $(PYTHON) tests/formal/strip_properties.py rtl/$$unit.sv $(QUEUE_ROOM_DIR)/$$unit.sv || exit 1; \
	done
	@$(PYTHON) tests/formal/strip_properties.py rtl/rxfe_delay.sv $(QUEUE_ROOM_DIR)/stripped_delay.sv
	@$(QUEUE_ROOM_EDIT) $(QUEUE_ROOM_DIR)/stripped_delay.sv > $(QUEUE_ROOM_DIR)/rxfe_delay.sv
	@echo "check-queue-room: k-induction with a filter of $(IQ_TAPS) taps, log $(QUEUE_ROOM_DIR)/proof.log"
	@cd $(QUEUE_ROOM_DIR) && $(PIN) sby -f queue_room.sby proof > proof.log 2>&1; status=$$?; \
	  grep "summary\|DONE" proof.log | tail -6; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" proof.log || ! grep -q "successful proof by k-induction" proof.log; then \
	    echo "check-queue-room: FAIL, log $(QUEUE_ROOM_DIR)/proof.log"; exit 1; fi
	@echo "check-queue-room: PASS (no push finds the FFT engine's queue of 16 full, delay line to engine with a filter of" \
	  "$(IQ_TAPS) taps, proved by k-induction)"

# The proof must fail on a delay line that sends end and abort markers whatever the queue holds,
# as release 1.6's did, and the same model must then push a 17th entry in a burst of aborted packets
QUEUE_ROOM_SELFTEST_DIR ?= $(FORMAL_DIR)/queue_room_selftest

check-queue-room-selftest:
	@held=$$(grep -c " && !marker_hold" rtl/rxfe_delay.sv); [ "$$held" = 2 ] \
	  || { echo "check-queue-room-selftest: FAIL, rtl/rxfe_delay.sv holds $$held markers on marker_hold, not 2"; exit 1; }
	@echo "check-queue-room-selftest: the proof without the marker hold, log $(BUILD)/queue_room_selftest.log"
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory check-queue-room QUEUE_ROOM_DIR=$(QUEUE_ROOM_SELFTEST_DIR) \
	    QUEUE_ROOM_EDIT="sed -e 's/ && !marker_hold//'" > $(BUILD)/queue_room_selftest.log 2>&1; then \
	  echo "check-queue-room-selftest: FAIL, the proof passed with markers that ignore the queue"; exit 1; fi
	@! grep -q "!marker_hold" $(QUEUE_ROOM_SELFTEST_DIR)/rxfe_delay.sv \
	  || { echo "check-queue-room-selftest: FAIL, the edited delay line still holds markers"; exit 1; }
	@grep "summary\|DONE" $(QUEUE_ROOM_SELFTEST_DIR)/proof.log | tail -3
	@grep -q "DONE (UNKNOWN\|DONE (FAIL" $(QUEUE_ROOM_SELFTEST_DIR)/proof.log \
	  || { echo "check-queue-room-selftest: FAIL, the proof did not come to a verdict, log $(QUEUE_ROOM_SELFTEST_DIR)/proof.log"; exit 1; }
	@echo "check-queue-room-selftest: search for the 17th push, log $(QUEUE_ROOM_SELFTEST_DIR)/trace.log"
	@cd $(QUEUE_ROOM_SELFTEST_DIR) && $(PIN) sby -f queue_room.sby trace > trace.log 2>&1; \
	  grep "summary\|DONE" trace.log | tail -3; \
	  if ! grep -q "DONE (FAIL" trace.log || ! grep -q "failed assertion queue_room.queue_space .* step [0-9]" trace.log; then \
	    echo "check-queue-room-selftest: FAIL, no push onto a full queue found, log $(QUEUE_ROOM_SELFTEST_DIR)/trace.log"; exit 1; fi
	@echo "check-queue-room-selftest: pass (the proof fails without the marker hold, and a push finds 16 entries in cycle" \
	  "$$(sed -n 's/.*failed assertion queue_room.queue_space .* step \([0-9]*\)$$/\1/p' $(QUEUE_ROOM_SELFTEST_DIR)/trace.log))"

# The equalizer never writes the FFT banks in two consecutive cycles (FFT engine chapter, section
# Interface to the equalizer), and takes the queue head only while it is valid, the two rules that
# check-queue-room assumes. The proof takes the
# equalizer from rtl/ without its concurrent assertions and leaves every input free.
# SPACED_WRITES_EDIT rewrites the equalizer, for the self-test.
SPACED_WRITES_DIR ?= $(FORMAL_DIR)/spaced_writes
SPACED_WRITES_EDIT ?= cat
SPACED_WRITES_FILES := tests/formal/spaced_writes.sby tests/formal/spaced_writes.sv tests/formal/spaced_writes_estimate.sv \
  tests/formal/clock_gate_cell.sv rtl/rxfe_twiddle.sv

check-spaced-writes:
	@command -v sby >/dev/null || { echo "check-spaced-writes: FAIL, sby not found"; exit 1; }
	@rm -rf $(SPACED_WRITES_DIR) && mkdir -p $(SPACED_WRITES_DIR)
	@cp $(SPACED_WRITES_FILES) $(SPACED_WRITES_DIR)/
	@$(PYTHON) tests/formal/strip_properties.py rtl/rxfe_equalizer.sv $(SPACED_WRITES_DIR)/stripped_equalizer.sv
	@$(SPACED_WRITES_EDIT) $(SPACED_WRITES_DIR)/stripped_equalizer.sv > $(SPACED_WRITES_DIR)/rxfe_equalizer.sv
	@echo "check-spaced-writes: k-induction on the equalizer, log $(SPACED_WRITES_DIR)/proof.log"
	@cd $(SPACED_WRITES_DIR) && $(PIN) sby -f spaced_writes.sby proof > proof.log 2>&1; status=$$?; \
	  grep "summary\|DONE" proof.log | tail -6; \
	  if [ $$status -ne 0 ] || ! grep -q "DONE (PASS" proof.log || ! grep -q "successful proof by k-induction" proof.log; then \
	    echo "check-spaced-writes: FAIL, log $(SPACED_WRITES_DIR)/proof.log"; exit 1; fi
	@echo "check-spaced-writes: PASS (no bank write in the cycle after a bank write, and the queue head taken only" \
	  "while valid, equalizer with free inputs, proved by k-induction)"

# The proof must fail with a counterexample when the equalizer takes the queue head whether or not
# it is valid, and when it flags its reads as writes, because RAW reads in consecutive cycles. Zero writes on every FIT item instead of the odd ones come about
# 300 cycles after reset, beyond the base case, so there the proof must not pass and a bounded
# search through back-to-back legacy estimates must find the consecutive writes.
SPACED_WRITES_SELFTEST_DIR ?= $(FORMAL_DIR)/spaced_writes_selftest
SPACED_WRITES_READS := access_write <= fft_read || fft_write;
SPACED_WRITES_ZERO := !zero_point[6] && item[3:0] != 4'd9
SPACED_WRITES_TAKE := if (phase == IDLE && !restart) begin

check-spaced-writes-selftest:
	@mkdir -p $(SPACED_WRITES_SELFTEST_DIR)
	@echo "check-spaced-writes-selftest: the proof with the head taken while not valid, log $(SPACED_WRITES_SELFTEST_DIR)/take.log"
	@if $(MAKE) --no-print-directory check-spaced-writes SPACED_WRITES_DIR=$(SPACED_WRITES_SELFTEST_DIR)/take \
	    SPACED_WRITES_EDIT="sed -e 's/(phase == IDLE \&\& set_valid \&\& /(phase == IDLE \&\& /'" \
	    > $(SPACED_WRITES_SELFTEST_DIR)/take.log 2>&1; then \
	  echo "check-spaced-writes-selftest: FAIL, the proof passed with the head taken while not valid"; exit 1; fi
	@[ "$$(grep -cF "$(SPACED_WRITES_TAKE)" $(SPACED_WRITES_SELFTEST_DIR)/take/rxfe_equalizer.sv)" = 1 ] \
	  || { echo "check-spaced-writes-selftest: FAIL, the edit did not apply to the equalizer"; exit 1; }
	@grep "summary\|DONE" $(SPACED_WRITES_SELFTEST_DIR)/take/proof.log | tail -3
	@grep -q "DONE (FAIL" $(SPACED_WRITES_SELFTEST_DIR)/take/proof.log \
	  && grep -q "failed assertion spaced_writes.take_head " $(SPACED_WRITES_SELFTEST_DIR)/take/proof.log \
	  || { echo "check-spaced-writes-selftest: FAIL, no counterexample, log $(SPACED_WRITES_SELFTEST_DIR)/take/proof.log"; exit 1; }
	@echo "check-spaced-writes-selftest: the proof with reads flagged as writes, log $(SPACED_WRITES_SELFTEST_DIR)/reads.log"
	@if $(MAKE) --no-print-directory check-spaced-writes SPACED_WRITES_DIR=$(SPACED_WRITES_SELFTEST_DIR)/reads \
	    SPACED_WRITES_EDIT="sed -e 's/access_write <= fft_write;/$(SPACED_WRITES_READS)/'" \
	    > $(SPACED_WRITES_SELFTEST_DIR)/reads.log 2>&1; then \
	  echo "check-spaced-writes-selftest: FAIL, the proof passed with reads flagged as writes"; exit 1; fi
	@[ "$$(grep -cF "$(SPACED_WRITES_READS)" $(SPACED_WRITES_SELFTEST_DIR)/reads/rxfe_equalizer.sv)" = 1 ] \
	  || { echo "check-spaced-writes-selftest: FAIL, the edit did not apply to the equalizer"; exit 1; }
	@grep "summary\|DONE" $(SPACED_WRITES_SELFTEST_DIR)/reads/proof.log | tail -3
	@grep -q "DONE (FAIL" $(SPACED_WRITES_SELFTEST_DIR)/reads/proof.log \
	  && grep -q "failed assertion spaced_writes.spaced_writes .* step [0-9]" $(SPACED_WRITES_SELFTEST_DIR)/reads/proof.log \
	  || { echo "check-spaced-writes-selftest: FAIL, no counterexample, log $(SPACED_WRITES_SELFTEST_DIR)/reads/proof.log"; exit 1; }
	@echo "check-spaced-writes-selftest: the proof with zero writes on every FIT item, log $(SPACED_WRITES_SELFTEST_DIR)/zero.log"
	@if $(MAKE) --no-print-directory check-spaced-writes SPACED_WRITES_DIR=$(SPACED_WRITES_SELFTEST_DIR)/zero \
	    SPACED_WRITES_EDIT="sed -e 's/zero_point\[6\] && item\[0\] && /zero_point[6] \&\& /'" \
	    > $(SPACED_WRITES_SELFTEST_DIR)/zero.log 2>&1; then \
	  echo "check-spaced-writes-selftest: FAIL, the proof passed with zero writes on every FIT item"; exit 1; fi
	@[ "$$(grep -cF "$(SPACED_WRITES_ZERO)" $(SPACED_WRITES_SELFTEST_DIR)/zero/rxfe_equalizer.sv)" = 1 ] \
	  || { echo "check-spaced-writes-selftest: FAIL, the edit did not apply to the equalizer"; exit 1; }
	@grep "summary\|DONE" $(SPACED_WRITES_SELFTEST_DIR)/zero/proof.log | tail -3
	@grep -q "DONE (UNKNOWN\|DONE (FAIL" $(SPACED_WRITES_SELFTEST_DIR)/zero/proof.log \
	  || { echo "check-spaced-writes-selftest: FAIL, the proof did not come to a verdict, log $(SPACED_WRITES_SELFTEST_DIR)/zero/proof.log"; exit 1; }
	@echo "check-spaced-writes-selftest: search through back-to-back estimates, log $(SPACED_WRITES_SELFTEST_DIR)/zero/trace.log"
	@cd $(SPACED_WRITES_SELFTEST_DIR)/zero && $(PIN) sby -f spaced_writes.sby trace > trace.log 2>&1; \
	  grep "summary\|DONE" trace.log | tail -3; \
	  if ! grep -q "DONE (FAIL" trace.log || ! grep -q "failed assertion spaced_writes.spaced_writes .* step [0-9]" trace.log; then \
	    echo "check-spaced-writes-selftest: FAIL, no consecutive writes found, log $(SPACED_WRITES_SELFTEST_DIR)/zero/trace.log"; exit 1; fi
	@echo "check-spaced-writes-selftest: pass (writes in consecutive cycles in step" \
	  "$$(sed -n 's/.*failed assertion spaced_writes.spaced_writes .* step \([0-9]*\)$$/\1/p' $(SPACED_WRITES_SELFTEST_DIR)/reads/proof.log)" \
	  "of the proof with reads flagged as writes, and in step" \
	  "$$(sed -n 's/.*failed assertion spaced_writes.spaced_writes .* step \([0-9]*\)$$/\1/p' $(SPACED_WRITES_SELFTEST_DIR)/zero/trace.log)" \
	  "of the search with zero writes on every FIT item)"

# Unit testbenches, each with the faults that it must catch
unit: unit-front unit-back unit-ctl

unit-front:
	$(PIN) $(PYTHON) tests/unit/front/run.py --jobs $(THREADS)

unit-back:
	$(PIN) $(PYTHON) tests/unit/back/run.py --jobs $(THREADS)

unit-ctl:
	$(PIN) sh tests/unit/ctl/run.sh

# Everything that CI runs at a landing
ci: ci-bench ci-mutants ci-flow unit check-selftest check-tones check-tones-selftest check-view-case check-view-case-selftest density-selftest antenna-strict-selftest \
  check-forward-item check-forward-item-selftest check-fill-set check-fill-set-selftest \
  check-queue-room check-queue-room-selftest check-spaced-writes check-spaced-writes-selftest \
  check-delay-busy check-delay-busy-selftest \
  listen-power-selftest hold-compare-selftest sram-power-selftest probe-queue-overflow

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(BUILD)/signoff-early $(BUILD)/views

# Project checks outside sign-off
include tools/sim.mk
include flow/fill.mk
