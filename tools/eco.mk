# Tool commands of the release 1.1 ECO: synthesis of the patched RTL and the layout patch stages

# synthesis of the patched RTL with the release's script, settings and SDC
$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_DIR)/src.txt $(FUNC_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/synth.inputs
	@echo "eco synthesis: $(TOP) from $(words $(ECO_RTL_FILES)) files in $(ECO_SRC)/rtl"
	@rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/hints
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_FILES="$(ECO_RTL_FILES)" timeout 1800 gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log || true
	@$(PYTHON) scripts/count_cells.py $(ECO_NETLIST) | tee $(ECO_SYNTH_DIR)/count.txt

# layout stages of the ECO
# Each reads the database of the one before, the first the release's final
# database, and writes its own.
ECO_LAYOUT_ENV = RESULTS_DIR=$(ECO_FLOW_DIR) REPORTS_DIR=$(ECO_REPORTS) START_DIR=$(FLOW_DIR) FUNC_SDC=$(FUNC_SDC) \
  SHIFT_SDC=$(SHIFT_SDC) ECO_CONE=$(ECO_DIR)/cone.tcl FLOW_HOOKS=tools/hooks
define eco_stage
	@echo "eco layout: $(1)"
	@mkdir -p $(ECO_FLOW_DIR) $(ECO_REPORTS)
	@$(ECO_LAYOUT_ENV) timeout 3600 laypnr -threads $(PNR_THREADS) -exit eco/$(1).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 \
	  || { grep -v "^read \|ODB-0227" $(ECO_FLOW_DIR)/$(1).log | tail -30; echo "eco layout: $(1) FAIL"; exit 1; }
	@grep -h "^eco [a-z]*: [^ ]\|ERROR" $(ECO_FLOW_DIR)/$(1).log || true
	@if grep -h "STA-0366\|STA-0471\|STA-0101\|not found\.\|does nothing" $(ECO_FLOW_DIR)/$(1).log; then \
	  echo "eco layout: $(1) read a constraint that matches nothing"; rm -f $@; exit 1; fi
endef

$(ECO_FLOW_DIR)/9_1_patch.odb: $(ECO_DIR)/patch.inputs
	$(call eco_stage,patch)

$(ECO_FLOW_DIR)/9_2_route.odb: $(ECO_DIR)/route.inputs
	$(call eco_stage,route)

$(ECO_FLOW_DIR)/9_3_repair.odb: $(ECO_DIR)/repair.inputs
	$(call eco_stage,repair)

$(ECO_FLOW_DIR)/9_eco.odb $(ECO_FLOW_DIR)/9_eco.def $(ECO_FLOW_DIR)/9_eco.v &: $(ECO_DIR)/fill.inputs
	$(call eco_stage,fill)

# every path in both modes at every corner, one session each
ECO_TIMING_STAGE ?= 9_eco
ECO_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast typ,$(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE)_$(mode)_$(corner).txt))
$(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE)_%.txt: $(ECO_FLOW_DIR)/$(ECO_TIMING_STAGE).odb eco/time.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	  $(ECO_LAYOUT_ENV) TIME_MODE=$$mode TIME_CORNER=$$corner TIME_STAGE=$(ECO_TIMING_STAGE) timeout 1800 \
	  laypnr -threads $(PNR_THREADS) -exit eco/time.tcl > $(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE)_$*.log 2>&1 \
	  || { tail -20 $(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE)_$*.log; echo "eco timing: $$mode $$corner FAIL"; exit 1; }; \
	  grep "^eco timing: " $(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE)_$*.log > $@.new; \
	  test -s $@.new || { echo "eco timing: $$mode $$corner printed no result"; rm -f $@.new; exit 1; }; \
	  mv $@.new $@; cat $@

