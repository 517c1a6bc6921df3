# Layout fill

FILL_OUT = build/fill
FILL_LAYOUTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc
FILL_VARIANT ?= rev3
FILL_FEOL_SOURCE ?= $(FILL_LAYOUTS)/base/6_final.gds
FILL_DIR = $(FILL_OUT)/$(FILL_VARIANT)
FILL_GDS_IN = $(FILL_LAYOUTS)/$(FILL_VARIANT)/6_final.gds
FILL_ODB_IN = $(FILL_LAYOUTS)/$(FILL_VARIANT)/6_final.odb
FILL_FUNC_SDC ?= constraints/func.sdc
FILL_ABSTRACT ?= views/monreale_dmc.lef
FILL_CRITICAL_SLACK = 1.0
FILL_CRITICAL_NETS = $(FILL_DIR)/critical_nets.txt
FILL_THREADS = 4
FILL_PYTHON = $(or $(PYTHON_EXE),python3)

# Metal fill distances (um)
FILL_DIE_MARGIN = 2.0
FILL_FRONT_END_DIE_MARGIN = 1.0
FILL_METAL_TILES = 5x5,5x2,2x5,2x2,1x1
FILL_METAL_TILE_SPACE = 0.42
FILL_METAL_DRAWN_SPACE = 0.42
FILL_MACRO_MARGIN = 2.0
FILL_MACRO_PIN_MARGIN = 2.0
FILL_BLOCK_PIN_MARGIN = 5.0
FILL_CLOCK_SPACE = 3.0
FILL_CLOCK_FOOTPRINT = 2.0
FILL_CLOCK_REACH = 9
FILL_WINDOW_TARGET = 0.26
FILL_READ_SPACE = 1.5
FILL_READ_FOOTPRINT = 0.5
FILL_PHASES = 2

# TopMetal1 fill distances (um)
FILL_TOP_TILES = 10x10,10x5,5x10,5x5
FILL_TOP_TILE_SPACE = 3.0
FILL_TOP_DRAWN_SPACE = 3.0

# Front-end fill sizes and distances (um)
# Activ tiles run from the 5 um maximum down to 1 um at the kit's 0.42 um filler space,
# because only the die margin and the macro halos lie outside the cells. GatPoly passes
# its density unfilled and gets what is left, which is nothing.
FILL_ACTIV_TILES = 5x5,5x4,4x5,4x4,5x3,3x5,3x3,5x2,2x5,2x2,5x1,1x5,1x1
FILL_ACTIV_TILE_SPACE = 0.42
FILL_GATPOLY_TILES = 5x1.4,1.4x5
FILL_GATPOLY_SPACE_X = 5.0
FILL_GATPOLY_SPACE_Y = 1.1
FILL_GATPOLY_ACTIV_SPACE = 1.1
FILL_CELL_MARGIN = 1.1
FILL_FRONT_END_PHASES = 8

FILL_ARGS = --jobs $(FILL_THREADS) --die-margin $(FILL_DIE_MARGIN) --front-end-die-margin $(FILL_FRONT_END_DIE_MARGIN) \
  --metal-tiles $(FILL_METAL_TILES) --metal-tile-space $(FILL_METAL_TILE_SPACE) \
  --metal-drawn-space $(FILL_METAL_DRAWN_SPACE) --macro-margin $(FILL_MACRO_MARGIN) \
  --macro-pin-margin $(FILL_MACRO_PIN_MARGIN) --block-pin-margin $(FILL_BLOCK_PIN_MARGIN) \
  --clock-space $(FILL_CLOCK_SPACE) --clock-footprint $(FILL_CLOCK_FOOTPRINT) --clock-reach $(FILL_CLOCK_REACH) \
  --window-target $(FILL_WINDOW_TARGET) --abstract $(FILL_ABSTRACT) \
  --read-space $(FILL_READ_SPACE) --read-footprint $(FILL_READ_FOOTPRINT) --phases $(FILL_PHASES) \
  --top-tiles $(FILL_TOP_TILES) --top-tile-space $(FILL_TOP_TILE_SPACE) --top-drawn-space $(FILL_TOP_DRAWN_SPACE) \
  --activ-tiles $(FILL_ACTIV_TILES) --activ-tile-space $(FILL_ACTIV_TILE_SPACE) \
  --gatpoly-tiles $(FILL_GATPOLY_TILES) --gatpoly-space-x $(FILL_GATPOLY_SPACE_X) \
  --gatpoly-space-y $(FILL_GATPOLY_SPACE_Y) --gatpoly-activ-space $(FILL_GATPOLY_ACTIV_SPACE) \
  --cell-margin $(FILL_CELL_MARGIN) --front-end-phases $(FILL_FRONT_END_PHASES)

