# Clock network power split

CLOCK_POWER_ODB ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_POWER_SIGNOFF ?= $(SIGNOFF_OUT)/monreale_dmc
CLOCK_POWER_SPEF ?= $(CLOCK_POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_POWER_ACTIVITY ?= $(CLOCK_POWER_SIGNOFF)/activity/activity.tcl
CLOCK_POWER_PORTS ?= $(CLOCK_POWER_SIGNOFF)/power/ports.sdc
CLOCK_POWER_REPORT ?= runs/clock_power.txt
CLOCK_POWER_LABEL ?= $(CLOCK_POWER_ODB)
CLOCK_POWER_OUT ?= build/checks/clock_power
CLOCK_POWER_BASELINE = runs/clock_power_1.1.txt
CLOCK_POWER_SDC ?= constraints/func.sdc

.PHONY: clock-power clock-power-fault

# Split the clock network's power on the workload, with sign-off's parasitics and activity
clock-power: export CP_SDC := $(CLOCK_POWER_SDC)
clock-power:
	@mkdir -p $(CLOCK_POWER_OUT)
	CP_ODB=$(CLOCK_POWER_ODB) CP_SPEF=$(CLOCK_POWER_SPEF) CP_ACTIVITY=$(CLOCK_POWER_ACTIVITY) \
	CP_PORTS=$(CLOCK_POWER_PORTS) CP_REPORT=$(CLOCK_POWER_REPORT) CP_LABEL="$(CLOCK_POWER_LABEL)" \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_power.tcl > $(CLOCK_POWER_OUT)/clock_power.log 2>&1 || \
	  { grep -E 'FAIL|Error' $(CLOCK_POWER_OUT)/clock_power.log | head -3; echo "clock-power: failed (log $(CLOCK_POWER_OUT)/clock_power.log)"; exit 1; }
	python3 scripts/clock_power_check.py $(CLOCK_POWER_REPORT)

# Run the report's check on bad reports, made from the committed 1.1 report
# Each case gives the failure that the check must print.
clock-power-fault:
	@rm -rf $(CLOCK_POWER_OUT)/fault
	@mkdir -p $(CLOCK_POWER_OUT)/fault
	@awk -f tests/cases/clock_power_drop_section.awk $(CLOCK_POWER_BASELINE) > $(CLOCK_POWER_OUT)/fault/drop_section.txt
	@sed -f tests/cases/clock_power_bad_line.sed $(CLOCK_POWER_BASELINE) > $(CLOCK_POWER_OUT)/fault/bad_line.txt
	@sed -f tests/cases/clock_power_wrong_sum.sed $(CLOCK_POWER_BASELINE) > $(CLOCK_POWER_OUT)/fault/wrong_sum.txt
	@status=0; \
	python3 scripts/clock_power_check.py $(CLOCK_POWER_BASELINE) > /dev/null || { echo "clock-power-fault: the baseline itself fails"; status=1; }; \
	for case in "drop_section:missing section 'scan hops'" "bad_line:unparsed line" "wrong_sum:the kinds add up to"; do \
	    name=$${case%%:*}; expected=$${case#*:}; \
	    if python3 scripts/clock_power_check.py $(CLOCK_POWER_OUT)/fault/$$name.txt > $(CLOCK_POWER_OUT)/fault/$$name.log 2>&1; then \
	        echo "clock-power-fault: the check passed case $$name"; status=1; \
	    elif grep -q "FAIL: .*$$expected" $(CLOCK_POWER_OUT)/fault/$$name.log; then \
	        echo "clock-power-fault: case $$name: $$(cat $(CLOCK_POWER_OUT)/fault/$$name.log)"; \
	    else \
	        echo "clock-power-fault: case $$name failed for another reason: $$(cat $(CLOCK_POWER_OUT)/fault/$$name.log)"; status=1; \
	    fi; \
	done; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	echo "clock-power-fault: every bad report was rejected"

# Core clock arrivals by gated group at the slow corner, from sign-off's parasitics
CLOCK_TRACE_REPORT ?= runs/clock_trace.txt
CLOCK_TRACE_SPEF ?= $(CLOCK_POWER_SIGNOFF)/parasitics/slow_1p08V_125C.spef

.PHONY: clock-trace
clock-trace: export TRACE_SDC := $(CLOCK_POWER_SDC)
clock-trace:
	@mkdir -p $(CLOCK_POWER_OUT)
	TRACE_ODB=$(CLOCK_POWER_ODB) TRACE_SPEF=$(CLOCK_TRACE_SPEF) TRACE_REPORT=$(CLOCK_TRACE_REPORT) \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_trace.tcl > $(CLOCK_POWER_OUT)/clock_trace.log 2>&1 || \
	  { grep -E 'FAIL|Error' $(CLOCK_POWER_OUT)/clock_trace.log | head -3; echo "clock-trace: failed (log $(CLOCK_POWER_OUT)/clock_trace.log)"; exit 1; }
	@head -5 $(CLOCK_TRACE_REPORT)
