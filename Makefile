# Monreale-DMC

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/monreale_dmc.toml
SIGNOFF_OUT = build/signoff

# Outline and layers, read from the flow settings
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
DIE_AREA := $(call config_value,DIE_AREA)
CORE_AREA := $(call config_value,CORE_AREA)
MIN_ROUTING_LAYER := $(call config_value,MIN_ROUTING_LAYER)
MAX_ROUTING_LAYER := $(call config_value,MAX_ROUTING_LAYER)

include tb/bench.mk
include tests/reset/reset_bench.mk
include flow/flow.mk
include flow/views.mk
include flow/grade.mk
include scripts/grade_checks.mk
include scripts/check_floorplan.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/integration.mk
include scripts/lib_revisions.mk
include scripts/rc_correlation.mk
include scripts/pin_route.mk
include scripts/slew_report.mk
include scripts/pin_lock.mk
include scripts/clock_power.mk
include scripts/spare_report.mk
include scripts/mask_diff.mk
include flow/fill.mk
include scripts/fill_timing.mk
include scripts/fill_picture.mk
include scripts/reset_release.mk

.PHONY: help ci signoff-function signoff-early signoff

help:
	@echo "make ci          checks of every landing: sign-off function group, flow through placement, floorplan and scan check, early sign-off, four-state check"
	@echo "make bench       every testbench run in Verilator"
	@echo "make place       synthesis, floorplan, scan, power grid and global placement"
	@echo "make final       the flow to GDS"
	@echo "make views       hand-off views in build/views"
	@echo "make fill        release 1.5's layout with its fill (make grade-fill for the grade)"
	@echo "make signoff     the whole sign-off of filled release 1.5, its density and release 1.3 from a clean checkout"
	@echo "make signoff-grade  the whole sign-off of the filled 120 MHz grade and its density from a clean checkout"

# Checks of every landing
ci: signoff-function bench bench-regfile-fault bench-reset-outputs bench-reset-outputs-mutants rev2-sources-fault xcheck xcheck-fault param-check param-check-fault no-tm2-fault \
    place check-floorplan check-floorplan-fault placed-read-ports-fault placed-scan-shift placed-scan-shift-fault \
    placed-scan-chains placed-scan-capture placed-abstract views-rails views-pins signoff-early clock-power-fault placed-spares \
    grade-committed rcx-fill-case rcx-fill-case-fault

# Grade sources and the committed grade abstract against release 1.5's
.PHONY: grade-committed
grade-committed:
	$(MAKE) --no-print-directory grade-sources-check grade-sources-fault
	$(MAKE) --no-print-directory grade-pin-compare grade-pin-compare-fault GRADE_LEF=views/grade_120/monreale_dmc.lef

# Read-port and scan checks on the placed database, since CI routes nothing
.PHONY: placed-read-ports-fault placed-scan-shift placed-scan-shift-fault placed-scan-chains placed-scan-capture \
  placed-abstract views-rails views-pins placed-spares
placed-spares: place
	$(MAKE) --no-print-directory spare-report SPARE_ODB=$(BASE_RESULTS)/3_place.odb SPARE_REPORT=build/checks/spares_placed.txt
	$(MAKE) --no-print-directory spare-report-fault SPARE_ODB=$(BASE_RESULTS)/3_place.odb

placed-read-ports-fault: place
	$(MAKE) --no-print-directory read-ports-fault READ_PORTS_DB=$(BASE_RESULTS)/3_place.odb

placed-scan-shift: place
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(BASE_RESULTS)/3_place.odb

placed-scan-shift-fault: place
	$(MAKE) --no-print-directory scan-shift-fault SCAN_DB=$(BASE_RESULTS)/3_place.odb

# Scan chain trace on the placed database, whose chains are already stitched
placed-scan-chains: place
	mkdir -p build/checks/placed_views/work
	$(MAKE) --no-print-directory scan-chains scan-chains-fault VIEWS_ODB=$(BASE_RESULTS)/3_place.odb VIEWS_OUT=build/checks/placed_views