# Skip a stage whose inputs are unchanged
# The digest covers the scripts, the settings, the tool versions and the input files, so
# a stage reruns when their content changes and not when their dates do.
# Arguments: stamp folder, name of the settings variable, input files.
fill_unchanged = mkdir -p $(1) && \
  digest=$$({ echo '$($(2))'; $(FILL_PYTHON) -c 'import klayout.db; print(klayout.db.__version__)'; \
  openroad -version 2>/dev/null; sha256sum $(3); } | sha256sum | cut -c1-16) && \
  if [ -f $(1)/stamp.$$digest ]; then echo "fill: $(1) is up to date (inputs $$digest)"; exit 0; fi && \
  rm -f $(1)/stamp.* && echo "fill: inputs $$digest, running"

fill_done = touch $(1)/stamp.$$digest
FILL_SETTINGS = $(FILL_VARIANT) $(FILL_CRITICAL_SLACK) $(FILL_ARGS)

.PHONY: fill grade-fill fill-stage fill-base fill-mask-diff fill-mask-diff-fault fill-density-fault

# Fill release 1.5, whose front end is the base of release 1.3
fill:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fill-stage FILL_VARIANT=rev3 FILL_FEOL_SOURCE=$(FILL_LAYOUTS)/base/6_final.gds

# Fill the 120 MHz grade, which has a front end of its own
grade-fill:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) fill-stage FILL_VARIANT=grade_120_rev3 FILL_FEOL_SOURCE=$(FILL_LAYOUTS)/grade_120/6_final.gds \
	  FILL_FUNC_SDC=constraints/grade_120/func.sdc FILL_ABSTRACT=views/grade_120/monreale_dmc.lef

fill-stage:
	@for file in $(FILL_GDS_IN) $(FILL_ODB_IN) $(FILL_FEOL_SOURCE) $(FILL_FUNC_SDC) $(FILL_ABSTRACT); do \
	  if [ ! -f $$file ]; then echo "fill: FAIL: missing file $$file (build the layout first)"; exit 1; fi; done
	@$(call fill_unchanged,$(FILL_DIR),FILL_SETTINGS,scripts/fill_critical_nets.tcl scripts/report_common.tcl \
	  scripts/fill_keepout.tcl scripts/fill.py scripts/fill_density.py flow/fill.mk $(FILL_GDS_IN) $(FILL_ODB_IN) \
	  $(FILL_FEOL_SOURCE) $(FILL_FUNC_SDC) $(FILL_ABSTRACT)); \
	start=$$(date +%s); \
	CRITICAL_DB=$(FILL_ODB_IN) CRITICAL_SDC=$(FILL_FUNC_SDC) CRITICAL_SLACK_NS=$(FILL_CRITICAL_SLACK) \
	  CRITICAL_NETS=$(FILL_CRITICAL_NETS) openroad -no_init -no_splash -threads $(FILL_THREADS) -exit \
	  scripts/fill_critical_nets.tcl > $(FILL_DIR)/critical_nets.log 2>&1 || \
	  { tail -n 5 $(FILL_DIR)/critical_nets.log; exit 1; }; \
	grep '^fill-critical-nets' $(FILL_DIR)/critical_nets.log; \
	FILL_ODB=$(FILL_ODB_IN) FILL_KEEPOUT=$(FILL_DIR)/keepout.txt FILL_CRITICAL_NETS=$(FILL_CRITICAL_NETS) \
	  openroad -no_init -no_splash -exit scripts/fill_keepout.tcl > $(FILL_DIR)/keepout.log 2>&1 || \
	  { tail -n 5 $(FILL_DIR)/keepout.log; exit 1; }; \
	grep '^fill-keepout' $(FILL_DIR)/keepout.log; \
	$(FILL_PYTHON) scripts/fill.py --input $(FILL_GDS_IN) --feol-source $(FILL_FEOL_SOURCE) \
	  --keepout $(FILL_DIR)/keepout.txt --fill-gds $(FILL_DIR)/fill.gds --filled-gds $(FILL_DIR)/monreale_dmc_filled.gds \
	  --boxes $(FILL_DIR)/fill_boxes.txt $(FILL_ARGS) 2>&1 | tee $(FILL_DIR)/fill.log; \
	filled=$$(date +%s); \
	$(FILL_PYTHON) scripts/fill_density.py $(FILL_GDS_IN) $(FILL_DIR)/monreale_dmc_filled.gds \
	  --label before --label after --check-fill --threads $(FILL_THREADS) --report $(FILL_DIR)/density.txt \
	  2>&1 | tee $(FILL_DIR)/density.log; \
	echo "fill: $(FILL_VARIANT) filled in $$((filled - start)) s, measured in $$(($$(date +%s) - filled)) s"; \
	$(call fill_done,$(FILL_DIR))

