# Slew and net length report

SLEW_CORNER ?= slow_1p08V_125C
SLEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
SLEW_SPEF ?= $(SIGNOFF_OUT)/monreale_dmc/parasitics/$(SLEW_CORNER).spef
SLEW_REPORT ?= runs/slew_report.txt
SLEW_FAULT_OUT ?= build/checks/slew_report_fault
SLEW_LIBRARY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref

SLEW_REPORT_RUN = openroad -no_init -no_splash -threads 4 -exit scripts/slew_report.tcl

.PHONY: slew-report slew-report-fault

# Report the worst slews and the longest nets at one corner, in func and in capture
# Capture drives the reset nets from the pins through the test_mode bypass.
SLEW_CAPTURE_REPORT ?= runs/slew_report_capture.txt
SLEW_FUNC_SDC ?= constraints/func.sdc

# Pass the functional constraints, which the capture run replaces with its own
slew-report slew-report-fault: export SLEW_SDC := $(SLEW_FUNC_SDC)

slew-report:
	SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_REPORT=$(SLEW_REPORT) SLEW_CORNER=$(SLEW_CORNER) \
	$(SLEW_REPORT_RUN)
	SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_REPORT=$(SLEW_CAPTURE_REPORT) SLEW_CORNER=$(SLEW_CORNER) \
	SLEW_SDC=constraints/capture.sdc SLEW_MODE=capture SLEW_MODE_CASES="test_mode high, scan_en low" \
	$(SLEW_REPORT_RUN)

# Run the report on bad inputs, each of which it must reject
# Each case gives the input that it changes and the failure that the log must show.
slew-report-fault:
	@rm -rf $(SLEW_FAULT_OUT)
	@mkdir -p $(SLEW_FAULT_OUT)
	@test -f $(SLEW_SPEF) || { echo "slew-report-fault: no SPEF at $(SLEW_SPEF) to make the cases from"; exit 1; }
	@echo "slew-report-fault: making the cases from $(SLEW_ODB) and $(SLEW_SPEF)"
	@sed -f tests/cases/slew_report_other_design.sed $(SLEW_SPEF) > $(SLEW_FAULT_OUT)/other_design.spef
	@awk -f tests/cases/slew_report_drop_net.awk $(SLEW_SPEF) > $(SLEW_FAULT_OUT)/drop_net.spef
	@sed -f tests/cases/slew_report_no_limit.sed \
	  $(SLEW_LIBRARY_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib > $(SLEW_FAULT_OUT)/no_limit.lib
	@status=0; \
	run_case() { \
	    name=$$1; expected=$$2; shift 2; \
	    echo "slew-report-fault: case $$name"; \
	    if env SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_REPORT=$(SLEW_FAULT_OUT)/$$name.txt "$$@" \
	        $(SLEW_REPORT_RUN) > $(SLEW_FAULT_OUT)/$$name.log 2>&1; then \
	        echo "slew-report-fault: the report passed case $$name"; status=1; \
	    elif grep -q "^slew-report: FAIL: .*$$expected" $(SLEW_FAULT_OUT)/$$name.log; then \
	        grep -m 1 "^slew-report: FAIL: .*$$expected" $(SLEW_FAULT_OUT)/$$name.log; \
	    else \
	        echo "slew-report-fault: case $$name failed for another reason (log $(SLEW_FAULT_OUT)/$$name.log)"; \
	        tail -n 3 $(SLEW_FAULT_OUT)/$$name.log; status=1; \
	    fi; \
	}; \
	run_case missing_spef "missing file" SLEW_SPEF=$(SLEW_FAULT_OUT)/missing.spef; \
	run_case other_design "is a SPEF of dmc_lane" SLEW_SPEF=$(SLEW_FAULT_OUT)/other_design.spef; \
	run_case drop_net "without parasitics" SLEW_SPEF=$(SLEW_FAULT_OUT)/drop_net.spef; \
	run_case no_limit "without a slew limit" SLEW_LIBS="$(SLEW_FAULT_OUT)/no_limit.lib \
	  $(SLEW_LIBRARY_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	  $(SLEW_LIBRARY_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"; \
	run_case tight_limit "over their slew limit" SLEW_SDC=tests/cases/slew_report_tight_limit.sdc; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "slew-report-fault: every bad input was rejected"
