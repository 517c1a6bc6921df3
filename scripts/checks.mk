# Project checks

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
CHECKS_OUT ?= build/checks
CHECKS_RESULTS ?= $(FLOW_RESULTS)

.PHONY: checks checks-fault xcheck xcheck-fault param-check param-check-fault \
        read-ports read-ports-fault no-tm2 no-tm2-fault sdc-readback sdc-readback-fault \
        check-abstract check-abstract-fault integrator-rails integrator-rails-fault

checks: xcheck param-check read-ports no-tm2 check-abstract integrator-rails sdc-readback

checks-fault: xcheck-fault param-check-fault read-ports-fault no-tm2-fault \
              check-abstract-fault integrator-rails-fault sdc-readback-fault scan-chains-fault

# Four-state simulation after reset
XCHECK_RTL ?= rtl

xcheck:
	scripts/xcheck.sh $(XCHECK_RTL) $(CHECKS_OUT)/xcheck

# Remove the reset of s_axil_bvalid in a copy of the RTL, which the check must reject
xcheck-fault:
	@rm -rf $(CHECKS_OUT)/xcheck_fault
	@mkdir -p $(CHECKS_OUT)/xcheck_fault
	@cp -r $(XCHECK_RTL) $(CHECKS_OUT)/xcheck_fault/rtl
	@echo "xcheck-fault: applying tests/cases/xcheck_bvalid_reset.patch"
	@patch -s -p1 -d $(CHECKS_OUT)/xcheck_fault < tests/cases/xcheck_bvalid_reset.patch
	@if scripts/xcheck.sh $(CHECKS_OUT)/xcheck_fault/rtl $(CHECKS_OUT)/xcheck_fault > $(CHECKS_OUT)/xcheck_fault/check.log 2>&1; then \
	    echo "xcheck-fault: the check passed an unreset s_axil_bvalid"; exit 1; \
	fi
	@grep -m 3 '^ERROR' $(CHECKS_OUT)/xcheck_fault/check.log || true
	@grep -q '^ERROR.* s_axil_bvalid is' $(CHECKS_OUT)/xcheck_fault/check.log || \
	    { echo "xcheck-fault: the check failed for another reason (log $(CHECKS_OUT)/xcheck_fault/check.log)"; exit 1; }
	@echo "xcheck-fault: the unknown s_axil_bvalid was caught"

# Lint and synthesis at the other KNOTS values
param-check:
	scripts/param_check.sh rtl $(CHECKS_OUT)/param

# Break the row field width of KNOTS = 3 in a copy of the RTL, which the check must reject
param-check-fault:
	@rm -rf $(CHECKS_OUT)/param_fault
	@mkdir -p $(CHECKS_OUT)/param_fault
	@cp -r rtl $(CHECKS_OUT)/param_fault/rtl
	@echo "param-check-fault: applying tests/cases/param_row_width.patch"
	@patch -s -p1 -d $(CHECKS_OUT)/param_fault < tests/cases/param_row_width.patch
	@if scripts/param_check.sh $(CHECKS_OUT)/param_fault/rtl $(CHECKS_OUT)/param_fault > $(CHECKS_OUT)/param_fault/check.log 2>&1; then \
	    echo "param-check-fault: the check passed a wrong row width"; exit 1; \
	fi
	@grep -q '^param-check: KNOTS = 3 fails lint' $(CHECKS_OUT)/param_fault/check.log && \
	    grep -q '^%Warning-SELRANGE' $(CHECKS_OUT)/param_fault/check.log || \
	    { echo "param-check-fault: the check failed for another reason (log $(CHECKS_OUT)/param_fault/check.log)"; exit 1; }
	@grep -m 2 'SELRANGE' $(CHECKS_OUT)/param_fault/check.log
	@echo "param-check-fault: the wrong row width at KNOTS = 3 was caught"

