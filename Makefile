# paterna_ssp build

SHELL := /bin/bash
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
OPENROAD ?= openroad

# design
TOP := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
FUNC_SDC := constraints/paterna_ssp.func.sdc
SHIFT_SDC := constraints/paterna_ssp.shift.sdc

# build folders
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
PLACE_DIR := $(BUILD)/place
VIEWS_DIR := $(FLOW_DIR)/views
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_DEF := $(FLOW_DIR)/5_place.def
SIGNOFF_CONFIG := signoff/paterna_ssp.toml

# the final layout that the checks of the final layout read: the flow's own
# by default, an ECO's when FINAL_STEM names it
FINAL_STEM ?= $(FLOW_DIR)/8_eco

# write a stamp whose date moves only when its inputs' content changes
# Stages depend on these stamps, so a rebuild restarts at the first stage
# whose inputs differ, however often the files were touched.
HOOKS := $(wildcard tools/hooks/*.tcl)

define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
endef

FORCE:
.PHONY: check-channels check-channels-fails
.PHONY: FORCE help synth floorplan grid place report cts route eco gds views signoff signoff-eco bench-assertions check-clocks check-lock-pulse check-lock-pulse-fails check-idle-paths equivalence early check-layout check-layout-fails check-final check-resets check-resets-fails margins margins-fails check-views check-views-fails equivalence-final scan-shift scan-shift-fails reset-x reset-x-fails picture ci-flow clean-flow

# stage inputs
$(FLOW_DIR)/floorplan.inputs: $(NETLIST) $(FUNC_SDC) flow/settings.tcl flow/floorplan.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/scan_swap.inputs: $(FLOW_DIR)/1_floorplan.odb flow/settings.tcl flow/scan_swap.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/grid.inputs: $(FLOW_DIR)/2_scan.odb flow/settings.tcl flow/grid.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/global_place.inputs: $(FLOW_DIR)/3_grid.odb $(FUNC_SDC) flow/settings.tcl flow/global_place.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/scan_stitch.inputs: $(FLOW_DIR)/4_global_place.odb $(FUNC_SDC) flow/settings.tcl flow/scan_stitch.tcl $(HOOKS) FORCE
	$(content_stamp)
$(FLOW_DIR)/report.inputs: $(FLOW_DIR)/5_place.odb $(FUNC_SDC) flow/settings.tcl flow/report.tcl FORCE
	$(content_stamp)
$(FLOW_DIR)/clock_tree.inputs: $(FLOW_DIR)/5_place.odb $(FUNC_SDC) flow/settings.tcl flow/clock_tree.tcl $(HOOKS) FORCE
	$(content_stamp)
$(FLOW_DIR)/route.inputs: $(FLOW_DIR)/6_clock_tree.odb $(FUNC_SDC) flow/settings.tcl flow/route.tcl $(HOOKS) FORCE
	$(content_stamp)
$(FLOW_DIR)/eco.inputs: $(FLOW_DIR)/7_route.odb $(FUNC_SDC) flow/settings.tcl flow/eco.tcl $(HOOKS) FORCE
	$(content_stamp)

include tools/flow.mk

# functional ECO on the final layout of release 1.2
# These stages run in a checkout of commit 71d442f, whose sources build
# release 1.2; later releases were laid out from synthesis, so their builds
# fail the start checksums. The ECO never edits the release's RTL or scripts. It patches a copy of the
# sources with eco/rtl.patch and eco/tests.patch, synthesizes that copy and
# patches the release's final database. Without patches it reproduces the
# release's final DEF.
ECO_RELEASE := 1.2
ECO_CHECKSUMS := eco/release_1_2.sha256
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_REPORTS := $(ECO_DIR)/reports
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SOURCES := $(shell find rtl tb model tests -type f ! -name '*.pyc' 2>/dev/null | sort)
ECO_START := $(ECO_DIR)/start.txt
ECO_SIGNOFF_CONFIG := signoff/paterna_ssp_eco.toml
ECO_SIGNOFF_REPORTS := $(BUILD)/signoff/$(TOP)-eco

$(ECO_DIR)/src.inputs: $(ECO_SOURCES) $(wildcard eco/rtl.patch eco/tests.patch) FORCE
	$(content_stamp)
$(ECO_DIR)/cone.inputs: $(ECO_START) $(NETLIST) $(ECO_NETLIST) $(FLOW_DIR)/8_eco.v eco/cone.py eco/equal.py eco/netlist.py $(wildcard eco/clone.txt) FORCE
	$(content_stamp)
$(ECO_DIR)/patch.inputs: $(ECO_START) $(ECO_DIR)/cone.tcl flow/settings.tcl eco/settings.tcl eco/patch.tcl $(HOOKS) FORCE
	$(content_stamp)
$(ECO_DIR)/route.inputs: $(ECO_FLOW_DIR)/9_1_patch.odb flow/settings.tcl eco/settings.tcl eco/route.tcl FORCE
	$(content_stamp)
$(ECO_DIR)/repair.inputs: $(ECO_FLOW_DIR)/9_2_route.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl eco/settings.tcl \
  eco/repair.tcl $(HOOKS) FORCE
	$(content_stamp)
$(ECO_DIR)/fill.inputs: $(ECO_FLOW_DIR)/9_3_repair.odb flow/settings.tcl eco/settings.tcl eco/fill.tcl FORCE
	$(content_stamp)

include tools/eco.mk
include tools/tests.mk

# check the rebuilt start against the release's checksums
# The rule runs every time, and rewrites its record only when the result
# changes, so the patch stage restarts only on a new start.
$(ECO_START): FORCE
	@echo "eco start: building release $(ECO_RELEASE) to its final DEF and GDS"
	@$(MAKE) --no-print-directory gds
	@mkdir -p $(ECO_DIR)
	@echo "eco start: checking the DEF and GDS against $(ECO_CHECKSUMS)"
	@$(PYTHON) scripts/gds_digest.py --check $(ECO_CHECKSUMS) $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/$(TOP).gds \
	  > $@.new; status=$$?; cat $@.new; \
	  if [ $$status -ne 0 ]; then rm -f $@.new; echo "eco start: FAIL, the rebuilt release differs from its checksums"; exit 1; fi
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
	@echo "eco start: PASS"

# the checksums of the start, written once from the release's final layout
eco-checksums: $(FLOW_DIR)/8_eco.def $(FLOW_DIR)/$(TOP).gds
	@{ echo "# Release $(ECO_RELEASE) final layout, rebuilt by make gds from the release commit, written by make eco-checksums"; \
	  echo "# The GDS digest is the sha256 of the file with the BGNLIB and BGNSTR dates"; \
	  echo "# zeroed, since the GDS writer stamps the time of each run."; \
	  echo "$$(sha256sum $(FLOW_DIR)/8_eco.def | cut -d' ' -f1)  sha256      8_eco.def"; \
	  $(PYTHON) scripts/gds_digest.py $(FLOW_DIR)/$(TOP).gds | sed 's|  $(FLOW_DIR)/|  |'; } > $(ECO_CHECKSUMS)
	@cat $(ECO_CHECKSUMS)

# the same check must fail on a start with one moved cell
ECO_START_BAD := $(ECO_DIR)/start_bad
eco-start-fails: $(ECO_START)
	@rm -rf $(ECO_START_BAD) && mkdir -p $(ECO_START_BAD)
	@awk '!moved && /^    - .* \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)/ { \
	  match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " (x + 480) " "); moved = 1; print "eco-start-fails: " $$2 " moved by one site" > "/dev/stderr" } \
	  { print } END { exit moved ? 0 : 1 }' $(FLOW_DIR)/8_eco.def > $(ECO_START_BAD)/8_eco.def
	@if $(PYTHON) scripts/gds_digest.py --check $(ECO_CHECKSUMS) $(ECO_START_BAD)/8_eco.def $(FLOW_DIR)/$(TOP).gds \
	  > $(ECO_START_BAD)/check.log 2>&1; then \
	  cat $(ECO_START_BAD)/check.log; echo "eco-start-fails: the check passed a start with a moved cell"; exit 1; fi
	@cat $(ECO_START_BAD)/check.log
	@if ! grep -q "^FAIL $(ECO_START_BAD)/8_eco.def: sha256 " $(ECO_START_BAD)/check.log \
	  || grep -q "^FAIL $(FLOW_DIR)/$(TOP).gds" $(ECO_START_BAD)/check.log; then \
	  echo "eco-start-fails: the check failed, but not on the changed DEF alone"; exit 1; fi
	@rm -f $(ECO_START_BAD)/8_eco.def
	@echo "eco-start-fails: caught"

# copy the sources and apply the ECO's RTL and test patches
$(ECO_DIR)/src.txt: $(ECO_DIR)/src.inputs
	@echo "eco src: copying rtl, tb, model and tests to $(ECO_SRC)"
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model tests $(ECO_SRC).new/
	@for patch in eco/rtl.patch eco/tests.patch; do \
	  if [ ! -s $$patch ]; then echo "eco src: $$patch is missing or empty, nothing applied"; continue; fi; \
	  echo "eco src: applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch | sed 's/^/eco src:   /'; \
	  test $${PIPESTATUS[0]} -eq 0 || { echo "eco src: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@(cd $(ECO_SRC) && find . -type f | sort | xargs sha256sum) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new
	@echo "eco src: $$(grep -c '' $@) files, $$(cd $(ECO_SRC) && for file in $$(find rtl tb model tests -type f); do \
	  cmp -s $$file $(CURDIR)/$$file || echo $$file; done | wc -l) changed from the release"

# compare the release netlist with the patched one and write the patch data
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
$(ECO_DIR)/cone.tcl: $(ECO_DIR)/cone.inputs
	@echo "eco cone: comparing $(NETLIST) with $(ECO_NETLIST)"
	@$(PYTHON) eco/cone.py --old $(NETLIST) --new $(ECO_NETLIST) --final $(FLOW_DIR)/8_eco.v \
	  --lef $(ECO_LEF)/sg13g2_stdcell.lef $(foreach macro,$(MACROS),--lef $(ECO_LEF)/$(macro).lef) \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(if $(wildcard eco/clone.txt),--clone "$$(cat eco/clone.txt)") --log $(ECO_DIR)/cone_proof.log --out $@ > $(ECO_DIR)/cone.log 2>&1; status=$$?; \
	  grep -v "^cone:   " $(ECO_DIR)/cone.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; echo "eco cone: FAIL, see $(ECO_DIR)/cone.log"; exit 1; fi

# the frozen exceptions of this build, against the committed list
# The list is generated from the patch stage's cell report. eco-frozen-write
# renews the committed copy after a change of the patch.
ECO_FROZEN := signoff/paterna_ssp_eco.frozen.toml
ECO_FROZEN_LIST = $(PYTHON) eco/frozen_list.py $(ECO_REPORTS)/patch_cells.txt --start $(FLOW_DIR)/8_eco.def --cone $(ECO_DIR)/cone.tcl
eco-frozen: $(ECO_FLOW_DIR)/9_1_patch.odb
	@$(ECO_FROZEN_LIST) --out $(ECO_DIR)/frozen.toml --committed $(ECO_FROZEN)

# the list of this build, which sign-off's rebuilt check compares with the
# committed one
$(ECO_DIR)/frozen.toml: $(ECO_FLOW_DIR)/9_1_patch.odb $(ECO_DIR)/cone.tcl eco/frozen_list.py
	@$(ECO_FROZEN_LIST) --out $@

eco-frozen-write: $(ECO_FLOW_DIR)/9_1_patch.odb
	@$(ECO_FROZEN_LIST) --out $(ECO_FROZEN)

# the same must fail on a committed list that has lost one added sink
eco-frozen-fails: $(ECO_FLOW_DIR)/9_1_patch.odb
	@mkdir -p $(ECO_DIR)/frozen_bad
	@awk '/# added sinks/ { sinks = 1; print; next } sinks && !dropped && /^  "/ { dropped = 1; \
	  print "eco-frozen-fails: dropped " $$1 > "/dev/stderr"; next } /^  #/ { sinks = 0 } { print } \
	  END { exit dropped ? 0 : 1 }' $(ECO_FROZEN) > $(ECO_DIR)/frozen_bad/committed.toml
	@if $(ECO_FROZEN_LIST) --out $(ECO_DIR)/frozen_bad/built.toml --committed $(ECO_DIR)/frozen_bad/committed.toml \
	  > $(ECO_DIR)/frozen_bad/check.log 2>&1; then \
	  cat $(ECO_DIR)/frozen_bad/check.log; echo "eco-frozen-fails: the check passed a list without one added sink"; exit 1; fi
	@grep "FAIL" $(ECO_DIR)/frozen_bad/check.log
	@echo "eco-frozen-fails: caught"

# the merged GDS of the ECO
$(ECO_FLOW_DIR)/$(TOP).gds: $(ECO_FLOW_DIR)/9_eco.def scripts/merge_gds.py
	@echo "eco gds: merging $< with the cells' and SRAMs' GDS"
	@$(PYTHON_EXE) scripts/merge_gds.py $< $@ $(KIT_DIR)/sg13g2.map \
	  $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef) \
	  -- $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/gds/$(macro).gds) 2>&1 | grep -v "^Warning"; \
	  test $${PIPESTATUS[0]} -eq 0

# the ECO's hand-off views from its final database and sign-off's
# parasitics, read back, timed as a top, and their pins against release 1.0's
ECO_VIEWS_DIR := $(ECO_FLOW_DIR)/views
ECO_VIEWS_ARGS = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_STEM=$(ECO_FLOW_DIR)/9_eco VIEW_GDS=$(ECO_FLOW_DIR)/$(TOP).gds \
  VIEW_RUN_PREFIX=eco SIGNOFF_SPEF=$(ECO_SIGNOFF_REPORTS)/parasitics FINAL_STEM=$(ECO_FLOW_DIR)/9_eco
eco-views:
	$(MAKE) views $(ECO_VIEWS_ARGS)
	$(MAKE) check-views check-views-gds check-views-pins time-top $(ECO_VIEWS_ARGS)

# the ECO's layout with every cell that it added marked
$(ECO_REPORTS)/eco_cells.png: $(ECO_FLOW_DIR)/9_eco.def $(FLOW_DIR)/8_eco.def scripts/eco_picture.tcl
	LAYOUT_DEF=$(ECO_FLOW_DIR)/9_eco.def START_DEF=$(FLOW_DIR)/8_eco.def PICTURE_DIR=$(ECO_REPORTS) QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(OPENROAD) -no_init -no_splash -gui -exit scripts/eco_picture.tcl \
	  > $(ECO_REPORTS)/eco_picture.log 2>&1 || { tail -20 $(ECO_REPORTS)/eco_picture.log; exit 1; }
	@grep "^eco picture:" $(ECO_REPORTS)/eco_picture.log
eco-picture: $(ECO_REPORTS)/eco_cells.png

# the unit benches on the patched copy
eco-unit: $(ECO_DIR)/src.txt
	cd $(ECO_SRC) && mkdir -p build && LINK_BUILD=build/link bash tests/unit/link/run.sh
	cd $(ECO_SRC) && bash tests/unit/buffer/run.sh

# the patched copy's system bench with the RTL's assertions on
eco-bench-assertions: $(ECO_DIR)/src.txt
	BENCH_JOBS=$(SYNTH_THREADS) bash scripts/bench_assertions.sh eco/design.json $(ECO_DIR)/bench_assertions

# The release flow's last stage is already called eco, so the whole ECO
# layout is eco-layout.
.PHONY: eco-bench-assertions eco-checksums eco-start eco-start-fails eco-unit eco-src eco-synth eco-cone eco-patch \
  eco-route eco-repair eco-layout eco-gds eco-timing eco-frozen eco-frozen-write eco-frozen-fails eco-views eco-picture
eco-start: $(ECO_START)
eco-src: $(ECO_DIR)/src.txt
eco-synth: $(ECO_NETLIST)
eco-cone: $(ECO_DIR)/cone.tcl
eco-patch: $(ECO_FLOW_DIR)/9_1_patch.odb
eco-route: $(ECO_FLOW_DIR)/9_2_route.odb
eco-repair: $(ECO_FLOW_DIR)/9_3_repair.odb
eco-layout: $(ECO_FLOW_DIR)/9_eco.def
eco-gds: $(ECO_FLOW_DIR)/$(TOP).gds
eco-timing: $(ECO_TIMING)
	@cat $(ECO_TIMING) > $(ECO_REPORTS)/timing_$(ECO_TIMING_STAGE).txt

# the Murphi models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2; exit 1
endif

help:
	@echo "make test         the CI suite: unit benches, sign-off function checks, flow through placement"
	@echo "make synth        synthesize $(TOP) and count its cells"
	@echo "make floorplan    die, macros, pins and scan flops"
	@echo "make grid         power grid"
	@echo "make place        global placement, scan stitch, legal placement and a DEF"
	@echo "make report       placed timing, congestion and a picture"
	@echo "make cts          clock trees, SRAM clock pins, setup and hold repair"
	@echo "make route        global and detailed routing and the routed DEF"
	@echo "make eco          repair on extracted parasitics, fill and the final DEF"
	@echo "make gds          the routed layout merged with the cells' and SRAMs' GDS"
	@echo "make views        hand-off views: GDS, LEF, Liberty and SPEF a corner, netlist, SDC, PHY pin order"
	@echo "make check-views  read the views back as a top would: abstract, models, netlist and the written SDCs' timing"
	@echo "make check-views-pins   the abstract's pins against release 1.0's, with its -fails twin"
	@echo "make check-views-gds    the views' GDS: top cell, SRAM layouts or references, nothing on TopMetal2"
	@echo "make check-views-lef-fails  the views check on an abstract with a pin on the wrong edge, which must fail"
	@echo "make check-views-sdc-fails  the views' timing check on an SDC without the ahb_hwdata input delays, which must fail"
	@echo "make time-top     a top of the block's Liberty models against the flat block, at each corner"
	@echo "make hold-probe   one input's hold arc of a model against the flat block in both timers (PROBE_PORT, PROBE_CORNER, PROBE_EDGE)"
	@echo "make signoff      the block from synthesis to GDS, the whole sign-off and the own checks of the final layout"
	@echo "make bench-assertions  the system bench built with the RTL's assertions on, every run"
	@echo "make formal       the proofs under tests/formal, each with its controls"
	@echo "make release-pins write $(RELEASE_PINS) from release 1.0's final DEF (PINS_FROM=DEF)"
	@echo "make eco-checksums  write $(ECO_CHECKSUMS) from release 1.2's final DEF and GDS"
	@echo "make eco-start    release 1.2's final DEF and GDS rebuilt and checked against their committed checksums"
	@echo "make signoff-eco  the whole sign-off and the own checks of the ECO's final layout"
	@echo "make eco-src      the sources copied to build/eco/src with the RTL and test patches of eco/ applied"
	@echo "make eco-unit     the patched copy's link and data buffer unit benches"
	@echo "make tests-on-releases  the tests of tests/fail_on_release.txt on their releases' RTL, where each must fail"
	@echo "make tests-on-releases-fails  the same on a list with a test that passes, which must fail"
	@echo "make eco-bench-assertions  the patched copy's system bench built with the RTL's assertions on"
	@echo "make eco-layout   the ECO's cone comparison, patch, routing, repair and fill on release 1.2's final database"
	@echo "make eco-views    the ECO's hand-off views (after make signoff-eco), read back, timed as a top, pins against release 1.0"
	@echo "make eco-picture  the ECO's layout with its cells marked"
	@echo "make check-clocks insertion, skew and Gray bus spread on sign-off's parasitics"
	@echo "make check-final  floorplan, grid and TopMetal2 rules and utilization on the routed DEF"
	@echo "make margins      the five worst setup and hold endpoints of each mode and corner, from sign-off"
	@echo "make margins-fails     the same on a copy without one corner's table, which must fail"
	@echo "make check-resets recovery and removal on every reset pin, and the drop on each rail"
	@echo "make check-lock-pulse  the lock-low time that each reset and set pin behind a lock input needs, against the Interface's minimum"
	@echo "make check-lock-pulse-fails  the same against a 0.5 ns minimum, which must fail"
	@echo "make check-idle-paths  be_idle's timed paths into every tgt endpoint kept through idle that takes an idle-reset register"
	@echo "make equivalence  prove the placed netlist equal to the RTL"
	@echo "make equivalence-final  prove the final netlist equal to the RTL"
	@echo "make merge-twins-fails  the twin merge of the equivalence checks on a twin with a constant D, which must fail"
	@echo "make early        sign-off's early checks on the placed DEF"
	@echo "make check-layout floorplan and scan rules on the placed DEF"
	@echo "make check-channels  cell density in each SRAM channel of the placed DEF, with its -fails twin"
	@echo "make ci-flow      all of the above, as CI runs them"
	@echo "make scan-shift   shift patterns through every scan chain of the routed netlist"
	@echo "make reset-x      reset the routed netlist from X and look for unknown outputs"
	@echo "make scan-shift-fails  the shift check on two broken copies of the netlist, which must fail"
	@echo "make reset-x-fails     the reset check on a broken copy of the netlist, which must fail"
	@echo "make model        the protocol models"
	@echo "make buffer-mutants  the data buffer bench on the RTL, which must pass, and on one arbiter mutant a bank, which must fail"

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/2_scan.odb
grid: $(FLOW_DIR)/3_grid.odb
place: $(PLACED_DEF)
report: $(PLACE_DIR)/timing.rpt $(PLACE_DIR)/placed.png
cts: $(FLOW_DIR)/6_clock_tree.odb
route: $(FLOW_DIR)/7_route.def
eco: $(FLOW_DIR)/8_eco.def
gds: $(FLOW_DIR)/$(TOP).gds
VIEW_GDS ?= $(FLOW_DIR)/$(TOP).gds
views: $(VIEW_FILES) $(VIEW_GDS)
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(TOP).gds
	@ls $(VIEWS_DIR)

# merge the routed layout with the kit's GDS
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
$(FLOW_DIR)/$(TOP).gds: $(FLOW_DIR)/8_eco.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ $(KIT_DIR)/sg13g2.map \
	  $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef) \
	  -- $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(KIT_DIR)/gds/$(macro).gds) 2>&1 | grep -v "^Warning"; \
	  test $${PIPESTATUS[0]} -eq 0

# the whole sign-off run, outside CI, then the project's own clock rules on
# the parasitics that it extracted
SIGNOFF_SPEF := $(BUILD)/signoff/$(TOP)/parasitics
# SIGNOFF_ARGS=--release applies the release bars.
SIGNOFF_ARGS ?=
# make signoff builds the block from synthesis to its final GDS, runs the
# whole sign-off and then the project's own checks of the final layout.
# signoff-eco does the same for an ECO on release 1.2's final layout.
OWN_CHECKS := check-clocks check-final check-resets check-lock-pulse check-idle-paths margins equivalence-final scan-shift reset-x bench-assertions
signoff: $(FLOW_DIR)/$(TOP).gds $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	  for check in $(OWN_CHECKS); do $(MAKE) $$check || { status=1; echo "own check $$check: FAIL"; }; done; exit $$status

signoff-eco: $(ECO_FLOW_DIR)/$(TOP).gds $(ECO_NETLIST) $(ECO_DIR)/frozen.toml
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS); status=$$?; \
	  for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check FINAL_STEM=$(ECO_FLOW_DIR)/9_eco FINAL_RTL_FILES="$(ECO_RTL_FILES)" EQUIV_HINTS=$(ECO_SYNTH_DIR)/hints EQUIV_SYNTH=$(ECO_NETLIST) \
	      SIGNOFF_REPORTS=$(ECO_SIGNOFF_REPORTS) SIGNOFF_SPEF=$(ECO_SIGNOFF_REPORTS)/parasitics GATE_NETLIST=$(ECO_FLOW_DIR)/9_eco.v \
	      BENCH_DESIGN=eco/design.json || { status=1; echo "own check $$check: FAIL"; }; \
	  done; exit $$status

# the system bench with the RTL's assertions on, every run of the design
BENCH_DESIGN ?= design.json
bench-assertions:
	BENCH_JOBS=$(SYNTH_THREADS) bash scripts/bench_assertions.sh $(BENCH_DESIGN) $(BUILD)/bench_assertions

# the hand-off views read back as a top would read them
check-views: $(VIEW_FILES)
	VIEWS_DIR=$(VIEWS_DIR) timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl \
	  2>&1 | grep -v "^\[INFO\|^read " | tee $(VIEWS_DIR)/check_views.log; test $${PIPESTATUS[0]} -eq 0
	VIEWS_DIR=$(VIEWS_DIR) OPENROAD=$(OPENROAD) timeout 3600 $(OPENROAD) -no_init -no_splash -exit scripts/check_view_timing.tcl \
	  2>&1 | tee $(VIEWS_DIR)/check_view_timing.log; test $${PIPESTATUS[0]} -eq 0

# the same must fail on an abstract that has lost a pin
check-views-fails: $(VIEW_FILES)
	@rm -rf $(VIEWS_DIR)_bad && cp -r $(VIEWS_DIR) $(VIEWS_DIR)_bad
	@sed -i -e '0,/^  PIN ahb_haddr\[0\]$$/s//  PIN ahb_haddr_lost/' \
	  -e '0,/^  END ahb_haddr\[0\]$$/s//  END ahb_haddr_lost/' $(VIEWS_DIR)_bad/$(TOP).lef
	@if VIEWS_DIR=$(VIEWS_DIR)_bad timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl \
	  > $(VIEWS_DIR)_bad/check_views.log 2>&1; then \
	  echo "check-views-fails: the check passed an abstract without ahb_haddr[0]"; exit 1; \
	else grep "FAIL" $(VIEWS_DIR)_bad/check_views.log; echo "check-views-fails: caught"; fi

# the timing check must fail on a hand-off SDC that has lost the input delays
# of ahb_hwdata
.PHONY: check-views-sdc-fails
check-views-sdc-fails: $(VIEW_FILES)
	@rm -rf $(VIEWS_DIR)_sdc_bad && cp -r $(VIEWS_DIR) $(VIEWS_DIR)_sdc_bad
	@sed -i '/^set_input_delay .* \[get_ports {ahb_hwdata\[[0-9]*\]}\]$$/d' $(VIEWS_DIR)_sdc_bad/$(TOP).func.slow.sdc
	@removed=$$(( $$(grep -c "" $(VIEWS_DIR)/$(TOP).func.slow.sdc) - $$(grep -c "" $(VIEWS_DIR)_sdc_bad/$(TOP).func.slow.sdc) )); \
	  echo "check-views-sdc-fails: $$removed input delays of ahb_hwdata removed from the func slow SDC"; test $$removed -gt 0
	@if VIEWS_DIR=$(VIEWS_DIR)_sdc_bad OPENROAD=$(OPENROAD) timeout 3600 $(OPENROAD) -no_init -no_splash -exit \
	  scripts/check_view_timing.tcl > $(VIEWS_DIR)_sdc_bad/check_view_timing.log 2>&1; then \
	  echo "check-views-sdc-fails: the check passed an SDC without the ahb_hwdata input delays"; exit 1; fi
	@grep "FAIL" $(VIEWS_DIR)_sdc_bad/check_view_timing.log
	@if ! grep -q "^FAIL func slow: .* single ports .*ahb_hwdata" $(VIEWS_DIR)_sdc_bad/check_view_timing.log \
	  || grep "^FAIL" $(VIEWS_DIR)_sdc_bad/check_view_timing.log | grep -qv "^FAIL func slow: "; then \
	  echo "check-views-sdc-fails: the check failed, but not on the ahb_hwdata slacks of func slow alone"; exit 1; fi
	@echo "check-views-sdc-fails: caught"

# the same must fail on an abstract whose ahb_haddr[0] is mirrored from the
# north edge to the south edge
check-views-lef-fails: $(VIEW_FILES)
	@rm -rf $(VIEWS_DIR)_moved && mkdir -p $(VIEWS_DIR)_moved && cp $(VIEW_FILES) $(VIEWS_DIR)_moved/
	@awk '/^  SIZE / { height = $$4 } \
	  /^  PIN ahb_haddr\[0\]$$/ { moving = 1 } /^  END ahb_haddr\[0\]$$/ { moving = 0 } \
	  moving && $$1 == "RECT" { low = height - $$5; $$5 = height - $$3; $$3 = low; $$0 = "        " $$0; moved++ } \
	  { print } END { exit moved ? 0 : 1 }' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)_moved/$(TOP).lef
	@grep -A 12 "^  PIN ahb_haddr\[0\]$$" $(VIEWS_DIR)_moved/$(TOP).lef | grep " RECT "
	@if VIEWS_DIR=$(VIEWS_DIR)_moved timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_views.tcl \
	  > $(VIEWS_DIR)_moved/check_views.log 2>&1; then \
	  echo "check-views-lef-fails: the check passed ahb_haddr[0] on the south edge"; exit 1; fi
	@grep "FAIL" $(VIEWS_DIR)_moved/check_views.log
	@if ! grep -q "^FAIL registers: .*ahb_haddr\[0\] (Metal4 at the south edge)" $(VIEWS_DIR)_moved/check_views.log \
	  || ! grep -q "^FAIL registers: every pin shape reaches .*ahb_haddr\[0\]" $(VIEWS_DIR)_moved/check_views.log; then \
	  echo "check-views-lef-fails: the check failed, but not on ahb_haddr[0]"; exit 1; fi
	@echo "check-views-lef-fails: caught"

# the abstract's pins against release 1.0's final layout, which every later
# release keeps
RELEASE_PINS := flow/release_1_0_pins.def
check-views-pins: $(VIEWS_DIR)/$(TOP).lef $(RELEASE_PINS)
	$(PYTHON) scripts/check_pins.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(RELEASE_PINS) --top $(TOP) \
	  | tee $(VIEWS_DIR)/check_pins.log; test $${PIPESTATUS[0]} -eq 0

# the same must fail on an abstract whose ahb_haddr[0] has moved to the south edge
check-views-pins-fails: $(VIEWS_DIR)/$(TOP).lef $(RELEASE_PINS)
	@mkdir -p $(VIEWS_DIR)_pins_bad
	@awk '/^  SIZE / { height = $$4 } /^  PIN ahb_haddr\[0\]$$/ { moving = 1 } /^  END ahb_haddr\[0\]$$/ { moving = 0 } \
	  moving && $$1 == "RECT" { low = height - $$5; $$5 = height - $$3; $$3 = low; $$0 = "        " $$0; moved++ } \
	  { print } END { exit moved ? 0 : 1 }' $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)_pins_bad/$(TOP).lef
	@if $(PYTHON) scripts/check_pins.py --lef $(VIEWS_DIR)_pins_bad/$(TOP).lef --def $(RELEASE_PINS) --top $(TOP) \
	  > $(VIEWS_DIR)_pins_bad/check_pins.log 2>&1; then \
	  echo "check-views-pins-fails: the check passed ahb_haddr[0] on the south edge"; exit 1; fi
	@grep "^FAIL" $(VIEWS_DIR)_pins_bad/check_pins.log
	@grep -q "^FAIL pins: ahb_haddr\[0\] shapes differ" $(VIEWS_DIR)_pins_bad/check_pins.log \
	  || { echo "check-views-pins-fails: the check failed, but not on ahb_haddr[0]"; exit 1; }
	@echo "check-views-pins-fails: caught"

# release 1.0's pins, written once from its final DEF (sha256 in
# eco/release_1_0.sha256) and kept as the reference of every later release
.PHONY: release-pins
release-pins:
	@test -n "$(PINS_FROM)" || { echo "release-pins: give PINS_FROM=DEF"; exit 1; }
	@{ echo "# PINS of release 1.0's final DEF (sha256 $$(sha256sum $(PINS_FROM) | cut -c1-16)...), written by make release-pins"; \
	  awk '/^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) / { print } /^PINS / { inside = 1 } inside { print } \
	    /^END PINS/ { inside = 0 } END { print "END DESIGN" }' $(PINS_FROM); } > $(RELEASE_PINS)
	@grep -c "^    - " $(RELEASE_PINS) | sed 's/^/release-pins: /; s/$$/ pins/'

# the GDS of the views: its top, the SRAM layouts and nothing on TopMetal2
.PHONY: check-views-gds check-views-lef-fails check-views-pins check-views-pins-fails
check-views-gds: $(VIEWS_DIR)/$(TOP).gds
	$(PYTHON_EXE) scripts/check_gds.py $< --top $(TOP) --def $(FINAL_STEM).def --layer-map $(KIT_DIR)/sg13g2.map \
	  $(foreach macro,$(MACROS),--macro $(macro)) | tee $(VIEWS_DIR)/check_gds.log; test $${PIPESTATUS[0]} -eq 0

# a top of one instance timed with the block's Liberty models, against the flat
# block on its SPEF at each corner
.PHONY: time-top
time-top:
	VIEWS_DIR=$(VIEWS_DIR) FUNC_SDC=$(FUNC_SDC) timeout 3600 sta -no_init -no_splash -exit scripts/time_top.tcl \
	  2>&1 | tee $(VIEWS_DIR)/time_top.log; test $${PIPESTATUS[0]} -eq 0

# the floorplan, grid and TopMetal2 rules and the utilization on the routed DEF
check-final: $(FINAL_STEM).def
	@mkdir -p $(PLACE_DIR)
	LAYOUT_DEF=$(FINAL_STEM).def timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl \
	  2>&1 | grep -v "^\[INFO\|^read " | tee $(PLACE_DIR)/check_final.log; test $${PIPESTATUS[0]} -eq 0

# recovery and removal on every reset pin, and the drop on each rail, from sign-off's reports
SIGNOFF_REPORTS := $(BUILD)/signoff/$(TOP)
check-resets:
	$(PYTHON) scripts/check_resets.py --signoff $(SIGNOFF_REPORTS) --netlist $(FINAL_STEM).v \
	  | tee $(PLACE_DIR)/check_resets.log; test $${PIPESTATUS[0]} -eq 0

# the five worst setup and hold endpoints of each mode and corner
margins:
	@mkdir -p $(PLACE_DIR)
	$(PYTHON) scripts/worst_endpoints.py --signoff $(SIGNOFF_REPORTS) | tee $(PLACE_DIR)/margins.log; \
	  test $${PIPESTATUS[0]} -eq 0

# the same must fail where one corner's timing table is missing
margins-fails:
	@rm -rf $(PLACE_DIR)/margins_bad && mkdir -p $(PLACE_DIR)/margins_bad
	@cp -r $(SIGNOFF_REPORTS)/timing $(PLACE_DIR)/margins_bad/timing
	@rm $(PLACE_DIR)/margins_bad/timing/shift/fast_1p32V_m40C/sta.tsv
	@if $(PYTHON) scripts/worst_endpoints.py --signoff $(PLACE_DIR)/margins_bad > $(PLACE_DIR)/margins_fails.log 2>&1; then \
	  echo "margins-fails: the report passed without the shift fast table"; exit 1; \
	else grep "FAIL" $(PLACE_DIR)/margins_fails.log; echo "margins-fails: caught"; fi

# the same must fail where one reset pin has lost its removal check
check-resets-fails:
	@rm -rf $(PLACE_DIR)/resets_bad && mkdir -p $(PLACE_DIR)/resets_bad
	@cp -r $(SIGNOFF_REPORTS)/ir $(PLACE_DIR)/resets_bad/ir
	@for table in $(SIGNOFF_REPORTS)/timing/*/*/sta.tsv; do \
	  folder=$(PLACE_DIR)/resets_bad/$${table#$(SIGNOFF_REPORTS)/}; mkdir -p $$(dirname $$folder); \
	  awk -F'\t' '!dropped && $$1 == "slack" && $$3 == "removal" && $$6 !~ /^u_resets/ { dropped = 1; next } { print }' \
	    $$table > $$folder; \
	done
	@if $(PYTHON) scripts/check_resets.py --signoff $(PLACE_DIR)/resets_bad --netlist $(FINAL_STEM).v \
	  > $(PLACE_DIR)/check_resets_fails.log 2>&1; then \
	  echo "check-resets-fails: the check passed a missing removal check"; exit 1; \
	else grep "FAIL" $(PLACE_DIR)/check_resets_fails.log; echo "check-resets-fails: caught"; fi

# insertion, skew and Gray bus spread at the slow and fast corners
check-clocks:
	@mkdir -p $(PLACE_DIR)
	@status=0; for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  LAYOUT_DEF=$(FINAL_STEM).def CORNER=$${corner%%:*} SPEF=$(SIGNOFF_SPEF)/$${corner#*:}.spef \
	    timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_clocks.tcl 2>&1 \
	    | grep -v "^\[INFO\|^read " | tee $(PLACE_DIR)/check_clocks_$${corner%%:*}.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status
# lock-low time that every reset and set pin behind a lock input needs, at
# the slow and fast corners, against the Interface's minimum at the worst
# slew that repair allows
LOCK_MINIMUM := 2.0
LOCK_MARGIN := 1.25
LOCK_SLEW := $(shell awk '$$1 == "set" && $$2 == "repair_max_slew" { print $$3 }' flow/settings.tcl)
define lock_pulse
	@mkdir -p $(PLACE_DIR)
	@status=0; for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  LAYOUT_DEF=$(FINAL_STEM).def CORNER=$${corner%%:*} SPEF=$(SIGNOFF_SPEF)/$${corner#*:}.spef \
	    LOCK_TABLE=$(PLACE_DIR)/lock_pulse_$${corner%%:*}.tsv \
	    timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/lock_pulse.tcl 2>&1 | grep "^lock pulse\|Error" \
	    || { echo "$(2): FAIL, no pin table at $${corner%%:*}"; status=1; continue; }; \
	  $(PYTHON) scripts/lock_pulse.py --table $(PLACE_DIR)/lock_pulse_$${corner%%:*}.tsv --corner $${corner%%:*} \
	    --liberty $(KIT_DIR)/lib/sg13g2_stdcell_$${corner#*:}.lib --minimum $(1) --allowed-slew $(LOCK_SLEW) \
	    --margin $(LOCK_MARGIN) || status=1; \
	done; exit $$status
endef
check-lock-pulse:
	$(call lock_pulse,$(LOCK_MINIMUM),check-lock-pulse) | tee $(PLACE_DIR)/check_lock_pulse.log; test $${PIPESTATUS[0]} -eq 0

# the same against release 1.2's 0.5 ns, which must fail
check-lock-pulse-fails:
	@if $(MAKE) --no-print-directory check-lock-pulse LOCK_MINIMUM=0.5 > $(PLACE_DIR)/check_lock_pulse_fails.log 2>&1; then \
	  echo "check-lock-pulse-fails: the check passed a 0.5 ns minimum"; exit 1; \
	else grep "^FAIL" $(PLACE_DIR)/check_lock_pulse_fails.log; echo "check-lock-pulse-fails: caught"; fi

# be_idle to every tgt endpoint that is kept through idle and takes a
# register of the idle reset, each mode at the slow and fast corners
check-idle-paths:
	@mkdir -p $(PLACE_DIR)
	@status=0; for mode in func shift; do \
	  LAYOUT_DEF=$(FINAL_STEM).def MODE=$$mode CROSSINGS=$(PLACE_DIR)/idle_crossings.txt \
	    SPEF_slow=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef SPEF_fast=$(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	    timeout 1800 $(OPENROAD) -no_init -no_splash -exit scripts/idle_paths.tcl 2>&1 \
	    | grep -v "^\[INFO\|^read " | tee $(PLACE_DIR)/check_idle_paths_$$mode.log; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

equivalence: $(BUILD)/equivalence/result.txt
equivalence-final: $(BUILD)/equivalence_final/result.txt

# The equivalence checks take each register twin of the patch as its original
# (scripts/merge_twins.py, which first checks that both share D, clock, reset
# and scan enable). On a final netlist whose first twin takes D from a constant
# it must fail.
TWIN_LEFS := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
.PHONY: merge-twins-fails
merge-twins-fails: $(ECO_FLOW_DIR)/9_eco.v
	@rm -rf $(BUILD)/merge_twins_bad && mkdir -p $(BUILD)/merge_twins_bad
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  twin = re.search(r"_clone\s*\((.*?)\);", text, re.S); \
	  sys.exit("merge-twins-fails: no twin in " + sys.argv[1]) if not twin else None; \
	  body = re.sub(r"\.D\([^()]*\)", ".D(1'"'"'b0)", twin.group(1), count=1); \
	  open(sys.argv[2], "w").write(text[:twin.start(1)] + body + text[twin.end(1):])' \
	  $< $(BUILD)/merge_twins_bad/netlist.v
	@if $(PYTHON) scripts/merge_twins.py $(BUILD)/merge_twins_bad/netlist.v $(BUILD)/merge_twins_bad/merged.v \
	  $(foreach lef,$(TWIN_LEFS),--lef $(lef)) > $(BUILD)/merge_twins_bad/merge.log 2>&1; then \
	  echo "merge-twins-fails: the merge passed a twin whose D is a constant"; exit 1; fi
	@grep "FAIL" $(BUILD)/merge_twins_bad/merge.log
	@grep -q "FAIL .*_clone takes its D from 1'b0" $(BUILD)/merge_twins_bad/merge.log \
	  || { echo "merge-twins-fails: the merge failed, but not on the twin's D"; exit 1; }
	@echo "merge-twins-fails: caught"

# sign-off's constraint and tap checks on the placed layout
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

# the project's floorplan and scan rules
check-layout: $(PLACED_DEF)
	@mkdir -p $(PLACE_DIR)
	LAYOUT_DEF=$(PLACED_DEF) timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl \
	  2>&1 | grep -v "^\[INFO\|^read " | tee $(PLACE_DIR)/check_layout.log; test $${PIPESTATUS[0]} -eq 0

# cell density in the SRAM channels of the placed layout
# The bank pair channels hold both banks' input registers and arbiters. The
# core is placed at a target density of 0.60, and release 1.0's channels
# routed clean at 0.69 to 0.72 after the tree and repair.
CHANNEL_DEF ?= $(PLACED_DEF)
CHANNEL_LIMIT ?= 0.70
CHANNEL_LEFS := $(foreach lef,$(TWIN_LEFS),--lef $(lef))
check-channels: $(CHANNEL_DEF)
	@mkdir -p $(PLACE_DIR)
	$(PYTHON) scripts/channel_density.py --def $(CHANNEL_DEF) $(CHANNEL_LEFS) --limit $(CHANNEL_LIMIT) \
	  | tee $(PLACE_DIR)/channels.log; test $${PIPESTATUS[0]} -eq 0

# the same must fail with a limit under the densest channel
check-channels-fails: $(CHANNEL_DEF)
	@if $(PYTHON) scripts/channel_density.py --def $(CHANNEL_DEF) $(CHANNEL_LEFS) --limit 0.50 \
	  > $(PLACE_DIR)/channels_fails.log 2>&1; then \
	  echo "check-channels-fails: the check passed channels over a limit of 0.50"; exit 1; fi
	@grep "^FAIL" $(PLACE_DIR)/channels_fails.log
	@echo "check-channels-fails: caught"

# the same rules must fail on a layout with a turned macro
check-layout-fails: $(PLACED_DEF)
	@sed -E '0,/(RM_IHPSG13_1P_256x64_c2_bm_bist \+ (PLACED|FIXED) \( [0-9]+ [0-9]+ \)) (N|FS)/s//\1 W/' \
	  $(PLACED_DEF) > $(PLACE_DIR)/turned.def
	@if LAYOUT_DEF=$(PLACE_DIR)/turned.def timeout 900 $(OPENROAD) -no_init -no_splash -exit scripts/check_layout.tcl \
	  > $(PLACE_DIR)/check_layout_fails.log 2>&1; then \
	  echo "check-layout-fails: the check passed a turned macro"; exit 1; \
	else grep "FAIL" $(PLACE_DIR)/check_layout_fails.log; echo "check-layout-fails: caught"; fi

# a picture of the placed layout
$(PLACE_DIR)/placed.png: $(PLACED_DEF) scripts/picture.tcl
	@mkdir -p $(PLACE_DIR)
	LAYOUT_DEF=$(PLACED_DEF) PICTURE_DIR=$(PLACE_DIR) QT_QPA_PLATFORM=offscreen \
	  timeout 900 $(OPENROAD) -no_init -no_splash -gui -exit scripts/picture.tcl \
	  > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
picture: $(PLACE_DIR)/placed.png

# CI: the flow through placement and its checks
ci-flow:
	$(MAKE) place
	$(MAKE) report
	$(MAKE) check-layout
	$(MAKE) check-channels
	$(MAKE) equivalence
	$(MAKE) early

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(PLACE_DIR) $(BUILD)/equivalence

# the formal proofs under tests/formal, each with its controls
.PHONY: formal
formal:
	@status=0; for runner in tests/formal/*/run.sh; do \
	  name=$$(basename $$(dirname $$runner)); echo "formal: $$name"; \
	  FORMAL_BUILD=$(BUILD)/formal/$$name bash $$runner || status=1; \
	done; exit $$status

# the data buffer bench on the RTL and on eight copies, each with the pointer
# rule of one bank arbiter lost, where each copy must fail the arbiter check
.PHONY: buffer-mutants
buffer-mutants:
	BUFFER_MUTANTS_BUILD=$(BUILD)/tests/buffer_mutants bash tests/unit/buffer/mutants.sh

# the CI suite
.PHONY: test
test:
	bash scripts/run_tests.sh
