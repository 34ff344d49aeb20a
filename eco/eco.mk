# ECO: ALPHA OVERRIDE
# Release 1.2 is an ECO on the routed database of release 1.1. The patches
# in eco/ are applied, in name order, to a copy of the RTL, bench, model and
# case generator in the build folder; the committed sources stay those of
# release 1.1, and make still builds its database.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-bench

# The copy is remade from scratch whenever a patch or a copied file changes.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/source.hash: FORCE
	@mkdir -p $(ECO_SRC)
	@$(call digest,$(ECO_PATCHES) eco/copy_design.py $(RTL_FILES) $(wildcard rtl/*.vh) $(wildcard tb/*) \
	  $(wildcard model/*.py) tests/cases/gen.py $(DESIGN_JSON),,true)
$(ECO_SRC)/design.json: $(ECO_SRC)/source.hash
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	@mkdir -p $(ECO_SRC)/tests/cases
	@cp -r rtl tb model $(ECO_SRC)/
	@cp tests/cases/gen.py $(ECO_SRC)/tests/cases/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@python3 $(ECO_SRC)/tests/cases/gen.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/cases.log 2>&1 \
	  || { tail -20 $(ECO_SRC)/cases.log; exit 1; }
	@python3 eco/copy_design.py --design $(DESIGN_JSON) --root $(ECO_SRC) --out $@

# The bench of the patched copy, run as make bench runs release 1.1's. The
# copy's runs name their cases folder, which the run names here leave out.
eco-bench: eco-src
	@$(MAKE) --no-print-directory eco-bench-run ECO_BENCH=1 BENCH_JSON=$(ECO_SRC)/design.json

ifdef ECO_BENCH
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" +cases=$(ECO_SRC)/tests/cases", "").replace(" ", ",") for p in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))')
endif

.PHONY: eco-bench-run
eco-bench-run:
	@mkdir -p $(ECO_BUILD)/bench
	@$(call bench_build,$(ECO_BUILD)/bench,$(ECO_SRC)/tb/fcs_tb.sv)
	@$(call bench_runs,$(ECO_BUILD)/bench,+cases=$(ECO_SRC)/tests/cases)
