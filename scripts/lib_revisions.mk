# Standard-cell Liberty revisions

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

LIB_REVISIONS_OUT ?= build/librev
LIB_REVISIONS_ODB ?= $(FLOW_RESULTS)/6_final.odb
LIB_REVISIONS_OLD ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
LIB_REVISIONS_NEW ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
LIB_REVISIONS_REPORT ?= runs/lib_revisions.txt
LIB_REVISIONS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# SCD and CLK slews (ns) of the worst shift-mode hold path at fast_1p32V_m40C, from sign-off of
# the run-7 database with revision 0.1.4, so that the report also gives the constraint at that point
LIB_REVISIONS_SLEWS ?= 0.0716,0.0346

LIB_REVISIONS = python3 scripts/lib_revisions.py --old $(LIB_REVISIONS_OLD) --cells $(LIB_REVISIONS_OUT)/masters.txt

.PHONY: lib-revisions lib-revisions-fault

# List the cell masters of the routed database
$(LIB_REVISIONS_OUT)/masters.txt: $(LIB_REVISIONS_ODB)
	@mkdir -p $(LIB_REVISIONS_OUT)
	@echo "lib-revisions: listing the cell masters of $<"
	@rm -f $@.tmp
	@printf '%s\n' \
	  'if {[catch {' \
	  '  read_db $<' \
	  '  set counts [dict create]' \
	  '  foreach inst [[ord::get_db_block] getInsts] { dict incr counts [[$$inst getMaster] getName] }' \
	  '  set list [open $@.tmp w]' \
	  '  puts $$list "# masters of $<"' \
	  '  dict for {master count} $$counts { puts $$list "$$master $$count" }' \
	  '  close $$list' \
	  '} error]} { puts "lib-revisions: FAIL: $$error"; exit 1 }' \
	  | openroad -no_init -no_splash -threads 1 > $(LIB_REVISIONS_OUT)/masters.log 2>&1 || \
	  { tail -n 5 $(LIB_REVISIONS_OUT)/masters.log; exit 1; }
	@mv $@.tmp $@

lib-revisions: $(LIB_REVISIONS_OUT)/masters.txt
	$(LIB_REVISIONS) --new $(LIB_REVISIONS_NEW) --slews $(LIB_REVISIONS_SLEWS) --report $(LIB_REVISIONS_REPORT)

# Damage the fast-corner file of the new revision in two ways, each of which the script must reject
lib-revisions-fault: $(LIB_REVISIONS_OUT)/masters.txt
	@for case in truncated missing_cell; do \
	  folder=$(LIB_REVISIONS_OUT)/fault_$$case; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  for corner in $(LIB_REVISIONS_CORNERS); do \
	    ln -s $(LIB_REVISIONS_NEW)/sg13g2_stdcell_$$corner.lib $$folder/sg13g2_stdcell_$$corner.lib; \
	  done; \
	  echo "lib-revisions-fault: applying tests/cases/lib_revisions_$$case.sed"; \
	  rm $$folder/sg13g2_stdcell_fast_1p32V_m40C.lib; \
	  sed -f tests/cases/lib_revisions_$$case.sed $(LIB_REVISIONS_NEW)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	    > $$folder/sg13g2_stdcell_fast_1p32V_m40C.lib; \
	  if $(LIB_REVISIONS) --new $$folder --report $$folder/report.txt > $$folder/check.log 2>&1; then \
	    echo "lib-revisions-fault: the script passed the $$case file"; exit 1; \
	  fi; \
	done
	@grep -q 'FAIL: .*fast_1p32V_m40C.lib: file ends inside cell (sg13g2_sdfrbpq_1)' $(LIB_REVISIONS_OUT)/fault_truncated/check.log || \
	  { echo "lib-revisions-fault: the truncated file failed for another reason (log $(LIB_REVISIONS_OUT)/fault_truncated/check.log)"; exit 1; }
	@grep -q 'FAIL: cell sg13g2_sdfrbpq_1 (.*) is missing from .*fast_1p32V_m40C.lib' $(LIB_REVISIONS_OUT)/fault_missing_cell/check.log || \
	  { echo "lib-revisions-fault: the missing cell failed for another reason (log $(LIB_REVISIONS_OUT)/fault_missing_cell/check.log)"; exit 1; }
	@grep -h 'FAIL' $(LIB_REVISIONS_OUT)/fault_truncated/check.log $(LIB_REVISIONS_OUT)/fault_missing_cell/check.log
	@echo "lib-revisions-fault: the truncated file and the missing cell were caught"
