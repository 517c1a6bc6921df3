# Spare cell report

SPARE_ODB ?= $(FLOW_RESULTS)/6_final.odb
SPARE_REPORT ?= runs/spares.txt
SPARE_FAULT_OUT ?= build/checks/spare_report_fault

SPARE_REPORT_RUN = openroad -no_init -no_splash -exit scripts/spare_report.tcl

.PHONY: spare-report spare-report-fault

# Count the spare cells, check their connections and measure their reach
spare-report:
	SPARE_ODB=$(SPARE_ODB) SPARE_REPORT=$(SPARE_REPORT) $(SPARE_REPORT_RUN)

# Run the report on bad inputs, each of which it must reject
spare-report-fault:
	@rm -rf $(SPARE_FAULT_OUT)
	@mkdir -p $(SPARE_FAULT_OUT)
	@status=0; \
	run_case() { \
	    name=$$1; expected=$$2; shift 2; \
	    echo "spare-report-fault: case $$name"; \
	    if env SPARE_ODB=$(SPARE_ODB) SPARE_REPORT=$(SPARE_FAULT_OUT)/$$name.txt "$$@" \
	        $(SPARE_REPORT_RUN) > $(SPARE_FAULT_OUT)/$$name.log 2>&1; then \
	        echo "spare-report-fault: the report passed case $$name"; status=1; \
	    elif grep -q "^spare-report: FAIL: .*$$expected" $(SPARE_FAULT_OUT)/$$name.log; then \
	        grep -m 1 "^spare-report: FAIL: .*$$expected" $(SPARE_FAULT_OUT)/$$name.log; \
	    else \
	        echo "spare-report-fault: case $$name failed for another reason (log $(SPARE_FAULT_OUT)/$$name.log)"; \
	        tail -n 3 $(SPARE_FAULT_OUT)/$$name.log; status=1; \
	    fi; \
	}; \
	run_case missing_odb "missing file" SPARE_ODB=$(SPARE_FAULT_OUT)/missing.odb; \
	run_case untie "is open" SPARE_CASE=tests/cases/spare_untie.tcl; \
	run_case touch "has no dont_touch" SPARE_CASE=tests/cases/spare_touch.tcl; \
	run_case supply "VDD has no supply" SPARE_CASE=tests/cases/spare_supply.tcl; \
	run_case reach "beyond the reach" SPARE_REACH=50; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "spare-report-fault: every bad input was rejected"

# Take the used spare flip-flop of revision 2 off its chain in a copy of the layout
# The chain around it is closed and its Q keeps its loads, so the chain trace, the scan
# shift's netlist trace, the floorplan check and the report must each reject it for being
# in use off the chains.
SPARE_CHAIN_ODB ?= $(REVISION_RESULTS)/6_final.odb
SPARE_CHAIN_FAULT_OUT ?= build/checks/spare_chain_fault

