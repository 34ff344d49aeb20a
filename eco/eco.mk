# ECO: ALPHA OVERRIDE
# Release 1.2 is an ECO on the routed database of release 1.1. The patches
# in eco/ are applied, in name order, to a copy of the RTL, bench, model,
# case generator and constraints in the build folder; the committed sources
# stay those of release 1.1, and make still builds its database.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_REPORTS := $(ECO_BUILD)/reports

# Run time and peak memory of each ECO stage go into its log.
eco_run = mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs; /usr/bin/time -f 'STAGE $(1) elapsed %e s, peak memory %M kB' \
  $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(ECO_BUILD)/logs/$(1).log; exit 1; }; tail -1 $(ECO_BUILD)/logs/$(1).log

.PHONY: eco-src eco-bench eco-synth

# The copy is remade from scratch whenever a patch or a copied file changes.
eco-src: $(ECO_SRC)/design.json
$(ECO_SRC)/source.hash: FORCE
	@mkdir -p $(ECO_SRC)
	@$(call digest,$(ECO_PATCHES) eco/copy_design.py $(RTL_FILES) $(wildcard rtl/*.vh) $(wildcard tb/*) \
	  $(wildcard model/*.py) tests/cases/gen.py $(SDC_FUNC) $(SDC_SHIFT) $(DESIGN_JSON),,true)
$(ECO_SRC)/design.json: $(ECO_SRC)/source.hash
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/constraints
	@mkdir -p $(ECO_SRC)/tests/cases
	@cp -r rtl tb model constraints $(ECO_SRC)/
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

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.1, on the patched copy.
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.hash: $(ECO_SRC)/design.json FORCE
	@$(call digest,flow/synth.tcl $(ECO_RTL) $(wildcard $(ECO_SRC)/rtl/*.vh),$(TOP) $(SYNTH_PERIOD_PS),yosys -V)
$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.hash
	@$(call eco_run,1_synth,env BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) RTL_FILES="$(ECO_RTL)" \
	  RTL_INCLUDES=$(ECO_SRC)/rtl yosys -c flow/synth.tcl)

# CONES
# The registers, gates and outputs whose fan-in cones differ from release
# 1.1, and their cones from the patched netlist (see eco/netlist_cones.py).
ECO_START := $(BUILD)/final.odb
ECO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
ECO_LIBERTY = $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(foreach flavor,LVT RVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavor)_TT_nldm_*.lib.gz)))
# The slowest groups, the detector squares, take about 5 minutes alone and
# more beside other runs. A group stopped at the limit takes its new cones,
# which is correct but makes the ECO larger.
ECO_PROOF_SECONDS ?= 1200
eco-cones: $(ECO_BUILD)/cones.tcl
$(ECO_BUILD)/cones.hash: $(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/final.v FORCE
	@$(call digest,$(ECO_BUILD)/1_synth.v $(BUILD)/1_synth.v $(BUILD)/final.v eco/netlist_cones.py,$(ECO_PROOF_SECONDS) $(THREADS),yosys -V)
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/cones.hash
	@rm -rf $(ECO_BUILD)/proofs
	@$(call eco_run,cones,python3 eco/netlist_cones.py --old $(BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	  --database $(BUILD)/final.v --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --work $(ECO_BUILD)/proofs --jobs $(THREADS) \
	  --seconds $(ECO_PROOF_SECONDS) --out $@.tmp --summary $(ECO_REPORTS)/cones.txt)
	@mv $@.tmp $@
	@grep -v '^  ' $(ECO_REPORTS)/cones.txt

# FUNCTIONAL ECO ON THE ROUTED DATABASE
# The cones go into release 1.1's final database, the dead cells leave it,
# only the new cells are placed, and only the nets whose pins changed and
# their neighbours are routed again (see eco/eco.tcl).
ECO_SDC_FUNC := $(ECO_SRC)/constraints/func.sdc
ECO_SDC_SHIFT := $(ECO_SRC)/constraints/shift.sdc
ECO_OPENROAD = env BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) $(OPENROAD)
eco-route: $(ECO_BUILD)/10_eco.odb
$(ECO_BUILD)/10_eco.hash: $(ECO_START) $(ECO_BUILD)/cones.tcl FORCE
	@$(call digest,$(ECO_START) $(ECO_BUILD)/cones.tcl $(COMMON) eco/eco.tcl eco/eco_procs.tcl flow/eco_nets.tcl $(ECO_SDC_FUNC),$(THREADS),openroad -version)
$(ECO_BUILD)/10_eco.odb: $(ECO_BUILD)/10_eco.hash
	@$(call eco_run,10_eco,env ECO_START=$(ECO_START) ECO_CONES=$(ECO_BUILD)/cones.tcl $(ECO_OPENROAD) eco/eco.tcl)

# REPAIR ON THE EXTRACTED ECO LAYOUT
# Setup, hold, slew and capacitance are repaired with the cells of release
# 1.1 held as they are, so repair adds buffers and sizes only new cells (see
# eco/eco_repair.tcl).
eco-repair: $(ECO_BUILD)/10_eco_local.odb
$(ECO_BUILD)/10_eco_local.hash: $(ECO_BUILD)/10_eco.odb FORCE
	@$(call digest,$< $(COMMON) flow/extract.tcl eco/eco_repair.tcl eco/eco_procs.tcl flow/eco_nets.tcl $(ECO_SDC_FUNC),$(THREADS),openroad -version)
$(ECO_BUILD)/10_eco_local.odb: $(ECO_BUILD)/10_eco_local.hash
	@$(call eco_run,10_extract,env EXTRACT_DB=10_eco.odb EXTRACT_SPEF=10_eco.spef $(ECO_OPENROAD) flow/extract.tcl)
	@$(call eco_run,10_eco_repair,$(ECO_OPENROAD) eco/eco_repair.tcl)

# FINAL DATABASE, GDS AND VIEWS
# The stages after the routed ECO are release 1.1's rules, run on the ECO
# build folder. The routed ECO database is taken as it is, so that make does
# not follow its rule back into release 1.1's stages there.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RUNS=$(ECO_BUILD)/runs SDC_FUNC=$(ECO_SDC_FUNC) \
  SDC_SHIFT=$(ECO_SDC_SHIFT) -o $(ECO_BUILD)/10_eco_local.odb
.PHONY: eco-cones eco-route eco-repair eco-final eco-views
eco-final: $(ECO_BUILD)/10_eco_local.odb
	@mkdir -p $(ECO_BUILD)/runs
	@$(ECO_MAKE) gds
eco-views: eco-final
	@$(ECO_MAKE) -o $(ECO_BUILD)/final.odb -o $(ECO_BUILD)/final.gds views

# The netlist of the start database comes with it.
$(BUILD)/final.v: $(BUILD)/final.odb ;

# ECO LEF AGAINST RELEASE 1.1
# The ECO layout's LEF must have release 1.1's outline and every pin shape.
# A copy with out_valid one M4 track north must fail on exactly that pin.
ECO_VIEWS ?= build/eco/views
.PHONY: eco-lef-check eco-lef-check-broken
eco-lef-check:
	@python3 eco/lef_compare.py $(VIEWS)/fcs.lef $(ECO_VIEWS)/fcs.lef

eco-lef-check-broken:
	@folder=$(VIEWS_CHECK)/eco_lef_broken; \
	mkdir -p $$folder; \
	awk '/^  PIN out_valid$$/ { pin = 1 } /^  END out_valid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0; edits++ } \
	  { print } END { exit edits != 1 }' $(ECO_VIEWS)/fcs.lef > $$folder/fcs.lef \
	  || { echo "eco-lef-check-broken: no single out_valid shape to move"; exit 1; }; \
	if python3 eco/lef_compare.py $(VIEWS)/fcs.lef $$folder/fcs.lef > $$folder/compare.log; then \
	  cat $$folder/compare.log; echo "eco-lef-check-broken: the moved pin passed"; exit 1; \
	fi; \
	[ "$$(grep '^FAIL' $$folder/compare.log)" = "FAIL pin out_valid differs" ] \
	  || { cat $$folder/compare.log; echo "eco-lef-check-broken: did not fail on out_valid alone"; exit 1; }; \
	echo "eco-lef-check-broken: failed as expected on out_valid"
