# Metal fill of the final layout

# The layout to fill, by default the ECO's final one: include this file after
# ECO_FINAL_DIR is set
FILL_LAYOUT ?= $(ECO_FINAL_DIR)
FILL_TOP ?= rxfe
FILL_MAP ?= $(PLATFORM_DIR)/sg13g2.map
FILL_KIT_DIR ?= $(BUILD)/fill/kit

# Fill style: platform, the flow platform's fill rules on Metal1 to TopMetal2;
# dense, Metal1 to Metal5 at the kit's own limits, with the kit's filler on
# Activ and GatPoly
FILL_STYLE ?= platform
ifeq ($(FILL_STYLE),dense)
FILL_DIR ?= $(BUILD)/fill/dense
FILL_RULES = $(FILL_DIR)/fill_rules.json
FILL_ACTIV = 1
else
FILL_DIR ?= $(BUILD)/fill
FILL_RULES = $(PLATFORM_DIR)/fill.json
FILL_ACTIV = 0
endif

.PHONY: fill fill-density fill-drc fill-lvs fill-timing fill-electrical fill-extract-case fill-kit

fill: $(FILL_DIR)/final.gds

$(FILL_DIR)/fill_rules.json: scripts/fill_rules.py $(PLATFORM_DIR)/fill.json
	@mkdir -p $(FILL_DIR)
	$(PYTHON) scripts/fill_rules.py --platform $(PLATFORM_DIR)/fill.json \
	  --kit $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json --out $@

# Fill a copy of the database
$(FILL_DIR)/final.def: $(FILL_LAYOUT)/final.odb $(FILL_RULES) flow/fill.tcl
	@mkdir -p $(FILL_DIR)
	FILL_INPUT_ODB=$(FILL_LAYOUT)/final.odb FILL_RULES=$(FILL_RULES) FILL_OUTPUT_ODB=$(FILL_DIR)/final.odb \
	  FILL_OUTPUT_DEF=$@ $(PNR_RUN) flow/fill.tcl > $(FILL_DIR)/fill.log 2>&1 || { tail -20 $(FILL_DIR)/fill.log; exit 1; }
	@grep "^fill:" $(FILL_DIR)/fill.log

# Add the fill shapes to the merged GDS's top cell
$(FILL_DIR)/final.gds: $(FILL_DIR)/final.def $(FILL_LAYOUT)/final.gds scripts/fill_gds.py \
  $(if $(filter 1,$(FILL_ACTIV)),$(FILL_KIT_DIR)/activ.gds scripts/fill_kit.py)
	$(PIN) $(LAYOUT_PYTHON) scripts/fill_gds.py --def $< --gds $(FILL_LAYOUT)/final.gds --map $(FILL_MAP) \
	  --top $(FILL_TOP) --out $@
ifeq ($(FILL_ACTIV),1)
	$(PIN) $(LAYOUT_PYTHON) scripts/fill_kit.py merge --gds $@ --top $(FILL_TOP) --fill $(FILL_KIT_DIR)/activ.gds --out $@
endif

# Layer density before and after fill against the kit's rules
fill-density: $(FILL_DIR)/final.gds
	$(MAKE) --no-print-directory density DENSITY_GDS=$(FILL_LAYOUT)/final.gds DENSITY_DIR=$(FILL_DIR)/density-before
	$(MAKE) --no-print-directory density DENSITY_GDS=$(FILL_DIR)/final.gds DENSITY_DIR=$(FILL_DIR)/density-after

# Study configurations of sign-off on a layout of this folder: $(1) name, $(2) DEF, $(3) GDS.
# Generated from the ECO's configuration at each run, never kept in the project.
define fill_study
	@mkdir -p $(FILL_DIR)
	sed -e 's|^def = .*|def = "$(2)"|' -e 's|^gds = .*|gds = "$(3)"|' signoff/rxfe_eco.toml > $(FILL_DIR)/$(1).toml
	printf '\n[decks]\ndensity = true\n' >> $(FILL_DIR)/$(1).toml
	@grep -q '^def = "$(2)"' $(FILL_DIR)/$(1).toml && grep -q '^gds = "$(3)"' $(FILL_DIR)/$(1).toml \
	  || { echo "fill: FAIL (files.def or files.gds of $(FILL_DIR)/$(1).toml not set)"; exit 1; }
	$(PIN) signoff validate $(FILL_DIR)/$(1).toml
endef

