# Tool commands of the build: synthesis, layout stages and the equivalence check

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 900

comma := ,
empty :=
space := $(empty) $(empty)
LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBERTY_SLOW := $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(macro)_slow_1p08V_125C.lib)

# synthesis
$(SYNTH_DIR)/synth.inputs: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(NETLIST): $(SYNTH_DIR)/synth.inputs
	@echo "synthesis: $(TOP) from $(words $(RTL_FILES)) files"
	@rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_FILES="$(RTL_FILES)" timeout 1800 gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@$(PYTHON) scripts/count_cells.py $(NETLIST) | tee $(SYNTH_DIR)/count.txt

# layout stages
# Each stage reads the database of the one before and writes its own.
LAYOUT_ENV = RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(PLACE_DIR) FUNC_SDC=$(FUNC_SDC) NETLIST=$(NETLIST) FLOW_HOOKS=tools/hooks
define layout_stage
	@echo "layout: $(1)"
	@mkdir -p $(FLOW_DIR) $(PLACE_DIR)
	$(LAYOUT_ENV) timeout 1800 laypnr -threads $(PNR_THREADS) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 \
	  || { grep -v "^read \|ODB-0227" $(FLOW_DIR)/$(1).log | tail -20; exit 1; }
	@grep -h "^$(subst _, ,$(1)):\|^floorplan:\|^scan \|^clock tree:\|LPN-0001\|ERROR" $(FLOW_DIR)/$(1).log || true
	@if grep -h "STA-0366\|STA-0471\|STA-0101\|not found\.\|does nothing" $(FLOW_DIR)/$(1).log; then \
	  echo "layout: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi
endef

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call layout_stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/scan_swap.inputs
	$(call layout_stage,scan_swap)

$(FLOW_DIR)/3_grid.odb: $(FLOW_DIR)/grid.inputs
	$(call layout_stage,grid)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/global_place.inputs
	$(call layout_stage,global_place)

$(FLOW_DIR)/5_place.odb $(FLOW_DIR)/5_place.def $(FLOW_DIR)/5_place.v &: $(FLOW_DIR)/scan_stitch.inputs
	$(call layout_stage,scan_stitch)

$(PLACE_DIR)/timing.rpt: $(FLOW_DIR)/report.inputs
	$(call layout_stage,report)

$(FLOW_DIR)/6_clock_tree.odb: $(FLOW_DIR)/clock_tree.inputs
	$(call layout_stage,clock_tree)
	@cat $(PLACE_DIR)/clock_tree_summary.txt

$(FLOW_DIR)/7_route.odb $(FLOW_DIR)/7_route.def $(FLOW_DIR)/7_route.v &: $(FLOW_DIR)/route.inputs
	$(call layout_stage,route)
	@if [ -s $(PLACE_DIR)/route_drc.rpt ]; then echo "route: violations left, see $(PLACE_DIR)/route_drc.rpt"; rm -f $(FLOW_DIR)/7_route.def; exit 1; fi

$(FLOW_DIR)/8_eco.odb $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/8_eco.v &: $(FLOW_DIR)/eco.inputs
	$(call layout_stage,eco)