# Put release 1.5's front-end fill on the base of release 1.3
FILL_BASE_DIR = $(FILL_OUT)/base

fill-base: fill
	@$(call fill_unchanged,$(FILL_BASE_DIR),FILL_ARGS,scripts/fill.py flow/fill.mk $(FILL_LAYOUTS)/base/6_final.gds \
	  $(FILL_OUT)/rev3/fill.gds); \
	$(FILL_PYTHON) scripts/fill.py --input $(FILL_LAYOUTS)/base/6_final.gds --feol-source $(FILL_LAYOUTS)/base/6_final.gds \
	  --front-end-from $(FILL_OUT)/rev3/fill.gds --filled-gds $(FILL_BASE_DIR)/monreale_dmc_fefill.gds \
	  2>&1 | tee $(FILL_BASE_DIR)/fill.log; \
	$(call fill_done,$(FILL_BASE_DIR))

# Compare the base with its front-end fill against filled release 1.5
# Every layer below Metal1, the fill datatypes included, must be equal, and the Activ fill
# must have been compared.
fill-mask-diff: fill-base
	$(MASK_DIFF_RUN) $(FILL_BASE_DIR)/monreale_dmc_fefill.gds $(FILL_OUT)/rev3/monreale_dmc_filled.gds \
	  monreale_dmc $(FILL_OUT)/mask_diff.txt
	grep -E '^Activ\.filler +1/22 +unchanged$$' $(FILL_OUT)/mask_diff.txt
	@echo "fill-mask-diff: the base with release 1.5's front-end fill equals filled release 1.5 below Metal1"

# Run the density report on bad inputs, each of which it must reject
FILL_FAULT_OUT = $(FILL_OUT)/fault

