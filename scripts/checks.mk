# OWN CHECKS
BUILD ?= build/fcs
FLOW_HOME ?= /opt/orfs/flow
CHECKS_JSON ?= design.json
CHECKS := $(BUILD)/checks
NETLIST ?= $(BUILD)/final.v

CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECKS_JSON)"))["files"]))')
CHECKS_INC := $(shell python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("$(CHECKS_JSON)")).get("inc") or []))')
IVERILOG := iverilog -g2012

# CELL MODELS
# The kit has RVT models only. The L and SL flavors are the same modules
# renamed, built here and never kept in the repository.
KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v)
CELL_MODELS := $(foreach file,$(KIT_MODELS),$(foreach flavor,R L SL,$(CHECKS)/models/$(basename $(notdir $(file)))_$(flavor).v))

# Flop outputs get 50 ps. In a zero-delay simulation a flop whose clock
# passes more buffers or a clock gate than its neighbour's would otherwise
# take the neighbour's new value in the same edge.
$(CHECKS)/models/done: $(KIT_MODELS)
	@[ -n "$(strip $(KIT_MODELS))" ] || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	@rm -rf $(CHECKS)/models
	@mkdir -p $(CHECKS)/models
	@for file in $(KIT_MODELS); do \
	  for flavor in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' \
	        $$file > $(CHECKS)/models/$$(basename $$file .v)_$$flavor.v; \
	  done; \
	done
	@grep -q 'buf #0.05 (QN' $(CHECKS)/models/asap7sc7p5t_SEQ_*_L.v || { echo "no flop output found in the SEQ models"; exit 1; }
	@touch $@

# Runs the scan shift: $(1) netlist, $(2) folder. Tracing and simulation
# both run, and either can fail the check.
scan_shift_run = mkdir -p $(2); \
  [ -f $(1) ] || { echo "scan-shift: no netlist $(1)"; exit 1; }; \
  start=$$(date +%s); \
  status=0; \
  tclsh scripts/scan_shift.tcl $(1) $(2)/chains.vh > $(2)/trace.log 2>&1 || status=1; \
  cat $(2)/trace.log; \
  $(IVERILOG) -I$(2) -o $(2)/scan_shift.vvp -s scan_shift scripts/scan_shift.v $(1) tb/fakeram_256x128.v \
    $(addprefix -l ,$(CELL_MODELS)) > $(2)/compile.log 2>&1 || { tail -20 $(2)/compile.log; exit 1; }; \
  vvp -n $(2)/scan_shift.vvp > $(2)/sim.log 2>&1 || status=1; \
  cat $(2)/sim.log; \
  grep -qx 'SCAN SHIFT PASS' $(2)/sim.log || status=1; \
  echo "scan-shift on $(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL), $$(($$(date +%s) - start)) s"; \
  exit $$status

# Runs the reset check: $(1) folder, $(2) design files and models.
reset_x_run = mkdir -p $(1); \
  start=$$(date +%s); \
  $(IVERILOG) $(CHECKS_INC) -o $(1)/reset_x.vvp -s reset_x scripts/reset_x.v $(2) \
    > $(1)/compile.log 2>&1 || { tail -20 $(1)/compile.log; exit 1; }; \
  status=0; \
  vvp -n $(1)/reset_x.vvp > $(1)/sim.log 2>&1 || status=1; \
  tail -14 $(1)/sim.log; \
  grep -qx 'RESET X PASS' $(1)/sim.log || status=1; \
  echo "reset-x: $$([ $$status -eq 0 ] && echo PASS || echo FAIL), $$(($$(date +%s) - start)) s"; \
  exit $$status

.PHONY: scan-shift scan-shift-broken reset-x reset-x-netlist reset-x-broken

# SCAN SHIFT
scan-shift: $(CHECKS)/models/done
	@$(call scan_shift_run,$(NETLIST),$(CHECKS)/scan_shift)

# A copy of the netlist with the SI nets of two flops in chains 2 and 5
# swapped must fail with mismatches on exactly those chains.
scan-shift-broken: $(CHECKS)/models/done
	@folder=$(CHECKS)/scan_shift_broken; \
	mkdir -p $$folder; \
	tclsh scripts/scan_shift.tcl $(NETLIST) $$folder/original.vh $$folder/broken.v > $$folder/break.log 2>&1 \
	  || { tail -20 $$folder/break.log; exit 1; }; \
	grep '^broken copy' $$folder/break.log; \
	if ( $(call scan_shift_run,$$folder/broken.v,$$folder/run) ); then \
	  echo "scan-shift-broken: the broken netlist passed"; exit 1; \
	fi; \
	failed=$$(awk 'NF == 7 && $$7 == "FAIL" && $$5 > 0 { printf "%s ", $$1 }' $$folder/run/sim.log); \
	[ "$$failed" = "2 5 " ] || { echo "scan-shift-broken: expected mismatches on chains 2 and 5, got '$$failed'"; exit 1; }; \
	echo "scan-shift-broken: failed as expected on chains 2 and 5"

# RESET
reset-x:
	@$(call reset_x_run,$(CHECKS)/reset_x,tb/fakeram_256x128.v tb/ICGx1_ASAP7_75t_R.v $(CHECKS_RTL))

reset-x-netlist: $(CHECKS)/models/done
	@[ -f $(NETLIST) ] || { echo "reset-x-netlist: no netlist $(NETLIST)"; exit 1; }
	@$(call reset_x_run,$(CHECKS)/reset_x_netlist,$(NETLIST) tb/fakeram_256x128.v $(addprefix -l ,$(CELL_MODELS)))

# A copy of the output stage without the reset of out_valid's register must
# fail on out_valid.
reset-x-broken:
	@folder=$(CHECKS)/reset_x_broken; \
	mkdir -p $$folder; \
	sed '/if (!rst_n) begin/,/end else begin/{/output_valid_q *<= *1.b0;/d}' rtl/fcs_output.v > $$folder/fcs_output.v; \
	! cmp -s rtl/fcs_output.v $$folder/fcs_output.v || { echo "reset-x-broken: no reset of output_valid_q found"; exit 1; }; \
	if ( $(call reset_x_run,$$folder/run,tb/fakeram_256x128.v tb/ICGx1_ASAP7_75t_R.v \
	    $(patsubst rtl/fcs_output.v,$$folder/fcs_output.v,$(CHECKS_RTL))) ); then \
	  echo "reset-x-broken: the broken RTL passed"; exit 1; \
	fi; \
	grep -q '^first unknown: out_valid ' $$folder/run/sim.log || { echo "reset-x-broken: did not fail on out_valid"; exit 1; }; \
	echo "reset-x-broken: failed as expected on out_valid"