# equivalence of a netlist with the RTL
# The check refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one folder below. Scan is held off and
# the scan outputs are taken off both designs. Register twins are merged into
# their originals once their D, clock, reset and scan enable are seen to agree.
define equivalence_check
	@echo "equivalence: $(3) netlist against the RTL"
	@rm -rf $(BUILD)/$(2) && mkdir -p $(BUILD)/$(2)/inputs
	timeout 900 gatesyn ref --top $(TOP) --lib $(LIBERTY_SLOW) $(foreach lib,$(MACRO_LIBERTY_SLOW),--lib $(lib)) \
	  --remove-port scan_out --findings $(realpath $(BUILD))/$(2)/inputs/reference.findings \
	  -o $(realpath $(BUILD))/$(2)/inputs/reference.v $(or $(4),$(RTL_FILES)) > $(BUILD)/$(2)/reference.log 2>&1 \
	  || { tail -20 $(BUILD)/$(2)/reference.log; exit 1; }
	$(PYTHON) scripts/remove_port.py scan_out $(1) $(realpath $(BUILD))/$(2)/netlist_no_scan_out.v
	@# each register twin of the patch stands for its original, as in the RTL
	$(PYTHON) scripts/merge_twins.py $(realpath $(BUILD))/$(2)/netlist_no_scan_out.v $(realpath $(BUILD))/$(2)/inputs/netlist.v \
	  $(foreach lef,$(TWIN_LEFS),--lef $(lef)) > $(BUILD)/$(2)/merge_twins.log 2>&1 || { cat $(BUILD)/$(2)/merge_twins.log; exit 1; }
	@tail -1 $(BUILD)/$(2)/merge_twins.log
	cp -r $(EQUIV_HINTS) $(realpath $(BUILD))/$(2)/inputs/hints
	@# An x in the reference (an out-of-range read, say) may take any value in
	@# the netlist; golden_x free would demand that the netlist follow every one.
	golden_x=free; if grep -q "^\(x\|z\|undriven\|full_case\|parallel_case\) " $(realpath $(BUILD))/$(2)/inputs/reference.findings; then \
	  golden_x=dont_care; grep "^\(x\|z\|undriven\|full_case\|parallel_case\) " $(realpath $(BUILD))/$(2)/inputs/reference.findings; fi; \
	sed -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW),'$(lib)'))|g" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|g' tools/equivalence.yaml > $(realpath $(BUILD))/$(2)/job.yaml
	cd $(realpath $(BUILD))/$(2) && timeout $$(( $(EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -h "Verdict\|PASS\|FAIL" check.log | tail -5; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; \
	  echo "equivalence: PASS" > result.txt
	@cat $(BUILD)/$(2)/result.txt
endef

# equivalence of a layout's netlist with the synthesized netlist
# Both are gate netlists without an x, and scan is held off, so the job is
# the same as above with golden_x free and no synthesis hints.
define netlist_equivalence_check
	@echo "equivalence: $(4) netlist against the synthesized netlist"
	@rm -rf $(BUILD)/$(3) && mkdir -p $(BUILD)/$(3)/inputs
	$(PYTHON) scripts/remove_port.py scan_out $(1) $(realpath $(BUILD))/$(3)/inputs/golden.v
	$(PYTHON) scripts/remove_port.py scan_out $(2) $(realpath $(BUILD))/$(3)/netlist_no_scan_out.v
	$(PYTHON) scripts/merge_twins.py $(realpath $(BUILD))/$(3)/netlist_no_scan_out.v $(realpath $(BUILD))/$(3)/inputs/netlist.v \
	  $(foreach lef,$(TWIN_LEFS),--lef $(lef)) > $(BUILD)/$(3)/merge_twins.log 2>&1 || { cat $(BUILD)/$(3)/merge_twins.log; exit 1; }
	@tail -1 $(BUILD)/$(3)/merge_twins.log
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBERTY_SLOW) $(MACRO_LIBERTY_SLOW),'$(lib)'))|g" \
	  -e 's|@THREADS@|$(EQUIV_THREADS)|g' \
	  -e 's|@WALL@|$(EQUIV_WALL_S)|g' tools/equivalence_netlists.yaml > $(realpath $(BUILD))/$(3)/job.yaml
	cd $(realpath $(BUILD))/$(3) && timeout $$(( $(EQUIV_WALL_S) + 120 )) eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -h "Verdict\|PASS\|FAIL" check.log | tail -5; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi; \
	  echo "equivalence: PASS" > result.txt
	@cat $(BUILD)/$(3)/result.txt
endef

# A layout's netlist is proved equal to the RTL in two steps, through the
# synthesized netlist: the search for a register relation between the RTL
# and a placed netlist ends without an answer on this RTL, while each step
# alone ends in a proof.
EQUIV_SYNTH ?= $(NETLIST)
$(BUILD)/equivalence_synth/result.txt: $(NETLIST) $(RTL_FILES) tools/equivalence.yaml scripts/merge_twins.py
	$(call equivalence_check,$(NETLIST),equivalence_synth,synthesized)

$(BUILD)/equivalence/result.txt: $(BUILD)/equivalence_synth/result.txt $(FLOW_DIR)/5_place.v tools/equivalence_netlists.yaml
	$(call netlist_equivalence_check,$(NETLIST),$(FLOW_DIR)/5_place.v,equivalence,placed)

