# Chip routes to the block's signal pins

PIN_ROUTE_LEF ?= build/views/monreale_dmc.lef
PIN_ROUTE_OUT ?= build/pinroute
PIN_ROUTE_SOURCE_LEF ?= views/monreale_dmc.lef
PIN_ROUTE_FAULT_PIN ?= clk

.PHONY: chip-pin-route chip-pin-route-fault chip-pin-route-abstract

# Route every signal pin from the die edge of a chip around one copy of the abstract
chip-pin-route:
	@test -f $(PIN_ROUTE_LEF) || { echo "chip-pin-route: missing $(PIN_ROUTE_LEF)"; exit 1; }
	@mkdir -p $(PIN_ROUTE_OUT)
	@echo "chip-pin-route: routing to $(PIN_ROUTE_LEF), log $(PIN_ROUTE_OUT)/route.log"
	@PIN_ROUTE_LEF=$(PIN_ROUTE_LEF) PIN_ROUTE_OUT=$(PIN_ROUTE_OUT) \
	openroad -no_init -no_splash -threads 4 -exit scripts/chip_pin_route.tcl 2>&1 | \
	    tee $(PIN_ROUTE_OUT)/route.log | grep --line-buffered '^chip-pin-route:'
	@grep -q '^chip-pin-route: PASS' $(PIN_ROUTE_OUT)/route.log

# Cut the signal pins out of the obstructions of an abstract that make views wrote
# earlier, without the flow
chip-pin-route-abstract:
	@test -f $(PIN_ROUTE_SOURCE_LEF) || { echo "chip-pin-route-abstract: missing $(PIN_ROUTE_SOURCE_LEF)"; exit 1; }
	@mkdir -p $(PIN_ROUTE_OUT)
	@VIEWS_CUT_LEF=$(PIN_ROUTE_SOURCE_LEF) VIEWS_CUT_OUT=$(PIN_ROUTE_OUT)/monreale_dmc.lef \
	openroad -no_init -no_splash -exit flow/views.tcl 2>&1 | \
	    tee $(PIN_ROUTE_OUT)/abstract.log | grep --line-buffered '^views:'
	@grep -q '^views: wrote $(PIN_ROUTE_OUT)/monreale_dmc.lef' $(PIN_ROUTE_OUT)/abstract.log

# Cover one pin of a copy of the abstract with an obstruction, which the route must reject
chip-pin-route-fault:
	@test -f $(PIN_ROUTE_LEF) || { echo "chip-pin-route-fault: missing $(PIN_ROUTE_LEF)"; exit 1; }
	@rm -rf $(PIN_ROUTE_OUT)/fault
	@mkdir -p $(PIN_ROUTE_OUT)/fault
	@echo "chip-pin-route-fault: covering pin $(PIN_ROUTE_FAULT_PIN) of $(PIN_ROUTE_LEF) with tests/cases/pin_route_cover_pin.awk"
	@awk -v pin='$(PIN_ROUTE_FAULT_PIN)' -f tests/cases/pin_route_cover_pin.awk $(PIN_ROUTE_LEF) > $(PIN_ROUTE_OUT)/fault/fault.lef
	@if PIN_ROUTE_LEF=$(PIN_ROUTE_OUT)/fault/fault.lef PIN_ROUTE_OUT=$(PIN_ROUTE_OUT)/fault \
	    openroad -no_init -no_splash -threads 4 -exit scripts/chip_pin_route.tcl > $(PIN_ROUTE_OUT)/fault/check.log 2>&1; then \
	    echo "chip-pin-route-fault: the route passed a pin under an obstruction"; exit 1; \
	fi
	@grep '^chip-pin-route: FAIL' $(PIN_ROUTE_OUT)/fault/check.log
	@grep -q '^chip-pin-route: FAIL: pin access: $(PIN_ROUTE_FAULT_PIN) lies ' $(PIN_ROUTE_OUT)/fault/check.log || \
	    { echo "chip-pin-route-fault: pin $(PIN_ROUTE_FAULT_PIN) was not reported (log $(PIN_ROUTE_OUT)/fault/check.log)"; exit 1; }
	@test "$$(grep -c '^chip-pin-route: FAIL' $(PIN_ROUTE_OUT)/fault/check.log)" = 2 && \
	    grep -q '^chip-pin-route: FAIL: 1 pin access failures$$' $(PIN_ROUTE_OUT)/fault/check.log || \
	    { echo "chip-pin-route-fault: the route failed for another reason too (log $(PIN_ROUTE_OUT)/fault/check.log)"; exit 1; }
	@echo "chip-pin-route-fault: the covered pin $(PIN_ROUTE_FAULT_PIN) was caught"
