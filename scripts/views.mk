# HAND-OFF VIEWS, READ BACK
BUILD ?= build/fcs
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
VIEWS ?= $(BUILD)/views
VIEWS_CHECK ?= $(BUILD)/views_check
PIN_PLAN ?= flow/pin_plan.csv
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads 4
VIEWS_STA := sta -no_init -no_splash -exit -threads 4

# The constant outputs and unread inputs that signoff/fcs.toml allows, and
# scan_out, which is forced low in func, have no timing arc in the Liberty.
VIEWS_UNTIMED = $(shell python3 -c 'import tomllib; print(" ".join(name for allow in tomllib.load(open("signoff/fcs.toml", "rb")).get("allow", []) if allow["what"] in ("constant_output", "unread_input") for name in allow["names"]))') scan_out*

# Runs every part of the read-back: $(1) views folder, $(2) report folder.
# Each part runs, and any of them can fail the check. The block is timed in
# both modes from its hand-off SDC, and compared with the port slacks that
# the views stage read with the measuring script.
views_check_run = mkdir -p $(2); \
  status=0; \
  for corner in slow fast; do \
    for mode in func shift; do \
      rm -f $(2)/block_$${mode}_$$corner.txt; \
      env VIEWS=$(1) VIEW_CORNER=$$corner SDC_MODE=$$mode CHECK_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
        HELPER_PORTS=$(BUILD)/reports/13_handoff_$${mode}_$$corner.txt \
        $(VIEWS_STA) scripts/views_block.tcl > $(2)/block_$${mode}_$$corner.log 2>&1 || status=1; \
      grep -v '^Warning' $(2)/block_$${mode}_$$corner.log; \
      grep -qx "VIEWS BLOCK DONE ($$mode $$corner)" $(2)/block_$${mode}_$$corner.log || status=1; \
    done; \
    env VIEWS=$(1) VIEW_CORNER=$$corner CHECK_OUT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
      VIEWS_UNTIMED='$(VIEWS_UNTIMED)' $(VIEWS_OPENROAD) scripts/views_check.tcl > $(2)/timing_$$corner.log 2>&1 \
      || status=1; \
    grep -v '^\[INFO' $(2)/timing_$$corner.log; \
    grep -qx "VIEWS TIMING PASS ($$corner)" $(2)/timing_$$corner.log || status=1; \
  done; \
  $(PYTHON_EXE) scripts/views_check.py --lef $(1)/fcs.lef --gds $(1)/fcs.gds \
    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --pin-plan $(PIN_PLAN) \
    > $(2)/layout.log 2>&1 || status=1; \
  cat $(2)/layout.log; \
  grep -qx 'VIEWS LAYOUT PASS' $(2)/layout.log || status=1; \
  echo "views-check on $(1): $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
  exit $$status

# Views that a broken copy takes from the real ones as they are.
VIEWS_SDC := fcs_func_slow.sdc fcs_func_fast.sdc fcs_shift_slow.sdc fcs_shift_fast.sdc
VIEWS_COPIED := fcs.gds fcs.v fcs.spef fcs_slow_early.lib fcs_fast_early.lib

.PHONY: views-check views-check-broken views-check-arc-broken views-check-pins-broken views-check-sdc-broken \
  floorplan-picture

views-check:
	@$(call views_check_run,$(VIEWS),$(VIEWS_CHECK))

# A LEF copy with out_eol renamed to out_eop must fail the pin comparison
# against the Liberty and the labels of the GDS, on exactly that pin.
views-check-broken:
	@folder=$(VIEWS_CHECK)/broken; \
	rm -rf $$folder; \
	mkdir -p $$folder/views; \
	for view in $(VIEWS_COPIED) $(VIEWS_SDC) fcs_slow.lib fcs_fast.lib; do ln -s $(abspath $(VIEWS))/$$view $$folder/views/$$view; done; \
	sed -e 's/^  PIN out_eol$$/  PIN out_eop/' -e 's/^  END out_eol$$/  END out_eop/' $(VIEWS)/fcs.lef > $$folder/views/fcs.lef; \
	[ $$(grep -c 'out_eop$$' $$folder/views/fcs.lef) -eq 2 ] || { echo "views-check-broken: no pin out_eol to rename"; exit 1; }; \
	if ( $(call views_check_run,$$folder/views,$$folder/run) ) > $$folder/run.log 2>&1; then \
	  cat $$folder/run.log; echo "views-check-broken: the broken LEF passed"; exit 1; \
	fi; \
	grep '^FAIL' $$folder/run.log; \
	for line in 'FAIL LEF pin out_eop (output) has no Liberty pin' 'FAIL Liberty pin out_eol (output) has no LEF pin' \
	    'FAIL LEF pin out_eop has no label in the GDS' 'FAIL GDS label out_eol is no pin of the LEF'; do \
	  [ $$(grep -cxF "$$line" $$folder/run.log) -ge 1 ] || { echo "views-check-broken: missing '$$line'"; exit 1; }; \
	done; \
	echo "views-check-broken: failed as expected on out_eol"

