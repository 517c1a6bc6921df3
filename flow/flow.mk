# Layout flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6
FLOW_WORK ?= build/orfs
FLOW_CONFIG = flow/config.mk
FLOW_SDC = constraints/func.sdc
BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc/base
REVISION_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc/rev2
CAPTURE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc/rev2_capture
RESET_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc/rev3
FLOW_RESULTS = $(RESET_RESULTS)
FLOW_STAMPS = $(BASE_RESULTS)/stamps
FLOW_STAGES = synth floorplan place check cts grt route eco final
REVISION_STAGES = revision_synth revision_eco revision_final capture_eco capture_final reset_synth reset_eco reset_final

# Revision 2's sources
# The base and revision 2 are built from revision 2's files, rebuilt in build/rev2 from
# eco/revision3.patch and held to eco/revision2.sha256, so that revision 3 leaves them as
# they are.
REV2_DIR = build/rev2
REV2_SUMS = eco/revision2.sha256
REV2_FILES = $(shell awk '{ print $$2 }' $(REV2_SUMS))
REV2_RTL = $(patsubst %,$(abspath $(REV2_DIR))/%,$(filter rtl/%,$(REV2_FILES)))
REV2_SDC = $(REV2_DIR)/constraints/func.sdc

ORFS_CURRENT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
  WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(NUM_CORES)
ORFS = $(ORFS_CURRENT) SDC_FILE=$(abspath $(REV2_SDC))

# Hash the inputs of each stage
# The checkout is laid anew each session, so file dates say nothing about what changed.
# Each hash includes the one of the stage before, so a change restarts the flow there.
# A stage's settings are the lines of its section in the config, comments left out.
stage_hash = $(firstword $(shell { echo $(1); $(4) \
  awk -v want='$(2)' '/^\# [A-Z][a-z]+( tree)?$$/ { section = substr($$0, 3) } !/^\#/ && index("|" want "|", "|" section "|")' $(FLOW_CONFIG); \
  sha256sum $(sort $(wildcard $(3))) /dev/null; } | sha256sum))

# Hash a stage built from revision 2's files
# Files of $(5) are listed by their digests in eco/revision2.sha256, in the place that
# sha256sum of the files would print them.
frozen_hash = $(firstword $(shell { echo $(1); $(4) \
  awk -v want='$(2)' '/^\# [A-Z][a-z]+( tree)?$$/ { section = substr($$0, 3) } !/^\#/ && index("|" want "|", "|" section "|")' $(FLOW_CONFIG); \
  { sha256sum $(sort $(wildcard $(3))) /dev/null | sed '$$d'; \
    awk 'index(" $(5) ", " " $$2 " ")' $(REV2_SUMS); } | LC_ALL=C sort -k 2; sha256sum /dev/null; } | sha256sum))

# The base layers come from revision 1, whose sources are rebuilt in build/rev1 and held to
# eco/revision1.sha256. Its RTL lines stand where sha256sum of the files would print them.
synth_hash := $(firstword $(shell { echo; yosys -V; openroad -version; \
  awk '/^\# [A-Z][a-z]+( tree)?$$/ { section = substr($$0, 3) } !/^\#/ && index("|Design|Macros|Corners|Synthesis|", "|" section "|")' $(FLOW_CONFIG); \
  { grep '  $(FLOW_SDC)$$' $(REV2_SUMS); sha256sum flow/layer_rc.tcl; } | LC_ALL=C sort -k 2; \
  grep '  rtl/' eco/revision1.sha256; sha256sum /dev/null; } | sha256sum))
floorplan_hash := $(call stage_hash,$(synth_hash),Floorplan,flow/floorplan.tcl flow/pockets.tcl flow/scan_replace.tcl flow/pdn.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl)
place_hash := $(call stage_hash,$(floorplan_hash),Pins|Placement,flow/pins.tcl flow/scan_stitch.tcl flow/pre_resize.tcl flow/spares.tcl \
  flow/tie_share.tcl flow/wire_repair.tcl flow/global_connect.tcl)
check_hash := $(call stage_hash,$(place_hash),,flow/check_place.tcl)
cts_hash := $(call stage_hash,$(check_hash),Clock tree,flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl \
  flow/scan_order.tcl)
grt_hash := $(call stage_hash,$(cts_hash),Routing)
route_hash := $(call stage_hash,$(grt_hash))
eco_hash := $(call stage_hash,$(route_hash),Closure,flow/eco_hold.tcl)
final_hash := $(call stage_hash,$(eco_hash),Finishing)