# Read-port slack and register file area from the routed database
READ_PORTS_DB ?= $(CHECKS_RESULTS)/6_final.odb
READ_PORTS_SPEF ?= $(if $(filter %6_final.odb,$(READ_PORTS_DB)),$(wildcard $(dir $(READ_PORTS_DB))6_final.spef))
READ_PORTS_REPORT ?= $(CHECKS_OUT)/read_ports/read_ports.txt
READ_PORTS_FUNC_SDC ?= constraints/func.sdc

read-ports: export READ_PORTS_SDC := $(READ_PORTS_FUNC_SDC)

read-ports:
	READ_PORTS_DB=$(READ_PORTS_DB) READ_PORTS_SPEF=$(READ_PORTS_SPEF) READ_PORTS_REPORT=$(READ_PORTS_REPORT) \
	openroad -no_init -no_splash -threads 2 -exit scripts/read_ports.tcl

# Remove one data register of port 5 from a copy of the database, which the check must reject
read-ports-fault:
	@rm -rf $(CHECKS_OUT)/read_ports_fault
	@mkdir -p $(CHECKS_OUT)/read_ports_fault
	@echo "read-ports-fault: running tests/cases/read_ports_fault.tcl on $(READ_PORTS_DB)"
	@READ_PORTS_DB=$(READ_PORTS_DB) READ_PORTS_FAULT_DB=$(CHECKS_OUT)/read_ports_fault/fault.odb \
	openroad -no_init -no_splash -threads 2 -exit tests/cases/read_ports_fault.tcl > $(CHECKS_OUT)/read_ports_fault/case.log 2>&1 || \
	    { tail -n 5 $(CHECKS_OUT)/read_ports_fault/case.log; echo "read-ports-fault: the case could not be made"; exit 1; }
	@if READ_PORTS_DB=$(CHECKS_OUT)/read_ports_fault/fault.odb READ_PORTS_REPORT=$(CHECKS_OUT)/read_ports_fault/read_ports.txt \
	    openroad -no_init -no_splash -threads 2 -exit scripts/read_ports.tcl > $(CHECKS_OUT)/read_ports_fault/check.log 2>&1; then \
	    echo "read-ports-fault: the check passed a register file without bit 7 of port 5"; exit 1; \
	fi
	@grep -q 'port 5 has 5 index and 19 data registers' $(CHECKS_OUT)/read_ports_fault/check.log || \
	    { echo "read-ports-fault: the check failed for another reason (log $(CHECKS_OUT)/read_ports_fault/check.log)"; exit 1; }
	@grep 'port 5 has' $(CHECKS_OUT)/read_ports_fault/check.log
	@echo "read-ports-fault: the missing register was caught"

# No TopMetal2 in the final GDS
NO_TM2_GDS ?= $(CHECKS_RESULTS)/6_final.gds

no-tm2:
	klayout -b -r scripts/no_tm2.py -rd gds=$(NO_TM2_GDS)

# Draw a small GDS with one TopMetal2 box, which the check must reject
no-tm2-fault:
	@rm -rf $(CHECKS_OUT)/no_tm2_fault
	@mkdir -p $(CHECKS_OUT)/no_tm2_fault
	@if klayout -b -r scripts/no_tm2.py -rd gds=$(CHECKS_OUT)/no_tm2_fault/fault.gds -rd case=tests/cases/no_tm2_fault.txt \
	    > $(CHECKS_OUT)/no_tm2_fault/check.log 2>&1; then \
	    echo "no-tm2-fault: the check passed a GDS with a TopMetal2 box"; exit 1; \
	fi
	@grep -q '^FAIL TopMetal2 1 placed shapes' $(CHECKS_OUT)/no_tm2_fault/check.log || \
	    { echo "no-tm2-fault: the check failed for another reason (log $(CHECKS_OUT)/no_tm2_fault/check.log)"; exit 1; }
	@grep '^FAIL' $(CHECKS_OUT)/no_tm2_fault/check.log
	@echo "no-tm2-fault: the TopMetal2 box was caught"

