# Reset clears of the valid flip-flops

RESET_RELEASE_OUT = build/checks/reset_release
RESET_RELEASE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RESET_RELEASE_MACROS = $(foreach macro,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,\
  --macro-liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
RESET_RELEASE_RUN = python3 scripts/reset_release.py --liberty $(RESET_RELEASE_LIBERTY) $(RESET_RELEASE_MACROS)

.PHONY: reset-release grade-reset-release reset-release-fault

# Prove the clears and their release on the final netlist of each layout
reset-release:
	$(RESET_RELEASE_RUN) $(RESET_RESULTS)/6_final.v --label 1.8 --work $(RESET_RELEASE_OUT)/1.8 \
	  --report runs/reset_release.txt

grade-reset-release:
	$(RESET_RELEASE_RUN) $(GRADE_RESULTS)/6_final.v --label grade --work $(RESET_RELEASE_OUT)/grade \
	  --report runs/grade_120/reset_release.txt

# Run the proofs on release 1.5's netlist, whose valid flip-flops have RESET_B tied high
# Every clear proof must fail there, and every other proof pass.
reset-release-fault:
	mkdir -p $(RESET_RELEASE_OUT)/fault
	if $(RESET_RELEASE_RUN) $(CAPTURE_RESULTS)/6_final.v --label fault --work $(RESET_RELEASE_OUT)/fault \
	  --report $(RESET_RELEASE_OUT)/fault/report.txt > $(RESET_RELEASE_OUT)/fault/run.log 2>&1; then \
	  echo "reset-release-fault: release 1.5's netlist passed"; exit 1; fi
	test "$$(grep -c '^FAIL  clear ' $(RESET_RELEASE_OUT)/fault/report.txt)" = 5
	test "$$(grep -c '^FAIL' $(RESET_RELEASE_OUT)/fault/report.txt)" = 5
	grep '^FAIL' $(RESET_RELEASE_OUT)/fault/report.txt
	@echo "reset-release-fault: the five clears tied high in release 1.5 were caught"