# Revision 2 in the metal layers of the base
# The patch is routed globally below Metal5, so that the grid's layer keeps its masks.
ECO_TOP_LAYER = Metal4
revision_synth_hash := $(call frozen_hash,,Design|Macros|Corners|Synthesis,flow/layer_rc.tcl,yosys -V; openroad -version;,\
  $(filter rtl/%.sv,$(REV2_FILES)) $(FLOW_SDC))
revision_eco_hash := $(call stage_hash,$(final_hash) $(revision_synth_hash),,flow/eco_spares.tcl eco/revision2.tcl,echo $(ECO_TOP_LAYER);)
revision_final_hash := $(call stage_hash,$(revision_eco_hash),Finishing)

# Capture hold fix in the metal layers of revision 2
# Its nets run along the pin edge, where Metal4 is crowded, and with Metal4 guides the
# router jogged on Metal5. Guides up to Metal3 keep the fix off Metal5.
CAPTURE_TOP_LAYER = Metal3
capture_eco_hash := $(call stage_hash,$(revision_final_hash),,flow/eco_spares.tcl eco/capture.tcl,echo $(CAPTURE_TOP_LAYER);)
capture_final_hash := $(call stage_hash,$(capture_eco_hash),Finishing)

# Revision 3 in the metal layers of release 1.5
# Its nets run 250 to 550 um between spare buffers. With Metal4 guides the grade's run
# left two of them over the antenna ratio at a buffer input, and a diode would be a new
# cell. Guides up to Metal3, as for the capture fix, keep each net on the layers below.
RESET_TOP_LAYER = Metal3
reset_synth_hash := $(call stage_hash,,Design|Macros|Corners|Synthesis,rtl/*.sv $(FLOW_SDC) flow/layer_rc.tcl,yosys -V; openroad -version;)
reset_eco_hash := $(call stage_hash,$(capture_final_hash) $(reset_synth_hash),,flow/eco_spares.tcl eco/revision3.tcl,echo $(RESET_TOP_LAYER);)
reset_final_hash := $(call stage_hash,$(reset_eco_hash),Finishing)

stamp = $(FLOW_STAMPS)/$(1).$($(1)_hash)
stages_from = $(if $(filter $(1),$(firstword $(2))),$(2),$(call stages_from,$(1),$(wordlist 2,99,$(2))))

# Clear the stamps of a stage and of every stage after it
clear_stamps = mkdir -p $(FLOW_STAMPS) && rm -f $(foreach stage,$(call stages_from,$(1),$(FLOW_STAGES) $(REVISION_STAGES)),$(FLOW_STAMPS)/$(stage).*)

.PHONY: synth floorplan place cts grt route eco base revision_synth revision capture reset_synth final

synth: $(call stamp,synth)
floorplan: $(call stamp,floorplan)
place: $(call stamp,check)
cts: $(call stamp,cts)
grt: $(call stamp,grt)
route: $(call stamp,route)
eco: $(call stamp,eco)
base: $(call stamp,final)
revision_synth: $(call stamp,revision_synth)
revision: $(call stamp,revision_final)
capture: $(call stamp,capture_final)
reset_synth: $(call stamp,reset_synth)
final: $(call stamp,reset_final)

# Rebuild the revision-1 sources
# Revision 2's patch is undone on revision 2's files, and every file must then match
# release 1.3's digest.
REV1_DIR = build/rev1
REV1_FILES = $(shell awk '{ print $$2 }' eco/revision1.sha256)
REV1_RTL = $(patsubst %,$(abspath $(REV1_DIR))/%,$(filter rtl/%,$(REV1_FILES)))

# Write the patch from revision 2 (release 1.7) to revision 3
# Only this target needs the git history. It runs again after every change to the sources.
# Revision 2's patch, from release 1.3 (commit 3155504), is frozen.
REV2_COMMIT = dd4241e
REV3_PATCHED = rtl model tb design.json $(FLOW_SDC) $(GRADE_SDC)

.PHONY: eco-patch
eco-patch:
	{ echo "Generated by make eco-patch: git diff $(REV2_COMMIT) of rtl, model, tb, design.json and the"; \
	  echo "two functional SDC files, the change from revision 2 (release 1.7) to revision 3."; \
	  echo; git diff --no-color --no-ext-diff $(REV2_COMMIT) -- $(REV3_PATCHED); } > eco/revision3.patch
	@echo "eco-patch: $$(grep -c '^diff --git' eco/revision3.patch) files in eco/revision3.patch"

# A folder that already holds exactly these files is kept, since the grade's stages may
# be reading it beside another make.
rev2_check = cd $(1) && sha256sum --quiet -c $(abspath $(REV2_SUMS)) && \
  find $(REV3_PATCHED) -type f | LC_ALL=C sort | diff - <(awk '{ print $$2 }' $(abspath $(REV2_SUMS)) | LC_ALL=C sort)

.PHONY: rev2-sources
rev2-sources:
	if [ -d $(REV2_DIR) ] && ($(call rev2_check,$(REV2_DIR))) > /dev/null 2>&1; then \
	  echo "rev2-sources: $(REV2_DIR) already holds revision 2"; exit 0; fi; \
	rm -rf $(REV2_DIR).new; \
	mkdir -p $(REV2_DIR).new; \
	tar -cf - $(REV3_PATCHED) | tar -xf - -C $(REV2_DIR).new; \
	patch -s -R -E -p1 -d $(REV2_DIR).new < eco/revision3.patch; \
	($(call rev2_check,$(REV2_DIR).new)); \
	rm -rf $(REV2_DIR); \
	mv $(REV2_DIR).new $(REV2_DIR); \
	echo "rev2-sources: $(words $(REV2_FILES)) files of revision 2 in $(REV2_DIR), equal to $(REV2_SUMS)"

$(REV2_SDC):
	$(MAKE) --no-print-directory rev2-sources

# Rebuild revision 2 against a digest list with one line changed, which the check must reject
REV2_FAULT_OUT = build/checks/rev2_sources_fault

.PHONY: rev2-sources-fault
rev2-sources-fault:
	rm -rf $(REV2_FAULT_OUT)
	mkdir -p $(REV2_FAULT_OUT)
	sed '/  rtl\/dmc_lane.sv$$/s/^./0/; /  rtl\/dmc_lane.sv$$/s/^0\(.\)/1\1/' $(REV2_SUMS) > $(REV2_FAULT_OUT)/revision2.sha256
	! cmp -s $(REV2_SUMS) $(REV2_FAULT_OUT)/revision2.sha256
	if $(MAKE) --no-print-directory rev2-sources REV2_SUMS=$(REV2_FAULT_OUT)/revision2.sha256 \
	  REV2_DIR=$(REV2_FAULT_OUT)/rev2 > $(REV2_FAULT_OUT)/check.log 2>&1; then \
	  echo "rev2-sources-fault: a changed digest passed"; exit 1; fi
	grep -q 'rtl/dmc_lane.sv: FAILED' $(REV2_FAULT_OUT)/check.log
	@echo "rev2-sources-fault: the changed digest of rtl/dmc_lane.sv was rejected"

.PHONY: rev1-sources
rev1-sources: rev2-sources
	rm -rf $(REV1_DIR)
	mkdir -p $(REV1_DIR)
	tar -cf - -C $(REV2_DIR) rtl model tb design.json | tar -xf - -C $(REV1_DIR)
	patch -s -R -E -p1 -d $(REV1_DIR) < eco/revision2.patch
	cd $(REV1_DIR) && sha256sum --quiet -c $(abspath eco/revision1.sha256)
	cd $(REV1_DIR) && find rtl model tb design.json -type f | LC_ALL=C sort | diff - <(awk '{ print $$2 }' $(abspath eco/revision1.sha256) | LC_ALL=C sort)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); prefix = lambda p: sys.argv[2] + "/" + p; \
	  d["files"] = [prefix(p) for p in d["files"]]; d["bench"]["files"] = [prefix(p) for p in d["bench"]["files"]]; \
	  d["model"] = prefix(d["model"]); json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(REV1_DIR)/design.json $(REV1_DIR) $(REV1_DIR)/signoff_design.json
	@echo "rev1-sources: $(words $(REV1_FILES)) files of revision 1 in $(REV1_DIR), equal to eco/revision1.sha256"

$(call stamp,synth):
	$(call clear_stamps,synth)
	$(MAKE) --no-print-directory rev1-sources
	$(ORFS) clean_synth
	$(ORFS) synth VERILOG_FILES="$(REV1_RTL)"
	touch $@

$(call stamp,floorplan): | $(call stamp,synth) $(REV2_SDC)
	$(call clear_stamps,floorplan)
	$(ORFS) do-floorplan
	touch $@

$(call stamp,place): | $(call stamp,floorplan) $(REV2_SDC)
	$(call clear_stamps,place)
	$(ORFS) do-place
	touch $@

# Check the placed design
# ORFS pipes each run through tee, so pipefail keeps the check's exit status.
$(call stamp,check): | $(call stamp,place) $(REV2_SDC)
	$(call clear_stamps,check)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl) RUN_LOG_NAME_STEM=3_6_check \
	  CHECK_ODB=$(abspath $(BASE_RESULTS))/3_place.odb SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
	touch $@

$(call stamp,cts): | $(call stamp,check) $(REV2_SDC)
	$(call clear_stamps,cts)
	$(ORFS) do-cts
	touch $@

$(call stamp,grt): | $(call stamp,cts) $(REV2_SDC)
	$(call clear_stamps,grt)
	$(ORFS) do-grt
	touch $@

$(call stamp,route): | $(call stamp,grt) $(REV2_SDC)
	$(call clear_stamps,route)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(BASE_RESULTS)/5_route.odb $(BASE_RESULTS)/5_route_unrepaired.odb
	touch $@

# Repair the last hold misses on the routed layout
# The stage starts again from the routed layout each time, and leaves it as it is when
# nothing misses.
$(call stamp,eco): | $(call stamp,route) $(REV2_SDC)
	$(call clear_stamps,eco)
	cp $(BASE_RESULTS)/5_route_unrepaired.odb $(BASE_RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
	touch $@

$(call stamp,final): | $(call stamp,eco) $(REV2_SDC)
	$(call clear_stamps,final)
	$(ORFS) do-finish do-gds
	touch $@

# Synthesize revision 2, which the patch is proved against
$(call stamp,revision_synth):
	$(call clear_stamps,revision_synth)
	$(MAKE) --no-print-directory rev2-sources
	$(ORFS) FLOW_VARIANT=rev2 clean_synth
	$(ORFS) FLOW_VARIANT=rev2 synth VERILOG_FILES="$(REV2_RTL)"
	touch $@

# Wire revision 2 into the spares of the routed base
$(call stamp,revision_eco): | $(call stamp,final) $(call stamp,revision_synth) $(REV2_SDC)
	$(call clear_stamps,revision_eco)
	cp $(BASE_RESULTS)/6_final.odb $(REVISION_RESULTS)/eco_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(REVISION_RESULTS)/eco_base.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(REVISION_RESULTS)/5_route.sdc
	$(ORFS) FLOW_VARIANT=rev2 run RUN_SCRIPT=$(abspath flow/eco_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PATCH=$(abspath eco/revision2.tcl) ECO_TOP_LAYER=$(ECO_TOP_LAYER) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
	touch $@

$(call stamp,revision_final): | $(call stamp,revision_eco) $(REV2_SDC)
	$(call clear_stamps,revision_final)
	rm -f $(REVISION_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=rev2 do-finish do-gds
	touch $@

# Wire the capture hold fix into the spares of revision 2's routed layout
# The revision-2 synthesis goes beside it, since the fix changes no logic.
$(call stamp,capture_eco): | $(call stamp,revision_final) $(REV2_SDC)
	$(call clear_stamps,capture_eco)
	mkdir -p $(CAPTURE_RESULTS)
	cp $(REVISION_RESULTS)/6_final.odb $(CAPTURE_RESULTS)/eco_base.odb
	cp $(REVISION_RESULTS)/6_final.sdc $(CAPTURE_RESULTS)/eco_base.sdc
	cp $(REVISION_RESULTS)/6_final.sdc $(CAPTURE_RESULTS)/5_route.sdc
	cp $(REVISION_RESULTS)/1_2_yosys.v $(CAPTURE_RESULTS)/1_2_yosys.v
	$(ORFS) FLOW_VARIANT=rev2_capture run RUN_SCRIPT=$(abspath flow/eco_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PATCH=$(abspath eco/capture.tcl) ECO_TOP_LAYER=$(CAPTURE_TOP_LAYER) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
	touch $@

$(call stamp,capture_final): | $(call stamp,capture_eco) $(REV2_SDC)
	$(call clear_stamps,capture_final)
	rm -f $(CAPTURE_RESULTS)/6_*
	$(ORFS) FLOW_VARIANT=rev2_capture do-finish do-gds
	touch $@

# Synthesize revision 3, which its patch is proved against
$(call stamp,reset_synth):
	$(call clear_stamps,reset_synth)
	$(ORFS_CURRENT) FLOW_VARIANT=rev3 clean_synth
	$(ORFS_CURRENT) FLOW_VARIANT=rev3 synth
	touch $@

# Wire revision 3 into release 1.5's routed layout
$(call stamp,reset_eco): | $(call stamp,capture_final) $(call stamp,reset_synth)
	$(call clear_stamps,reset_eco)
	cp $(CAPTURE_RESULTS)/6_final.odb $(RESET_RESULTS)/eco_base.odb
	cp $(CAPTURE_RESULTS)/6_final.sdc $(RESET_RESULTS)/eco_base.sdc
	cp $(CAPTURE_RESULTS)/6_final.sdc $(RESET_RESULTS)/5_route.sdc
	$(ORFS_CURRENT) FLOW_VARIANT=rev3 run RUN_SCRIPT=$(abspath flow/eco_spares.tcl) RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PATCH=$(abspath eco/revision3.tcl) ECO_TOP_LAYER=$(RESET_TOP_LAYER) SHELL=/bin/bash .SHELLFLAGS='-o pipefail -c'
	touch $@

$(call stamp,reset_final): | $(call stamp,reset_eco)
	$(call clear_stamps,reset_final)
	rm -f $(RESET_RESULTS)/6_*
	$(ORFS_CURRENT) FLOW_VARIANT=rev3 do-finish do-gds
	touch $@

# Hold the base to release 1.3
# The routed database, its DEF and its netlist must equal release 1.3's byte for byte.
# The GDS carries its write time, so it is compared by its masks instead.
BASE_DIGEST_FAULT_OUT = build/checks/base_digest_fault

.PHONY: base-digest base-digest-fault
base-digest: base
	cd $(BASE_RESULTS) && sha256sum -c $(abspath eco/base-1.3.sha256)
	@echo "base-digest: the base equals release 1.3"

# Put revision 2's netlist beside the base's files, which the check must reject
base-digest-fault: base final
	rm -rf $(BASE_DIGEST_FAULT_OUT)
	mkdir -p $(BASE_DIGEST_FAULT_OUT)
	cp $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.def $(BASE_DIGEST_FAULT_OUT)/
	cp $(REVISION_RESULTS)/6_final.v $(BASE_DIGEST_FAULT_OUT)/
	if (cd $(BASE_DIGEST_FAULT_OUT) && sha256sum -c $(abspath eco/base-1.3.sha256)) > $(BASE_DIGEST_FAULT_OUT)/check.log 2>&1; then \
	  echo "base-digest-fault: a changed netlist passed"; exit 1; fi
	grep -q '^6_final.v: FAILED' $(BASE_DIGEST_FAULT_OUT)/check.log
	@echo "base-digest-fault: the changed netlist was rejected"

# List the nets that revision 2 routed again
ECO_NETS_REPORT ?= runs/eco_nets.txt
ECO_NETS_CAPTURE_REPORT ?= runs/eco_nets_capture.txt
ECO_NETS_RESET_REPORT ?= runs/eco_nets_revision3.txt
ECO_NETS_FAULT_OUT = build/checks/eco_nets_fault

.PHONY: eco-nets eco-nets-fault
eco-nets: final
	python3 scripts/eco_nets.py $(BASE_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.def \
	  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev2/5_4_eco_nets.rpt $(ECO_NETS_REPORT)
	python3 scripts/eco_nets.py $(REVISION_RESULTS)/6_final.def $(CAPTURE_RESULTS)/6_final.def \
	  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev2_capture/5_4_eco_nets.rpt $(ECO_NETS_CAPTURE_REPORT)
	python3 scripts/eco_nets.py $(CAPTURE_RESULTS)/6_final.def $(RESET_RESULTS)/6_final.def \
	  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev3/5_4_eco_nets.rpt $(ECO_NETS_RESET_REPORT)

# Cut the NETS section off a copy of the revised DEF, which the report must reject
eco-nets-fault: final
	rm -rf $(ECO_NETS_FAULT_OUT)
	mkdir -p $(ECO_NETS_FAULT_OUT)
	sed '/^NETS /,$$d' $(REVISION_RESULTS)/6_final.def > $(ECO_NETS_FAULT_OUT)/cut.def
	if python3 scripts/eco_nets.py $(BASE_RESULTS)/6_final.def $(ECO_NETS_FAULT_OUT)/cut.def \
	  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev2/5_4_eco_nets.rpt $(ECO_NETS_FAULT_OUT)/report.txt \
	  > $(ECO_NETS_FAULT_OUT)/run.log 2>&1; then echo "eco-nets-fault: a cut DEF passed"; exit 1; fi
	grep -q 'has no NETS section' $(ECO_NETS_FAULT_OUT)/run.log
	@echo "eco-nets-fault: the cut DEF was rejected"

# Slack of the endpoints that revision 2 and the capture fix touch, on sign-off's
# parasitics of each layout
ECO_SLACK_REPORT ?= runs/eco_slack.txt
ECO_SLACK_OUT = build/eco_slack
ECO_SLACK_STAGE_NETS = $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev2/5_4_eco_nets.rpt \
  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev2_capture/5_4_eco_nets.rpt \
  $(FLOW_WORK)/reports/ihp-sg13g2/monreale_dmc/rev3/5_4_eco_nets.rpt
ECO_SLACK_NETS = $(ECO_SLACK_OUT)/nets.rpt
ECO_SLACK_RUNS = $(foreach layout,1.3 1.5,$(foreach mode,func shift,$(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(layout):$(mode):$(corner))))

.PHONY: eco-slack
eco-slack: final
	rm -rf $(ECO_SLACK_OUT)
	mkdir -p $(ECO_SLACK_OUT)
	cat $(ECO_SLACK_STAGE_NETS) > $(ECO_SLACK_NETS)
	status=0; for run in $(ECO_SLACK_RUNS); do \
	  IFS=: read layout mode corner <<< "$$run"; \
	  if [ $$layout = 1.3 ]; then db=$(BASE_RESULTS)/6_final.odb; spef=$(SIGNOFF_OUT)/monreale_dmc_1_3/parasitics/$$corner.spef; \
	  else db=$(FLOW_RESULTS)/6_final.odb; spef=$(SIGNOFF_OUT)/monreale_dmc/parasitics/$$corner.spef; fi; \
	  ECO_SLACK_DB=$$db ECO_SLACK_SPEF=$$spef ECO_SLACK_CORNER=$$corner ECO_SLACK_MODE=$$mode ECO_SLACK_NETS=$(ECO_SLACK_NETS) \
	    ECO_SLACK_LABEL=$$layout ECO_SLACK_REPORT=$(ECO_SLACK_OUT)/$$layout.$$mode.$$corner.rpt \
	    openroad -no_init -exit -threads 2 scripts/eco_slack.tcl > $(ECO_SLACK_OUT)/$$layout.$$mode.$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for run in $(ECO_SLACK_RUNS); do \
	  IFS=: read layout mode corner <<< "$$run"; \
	  grep -q '^eco-slack: done' $(ECO_SLACK_OUT)/$$layout.$$mode.$$corner.log || \
	    { grep -m 1 -e FAIL -e Error $(ECO_SLACK_OUT)/$$layout.$$mode.$$corner.log; echo "eco-slack: $$run failed"; status=1; }; \
	done; \
	[ $$status -eq 0 ] || exit 1
	{ echo "# Generated by make eco-slack (scripts/eco_slack.tcl) from $(BASE_RESULTS)/6_final.odb (1.3),"; \
	  echo "# $(FLOW_RESULTS)/6_final.odb (1.5), sign-off's parasitics of each, and the nets of"; \
	  echo "# $(ECO_SLACK_STAGE_NETS)."; \
	  echo "# touched: endpoints behind every listed net; new: endpoints behind the nets that revision 2 and the fix add"; \
	  cat $(ECO_SLACK_OUT)/*.rpt; } > $(ECO_SLACK_REPORT)
	cat $(ECO_SLACK_REPORT)

# Give the report an empty net list, which it must reject
.PHONY: eco-slack-fault
eco-slack-fault: final
	mkdir -p $(ECO_SLACK_OUT)/fault
	: > $(ECO_SLACK_OUT)/fault/nets.rpt
	if ECO_SLACK_DB=$(REVISION_RESULTS)/6_final.odb ECO_SLACK_SPEF=$(REVISION_RESULTS)/6_final.spef \
	  ECO_SLACK_NETS=$(ECO_SLACK_OUT)/fault/nets.rpt ECO_SLACK_LABEL=fault ECO_SLACK_REPORT=$(ECO_SLACK_OUT)/fault/report.txt \
	  openroad -no_init -exit -threads 2 scripts/eco_slack.tcl > $(ECO_SLACK_OUT)/fault/run.log 2>&1; then \
	  echo "eco-slack-fault: an empty net list passed"; exit 1; fi
	grep -q 'lists no net' $(ECO_SLACK_OUT)/fault/run.log
	@echo "eco-slack-fault: the empty net list was rejected"
