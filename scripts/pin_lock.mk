# Signal pins at the positions of release 1.0

PIN_LOCK_LEF ?= $(VIEWS_OUT)/monreale_dmc.lef
PIN_LOCK_OUT ?= build/checks/pin_lock

.PHONY: pin-lock pin-lock-fault

pin-lock:
	python3 scripts/pin_lock.py --placement flow/pins.tcl --check $(PIN_LOCK_LEF)

# Move one pin of a copy of the abstract by one track, which the check must reject
pin-lock-fault:
	@mkdir -p $(PIN_LOCK_OUT)
	@echo "pin-lock-fault: applying tests/cases/pin_lock_moved.awk to $(PIN_LOCK_LEF)"
	@awk -f tests/cases/pin_lock_moved.awk $(PIN_LOCK_LEF) > $(PIN_LOCK_OUT)/moved.lef
	@if python3 scripts/pin_lock.py --placement flow/pins.tcl --check $(PIN_LOCK_OUT)/moved.lef > $(PIN_LOCK_OUT)/check.log 2>&1; then \
	    echo "pin-lock-fault: the check passed a moved pin"; exit 1; \
	fi
	@cat $(PIN_LOCK_OUT)/check.log
	@grep -q '^pin-lock: FAIL: clk is at ' $(PIN_LOCK_OUT)/check.log && grep -q '^pin-lock: FAIL: 1 of 270 pins differ' $(PIN_LOCK_OUT)/check.log || \
	    { echo "pin-lock-fault: the check failed for another reason (log $(PIN_LOCK_OUT)/check.log)"; exit 1; }
	@echo "pin-lock-fault: the moved pin was caught"
