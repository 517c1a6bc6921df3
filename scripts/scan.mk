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