# Abstract against the routed database
ABSTRACT_LEF ?= $(VIEWS_OUT)/monreale_dmc.lef
ABSTRACT_DB ?= $(CHECKS_RESULTS)/6_final.odb

check-abstract:
	ABSTRACT_LEF=$(ABSTRACT_LEF) ABSTRACT_DB=$(ABSTRACT_DB) \
	openroad -python -no_init -no_splash -threads 2 -exit scripts/check_abstract.py

# Put four faults into a copy of the abstract, which the check must reject
check-abstract-fault:
	@rm -rf $(CHECKS_OUT)/abstract_fault
	@mkdir -p $(CHECKS_OUT)/abstract_fault
	@test -f $(ABSTRACT_LEF) || { echo "check-abstract-fault: missing $(ABSTRACT_LEF)"; exit 1; }
	@echo "check-abstract-fault: applying tests/cases/abstract_fault.sed to $(ABSTRACT_LEF)"
	@sed -f tests/cases/abstract_fault.sed $(ABSTRACT_LEF) > $(CHECKS_OUT)/abstract_fault/fault.lef
	@if ABSTRACT_LEF=$(CHECKS_OUT)/abstract_fault/fault.lef ABSTRACT_DB=$(ABSTRACT_DB) \
	    openroad -python -no_init -no_splash -threads 2 -exit scripts/check_abstract.py > $(CHECKS_OUT)/abstract_fault/check.log 2>&1; then \
	    echo "check-abstract-fault: the check passed a faulty abstract"; exit 1; \
	fi
	@for fault in 'pin VDD has USE missing' 'pin clk is Metal1' 'TopMetal1 obstructions cover [0-9]' 'obstructions on TopMetal2'; do \
	    grep -q "FAIL: .*$$fault" $(CHECKS_OUT)/abstract_fault/check.log || \
	    { echo "check-abstract-fault: '$$fault' was not reported (log $(CHECKS_OUT)/abstract_fault/check.log)"; exit 1; }; \
	done
	@grep 'FAIL' $(CHECKS_OUT)/abstract_fault/check.log | cut -c 1-150
	@echo "check-abstract-fault: all four faults were caught"

# Chip TopMetal2 rails over one placed copy of the abstract
RAILS_LEF ?= $(ABSTRACT_LEF)

integrator-rails:
	RAILS_LEF=$(RAILS_LEF) RAILS_OUT=$(CHECKS_OUT)/integrator_rails \
	openroad -no_init -no_splash -threads 2 -exit scripts/integrator_rails.tcl

# Move the VSS straps of a copy of the abstract to Metal5, which the session must reject
integrator-rails-fault:
	@rm -rf $(CHECKS_OUT)/integrator_rails_fault
	@mkdir -p $(CHECKS_OUT)/integrator_rails_fault
	@test -f $(RAILS_LEF) || { echo "integrator-rails-fault: missing $(RAILS_LEF)"; exit 1; }
	@echo "integrator-rails-fault: applying tests/cases/rails_fault.sed to $(RAILS_LEF)"
	@sed -f tests/cases/rails_fault.sed $(RAILS_LEF) > $(CHECKS_OUT)/integrator_rails_fault/fault.lef
	@if RAILS_LEF=$(CHECKS_OUT)/integrator_rails_fault/fault.lef RAILS_OUT=$(CHECKS_OUT)/integrator_rails_fault \
	    openroad -no_init -no_splash -threads 2 -exit scripts/integrator_rails.tcl > $(CHECKS_OUT)/integrator_rails_fault/check.log 2>&1; then \
	    echo "integrator-rails-fault: the session passed a block without TopMetal1 VSS pins"; exit 1; \
	fi
	@grep -q 'FAIL: VSS gets no TopMetal2 via' $(CHECKS_OUT)/integrator_rails_fault/check.log || \
	    { echo "integrator-rails-fault: the session failed for another reason (log $(CHECKS_OUT)/integrator_rails_fault/check.log)"; exit 1; }
	@grep 'FAIL' $(CHECKS_OUT)/integrator_rails_fault/check.log
	@echo "integrator-rails-fault: the unreachable VSS pin was caught"