# A slow Liberty copy whose out_ready setup arc is 10 ps faster must fail the
# comparison with the block on exactly that port, at SS and in setup.
views-check-arc-broken:
	@folder=$(VIEWS_CHECK)/arc_broken; \
	rm -rf $$folder; \
	mkdir -p $$folder/views; \
	for view in $(VIEWS_COPIED) $(VIEWS_SDC) fcs.lef fcs_fast.lib; do ln -s $(abspath $(VIEWS))/$$view $$folder/views/$$view; done; \
	awk '/^ *pin\("out_ready"\)/ { port = 1 } port && /timing_type : setup_rising;/ { setup = 1 } \
	  setup && match($$0, /values\("[-0-9.]+"\)/) { value = substr($$0, RSTART + 8, RLENGTH - 10); \
	    sub(/values\("[-0-9.]+"\)/, sprintf("values(\"%.5f\")", value - 10)); edits++ } \
	  /^      }$$/ { setup = 0 } /^    }$$/ { port = 0 } { print } END { exit edits != 2 }' \
	  $(VIEWS)/fcs_slow.lib > $$folder/views/fcs_slow.lib || { echo "views-check-arc-broken: no out_ready setup arc to change"; exit 1; }; \
	if ( $(call views_check_run,$$folder/views,$$folder/run) ) > $$folder/run.log 2>&1; then \
	  cat $$folder/run.log; echo "views-check-arc-broken: the faster arc passed"; exit 1; \
	fi; \
	grep 'FAIL' $$folder/run.log; \
	[ $$(grep -c 'FAIL setup' $$folder/run.log) -eq 1 ] && grep -q '^out_ready  *slow .*FAIL setup' $$folder/run.log \
	  && grep -q '^FAIL 1 ports where the Liberty reads more slack than the block at slow$$' $$folder/run.log \
	  && grep -qx 'VIEWS TIMING PASS (fast)' $$folder/run.log \
	  || { echo "views-check-arc-broken: did not fail on out_ready setup at SS alone"; exit 1; }; \
	echo "views-check-arc-broken: failed as expected on out_ready"

# A LEF copy with out_valid one M4 track (0.048 um) north of its place must
# fail the pin plan on exactly that pin. Only the layout part runs.
views-check-pins-broken:
	@folder=$(VIEWS_CHECK)/pins_broken; \
	rm -rf $$folder; \
	mkdir -p $$folder; \
	awk '/^  PIN out_valid$$/ { pin = 1 } /^  END out_valid$$/ { pin = 0 } \
	  pin && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + 0.048); $$5 = sprintf("%.3f", $$5 + 0.048); $$0 = "        " $$0; edits++ } \
	  { print } END { exit edits != 1 }' $(VIEWS)/fcs.lef > $$folder/fcs.lef \
	  || { echo "views-check-pins-broken: no single out_valid shape to move"; exit 1; }; \
	if $(PYTHON_EXE) scripts/views_check.py --lef $$folder/fcs.lef --gds $(VIEWS)/fcs.gds \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --properties $(PLATFORM_DIR)/KLayout/asap7.lyp --pin-plan $(PIN_PLAN) \
	    > $$folder/layout.log 2>&1; then \
	  cat $$folder/layout.log; echo "views-check-pins-broken: the moved pin passed"; exit 1; \
	fi; \
	grep '^FAIL' $$folder/layout.log; \
	grep '^FAIL.*plan' $$folder/layout.log | grep -qv '^FAIL pin out_valid ' \
	  && { echo "views-check-pins-broken: the plan check failed on other pins too"; exit 1; }; \
	grep -q '^FAIL pin out_valid on M4 .* planned on M4' $$folder/layout.log \
	  || { echo "views-check-pins-broken: no plan failure on out_valid"; exit 1; }; \
	echo "views-check-pins-broken: failed as expected on out_valid"

# Copies of the hand-off SDC that still source the measuring script must
# fail the read-back on that line, in the block's own timing of both modes
# and in the Liberty's, at both corners.
views-check-sdc-broken:
	@folder=$(VIEWS_CHECK)/sdc_broken; \
	rm -rf $$folder; \
	mkdir -p $$folder/views; \
	for view in $(VIEWS_COPIED) fcs.lef fcs_slow.lib fcs_fast.lib; do ln -s $(abspath $(VIEWS))/$$view $$folder/views/$$view; done; \
	for sdc in $(VIEWS_SDC); do \
	  sed '1a source /opt/signoff/sdc.tcl' $(VIEWS)/$$sdc > $$folder/views/$$sdc; \
	  [ $$(grep -cx 'source /opt/signoff/sdc.tcl' $$folder/views/$$sdc) -eq 1 ] \
	    || { echo "views-check-sdc-broken: no source line in the copy of $$sdc"; exit 1; }; \
	done; \
	if ( $(call views_check_run,$$folder/views,$$folder/run) ) > $$folder/run.log 2>&1; then \
	  cat $$folder/run.log; echo "views-check-sdc-broken: the SDC that sources the measuring script passed"; exit 1; \
	fi; \
	grep 'FAIL' $$folder/run.log; \
	for sdc in $(VIEWS_SDC); do \
	  grep -qxF "FAIL $$sdc not read: Error: $$sdc, 2 source /opt/signoff/sdc.tcl refused: the hand-off SDC must stand alone" \
	    $$folder/run.log || { echo "views-check-sdc-broken: the block's timing did not fail on the source line of $$sdc"; exit 1; }; \
	done; \
	for corner in slow fast; do \
	  grep -qxF "FAIL fcs_func_$$corner.sdc: source /opt/signoff/sdc.tcl: source /opt/signoff/sdc.tcl refused: the hand-off SDC must stand alone" \
	    $$folder/run.log || { echo "views-check-sdc-broken: the Liberty's timing did not fail on the source line at $$corner"; exit 1; }; \
	done; \
	echo "views-check-sdc-broken: failed as expected on the source line"

# FLOORPLAN PICTURE
FLOORPLAN_DEF ?= $(BUILD)/final.def
floorplan-picture:
	$(PYTHON_EXE) flow/floorplan_image.py --def $(FLOORPLAN_DEF) --image $(RUNS)/fcs_floorplan.png \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
