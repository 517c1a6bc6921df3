# Mask comparison

MASK_VARIANTS = $(FLOW_WORK)/results/ihp-sg13g2/monreale_dmc
MASK_BASE_GDS ?= $(MASK_VARIANTS)/base/6_final.gds
MASK_REVISED_GDS ?= $(MASK_VARIANTS)/rev3/6_final.gds
MASK_REPORT ?= runs/mask_diff.txt
MASK_REVISION_GDS ?= $(MASK_VARIANTS)/rev2/6_final.gds
MASK_CAPTURE_GDS ?= $(MASK_VARIANTS)/rev2_capture/6_final.gds
MASK_CAPTURE_REPORT ?= runs/mask_diff_capture.txt
MASK_RESET_REPORT ?= runs/mask_diff_revision3.txt
MASK_GRADE_GDS ?= $(MASK_VARIANTS)/grade_120/6_final.gds
MASK_GRADE_RESET_GDS ?= $(MASK_VARIANTS)/grade_120_rev3/6_final.gds
MASK_GRADE_RESET_REPORT ?= runs/grade_120/mask_diff_revision3.txt
MASK_TOP ?= monreale_dmc
MASK_FAULT_OUT ?= build/mask_diff/fault

MASK_PYTHON = $(or $(PYTHON_EXE),python3)
MASK_DIFF_RUN = $(MASK_PYTHON) scripts/mask_diff.py

.PHONY: mask-diff mask-diff-fault

# Compare the 106 MHz layout with the base, release 1.5 with release 1.4 for the capture
# fix alone and revision 3 with release 1.5, layer by layer, and fail on any front-end change
mask-diff:
	$(MASK_DIFF_RUN) $(MASK_BASE_GDS) $(MASK_REVISED_GDS) $(MASK_TOP) $(MASK_REPORT)
	$(MASK_DIFF_RUN) $(MASK_REVISION_GDS) $(MASK_CAPTURE_GDS) $(MASK_TOP) $(MASK_CAPTURE_REPORT)
	$(MASK_DIFF_RUN) $(MASK_CAPTURE_GDS) $(MASK_REVISED_GDS) $(MASK_TOP) $(MASK_RESET_REPORT)

# Compare the grade with revision 3 and the grade without
.PHONY: grade-mask-diff
grade-mask-diff:
	$(MASK_DIFF_RUN) $(MASK_GRADE_GDS) $(MASK_GRADE_RESET_GDS) $(MASK_TOP) $(MASK_GRADE_RESET_REPORT)

# Run the comparison on bad inputs, each of which it must reject
# The first is a copy of the revised GDS with one box of Activ added.
mask-diff-fault:
	@rm -rf $(MASK_FAULT_OUT)
	@mkdir -p $(MASK_FAULT_OUT)
	@$(MASK_PYTHON) tests/cases/mask_diff_activ.py $(MASK_REVISED_GDS) $(MASK_FAULT_OUT)/activ.gds
	@status=0; \
	run_case() { \
	    name=$$1; expected=$$2; revised=$$3; top=$$4; \
	    echo "mask-diff-fault: case $$name"; \
	    if $(MASK_DIFF_RUN) $(MASK_BASE_GDS) $$revised $$top $(MASK_FAULT_OUT)/$$name.txt \
	        > $(MASK_FAULT_OUT)/$$name.log 2>&1; then \
	        echo "mask-diff-fault: the comparison passed case $$name"; status=1; \
	    elif grep -q "^mask-diff: FAIL: .*$$expected" $(MASK_FAULT_OUT)/$$name.log; then \
	        grep -m 1 "^mask-diff: FAIL: .*$$expected" $(MASK_FAULT_OUT)/$$name.log; \
	    else \
	        echo "mask-diff-fault: case $$name failed for another reason (log $(MASK_FAULT_OUT)/$$name.log)"; \
	        tail -n 3 $(MASK_FAULT_OUT)/$$name.log; status=1; \
	    fi; \
	}; \
	run_case activ "front-end layers changed: Activ.drawing 1/0" $(MASK_FAULT_OUT)/activ.gds $(MASK_TOP); \
	run_case missing_gds "missing file" $(MASK_FAULT_OUT)/missing.gds $(MASK_TOP); \
	run_case missing_top "no cell" $(MASK_BASE_GDS) $(MASK_TOP)_absent; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "mask-diff-fault: every bad input was rejected"