# Lane 0 cells by function, from the final database and the synthesized netlist
LANE_CELLS_REPORT ?= runs/lane_cells.txt

.PHONY: lane-cells

lane-cells:
	LANE_CELLS_DB=$(CHECKS_RESULTS)/6_final.odb LANE_CELLS_NETLIST=$(CHECKS_RESULTS)/1_2_yosys.v \
	LANE_CELLS_REPORT=$(LANE_CELLS_REPORT) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	openroad -python -no_init -no_splash -threads 4 scripts/lane_cells.py

# Worst routed paths by class, one timing session per mode and corner
PATH_CLASSES_DB ?= $(CHECKS_RESULTS)/6_final.odb
PATH_CLASSES_SPEF ?= build/signoff/monreale_dmc/parasitics
PATH_CLASSES_SIGNOFF ?= build/signoff/monreale_dmc/report.json
PATH_CLASSES_OUT ?= $(CHECKS_OUT)/path_classes
PATH_CLASSES_REPORT ?= runs/paths.txt
PATH_CLASSES_THREADS ?= 2
PATH_CLASSES_SESSIONS = func/slow_1p08V_125C func/fast_1p32V_m40C shift/slow_1p08V_125C shift/fast_1p32V_m40C \
    capture/slow_1p08V_125C capture/fast_1p32V_m40C scan_enable/slow_1p08V_125C scan_enable/fast_1p32V_m40C
PATH_CLASSES_FUNC_SDC ?= constraints/func.sdc
PATH_CLASSES_ENV = PATH_CLASSES_DB=$(PATH_CLASSES_DB) PATH_CLASSES_SPEF=$(PATH_CLASSES_SPEF) PATH_CLASSES_FUNC_SDC=$(PATH_CLASSES_FUNC_SDC) \
    PATH_CLASSES_SIGNOFF=$(PATH_CLASSES_SIGNOFF) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)

.PHONY: path-classes path-classes-fault