fill-density-fault: fill
	@rm -rf $(FILL_FAULT_OUT)
	@mkdir -p $(FILL_FAULT_OUT)
	$(FILL_PYTHON) tests/cases/fill_density_cases.py $(FILL_OUT)/rev3/monreale_dmc_filled.gds $(FILL_FAULT_OUT)
	@status=0; \
	run_case() { \
	    name=$$1; expected=$$2; shift 2; \
	    echo "fill-density-fault: case $$name"; \
	    if $(FILL_PYTHON) scripts/fill_density.py "$$@" --threads $(FILL_THREADS) --report $(FILL_FAULT_OUT)/$$name.txt \
	        > $(FILL_FAULT_OUT)/$$name.log 2>&1; then \
	        echo "fill-density-fault: the report passed case $$name"; status=1; \
	    elif grep -q "^fill-density: FAIL: .*$$expected" $(FILL_FAULT_OUT)/$$name.log; then \
	        grep -m 1 "^fill-density: FAIL: .*$$expected" $(FILL_FAULT_OUT)/$$name.log; \
	    else \
	        echo "fill-density-fault: case $$name failed for another reason (log $(FILL_FAULT_OUT)/$$name.log)"; \
	        tail -n 3 $(FILL_FAULT_OUT)/$$name.log; status=1; \
	    fi; \
	}; \
	run_case missing_gds "missing file" $(FILL_FAULT_OUT)/absent.gds; \
	run_case truncated "cannot read" $(FILL_FAULT_OUT)/truncated.gds; \
	run_case no_metal3 "no Metal3" $(FILL_FAULT_OUT)/no_metal3.gds; \
	run_case touching "Metal2 fill shapes touch or overlap drawn Metal2" --check-fill $(FILL_FAULT_OUT)/touching.gds; \
	grep "^fill-density: FAIL: .*Activ fill shapes touch or overlap a cell instance" $(FILL_FAULT_OUT)/touching.log || \
	  { echo "fill-density-fault: the Activ box over a cell passed"; status=1; }; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "fill-density-fault: every bad input was rejected"

# Hold the metal fill to the abstract's obstructions, which are all that a chip router sees
FILL_ABSTRACT_CHECK = $(FILL_PYTHON) scripts/fill_abstract.py

.PHONY: fill-abstract fill-abstract-fault grade-fill-abstract
fill-abstract:
	$(FILL_ABSTRACT_CHECK) $(FILL_OUT)/rev3/fill.gds views/monreale_dmc.lef

grade-fill-abstract:
	$(FILL_ABSTRACT_CHECK) $(FILL_OUT)/grade_120_rev3/fill.gds views/grade_120/monreale_dmc.lef

# Raise the abstract's Metal1 and Metal5 obstructions in a copy, which the check must reject
fill-abstract-fault:
	@mkdir -p $(FILL_FAULT_OUT)
	@sed -f tests/cases/fill_abstract_obs.sed views/monreale_dmc.lef > $(FILL_FAULT_OUT)/raised.lef
	@if cmp -s views/monreale_dmc.lef $(FILL_FAULT_OUT)/raised.lef; then \
	  echo "fill-abstract-fault: the case changed nothing"; exit 1; fi
	@if $(FILL_ABSTRACT_CHECK) $(FILL_OUT)/rev3/fill.gds $(FILL_FAULT_OUT)/raised.lef \
	  > $(FILL_FAULT_OUT)/abstract.log 2>&1; then \
	  echo "fill-abstract-fault: the check passed a raised obstruction"; exit 1; fi
	@grep "FAIL: .*outside the abstract's obstruction" $(FILL_FAULT_OUT)/abstract.log || \
	  { echo "fill-abstract-fault: the check failed for another reason (log $(FILL_FAULT_OUT)/abstract.log)"; exit 1; }
	@echo "fill-abstract-fault: the raised obstruction was caught"

# Compare the base without fill against filled release 1.5, which the comparison must reject
fill-mask-diff-fault: fill
	@mkdir -p $(FILL_FAULT_OUT)
	@if $(MASK_DIFF_RUN) $(FILL_LAYOUTS)/base/6_final.gds $(FILL_OUT)/rev3/monreale_dmc_filled.gds \
	    monreale_dmc $(FILL_FAULT_OUT)/mask_diff.txt > $(FILL_FAULT_OUT)/mask_diff.log 2>&1; then \
	  echo "fill-mask-diff-fault: the base without front-end fill passed"; exit 1; fi
	@grep -m 1 "^mask-diff: FAIL: front-end layers changed: Activ.filler 1/22" $(FILL_FAULT_OUT)/mask_diff.log || \
	  { echo "fill-mask-diff-fault: failed for another reason (log $(FILL_FAULT_OUT)/mask_diff.log)"; exit 1; }
	@echo "fill-mask-diff-fault: the missing front-end fill was caught"