# Capture test on the placed base, against revision 1's synthesis and the placed chains
placed-scan-capture: placed-scan-chains
	$(MAKE) --no-print-directory scan-capture SCAN_CAPTURE_DB=$(BASE_RESULTS)/3_place.odb \
	  SCAN_CAPTURE_CHAINS=build/checks/placed_views/monreale_dmc_scan_chains.txt \
	  SCAN_CAPTURE_REFERENCE=$(BASE_RESULTS)/1_2_yosys.v SCAN_CAPTURE_ECO= SCAN_CAPTURE_OUT=build/scan/capture_placed \
	  SCAN_CAPTURE_REPORT=build/scan/capture_placed/report.txt

# Committed abstract against the placed database's pins and straps
placed-abstract: place
	$(MAKE) --no-print-directory check-abstract check-abstract-fault ABSTRACT_LEF=views/monreale_dmc.lef \
	  ABSTRACT_DB=$(BASE_RESULTS)/3_place.odb

# Chip rails over the committed abstract
views-rails:
	$(MAKE) --no-print-directory integrator-rails integrator-rails-fault RAILS_LEF=views/monreale_dmc.lef

# Pin positions of the committed abstract, and chip routes to them
views-pins:
	$(MAKE) --no-print-directory pin-lock pin-lock-fault PIN_LOCK_LEF=views/monreale_dmc.lef
	$(MAKE) --no-print-directory chip-pin-route chip-pin-route-fault PIN_ROUTE_LEF=views/monreale_dmc.lef \
	  PIN_ROUTE_OUT=build/pinroute/committed

# Sign-off function group on the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Sign-off's constraint and tap checks on the placed database
signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BASE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early

# Whole sign-off
# Every stage is rebuilt to GDS where its inputs changed, and every check runs even
# when an earlier one fails, so that one run lists all misses.
signoff: final views rev1-sources
	status=0; \
	signoff run signoff/monreale_dmc_density.toml --out $(SIGNOFF_OUT)/monreale_dmc_density \
	  > build/signoff_density.log 2>&1 & density=$$!; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory rcx-fill-case rcx-fill-case-fault fill-density-fault fill-mask-diff fill-abstract fill-abstract-fault || status=1; \
	$(MAKE) --no-print-directory fill-parasitics fill-capacitance fill-timing fill-power fill-reports || status=1; \
	$(MAKE) --no-print-directory fill-parasitics-fault fill-capacitance-fault fill-timing-fault fill-power-fault || status=1; \
	$(MAKE) --no-print-directory read-ports READ_PORTS_REPORT=runs/read_ports.txt \
	  READ_PORTS_SPEF=$(SIGNOFF_OUT)/monreale_dmc/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory no-tm2 || status=1; \
	$(MAKE) --no-print-directory scan-shift scan-capture scan-capture-fault || status=1; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(FLOW_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-abstract integrator-rails sdc-readback \
	  SDC_READBACK_VIEWS_SLOW_REPORT=$(FILL_OUT)/rev3/timing/fill_figures.json || status=1; \
	$(MAKE) --no-print-directory path-classes path-classes-fault integration-figures lane-cells || status=1; \
	$(MAKE) --no-print-directory chip-pin-route chip-pin-route-fault pin-lock pin-lock-fault || status=1; \
	$(MAKE) --no-print-directory lib-revisions rc-correlation slew-report || status=1; \
	$(MAKE) --no-print-directory clock-power clock-power-fault clock-trace || status=1; \
	$(MAKE) --no-print-directory spare-report spare-report-fault spare-chain-fault || status=1; \
	$(MAKE) --no-print-directory base-digest base-digest-fault mask-diff mask-diff-fault eco-nets eco-nets-fault || status=1; \
	$(MAKE) --no-print-directory reset-release reset-release-fault rev2-sources-fault || status=1; \
	$(MAKE) --no-print-directory bench-rev2-mutants bench-reset-outputs bench-reset-outputs-mutants || status=1; \
	signoff run signoff/monreale_dmc_1_3.toml --out $(SIGNOFF_OUT)/monreale_dmc_1_3 || status=1; \
	$(MAKE) --no-print-directory eco-slack eco-slack-fault || status=1; \
	wait $$density || status=1; \
	tail -n 3 build/signoff_density.log; \
	exit $$status

# Sign-off of release 1.3 on the same base layout
.PHONY: signoff-1.3
signoff-1.3: base rev1-sources
	signoff run signoff/monreale_dmc_1_3.toml --out $(SIGNOFF_OUT)/monreale_dmc_1_3
