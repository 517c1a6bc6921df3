# Output controls through resets

RESET_BENCH_OUT ?= build/reset_bench
RESET_BENCH_SOURCES := tests/reset/dmc_reset_outputs_tb.sv
RESET_BENCH_PROGRAM := $(RESET_BENCH_OUT)/obj/Vdmc_reset_outputs_tb
RESET_BENCH_SEEDS ?= 1 2 3
RESET_BENCH_MUTANTS ?= $(sort $(wildcard tests/cases/reset_outputs_*.patch))
RESET_BENCH_MUTANT_SEED ?= 4

# Build the bench into folder $(1) from the sources $(2), with bench.mk's models and flags
reset_bench_build = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -DFUNCTIONAL -j $(BENCH_THREADS) --top-module dmc_reset_outputs_tb \
  --Mdir $(1)/obj -o Vdmc_reset_outputs_tb \
  $(BENCH_MODELS) $(2) $(RESET_BENCH_SOURCES) > $(1)/build.log 2>&1

# Run program $(1) with seed $(2) into log $(3), and pass it only on exit status 0 and a last line BENCH PASS
# Verilator's own closing lines begin with a dash and are skipped.
reset_bench_run = timeout 60 $(1) +seed=$(2) +period_ns=$(BENCH_PERIOD_NS) > $(3) 2>&1 && ! grep -q 'BENCH FAIL' $(3) && \
  grep -v -e '^- ' -e '^\s*$$' $(3) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: bench-reset-outputs bench-reset-outputs-mutants

$(RESET_BENCH_PROGRAM): $(BENCH_RTL) $(RESET_BENCH_SOURCES) tb/bench.mk tests/reset/reset_bench.mk
	@mkdir -p $(RESET_BENCH_OUT)
	@echo "bench-reset-outputs: building the bench"
	@$(call reset_bench_build,$(RESET_BENCH_OUT),$(BENCH_RTL)) \
	  || { grep -m 5 '%Error' $(RESET_BENCH_OUT)/build.log; echo "bench-reset-outputs: the bench did not build"; exit 1; }

# Run each seed with its own log
bench-reset-outputs: $(RESET_BENCH_PROGRAM)
	@status=0; \
	for seed in $(RESET_BENCH_SEEDS); do \
	  log=$(RESET_BENCH_OUT)/run.seed$$seed.log; \
	  start=$$(date +%s.%N); \
	  if $(call reset_bench_run,$(RESET_BENCH_PROGRAM),$$seed,$$log); then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  printf 'bench-reset-outputs: %s seed %s %6.2f s  %s\n' $$verdict $$seed $$seconds \
	    "$$(grep -m 1 -e 'BENCH FAIL' -e '%Error' $$log || grep -m 1 'rst_n fell' $$log || true)"; \
	done; \
	exit $$status

# Apply each mutant to its own copy of the RTL, which must fail one of the checks
# The unchanged design must pass the same seed first, so that a run that fails
# for every design cannot count as catching the mutants.
bench-reset-outputs-mutants: $(RESET_BENCH_PROGRAM) $(RESET_BENCH_MUTANTS)
	@echo "bench-reset-outputs-mutants: running seed $(RESET_BENCH_MUTANT_SEED) on the unchanged design"
	@$(call reset_bench_run,$(RESET_BENCH_PROGRAM),$(RESET_BENCH_MUTANT_SEED),$(RESET_BENCH_OUT)/run.unchanged.log) || \
	  { echo "bench-reset-outputs-mutants: the run fails on the unchanged design (log $(RESET_BENCH_OUT)/run.unchanged.log)"; exit 1; }
	@test -n "$(RESET_BENCH_MUTANTS)" || { echo "bench-reset-outputs-mutants: no tests/cases/reset_outputs_*.patch"; exit 1; }
	@survivors=0; \
	for patch in $(RESET_BENCH_MUTANTS); do \
	  name=$$(basename $$patch .patch); \
	  work=$(RESET_BENCH_OUT)/$$name; \
	  rm -rf $$work; \
	  mkdir -p $$work; \
	  cp -r rtl $$work/rtl; \
	  echo "bench-reset-outputs-mutants: $$name: applying $$patch"; \
	  patch -s -p1 -d $$work < $$patch || { echo "bench-reset-outputs-mutants: $$name does not apply"; exit 1; }; \
	  if diff -rq rtl $$work/rtl > /dev/null; then echo "bench-reset-outputs-mutants: $$name changes nothing"; exit 1; fi; \
	  echo "bench-reset-outputs-mutants: $$name: building the bench on the patched copy"; \
	  $(call reset_bench_build,$$work,$(patsubst rtl/%,$$work/rtl/%,$(BENCH_RTL))) \
	    || { grep -m 5 '%Error' $$work/build.log; echo "bench-reset-outputs-mutants: $$name: the bench did not build"; exit 1; }; \
	  echo "bench-reset-outputs-mutants: $$name: running seed $(RESET_BENCH_MUTANT_SEED)"; \
	  if $(call reset_bench_run,$$work/obj/Vdmc_reset_outputs_tb,$(RESET_BENCH_MUTANT_SEED),$$work/run.log); then \
	    echo "bench-reset-outputs-mutants: $$name: SURVIVED, the run passed"; \
	    survivors=$$((survivors + 1)); \
	  elif grep -q '^BENCH FAIL: check ' $$work/run.log; then \
	    echo "bench-reset-outputs-mutants: $$name: caught by $$(grep -m 1 '^BENCH FAIL' $$work/run.log)"; \
	  else \
	    echo "bench-reset-outputs-mutants: $$name: the run failed outside the checks (log $$work/run.log)"; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	if [ $$survivors -ne 0 ]; then echo "bench-reset-outputs-mutants: $$survivors of $(words $(RESET_BENCH_MUTANTS)) mutants not caught"; exit 1; fi; \
	echo "bench-reset-outputs-mutants: all $(words $(RESET_BENCH_MUTANTS)) mutants caught"
