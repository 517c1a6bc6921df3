# Hand-off views

VIEWS_OUT ?= build/views
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_FILL_BOXES ?=
VIEWS_TARGET ?= views
VIEWS_FUNC_SDC ?= constraints/func.sdc
VIEWS_SHIFT_SDC ?= constraints/shift.sdc
VIEWS_CAPTURE_SDC ?= constraints/capture.sdc

# Name the target and the source constraints in the views' headers
views-build handoff-sdc: export VIEWS_TARGET := $(VIEWS_TARGET)
handoff-sdc: export VIEWS_FUNC_SDC := $(VIEWS_FUNC_SDC)
handoff-sdc: export VIEWS_SHIFT_SDC := $(VIEWS_SHIFT_SDC)
handoff-sdc: export VIEWS_CAPTURE_SDC := $(VIEWS_CAPTURE_SDC)

.PHONY: views views-build

views: final fill
	$(MAKE) --no-print-directory views-build VIEWS_GDS=$(FILL_OUT)/rev3/monreale_dmc_filled.gds \
	  VIEWS_FILL_BOXES=$(FILL_OUT)/rev3/fill_boxes.txt

# Build the views from VIEWS_ODB, without the flow's stamps
# The timing models read the functional constraints without set_driving_cell.
views-build:
	mkdir -p $(VIEWS_OUT)/work
	cp $(VIEWS_GDS) $(VIEWS_OUT)/monreale_dmc.gds
	sed '/^set_driving_cell /d' $(VIEWS_FUNC_SDC) > $(VIEWS_OUT)/work/func_undriven.sdc
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner VIEWS_OUT=$(VIEWS_OUT) VIEWS_ODB=$(VIEWS_ODB) VIEWS_FILL_BOXES=$(VIEWS_FILL_BOXES) \
	  VIEWS_SDC=$(VIEWS_OUT)/work/func_undriven.sdc \
	  openroad -no_init -no_splash -threads 4 -exit flow/views.tcl > $(VIEWS_OUT)/work/$$corner.log 2>&1 || \
	  { tail -n 20 $(VIEWS_OUT)/work/$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEWS_OUT)/work/$$corner.log; \
	done
	$(MAKE) --no-print-directory handoff-sdc scan-chains
	@ls -l $(VIEWS_OUT)

# Hand-off constraints of each mode
.PHONY: handoff-sdc scan-chains
handoff-sdc:
	for mode in func shift capture; do \
	  HANDOFF_MODE=$$mode VIEWS_OUT=$(VIEWS_OUT) VIEWS_ODB=$(VIEWS_ODB) \
	  openroad -no_init -no_splash -threads 4 -exit flow/handoff_sdc.tcl > $(VIEWS_OUT)/work/$$mode.log 2>&1 || \
	  { tail -n 20 $(VIEWS_OUT)/work/$$mode.log; exit 1; }; \
	  grep -e '^handoff-sdc:' -e '^worst slack' $(VIEWS_OUT)/work/$$mode.log; \
	done

# Scan chain order, traced in the layout
scan-chains:
	VIEWS_ODB=$(VIEWS_ODB) SCAN_CHAINS_FILE=$(VIEWS_OUT)/monreale_dmc_scan_chains.txt \
	openroad -no_init -no_splash -threads 4 -exit flow/scan_chains.tcl > $(VIEWS_OUT)/work/scan_chains.log 2>&1 || \
	  { tail -n 20 $(VIEWS_OUT)/work/scan_chains.log; exit 1; }
	grep '^scan-chains:' $(VIEWS_OUT)/work/scan_chains.log

# Cut chain 3 after its first flip-flop in a copy of the database, which the trace must reject
SCAN_CHAINS_FAULT_OUT ?= build/checks/scan_chains_fault