# The kit's decks with its density rules on the filled GDS
fill-drc: $(FILL_DIR)/final.gds
	$(call fill_study,rxfe_fill,$(FILL_DIR)/final.def,$(FILL_DIR)/final.gds)
	$(PIN) signoff run $(FILL_DIR)/rxfe_fill.toml --only drc --out $(FILL_DIR)/signoff-drc -j $(THREADS) \
	  > $(FILL_DIR)/signoff-drc.log 2>&1; status=$$?; tail -15 $(FILL_DIR)/signoff-drc.log; exit $$status

# No fill shape shorts the block's nets
fill-lvs: $(FILL_DIR)/final.gds
	$(call fill_study,rxfe_fill,$(FILL_DIR)/final.def,$(FILL_DIR)/final.gds)
	$(PIN) signoff run $(FILL_DIR)/rxfe_fill.toml --only lvs --out $(FILL_DIR)/signoff-lvs -j $(THREADS) \
	  > $(FILL_DIR)/signoff-lvs.log 2>&1; status=$$?; tail -8 $(FILL_DIR)/signoff-lvs.log; exit $$status

# Fill taken as grounded metal: every fill shape moved onto the ground net
# as a special wire, because the extractor leaves floating fill out
FILL_GROUND_DIR = $(FILL_DIR)/ground

$(FILL_GROUND_DIR)/final.def: $(FILL_DIR)/final.def flow/fill_ground.tcl
	@mkdir -p $(FILL_GROUND_DIR)
	FILL_INPUT_ODB=$(FILL_DIR)/final.odb FILL_GROUND_NET=VSS FILL_OUTPUT_DEF=$@ \
	  $(PNR_RUN) flow/fill_ground.tcl > $(FILL_GROUND_DIR)/ground.log 2>&1 || { tail -20 $(FILL_GROUND_DIR)/ground.log; exit 1; }
	@grep "^fill_ground:" $(FILL_GROUND_DIR)/ground.log

# Sign-off's timing of one study: $(1) name, $(2) output folder. A failed
# check still leaves its report, which the comparison reads.
FILL_TIMING_CHECKS = slack,clocks

define fill_signoff
	$(PIN) signoff run $(FILL_DIR)/$(1).toml --only $(FILL_TIMING_CHECKS) --out $(2) -j $(THREADS) > $(2).log 2>&1; \
	  tail -3 $(2).log; test -f $(2)/report.json
endef

# The layout without fill, unless an earlier sign-off run of it is given
FILL_BEFORE ?= $(FILL_DIR)/signoff-slack-before

$(FILL_DIR)/signoff-slack-before/report.json: $(FILL_LAYOUT)/final.def
	$(call fill_study,rxfe_fill_before,$(FILL_LAYOUT)/final.def,$(FILL_LAYOUT)/final.gds)
	$(call fill_signoff,rxfe_fill_before,$(FILL_DIR)/signoff-slack-before)

$(FILL_DIR)/signoff-slack-float/report.json: $(FILL_DIR)/final.gds
	$(call fill_study,rxfe_fill_float,$(FILL_DIR)/final.def,$(FILL_DIR)/final.gds)
	$(call fill_signoff,rxfe_fill_float,$(FILL_DIR)/signoff-slack-float)

$(FILL_DIR)/signoff-slack-ground/report.json: $(FILL_GROUND_DIR)/final.def $(FILL_DIR)/final.gds
	$(call fill_study,rxfe_fill_ground,$(FILL_GROUND_DIR)/final.def,$(FILL_DIR)/final.gds)
	$(call fill_signoff,rxfe_fill_ground,$(FILL_DIR)/signoff-slack-ground)

# Setup, hold and the clock tree with floating and with grounded fill
fill-timing: $(FILL_BEFORE)/report.json $(FILL_DIR)/signoff-slack-float/report.json $(FILL_DIR)/signoff-slack-ground/report.json
	$(PIN) $(PYTHON) scripts/fill_timing.py --before $(FILL_BEFORE) --after float=$(FILL_DIR)/signoff-slack-float \
	  ground=$(FILL_DIR)/signoff-slack-ground --report $(FILL_DIR)/timing.txt

# Slew, capacitance and fanout limits with grounded fill
fill-electrical: $(FILL_DIR)/signoff-slack-ground/report.json
	$(PIN) signoff run $(FILL_DIR)/rxfe_fill_ground.toml --only electrical --out $(FILL_DIR)/signoff-electrical-ground \
	  -j $(THREADS) > $(FILL_DIR)/signoff-electrical-ground.log 2>&1; status=$$?; \
	  tail -4 $(FILL_DIR)/signoff-electrical-ground.log; exit $$status

