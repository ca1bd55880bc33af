include tools/tools.mk
.DEFAULT_GOAL := all

TOP := forktail
P ?= 4
VT ?= LVT RVT
SEED ?= 1
PLACE_DENSITY ?= 0.60
BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SOURCES
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := $(wildcard rtl/*.sv)
endif
PIN_ORDER := doc/integration.rst
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)

# LIBRARIES
# Synthesis maps at the slow corner; the macros' views come last because the first library sets the units.
MACROS := fakeram7_128x64 fakeram_256x128 fakeram7_256x34
SLOW_LIBS := $(foreach vt,$(VT),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Flops map only to families with a scan twin; DFFHQx4 has none, and scan flops are swapped in after the floorplan.
# Synthesis infers no clock gates, so the RTL's own ICG cells stay; layout repair may not add or resize them.
# The kit's tiny cells are left out, as their pins crowd the tracks.
DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
LAYOUT_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR VT THREADS P SEED PLACE_DENSITY PIN_ORDER
export SDC := $(FUNC_SDC)
export RUNS_FILE := $(BUILD)/runs.tsv
export DONT_USE_LAYOUT := $(LAYOUT_DONT_USE)

SETTINGS = P=$(P) VT=$(VT) SEED=$(SEED) THREADS=$(THREADS) DENSITY=$(PLACE_DENSITY) DONT_USE=$(DONT_USE) LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)
FLOW_COMMON := tools/layout.tcl flow/setup.tcl flow/pins_order.tcl flow/report.tcl flow/checks.tcl $(CONSTRAINTS)

# A stage runs again only when the content of its inputs or its settings change.
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(BUILD)/$(1)
	@key="$$(cat $(2) | sha256sum | cut -d' ' -f1) $(SETTINGS)"; \
	if [ "$$key" = "$$(cat $(BUILD)/$(1)/inputs.key 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(BUILD)/$(1)/inputs.key; \
	  echo "$(1): running, log in $(BUILD)/$(1)/log"; \
	  start=$$(date +%s); \
	  if $(3) > $(BUILD)/$(1)/log 2>&1; then \
	    echo "$$key" > $(BUILD)/$(1)/inputs.key; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -30 $(BUILD)/$(1)/log; echo "$(1): failed"; exit 1; \
	  fi; \
	fi
endef

.PHONY: all test check-pixels flow ci synth floorplan scan_replace global_place scan_stitch detail_place picture \
        check-floorplan check-floorplan-fault equivalence early clean

all: flow

flow: detail_place picture
	$(MAKE) check-floorplan CHECK_STAGE=detail_place

# FUNCTION
# Sign-off's own lock, design and bench checks; mutants join once the bench passes.
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

test:
	signoff run signoff/forktail.toml --only $(SIGNOFF_FUNCTION)

# FLOW STAGES
synth:
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) constraints/common.sdc,\
	  TOP=$(TOP) SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SLOW_LIBS)" \
	  DONT_USE="$(DONT_USE)" $(SYNTH) $(SYNTH_SCRIPT))
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/log

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/forktail.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl $(PIN_ORDER),\
	  STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/forktail.v $(call layout,floorplan,flow/floorplan.tcl))

scan_replace: floorplan
	$(call stage,scan_replace,$(BUILD)/floorplan/forktail.odb $(FLOW_COMMON) flow/scan_replace.tcl,\
	  STAGE_DIR=$(BUILD)/scan_replace INPUT_DB=$(BUILD)/floorplan/forktail.odb $(call layout,scan_replace,flow/scan_replace.tcl))

global_place: scan_replace
	$(call stage,global_place,$(BUILD)/scan_replace/forktail.odb $(FLOW_COMMON) flow/global_place.tcl,\
	  STAGE_DIR=$(BUILD)/global_place INPUT_DB=$(BUILD)/scan_replace/forktail.odb $(call layout,global_place,flow/global_place.tcl))

scan_stitch: global_place
	$(call stage,scan_stitch,$(BUILD)/global_place/forktail.odb $(FLOW_COMMON) flow/scan_stitch.tcl,\
	  STAGE_DIR=$(BUILD)/scan_stitch INPUT_DB=$(BUILD)/global_place/forktail.odb $(call layout,scan_stitch,flow/scan_stitch.tcl))

detail_place: scan_stitch
	$(call stage,detail_place,$(BUILD)/scan_stitch/forktail.odb $(FLOW_COMMON) flow/detail_place.tcl,\
	  STAGE_DIR=$(BUILD)/detail_place INPUT_DB=$(BUILD)/scan_stitch/forktail.odb $(call layout,detail_place,flow/detail_place.tcl))

# PICTURE AND CHECKS
picture: detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place/forktail.def IMAGE=$(BUILD)/detail_place/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1
	@echo "picture: $(BUILD)/detail_place/forktail.png"

# The floorplan check reads the stitched layout, or any later stage given as CHECK_STAGE.
CHECK_STAGE ?= scan_stitch
export OUTLINE := $(BUILD)/floorplan/outline.txt

check-floorplan: $(CHECK_STAGE)
	INPUT_DB=$(BUILD)/$(CHECK_STAGE)/forktail.odb $(call layout,check,flow/check_floorplan.tcl) > $(BUILD)/$(CHECK_STAGE)/check_floorplan.log 2>&1 \
	  || { grep '^check_floorplan' $(BUILD)/$(CHECK_STAGE)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan' $(BUILD)/$(CHECK_STAGE)/check_floorplan.log

# The check must fail on a layout with deliberate faults: a macro turned, a stream pin moved to the west edge
# and a chain made longer than the others.
check-floorplan-fault: scan_stitch
	@mkdir -p $(BUILD)/check_fault
	STAGE_DIR=$(BUILD)/check_fault INPUT_DB=$(BUILD)/scan_stitch/forktail.odb $(call layout,check,flow/floorplan_fault.tcl) \
	  > $(BUILD)/check_fault/fault.log 2>&1
	@if INPUT_DB=$(BUILD)/check_fault/forktail.odb $(call layout,check,flow/check_floorplan.tcl) \
	    > $(BUILD)/check_fault/log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a faulty layout"; exit 1; \
	else \
	  grep -E '^check_floorplan: FAIL' $(BUILD)/check_fault/log; echo "check-floorplan-fault: the check failed as it should"; \
	fi

# CI
# The flow through scan stitching fails on a gap in the constraints, an illegal macro or a loose supply pin;
# then the stitched netlist is proved against the RTL, and sign-off checks the constraints and taps.
ci: scan_stitch check-floorplan equivalence early

equivalence: scan_stitch
	$(EQUIVALENCE) $(TOP) $(BUILD)/equivalence $(BUILD)/scan_stitch/forktail.v "$(RTL_FILES)" "$(SLOW_LIBS)" $(P)

early: scan_stitch
	signoff run signoff/forktail.toml --early $(BUILD)/scan_stitch/forktail.def

clean:
	rm -rf $(BUILD)/*