FINAL_RTL_FILES ?= $(RTL_FILES)
# the synthesis hints that belong to the RTL under check
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
$(BUILD)/equivalence_final/result.txt: $(FINAL_STEM).v $(EQUIV_SYNTH) $(FINAL_RTL_FILES) tools/equivalence.yaml tools/equivalence_netlists.yaml \
  scripts/merge_twins.py
	$(call equivalence_check,$(EQUIV_SYNTH),equivalence_final_synth,synthesized,$(FINAL_RTL_FILES))
	$(call netlist_equivalence_check,$(EQUIV_SYNTH),$(FINAL_STEM).v,equivalence_final,final)

# hand-off views, one session a corner
# With several corners loaded, every timing model would take the slow
# corner's delays, so each corner is written alone.
VIEW_FILES := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_phy_pins.csv $(foreach corner,typ slow fast,$(VIEWS_DIR)/$(TOP)_$(corner).lib) \
  $(foreach mode,func shift,$(foreach corner,typ slow fast,$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc))
# Each corner reads the SPEF that sign-off extracted, so make signoff comes first.
VIEW_SPEF_NAMES := typ:typ_1p20V_25C slow:slow_1p08V_125C fast:fast_1p32V_m40C
VIEW_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
# The hand-off SDCs name the run that wrote them.
VIEW_RUN = $(VIEW_RUN_PREFIX)_$(shell git rev-parse HEAD | cut -c1-7)
# release 1.0's final database by default; release 1.1's through eco-views
VIEW_STEM ?= $(FLOW_DIR)/8_eco
VIEW_RUN_PREFIX ?= route
$(VIEW_FILES) &: $(VIEW_STEM).odb flow/views.tcl flow/views_sdc.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/$(TOP).func.sdc $(VIEWS_DIR)/$(TOP).shift.sdc
	@for pair in $(VIEW_SPEF_NAMES); do \
	  corner=$${pair%%:*}; spef=$(SIGNOFF_SPEF)/$${pair#*:}.spef; \
	  test -f $$spef || { echo "views: $$spef is missing; run make signoff first"; exit 1; }; \
	  echo "views: $$corner"; \
	  $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEW_STEM).odb VIEW_CORNER=$$corner VIEW_SPEF=$$spef timeout 1800 \
	    laypnr -threads $(PNR_THREADS) -exit flow/views.tcl > $(VIEWS_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/$$corner.log; exit 1; }; \
	  for entry in $(VIEW_MODES); do \
	    mode=$${entry%%:*}; log=$(VIEWS_DIR)/$$mode.$$corner.log; \
	    $(LAYOUT_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_DB=$(VIEW_STEM).odb VIEW_CORNER=$$corner VIEW_SPEF=$$spef VIEW_MODE=$$mode VIEW_SDC=$${entry#*:} \
	      VIEW_RUN=$(VIEW_RUN) timeout 1800 laypnr -threads $(PNR_THREADS) -exit flow/views_sdc.tcl > $$log 2>&1 \
	      || { tail -20 $$log; exit 1; }; \
	    grep -h "^views: " $$log; \
	    if grep -h "STA-0366\|STA-0471\|STA-0101\|not found\.\|does nothing" $$log; then \
	      echo "views: the $$mode constraints match nothing at $$corner"; rm -f $(VIEWS_DIR)/$(TOP).$$mode.$$corner.sdc; exit 1; fi; \
	  done; \
	done

# gate-level scan shift and reset checks on the final netlist
GATE_DIR := $(BUILD)/gate
GATE_NETLIST ?= $(FLOW_DIR)/8_eco.v
GATE_THREADS ?= 4
GATE_SIM = GATE_THREADS=$(GATE_THREADS) PYTHON=$(PYTHON) bash tools/gate_sim.sh

scan-shift: $(GATE_NETLIST)
	$(GATE_SIM) scan-shift $(GATE_NETLIST) $(GATE_DIR)/scan_shift

reset-x: $(GATE_NETLIST)
	$(GATE_SIM) reset-x $(GATE_NETLIST) $(GATE_DIR)/reset_x

# The shift check must fail on chain 3 with a scan input tied low, in the
# trace, and with a scan enable tied low, which traces but cannot shift.
SHIFT_FAILS := $(GATE_DIR)/scan_shift_fails
scan-shift-fails: $(GATE_NETLIST)
	@mkdir -p $(SHIFT_FAILS)
	@for fault in scan-input:"^    3 .*FAIL" scan-enable:"^chain  3 .*FAIL"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  $(PYTHON) tests/gate/break_netlist.py $$name 3 $(GATE_NETLIST) $(SHIFT_FAILS)/$$name.v || exit 1; \
	  if $(GATE_SIM) scan-shift $(SHIFT_FAILS)/$$name.v $(SHIFT_FAILS)/$$name > $(SHIFT_FAILS)/$$name.log 2>&1; then \
	    echo "scan-shift-fails: the check passed chain 3 with its $$name tied low"; exit 1; fi; \
	  grep "^    3 \|^chain  3 " $(SHIFT_FAILS)/$$name.log; \
	  if ! grep -q "$$expected" $(SHIFT_FAILS)/$$name.log; then \
	    echo "scan-shift-fails: the check failed, but not where $$name must fail it"; exit 1; fi; \
	  echo "scan-shift-fails: $$name caught"; \
	done
	@rm -f $(SHIFT_FAILS)/*.v

# The reset check must find be_req_valid unknown when its output buffer's
# input is left open.
RESET_FAILS := $(GATE_DIR)/reset_x_fails
reset-x-fails: $(GATE_NETLIST)
	@mkdir -p $(RESET_FAILS)
	$(PYTHON) tests/gate/break_netlist.py open-output be_req_valid $(GATE_NETLIST) $(RESET_FAILS)/open_output.v
	@if $(GATE_SIM) reset-x $(RESET_FAILS)/open_output.v $(RESET_FAILS)/open_output > $(RESET_FAILS)/open_output.log 2>&1; then \
	  echo "reset-x-fails: the check passed an open be_req_valid"; exit 1; fi
	@grep "be_req_valid: \|RESET X" $(RESET_FAILS)/open_output.log
	@if ! grep -q "be_req_valid: UNKNOWN" $(RESET_FAILS)/open_output.log; then \
	  echo "reset-x-fails: the check failed, but did not find be_req_valid unknown"; exit 1; fi
	@echo "reset-x-fails: caught"
	@rm -f $(RESET_FAILS)/open_output.v

# one input's hold arc of a Liberty model against the flat block, timed in
# laypnr (which writes the models, from the final database) and in the
# stand-alone sta (from the views' netlist), as make views timed it
PROBE_PORT ?= ahb_haddr[10]
PROBE_CORNER ?= slow
PROBE_EDGE ?= fall
PROBE_ENV = VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC) PROBE_CORNER=$(PROBE_CORNER) PROBE_PORT='$(PROBE_PORT)' PROBE_EDGE=$(PROBE_EDGE)
.PHONY: hold-probe
hold-probe:
	@$(LAYOUT_ENV) $(PROBE_ENV) PROBE_DB=$(VIEW_STEM).odb timeout 900 laypnr -threads $(PNR_THREADS) -exit scripts/hold_probe.tcl \
	  > $(VIEWS_DIR)/hold_probe_writer.log 2>&1 || { tail -5 $(VIEWS_DIR)/hold_probe_writer.log; exit 1; }
	@$(PROBE_ENV) timeout 900 sta -no_init -no_splash -exit scripts/hold_probe.tcl \
	  > $(VIEWS_DIR)/hold_probe_alone.log 2>&1 || { tail -5 $(VIEWS_DIR)/hold_probe_alone.log; exit 1; }
	@grep -h "^hold probe: .*constraint\|^hold probe: model " $(VIEWS_DIR)/hold_probe_writer.log $(VIEWS_DIR)/hold_probe_alone.log
	@test $$(cat $(VIEWS_DIR)/hold_probe_writer.log $(VIEWS_DIR)/hold_probe_alone.log | grep -c "^hold probe: .*constraint") -eq 2 \
	  && grep -q "^hold probe: model " $(VIEWS_DIR)/hold_probe_alone.log \
	  || { echo "hold-probe: FAIL, a session gave no constraint or the model no table entry"; exit 1; }
	@echo "hold-probe: paths with slews and loads in $(VIEWS_DIR)/hold_probe_writer.log and hold_probe_alone.log"