path-classes:
	@rm -rf $(PATH_CLASSES_OUT)
	@mkdir -p $(PATH_CLASSES_OUT)
	@jobs=""; \
	for session in $(PATH_CLASSES_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; log=$(PATH_CLASSES_OUT)/$${mode}_$$corner.log; \
	    echo "path-classes: starting $$mode $$corner, log $$log"; \
	    $(PATH_CLASSES_ENV) PATH_CLASSES_OUT=$(PATH_CLASSES_OUT) PATH_CLASSES_MODE=$$mode PATH_CLASSES_CORNER=$$corner \
	    openroad -no_init -no_splash -threads $(PATH_CLASSES_THREADS) -exit scripts/path_classes.tcl > $$log 2>&1 & \
	    jobs="$$jobs $$!"; \
	done; \
	status=0; \
	for job in $$jobs; do wait $$job || status=1; done; \
	grep -h '^path-classes:' $(PATH_CLASSES_OUT)/*.log; \
	if [ $$status -ne 0 ]; then echo "path-classes: a session failed (logs in $(PATH_CLASSES_OUT))"; exit 1; fi
	PATH_CLASSES_STEP=table PATH_CLASSES_OUT=$(PATH_CLASSES_OUT) PATH_CLASSES_REPORT=$(PATH_CLASSES_REPORT) \
	tclsh scripts/path_classes.tcl

# Add two classes that match no path and compare with sign-off figures 10 ps off,
# and expect the session to report all three; then let scan_en arrive 39 ns late
path-classes-fault:
	@rm -rf $(CHECKS_OUT)/path_classes_fault
	@mkdir -p $(CHECKS_OUT)/path_classes_fault
	@python3 tests/cases/path_classes_signoff.py $(PATH_CLASSES_SIGNOFF) $(CHECKS_OUT)/path_classes_fault/signoff.json
	@echo "path-classes-fault: running func slow_1p08V_125C with tests/cases/path_classes_fault.tcl and figures 10 ps off"
	@if $(PATH_CLASSES_ENV) PATH_CLASSES_OUT=$(CHECKS_OUT)/path_classes_fault PATH_CLASSES_CASE=tests/cases/path_classes_fault.tcl \
	    PATH_CLASSES_SIGNOFF=$(CHECKS_OUT)/path_classes_fault/signoff.json \
	    openroad -no_init -no_splash -threads $(PATH_CLASSES_THREADS) -exit scripts/path_classes.tcl > $(CHECKS_OUT)/path_classes_fault/check.log 2>&1; then \
	    echo "path-classes-fault: the session passed the empty classes and the wrong sign-off figure"; exit 1; \
	fi
	@for fault in '"lane R9 rounding" matches no object' '"pixel in to pixel out" matches no setup path' \
	    'FAIL: the worst slack differs from sign-off: setup'; do \
	    grep -q "$$fault" $(CHECKS_OUT)/path_classes_fault/check.log || \
	    { echo "path-classes-fault: '$$fault' was not reported (log $(CHECKS_OUT)/path_classes_fault/check.log)"; exit 1; }; \
	done
	@grep -E 'matches no|FAIL' $(CHECKS_OUT)/path_classes_fault/check.log | cut -c 1-160
	@echo "path-classes-fault: running scan_enable slow_1p08V_125C with tests/cases/path_classes_late_scan_en.sdc"
	@if $(PATH_CLASSES_ENV) PATH_CLASSES_OUT=$(CHECKS_OUT)/path_classes_fault PATH_CLASSES_MODE=scan_enable \
	    PATH_CLASSES_SDC_CASE=tests/cases/path_classes_late_scan_en.sdc \
	    openroad -no_init -no_splash -threads $(PATH_CLASSES_THREADS) -exit scripts/path_classes.tcl > $(CHECKS_OUT)/path_classes_fault/scan_enable.log 2>&1; then \
	    echo "path-classes-fault: the session passed a scan enable that arrives after the capture edge"; exit 1; \
	fi
	@grep -q 'class "scan enable to scan and test enables" misses setup' $(CHECKS_OUT)/path_classes_fault/scan_enable.log || \
	    { echo "path-classes-fault: the late scan enable was not reported (log $(CHECKS_OUT)/path_classes_fault/scan_enable.log)"; exit 1; }
	@grep -E 'FAIL' $(CHECKS_OUT)/path_classes_fault/scan_enable.log | cut -c 1-160
	@echo "path-classes-fault: both empty classes, the setup disagreement and the late scan enable were caught"

# Hand-off constraints read back on the hand-off netlist
# Each mode is timed at both corners, once on the views' parasitics and once on
# sign-off's, and its worst slacks are held to sign-off's report. The hand-off port
# delays refer to the slow corner's mean-arrival registers, while sign-off picks other
# ones at the fast corner, whose clocks arrive 6.6 ps (clk) and 0.5 ps (s_axil_aclk)
# later there. Paths through ports may therefore differ by that much at the fast corner.
SDC_READBACK_VIEWS ?= $(VIEWS_OUT)
SDC_READBACK_SIGNOFF_SPEF ?= build/signoff/monreale_dmc/parasitics
SDC_READBACK_REPORT ?= build/signoff/monreale_dmc/report.json
# The slow views carry the fill as grounded metal, so their figures are the fill timing's.
SDC_READBACK_VIEWS_SLOW_REPORT ?= $(SDC_READBACK_REPORT)
# The hand-off SDC keeps the slow corner's reference register at the fast corner too,
# where sign-off takes the register nearest that corner's mean arrival. Port setup at the
# fast corner then moves by that register's offset, 31 ps in run 18, against more than
# 3.8 ns of fast-corner setup slack.
SDC_READBACK_TOLERANCE_slow ?= 0.001
SDC_READBACK_TOLERANCE_fast ?= 0.010
SDC_READBACK_SETUP_TOLERANCE_slow ?= 0.001
SDC_READBACK_SETUP_TOLERANCE_fast ?= 0.050
SDC_READBACK_OUT ?= $(CHECKS_OUT)/sdc_readback

sdc_readback = READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_PARASITICS=$(3) READBACK_SDC=$(4) \
	READBACK_SPEF=$(5) READBACK_NETLIST=$(SDC_READBACK_VIEWS)/monreale_dmc.v \
	READBACK_REPORT=$$( [ $(3) = views ] && [ $(2) = slow ] && echo $(SDC_READBACK_VIEWS_SLOW_REPORT) || echo $(SDC_READBACK_REPORT) ) \
	READBACK_TOLERANCE=$$( [ $(2) = slow ] && echo $(SDC_READBACK_TOLERANCE_slow) || echo $(SDC_READBACK_TOLERANCE_fast) ) \
	READBACK_SETUP_TOLERANCE=$$( [ $(2) = slow ] && echo $(SDC_READBACK_SETUP_TOLERANCE_slow) || \
	  echo $(SDC_READBACK_SETUP_TOLERANCE_fast) ) \
	sta -no_init -no_splash -threads 4 -exit scripts/sdc_readback.tcl

sdc-readback:
	@mkdir -p $(SDC_READBACK_OUT)
	@status=0; \
	for mode in func shift capture; do \
	  for corner in slow fast; do \
	    signoff_corner=$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ); \
	    for parasitics in views signoff; do \
	      spef=$$( [ $$parasitics = views ] && echo $(SDC_READBACK_VIEWS)/monreale_dmc_$$corner.spef || \
	        echo $(SDC_READBACK_SIGNOFF_SPEF)/$$signoff_corner.spef ); \
	      log=$(SDC_READBACK_OUT)/$${mode}_$${corner}_$$parasitics.log; \
	      $(call sdc_readback,$$mode,$$corner,$$parasitics,$(SDC_READBACK_VIEWS)/monreale_dmc_$$mode.sdc,$$spef) \
	        > $$log 2>&1 || status=1; \
	      grep '^sdc-readback' $$log || { tail -n 5 $$log; status=1; }; \
	      grep -q ': PASS$$' $$log || status=1; \
	    done; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "sdc-readback: FAIL"; exit 1; fi; \
	echo "sdc-readback: PASS, 12 runs"

# Rename one port in a copy of the functional hand-off SDC, which the read-back must reject
sdc-readback-fault:
	@rm -rf $(SDC_READBACK_OUT)/fault
	@mkdir -p $(SDC_READBACK_OUT)/fault
	@echo "sdc-readback-fault: applying tests/cases/sdc_renamed_port.sed"
	@sed -f tests/cases/sdc_renamed_port.sed $(SDC_READBACK_VIEWS)/monreale_dmc_func.sdc > $(SDC_READBACK_OUT)/fault/func.sdc
	@if cmp -s $(SDC_READBACK_VIEWS)/monreale_dmc_func.sdc $(SDC_READBACK_OUT)/fault/func.sdc; then \
	    echo "sdc-readback-fault: the case renamed nothing"; exit 1; \
	fi
	@if $(call sdc_readback,func,slow,views,$(SDC_READBACK_OUT)/fault/func.sdc,$(SDC_READBACK_VIEWS)/monreale_dmc_slow.spef) \
	    > $(SDC_READBACK_OUT)/fault/check.log 2>&1; then \
	    echo "sdc-readback-fault: the check passed a port that does not exist"; exit 1; \
	fi
	@grep -m 2 'Warning' $(SDC_READBACK_OUT)/fault/check.log || true
	@grep 'FAIL' $(SDC_READBACK_OUT)/fault/check.log || true
	@grep -q "port 's_axis_frame_start' not found" $(SDC_READBACK_OUT)/fault/check.log || \
	    { echo "sdc-readback-fault: the check failed for another reason (log $(SDC_READBACK_OUT)/fault/check.log)"; exit 1; }
	@echo "sdc-readback-fault: the renamed port was caught"