# Whether the sign-off extractor counts fill: three wires, with floating and
# grounded fill beside and over the middle one, turned across the routing
# direction, and as squares
FILL_CASE_DIR = $(FILL_DIR)/case
FILL_RCX_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_CASES = none beside beside_ground over over_ground across across_ground across_drawn_ground square square_ground

fill-extract-case: tests/cases/fill/make_case.py tests/cases/fill/extract.tcl tests/cases/fill/compare.py flow/fill_ground.tcl
	@rm -rf $(FILL_CASE_DIR) && mkdir -p $(FILL_CASE_DIR)
	$(PIN) $(PYTHON) tests/cases/fill/make_case.py --out $(FILL_CASE_DIR)
	@for case in beside over across square; do \
	  FILL_LEFS=$(TECH_LEF) FILL_INPUT_DEF=$(FILL_CASE_DIR)/$$case.def FILL_GROUND_NET=VSS \
	    FILL_OUTPUT_DEF=$(FILL_CASE_DIR)/$${case}_ground.def $(PNR_RUN) flow/fill_ground.tcl \
	    > $(FILL_CASE_DIR)/$${case}_ground.log 2>&1 || { tail -20 $(FILL_CASE_DIR)/$${case}_ground.log; exit 1; }; \
	  grep "^fill_ground: [0-9]" $(FILL_CASE_DIR)/$${case}_ground.log; \
	done
	@for case in $(FILL_CASES); do \
	  echo "fill_case: extracting $$case"; \
	  CASE_TECH_LEF=$(TECH_LEF) CASE_DEF=$(FILL_CASE_DIR)/$$case.def CASE_RULES=$(FILL_RCX_RULES) \
	    CASE_SPEF=$(FILL_CASE_DIR)/$$case.spef $(PIN) openroad -no_init -no_splash -threads 1 -exit tests/cases/fill/extract.tcl \
	    > $(FILL_CASE_DIR)/$$case.log 2>&1 || { tail -20 $(FILL_CASE_DIR)/$$case.log; exit 1; }; \
	done
	$(PIN) $(PYTHON) tests/cases/fill/compare.py --folder $(FILL_CASE_DIR) --cases $(FILL_CASES) --report $(FILL_CASE_DIR)/caps.txt

# The kit's own filler on the block, read in place. It fills only inside a
# seal ring, so a scratch frame around the block stands in for one, and its
# shapes are then moved into the block's top cell.
FILL_KIT_RUN = $(PIN) env PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
  -r $(KIT_KLAYOUT)/tech/scripts/filler.py

$(FILL_KIT_DIR)/framed.gds: $(FILL_LAYOUT)/final.gds scripts/fill_kit.py
	@mkdir -p $(FILL_KIT_DIR)
	$(PIN) $(LAYOUT_PYTHON) scripts/fill_kit.py frame --gds $< --top $(FILL_TOP) --out $@

$(FILL_KIT_DIR)/activ.gds: $(FILL_KIT_DIR)/framed.gds
	rm -f $@
	$(FILL_KIT_RUN) -rd output_file=$@ -rd no_metal -rd no_topmetal $< > $(@:.gds=.log) 2>&1 \
	  && test -f $@ || { tail -5 $(@:.gds=.log); echo "fill-kit: FAIL (the kit's filler wrote no $@)"; exit 1; }

$(FILL_KIT_DIR)/metal.gds: $(FILL_KIT_DIR)/framed.gds
	rm -f $@
	$(FILL_KIT_RUN) -rd output_file=$@ -rd no_activ -rd no_topmetal $< > $(@:.gds=.log) 2>&1 \
	  && test -f $@ || { tail -5 $(@:.gds=.log); echo "fill-kit: FAIL (the kit's filler wrote no $@)"; exit 1; }

$(FILL_KIT_DIR)/final.gds: $(FILL_LAYOUT)/final.gds $(FILL_KIT_DIR)/metal.gds $(FILL_KIT_DIR)/activ.gds
	$(PIN) $(LAYOUT_PYTHON) scripts/fill_kit.py merge --gds $< --top $(FILL_TOP) \
	  --fill $(FILL_KIT_DIR)/metal.gds $(FILL_KIT_DIR)/activ.gds --out $@

fill-kit: $(FILL_KIT_DIR)/final.gds
	$(MAKE) --no-print-directory density DENSITY_GDS=$< DENSITY_DIR=$(FILL_KIT_DIR)/density