.PHONY: scan-chains-fault
scan-chains-fault:
	@rm -rf $(SCAN_CHAINS_FAULT_OUT)
	@mkdir -p $(SCAN_CHAINS_FAULT_OUT)
	@echo "scan-chains-fault: running tests/cases/scan_chains_fault.tcl on $(VIEWS_ODB)"
	@SCAN_CHAINS_DB=$(VIEWS_ODB) SCAN_CHAINS_FAULT_DB=$(SCAN_CHAINS_FAULT_OUT)/fault.odb \
	openroad -no_init -no_splash -threads 4 -exit tests/cases/scan_chains_fault.tcl > $(SCAN_CHAINS_FAULT_OUT)/case.log 2>&1 || \
	    { tail -n 5 $(SCAN_CHAINS_FAULT_OUT)/case.log; echo "scan-chains-fault: the case could not be made"; exit 1; }
	@grep '^scan-fault' $(SCAN_CHAINS_FAULT_OUT)/case.log
	@if VIEWS_ODB=$(SCAN_CHAINS_FAULT_OUT)/fault.odb SCAN_CHAINS_FILE=$(SCAN_CHAINS_FAULT_OUT)/scan_chains.txt \
	    openroad -no_init -no_splash -threads 4 -exit flow/scan_chains.tcl > $(SCAN_CHAINS_FAULT_OUT)/check.log 2>&1; then \
	    echo "scan-chains-fault: the trace passed a cut chain"; exit 1; \
	fi
	@grep 'FAIL' $(SCAN_CHAINS_FAULT_OUT)/check.log
	@grep -q 'FAIL: chain 3 after 1 flip-flops reaches 0 scan inputs' $(SCAN_CHAINS_FAULT_OUT)/check.log || \
	    { echo "scan-chains-fault: the trace failed for another reason (log $(SCAN_CHAINS_FAULT_OUT)/check.log)"; exit 1; }
	@echo "scan-chains-fault: the cut chain 3 was caught"

# Picture of the routed layout for the README
.PHONY: picture
picture: final
	PICTURE_DB=$(FLOW_RESULTS)/6_final.odb PICTURE_PNG=runs/layout.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit scripts/layout_picture.tcl
	convert runs/layout.png -colors 64 -strip PNG8:runs/layout.png

# Placement picture by unit for the floorplan section of the plan
UNIT_PICTURE_OUT ?= build/unit_picture

.PHONY: unit-picture unit-picture-fault
unit-picture: final
	UNIT_PICTURE_DB=$(FLOW_RESULTS)/6_final.odb UNIT_PICTURE_PNG=runs/placement_units.png \
	  openroad -python scripts/unit_picture.py

# Strip the sequencer's names from a copy of the database, which the picture must reject
unit-picture-fault:
	@rm -rf $(UNIT_PICTURE_OUT)/fault
	@mkdir -p $(UNIT_PICTURE_OUT)/fault
	@echo "unit-picture-fault: running tests/cases/unit_picture_fault.tcl on $(FLOW_RESULTS)/6_final.odb"
	@UNIT_PICTURE_DB=$(FLOW_RESULTS)/6_final.odb UNIT_PICTURE_FAULT_DB=$(UNIT_PICTURE_OUT)/fault/fault.odb \
	openroad -no_init -no_splash -exit tests/cases/unit_picture_fault.tcl > $(UNIT_PICTURE_OUT)/fault/case.log 2>&1 || \
	    { tail -n 5 $(UNIT_PICTURE_OUT)/fault/case.log; echo "unit-picture-fault: the case could not be made"; exit 1; }
	@if UNIT_PICTURE_DB=$(UNIT_PICTURE_OUT)/fault/fault.odb UNIT_PICTURE_PNG=$(UNIT_PICTURE_OUT)/fault/fault.png \
	    openroad -python scripts/unit_picture.py > $(UNIT_PICTURE_OUT)/fault/check.log 2>&1; then \
	    echo "unit-picture-fault: the picture passed a database without sequencer cells"; exit 1; \
	fi
	@grep -q '^unit-picture: FAIL: unit u_sequencer has no cells' $(UNIT_PICTURE_OUT)/fault/check.log || \
	    { echo "unit-picture-fault: the picture failed for another reason (log $(UNIT_PICTURE_OUT)/fault/check.log)"; exit 1; }
	@grep '^unit-picture: FAIL' $(UNIT_PICTURE_OUT)/fault/check.log
	@echo "unit-picture-fault: the missing unit was caught"