.PHONY: spare-chain-fault
spare-chain-fault:
	@rm -rf $(SPARE_CHAIN_FAULT_OUT)
	@mkdir -p $(SPARE_CHAIN_FAULT_OUT)
	@echo "spare-chain-fault: running tests/cases/spare_chain_fault.tcl on $(SPARE_CHAIN_ODB)"
	@printf 'read_db %s\nsource tests/cases/spare_chain_fault.tcl\nwrite_db %s\n' \
	    $(SPARE_CHAIN_ODB) $(SPARE_CHAIN_FAULT_OUT)/fault.odb > $(SPARE_CHAIN_FAULT_OUT)/case_run.tcl
	@openroad -no_init -no_splash -exit $(SPARE_CHAIN_FAULT_OUT)/case_run.tcl > $(SPARE_CHAIN_FAULT_OUT)/case.log 2>&1 || \
	    { tail -n 5 $(SPARE_CHAIN_FAULT_OUT)/case.log; echo "spare-chain-fault: the case could not be made"; exit 1; }
	@grep '^spare-fault' $(SPARE_CHAIN_FAULT_OUT)/case.log
	@echo "spare-chain-fault: scan chain trace"
	@if VIEWS_ODB=$(SPARE_CHAIN_FAULT_OUT)/fault.odb SCAN_CHAINS_FILE=$(SPARE_CHAIN_FAULT_OUT)/scan_chains.txt \
	    openroad -no_init -no_splash -threads 4 -exit flow/scan_chains.tcl > $(SPARE_CHAIN_FAULT_OUT)/scan_chains.log 2>&1; then \
	    echo "spare-chain-fault: the trace passed a used spare off the chains"; exit 1; \
	fi
	@grep -q 'FAIL: spare flip-flop spare_15_sdfrbpq_1_1 is in use but has SCE on sg13g2_tielo, off the chains' \
	    $(SPARE_CHAIN_FAULT_OUT)/scan_chains.log || \
	    { echo "spare-chain-fault: the trace failed for another reason (log $(SPARE_CHAIN_FAULT_OUT)/scan_chains.log)"; exit 1; }
	@grep 'FAIL' $(SPARE_CHAIN_FAULT_OUT)/scan_chains.log
	@echo "spare-chain-fault: scan shift netlist trace"
	@if scripts/scan_shift.sh $(SPARE_CHAIN_FAULT_OUT)/fault.odb $(SPARE_CHAIN_FAULT_OUT)/shift \
	    > $(SPARE_CHAIN_FAULT_OUT)/scan_shift.log 2>&1; then \
	    echo "spare-chain-fault: the scan shift passed a used spare off the chains"; exit 1; \
	fi
	@grep -q '^scan-trace: FAIL: spare flip-flop spare_15_sdfrbpq_1_1 is in use but has SCE on the tie cell' \
	    $(SPARE_CHAIN_FAULT_OUT)/scan_shift.log || \
	    { echo "spare-chain-fault: the scan shift failed for another reason (log $(SPARE_CHAIN_FAULT_OUT)/scan_shift.log)"; exit 1; }
	@grep 'FAIL' $(SPARE_CHAIN_FAULT_OUT)/scan_shift.log
	@echo "spare-chain-fault: floorplan and scan check"
	@if $(MAKE) --no-print-directory check-floorplan FLOORPLAN_DB=$(SPARE_CHAIN_FAULT_OUT)/fault.odb \
	    > $(SPARE_CHAIN_FAULT_OUT)/check_floorplan.log 2>&1; then \
	    echo "spare-chain-fault: the floorplan check passed a used spare off the chains"; exit 1; \
	fi
	@grep -q '^FAIL scan_coverage .* 1 on no chain, .*(first spare_15_sdfrbpq_1_1)' $(SPARE_CHAIN_FAULT_OUT)/check_floorplan.log || \
	    { echo "spare-chain-fault: the floorplan check failed for another reason (log $(SPARE_CHAIN_FAULT_OUT)/check_floorplan.log)"; exit 1; }
	@grep '^FAIL' $(SPARE_CHAIN_FAULT_OUT)/check_floorplan.log
	@echo "spare-chain-fault: spare report"
	@if SPARE_ODB=$(SPARE_CHAIN_FAULT_OUT)/fault.odb SPARE_REPORT=$(SPARE_CHAIN_FAULT_OUT)/spares.txt \
	    $(SPARE_REPORT_RUN) > $(SPARE_CHAIN_FAULT_OUT)/spare_report.log 2>&1; then \
	    echo "spare-chain-fault: the report passed a used spare off the chains"; exit 1; \
	fi
	@grep -q '^spare-report: FAIL: .*spare_15_sdfrbpq_1_1 is in use but has SCD on sg13g2_tielo, off the scan chains' \
	    $(SPARE_CHAIN_FAULT_OUT)/spare_report.log || \
	    { echo "spare-chain-fault: the report failed for another reason (log $(SPARE_CHAIN_FAULT_OUT)/spare_report.log)"; exit 1; }
	@grep '^spare-report: FAIL' $(SPARE_CHAIN_FAULT_OUT)/spare_report.log
	@echo "spare-chain-fault: the used spare off the chains was caught by all four"
