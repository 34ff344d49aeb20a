SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# SETTINGS
DESIGN_JSON ?= design.json
BUILD ?= build/fcs
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))')
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
RUNS := runs

export TOP BUILD REPORTS THREADS FLOW_HOME PLATFORM_DIR RTL_FILES RTL_INCLUDES SDC_FUNC SDC_SHIFT RUNS
export TMPDIR := /tmp

# Each stage reruns only when the content of its inputs changes. A stage's
# .hash file is rewritten only when the digest of its inputs differs, and the
# checkpoint depends on it, so a fresh checkout with new dates rebuilds nothing.
# The digest holds each input's content and its name inside the build folder,
# not the folder's path, so a build in another folder with the same content
# reruns nothing.
digest = { sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|'; printf '%s\n' $(2); $(3); } | sha256sum | cut -d' ' -f1 > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run time and peak memory of each stage go into its log.
run = mkdir -p $(REPORTS) $(LOGS); /usr/bin/time -f 'STAGE $(1) elapsed %e s, peak memory %M kB' \
  $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; tail -1 $(LOGS)/$(1).log

COMMON := flow/common.tcl flow/macros.tcl
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth floorplan pdn scan place stitch detail cts grt route eco eco-local eco-split final gds pictures views signoff report check early ci clean FORCE
all: report

# SYNTHESIS
SYNTH_PERIOD_PS ?= 889
export SYNTH_PERIOD_PS
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.hash: FORCE
	@mkdir -p $(BUILD)
	@$(call digest,flow/synth.tcl $(RTL_FILES) $(wildcard $(addsuffix /*.vh,$(RTL_INCLUDES))) $(DESIGN_JSON),$(TOP) $(SYNTH_PERIOD_PS),yosys -V)
$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	@$(call run,1_synth,yosys -c flow/synth.tcl)

# FLOORPLAN
UTILIZATION ?= 0.56
export UTILIZATION
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	@$(call digest,$< $(COMMON) flow/floorplan.tcl flow/pin_plan.csv $(SDC_FUNC),$(UTILIZATION),openroad -version)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	@$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

# POWER GRID
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.hash: $(BUILD)/2_floorplan.odb FORCE
	@$(call digest,$< $(COMMON) flow/pdn.tcl,,openroad -version)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	@$(call run,3_pdn,$(OPENROAD) flow/pdn.tcl)

# SCAN FLOPS
scan: $(BUILD)/4_scan.odb
$(BUILD)/4_scan.hash: $(BUILD)/3_pdn.odb FORCE
	@$(call digest,$< $(BUILD)/1_synth_instances.txt $(COMMON) flow/scan.tcl,,openroad -version)
$(BUILD)/4_scan.odb: $(BUILD)/4_scan.hash
	@$(call run,4_scan,$(OPENROAD) flow/scan.tcl)

# GLOBAL PLACEMENT
place: $(BUILD)/5_gpl.odb
$(BUILD)/5_gpl.hash: $(BUILD)/4_scan.odb FORCE
	@$(call digest,$< $(COMMON) flow/slices.tcl flow/place.tcl $(SDC_FUNC),$(THREADS),openroad -version)
$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.hash
	@$(call run,5_gpl,$(OPENROAD) flow/place.tcl)

# SCAN CHAINS
stitch: $(BUILD)/6_stitch.odb
$(BUILD)/6_stitch.hash: $(BUILD)/5_gpl.odb FORCE
	@$(call digest,$< $(BUILD)/1_synth_instances.txt $(COMMON) flow/stitch.tcl $(SDC_SHIFT),,openroad -version)
$(BUILD)/6_stitch.odb: $(BUILD)/6_stitch.hash
	@$(call run,6_stitch,$(OPENROAD) flow/stitch.tcl)

# DETAILED PLACEMENT
detail: $(BUILD)/7_dpl.odb
$(BUILD)/7_dpl.hash: $(BUILD)/6_stitch.odb FORCE
	@$(call digest,$< $(COMMON) flow/detail.tcl flow/mirror.tcl $(SDC_FUNC),$(THREADS),openroad -version)
$(BUILD)/7_dpl.odb: $(BUILD)/7_dpl.hash
	@$(call run,7_dpl,$(OPENROAD) flow/detail.tcl)

# CLOCK TREE AND TIMING REPAIR
cts: $(BUILD)/8_cts.odb
$(BUILD)/8_cts.hash: $(BUILD)/7_dpl.odb FORCE
	@$(call digest,$< $(COMMON) flow/cts.tcl flow/clock_leaves.tcl flow/mirror.tcl $(SDC_FUNC),$(THREADS),openroad -version)
$(BUILD)/8_cts.odb: $(BUILD)/8_cts.hash
	@$(call run,8_cts,$(OPENROAD) flow/cts.tcl)

# GLOBAL ROUTING AND REPAIR
grt: $(BUILD)/9_grt.odb
$(BUILD)/9_grt.hash: $(BUILD)/8_cts.odb FORCE
	@$(call digest,$< $(COMMON) flow/grt.tcl $(SDC_FUNC),$(THREADS),openroad -version)
$(BUILD)/9_grt.odb: $(BUILD)/9_grt.hash
	@$(call run,9_grt,$(OPENROAD) flow/grt.tcl)

# DETAILED ROUTING AND FILL
route: $(BUILD)/10_drt.odb
$(BUILD)/10_drt.hash: $(BUILD)/9_grt.odb FORCE
	@$(call digest,$< $(COMMON) flow/drt.tcl,$(THREADS),openroad -version)
$(BUILD)/10_drt.odb: $(BUILD)/10_drt.hash
	@$(call run,10_drt,$(OPENROAD) flow/drt.tcl)

# ECO ON THE ROUTED DATABASE
# Moves clock leaves beside their registers, repairs what extraction shows
# (moving only new, resized and moved cells) and routes again; with nothing
# to repair it saves the database as it is (see flow/eco.tcl). The defaults,
# ECO_REPAIR=1 and ECO_ROUTE=full, route every signal net again after the
# repair and keep the clock wires: on the release 1.1 layout every partial
# route (ECO_ROUTE=local: the changed cells' nets and their neighbours)
# stopped with violations in the slice region, where a full route ended
# clean. ECO_REPAIR=0 keeps the routed database in both rounds.
ECO_REPAIR ?= 1
ECO_ROUTE ?= full
export ECO_REPAIR ECO_ROUTE
eco: $(BUILD)/10_eco.odb
$(BUILD)/10_eco.hash: $(BUILD)/10_drt.odb FORCE
	@$(call digest,$< $(COMMON) flow/extract.tcl flow/eco.tcl flow/eco_nets.tcl flow/clock_leaves.tcl $(SDC_FUNC),$(THREADS) $(ECO_REPAIR) $(ECO_ROUTE),openroad -version)
$(BUILD)/10_eco.odb: $(BUILD)/10_eco.hash
	@$(call run,10_extract,env EXTRACT_DB=10_drt.odb EXTRACT_SPEF=10_drt.spef $(OPENROAD) flow/extract.tcl)
	@$(call run,10_eco,$(OPENROAD) flow/eco.tcl)

# SECOND, LOCAL ECO ROUND
# Repairs what the first round left, and routes again only the nets of the
# changed cells and their neighbours (see flow/eco_local.tcl).
eco-local: $(BUILD)/10_eco_local.odb
$(BUILD)/10_eco_local.hash: $(BUILD)/10_eco.odb FORCE
	@$(call digest,$< $(COMMON) flow/extract.tcl flow/eco_nets.tcl flow/eco_local.tcl $(SDC_FUNC),$(THREADS) $(ECO_REPAIR),openroad -version)
$(BUILD)/10_eco_local.odb: $(BUILD)/10_eco_local.hash
	@$(call run,10_extract_eco,env EXTRACT_DB=10_eco.odb EXTRACT_SPEF=10_eco.spef $(OPENROAD) flow/extract.tcl)
	@$(call run,10_eco_local,$(OPENROAD) flow/eco_local.tcl)

# THIRD ECO ROUND
# Splits the nets whose wire keeps them near the slew limit (see
# flow/eco_split.tcl), and routes again only the touched nets.
eco-split: $(BUILD)/10_eco_split.odb
$(BUILD)/10_eco_split.hash: $(BUILD)/10_eco_local.odb FORCE
	@$(call digest,$< $(COMMON) flow/extract.tcl flow/eco_nets.tcl flow/eco_split.tcl $(SDC_FUNC),$(THREADS) $(ECO_REPAIR),openroad -version)
$(BUILD)/10_eco_split.odb: $(BUILD)/10_eco_split.hash
	@$(call run,10_extract_local,env EXTRACT_DB=10_eco_local.odb EXTRACT_SPEF=10_eco_local.spef $(OPENROAD) flow/extract.tcl)
	@$(call run,10_eco_split,$(OPENROAD) flow/eco_split.tcl)

# EXTRACTION, NETLIST AND DEF
final: $(BUILD)/final.odb
$(BUILD)/final.hash: $(BUILD)/10_eco_split.odb FORCE
	@$(call digest,$< $(COMMON) flow/extract.tcl flow/final.tcl flow/final_timing.tcl flow/clock_report.tcl $(SDC_FUNC),,openroad -version)
$(BUILD)/final.odb: $(BUILD)/final.hash
	@$(call run,11_final,$(OPENROAD) flow/final.tcl)
	@$(call run,11_extract,env EXTRACT_DB=final.odb EXTRACT_SPEF=final.spef $(OPENROAD) flow/extract.tcl)
	@$(call run,11_timing,$(OPENROAD) flow/final_timing.tcl)
	@$(call run,11_clocks_slow,env CORNER=slow $(OPENROAD) flow/clock_report.tcl)
	@$(call run,11_clocks_fast,env CORNER=fast $(OPENROAD) flow/clock_report.tcl)

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cell
# GDS. The SRAM abstracts have no GDS and stay empty cells. The technology
# file is made at run time, with LEF paths relative to the DEF's folder, and
# without the slice regions, which are placement data and no layer of the kit.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)
	sed -i 's|<produce-regions>true</produce-regions>|<produce-regions>false</produce-regions>|' $(BUILD)/klayout.lyt
	grep -q '<produce-regions>false</produce-regions>' $(BUILD)/klayout.lyt
	@$(call run,12_gds,env GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final.tmp.gds \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
	mv $(BUILD)/final.tmp.gds $(BUILD)/final.gds

# ROUTED PICTURES
# The routed layout and the routed wire density, drawn from the GDS into runs/.
pictures: $(RUNS)/fcs_routed.png
$(RUNS)/fcs_routed.png: $(BUILD)/final.gds flow/routed_image.py flow/density_image.py
	klayout -zz -r flow/routed_image.py -rd gds=$(BUILD)/final.gds \
	  -rd properties=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd image=$@
	klayout -zz -r flow/density_image.py -rd gds=$(BUILD)/final.gds -rd image=$(RUNS)/fcs_density.png \
	  -rd summary=$(REPORTS)/12_density.txt
	cat $(REPORTS)/12_density.txt

# HAND-OFF VIEWS
# GDS, LEF, a Liberty view for each corner, netlist, SPEF and the SDC of both
# modes, gathered under views/.
VIEWS := $(BUILD)/views
views: $(VIEWS)/fcs.gds $(VIEWS)/fcs_slow.lib $(VIEWS)/fcs_fast.lib $(VIEWS)/fcs_slow_early.lib \
  $(VIEWS)/fcs_fast_early.lib $(VIEWS)/fcs_func_slow.sdc $(VIEWS)/fcs_func_fast.sdc $(VIEWS)/fcs_shift_slow.sdc \
  $(VIEWS)/fcs_shift_fast.sdc $(RUNS)/fcs_routed.png
$(VIEWS)/fcs_views.sdc: $(SDC_FUNC) $(BUILD)/final.odb
	@mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@
# Each corner's session writes its late and its early Liberty.
define view_rule
$(VIEWS)/fcs_$(1).lib $(VIEWS)/fcs_$(1)_early.lib &: $(BUILD)/final.odb $(VIEWS)/fcs_views.sdc flow/views.tcl
	@$$(call run,13_views_$(1),env VIEW_CORNER=$(1) $$(OPENROAD) flow/views.tcl)
endef
$(foreach corner,slow fast,$(eval $(call view_rule,$(corner))))
$(VIEWS)/fcs.gds: $(BUILD)/final.gds $(VIEWS)/fcs_slow.lib
	cp $(BUILD)/final.gds $(VIEWS)/fcs.gds
	cp $(BUILD)/final.v $(VIEWS)/fcs.v
	cp $(BUILD)/final.spef $(VIEWS)/fcs.spef

# Each mode and corner gets an SDC that needs no measuring script, written
# from the layout in a session of its own.
define handoff_sdc_rule
$(VIEWS)/fcs_$(1)_$(3).sdc: $(BUILD)/final.odb $(2) flow/handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	@$$(call run,13_handoff_$(1)_$(3),env SDC_MODE=$(1) SDC_SOURCE=$(2) VIEW_CORNER=$(3) $$(OPENROAD) flow/handoff_sdc.tcl)
endef
$(foreach corner,slow fast,$(eval $(call handoff_sdc_rule,func,$(SDC_FUNC),$(corner))) \
  $(eval $(call handoff_sdc_rule,shift,$(SDC_SHIFT),$(corner))))

# PLACED TIMING AND PICTURE
report: $(REPORTS)/7_timing.txt
$(REPORTS)/7_timing.hash: $(BUILD)/7_dpl.odb FORCE
	@mkdir -p $(REPORTS)
	@$(call digest,$< $(COMMON) flow/report.tcl flow/layout_image.py $(SDC_FUNC),,openroad -version; klayout -v)
$(REPORTS)/7_timing.txt: $(REPORTS)/7_timing.hash
	@$(call run,7_report,$(OPENROAD) flow/report.tcl)

# CHECKS
check: $(BUILD)/7_dpl.odb
	$(OPENROAD) scripts/floorplan_check.tcl

early: $(BUILD)/7_dpl.odb
	signoff run signoff/fcs.toml -j $(THREADS) --early $(BUILD)/7_dpl.odb --out $(BUILD)/early

# SIGN-OFF
# Everything from the RTL to the views, then the signoff command in both modes
# and the project's own checks.
signoff: views
	THREADS=$(THREADS) BUILD=$(BUILD) scripts/signoff.sh

# TESTBENCH
include tb/bench.mk

# OWN CHECKS
include scripts/checks.mk
include scripts/views.mk

# LANDING CHECKS
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)
