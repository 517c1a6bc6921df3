# Scan shift simulation

PDK_ROOT ?= /opt/pdk
SCAN_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_OUT ?= build/scan
SCAN_FAULT_OUT = $(SCAN_OUT)/fault

.PHONY: scan-shift scan-shift-fault

# Flush every chain of the database's netlist
scan-shift:
	scripts/scan_shift.sh $(SCAN_DB) $(SCAN_OUT)/shift

# Cut chain 3 and cross chains 1 and 5 in a copy of the netlist, which the check must reject
scan-shift-fault:
	@rm -rf $(SCAN_FAULT_OUT)
	@mkdir -p $(SCAN_FAULT_OUT)
	@echo "scan-shift-fault: running tests/cases/scan_chain_fault.tcl on $(SCAN_DB)"
	@SCAN_DB=$(SCAN_DB) SCAN_FAULT_NETLIST=$(SCAN_FAULT_OUT)/fault.v \
	openroad -no_init -no_splash -threads 2 -exit tests/cases/scan_chain_fault.tcl > $(SCAN_FAULT_OUT)/case.log 2>&1 || \
	    { tail -n 5 $(SCAN_FAULT_OUT)/case.log; echo "scan-shift-fault: the case could not be made"; exit 1; }
	@grep '^scan-fault' $(SCAN_FAULT_OUT)/case.log
	@if scripts/scan_shift.sh $(SCAN_FAULT_OUT)/fault.v $(SCAN_FAULT_OUT)/check > $(SCAN_FAULT_OUT)/check.log 2>&1; then \
	    echo "scan-shift-fault: the check passed broken chains"; exit 1; \
	fi
	@grep -E 'FAIL' $(SCAN_FAULT_OUT)/check.log
	@for chain in 1 3 5; do \
	    grep -q "^scan-shift: chain $$chain .*, FAIL$$" $(SCAN_FAULT_OUT)/check.log || \
	        { echo "scan-shift-fault: chain $$chain was not caught (log $(SCAN_FAULT_OUT)/check.log)"; exit 1; }; \
	done
	@for chain in 0 2 4 6 7; do \
	    grep -q "^scan-shift: chain $$chain .*, PASS$$" $(SCAN_FAULT_OUT)/check.log || \
	        { echo "scan-shift-fault: intact chain $$chain did not pass (log $(SCAN_FAULT_OUT)/check.log)"; exit 1; }; \
	done
	@echo "scan-shift-fault: the cut chain 3 and the crossed chains 1 and 5 were caught"

# Scan capture simulation

SCAN_CAPTURE_DB ?= $(FLOW_RESULTS)/6_final.odb
SCAN_CAPTURE_CHAINS ?= views/monreale_dmc_scan_chains.txt
SCAN_CAPTURE_REFERENCE ?= $(RESET_RESULTS)/1_2_yosys.v
SCAN_CAPTURE_ECO ?= eco/revision2.tcl eco/revision3.tcl
SCAN_CAPTURE_OUT ?= build/scan/capture
SCAN_CAPTURE_REPORT ?= runs/scan_capture.txt
SCAN_CAPTURE_FAULT_OUT = $(SCAN_CAPTURE_OUT)_fault

.PHONY: scan-capture scan-capture-fault

# Load, capture and unload random patterns, against the synthesized netlist before scan
scan-capture:
	SCAN_CAPTURE_ECO="$(SCAN_CAPTURE_ECO)" scripts/scan_capture.sh $(SCAN_CAPTURE_DB) $(SCAN_CAPTURE_CHAINS) \
	  $(SCAN_CAPTURE_REFERENCE) $(SCAN_CAPTURE_OUT) $(SCAN_CAPTURE_REPORT)

# Swap two flip-flops of chain 3 in a copy of the chain file, which the check must reject
scan-capture-fault:
	@rm -rf $(SCAN_CAPTURE_FAULT_OUT)
	@mkdir -p $(SCAN_CAPTURE_FAULT_OUT)
	@echo "scan-capture-fault: running tests/cases/capture_chain_swap.awk on $(SCAN_CAPTURE_CHAINS)"
	@awk -f tests/cases/capture_chain_swap.awk $(SCAN_CAPTURE_CHAINS) > $(SCAN_CAPTURE_FAULT_OUT)/chains.txt || \
	    { echo "scan-capture-fault: the case could not be made"; exit 1; }
	@if cmp -s $(SCAN_CAPTURE_CHAINS) $(SCAN_CAPTURE_FAULT_OUT)/chains.txt; then \
	    echo "scan-capture-fault: the case left the chain file as it was"; exit 1; \
	fi
	@{ diff $(SCAN_CAPTURE_CHAINS) $(SCAN_CAPTURE_FAULT_OUT)/chains.txt || true; } | sed -n 's/^> /scan-capture-fault: now /p'
	@if SCAN_CAPTURE_ECO="$(SCAN_CAPTURE_ECO)" scripts/scan_capture.sh $(SCAN_CAPTURE_DB) \
	    $(SCAN_CAPTURE_FAULT_OUT)/chains.txt $(SCAN_CAPTURE_REFERENCE) $(SCAN_CAPTURE_FAULT_OUT)/check \
	    > $(SCAN_CAPTURE_FAULT_OUT)/check.log 2>&1; then \
	    echo "scan-capture-fault: the check passed a swapped chain"; exit 1; \
	fi
	@grep -m 4 '^scan-capture: pattern [0-9]* chain 3 .*, FAIL$$' $(SCAN_CAPTURE_FAULT_OUT)/check.log || true
	@grep -E '^scan-capture: (FAIL|[0-9]+ patterns)' $(SCAN_CAPTURE_FAULT_OUT)/check.log || true
	@grep -q '^scan-capture: FAIL in chains .*\b3\b' $(SCAN_CAPTURE_FAULT_OUT)/check.log && \
	  grep -q '^scan-capture: pattern [0-9]* chain 3 .*, FAIL$$' $(SCAN_CAPTURE_FAULT_OUT)/check.log || \
	    { echo "scan-capture-fault: chain 3 was not named (log $(SCAN_CAPTURE_FAULT_OUT)/check.log)"; exit 1; }
	@echo "scan-capture-fault: the swap in chain 3 was caught"
