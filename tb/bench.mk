# TESTBENCH
# The runs and the RTL come from design.json, so that make and signoff run
# the same list.

BENCH_JSON ?= design.json
BENCH_BUILD ?= build/bench
BENCH_CASES ?= tests/cases
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.889
BENCH_DIRECTIONS ?= 2 3 4 5 6 7 8
BENCH_DIRECTIONS_BUILD ?= build

BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["files"]))')
BENCH_INC := $(shell python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("$(BENCH_JSON)")).get("inc") or []))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')

# The kit's clock gate model relies on timing checks that Verilator does not
# run, so our own builds use a zero-delay model. signoff brings its own.
BENCH_MODELS := tb/fakeram_256x128.v tb/ICGx1_ASAP7_75t_R.v
BENCH_FLAGS := --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
  --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module fcs_tb -o Vfcs_tb

# Builds one bench: $(1) folder, $(2) bench source.
bench_build = verilator $(BENCH_FLAGS) $(BENCH_INC) -Mdir $(1) $(BENCH_MODELS) $(BENCH_RTL) $(2) \
  > $(1).build.log 2>&1 || { tail -30 $(1).build.log; exit 1; }

# Runs every run of one bench: $(1) folder, $(2) extra plusargs. A run
# passes when its last line, Verilator's own closing lines aside, is BENCH
# PASS and no line says BENCH FAIL.
bench_runs = failed=0; \
  for run in $(BENCH_RUNS); do \
    args=$$(echo $$run | tr ',' ' '); \
    name=$$(echo $$run | tr -d '+' | tr '=,' '-_'); \
    log=$(1)/$$name.log; \
    start=$$(date +%s.%N); \
    $(1)/Vfcs_tb $$args $(2) +verilator+rand+reset+2 +verilator+seed+7 +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
    last=$$(grep -v '^- ' $$log | tail -1); \
    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
      printf '%-28s PASS %6.1f s\n' "$$args" $$seconds; \
    else \
      printf '%-28s FAIL %6.1f s  %s\n' "$$args" $$seconds "$$last"; \
      grep -m 6 -E '^(ERROR|MISMATCH)' $$log | sed 's/^/    /'; \
      failed=$$((failed + 1)); \
    fi; \
  done; \
  [ $$failed -eq 0 ] || { echo "$$failed runs failed, logs in $(1)"; exit 1; }

.PHONY: bench bench-build bench-directions

bench-build:
	@mkdir -p $(BENCH_BUILD)
	@$(call bench_build,$(BENCH_BUILD),tb/fcs_tb.sv)

bench: bench-build
	@$(call bench_runs,$(BENCH_BUILD),+cases=$(BENCH_CASES))

# The same bench for each NUM_DIRECTIONS, with the parameter set on dut
# and the cases generated for it.
bench-directions:
	@failed=""; \
	for n in $(BENCH_DIRECTIONS); do \
	  echo "NUM_DIRECTIONS $$n"; \
	  folder=$(BENCH_DIRECTIONS_BUILD)/bench_directions_$$n; \
	  mkdir -p $$folder; \
	  python3 tests/cases/gen.py --directions $$n --out $(BENCH_DIRECTIONS_BUILD)/cases_$$n > $$folder.cases.log 2>&1 \
	    || { tail -20 $$folder.cases.log; exit 1; }; \
	  sed 's/^  fcs dut (/  fcs #(.NUM_DIRECTIONS('$$n')) dut (/' tb/fcs_tb.sv > $$folder/fcs_tb.sv; \
	  grep -q "NUM_DIRECTIONS($$n)) dut" $$folder/fcs_tb.sv || { echo "dut not found in tb/fcs_tb.sv"; exit 1; }; \
	  $(MAKE) --no-print-directory -f tb/bench.mk bench-one BENCH_ONE=$$folder BENCH_ONE_N=$$n \
	    BENCH_JSON=$(BENCH_JSON) BENCH_DIRECTIONS_BUILD=$(BENCH_DIRECTIONS_BUILD) || failed="$$failed $$n"; \
	done; \
	[ -z "$$failed" ] || { echo "runs failed for NUM_DIRECTIONS$$failed"; exit 1; }

.PHONY: bench-one
bench-one:
	@$(call bench_build,$(BENCH_ONE)/obj,$(BENCH_ONE)/fcs_tb.sv)
	@$(call bench_runs,$(BENCH_ONE)/obj,+cases=$(BENCH_DIRECTIONS_BUILD)/cases_$(BENCH_ONE_N) +directions=$(BENCH_ONE_N))
