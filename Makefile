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
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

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
export SHIFT_SDC := constraints/shift.sdc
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
        cts global_route detail_route fill gds route_picture clock-report clock-report-fault check-netlist \
        check-netlist-fault check-ir check-ir-fault signoff \
        check-floorplan check-floorplan-fault equivalence early clean

all: flow

flow: detail_place picture
	$(MAKE) check-floorplan CHECK_STAGE=detail_place

# FUNCTION
# Sign-off's lock, design, bench, coverage and mutant checks.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

test:
	signoff run signoff/forktail.toml --only $(SIGNOFF_FUNCTION)

# MUTANT PROOFS
# A surviving mutant that changes no output is proved equal to the RTL, from reset, with every output of its module
# compared in every cycle. Each proof makes its mutant copy from the RTL with its own sed script, and is refused if
# that script no longer changes the RTL, since it would then prove the RTL against itself.
PROOFS := mutant_15:nbr_motion mutant_110:search_ctrl
PROOF_DIR := $(BUILD)/proofs

.PHONY: proofs proofs-fault

proofs:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOFS); do \
	  name=$${entry%%:*}; module=$${entry##*:}; \
	  if sed -f tests/proofs/$$name.sed rtl/$$module.sv | sed 's/^module \([a-z_]*\)_mutant /module \1 /' \
	      | cmp -s - rtl/$$module.sv; then \
	    echo "proofs: $$name: its sed script leaves rtl/$$module.sv unchanged"; status=1; continue; \
	  fi; \
	  if sby -f -d $(PROOF_DIR)/$$name tests/proofs/$$name.sby proof > $(PROOF_DIR)/$$name.log 2>&1 \
	      && grep -q 'DONE (PASS' $(PROOF_DIR)/$$name.log; then \
	    echo "proofs: $$name proved"; \
	  else \
	    grep -h 'DONE' $(PROOF_DIR)/$$name.log; echo "proofs: $$name not proved, log in $(PROOF_DIR)/$$name.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each proof must fail on its fault task, another mutation of the same lines that does change an output.
proofs-fault:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOFS); do \
	  name=$${entry%%:*}; \
	  sby -f -d $(PROOF_DIR)/$$name-fault tests/proofs/$$name.sby fault > $(PROOF_DIR)/$$name-fault.log 2>&1; \
	  if grep -q 'DONE (FAIL' $(PROOF_DIR)/$$name-fault.log && grep -q 'failed assertion' $(PROOF_DIR)/$$name-fault.log; then \
	    grep -h -m1 'failed assertion' $(PROOF_DIR)/$$name-fault.log; \
	    echo "proofs-fault: $$name failed on its fault as it should"; \
	  else \
	    echo "proofs-fault: $$name did not fail on its fault, log in $(PROOF_DIR)/$$name-fault.log"; status=1; \
	  fi; \
	done; \
	exit $$status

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

# Stages behind the clock tree time the ports from the registers' mean clock arrival.
cts: detail_place
	$(call stage,cts,$(BUILD)/detail_place/forktail.odb $(FLOW_COMMON) flow/cts.tcl,\
	  STAGE_DIR=$(BUILD)/cts INPUT_DB=$(BUILD)/detail_place/forktail.odb $(call layout,cts,flow/cts.tcl))

global_route: cts
	$(call stage,global_route,$(BUILD)/cts/forktail.odb $(FLOW_COMMON) flow/global_route.tcl,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(BUILD)/global_route INPUT_DB=$(BUILD)/cts/forktail.odb \
	  $(call layout,global_route,flow/global_route.tcl))

# The global route stops on overflow, so detailed routing starts only from one without.
detail_route: global_route
	$(call stage,detail_route,$(BUILD)/global_route/forktail.odb $(FLOW_COMMON) flow/detail_route.tcl,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(BUILD)/detail_route INPUT_DB=$(BUILD)/global_route/forktail.odb \
	  $(call layout,detail_route,flow/detail_route.tcl))

fill: detail_route
	$(call stage,fill,$(BUILD)/detail_route/forktail.odb $(FLOW_COMMON) flow/fill.tcl,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(BUILD)/fill INPUT_DB=$(BUILD)/detail_route/forktail.odb $(call layout,fill,flow/fill.tcl))

# The layout is streamed from the filled DEF, with the cells' own GDS as instances; the SRAMs have no layout.
gds: fill
	$(call stage,gds,$(BUILD)/fill/forktail.def flow/gds.py,\
	  DEF=$(BUILD)/fill/forktail.def GDS=$(BUILD)/gds/forktail.gds $(KLAYOUT_PYTHON) flow/gds.py)

# PICTURE AND CHECKS
picture: detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place/forktail.def IMAGE=$(BUILD)/detail_place/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1
	@echo "picture: $(BUILD)/detail_place/forktail.png"

route_picture: fill
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/fill/forktail.def IMAGE=$(BUILD)/fill/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/fill/picture.log 2>&1
	@echo "route_picture: $(BUILD)/fill/forktail.png"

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

# CLOCK REPORT
# Skew, insertion delay and clock slew at every pin of both trees, in each mode at each corner, on extracted wires.
# It fails where a pin is over the constraints' clock slew limit. CLOCK_DIR holds the layout and parasitics it reads.
CLOCK_DIR ?= $(BUILD)/fill

clock-report: fill
	@mkdir -p $(CLOCK_DIR)/clock_report
	@echo "verdict mode corner clock pins sinks earliest_ps mean_ps latest_ps skew_ps worst_slew_ps over worst_pin" \
	  > $(CLOCK_DIR)/clock_report/report.txt
	@echo "mode corner window_macros_ps search_control_ps" > $(CLOCK_DIR)/clock_report/balance.txt
	@failed=0; \
	for mode in func shift; do for corner in ss tt ff; do \
	  env -u SHIFT_SDC MODE=$$mode CORNERS=$$corner SDC=constraints/$$mode.sdc CLOCK_TREE_BUILT=1 INPUT_DB=$(CLOCK_DIR)/forktail.odb \
	    SPEF=$(CLOCK_DIR)/forktail.spef REPORT=$(CLOCK_DIR)/clock_report \
	    $(call layout,check,flow/clock_report.tcl) > $(CLOCK_DIR)/clock_report/$$mode.$$corner.log 2>&1 \
	  || { failed=1; grep -h '^clock_report:' $(CLOCK_DIR)/clock_report/$$mode.$$corner.log | head -5; }; \
	done; done; \
	column -t $(CLOCK_DIR)/clock_report/report.txt; column -t $(CLOCK_DIR)/clock_report/balance.txt; \
	if [ $$failed = 1 ]; then echo "clock-report: FAIL"; exit 1; fi; echo "clock-report: PASS"

# The report must fail on a layout whose most loaded clk leaf buffer is swapped for a BUFx2.
clock-report-fault: fill
	@mkdir -p $(BUILD)/clock_fault
	CLOCK_TREE_BUILT=1 STAGE_DIR=$(BUILD)/clock_fault INPUT_DB=$(BUILD)/fill/forktail.odb \
	  $(call layout,check,flow/clock_fault.tcl) > $(BUILD)/clock_fault/fault.log 2>&1
	cp $(BUILD)/fill/forktail.spef $(BUILD)/clock_fault/forktail.spef
	@if $(MAKE) --no-print-directory clock-report CLOCK_DIR=$(BUILD)/clock_fault > $(BUILD)/clock_fault/log 2>&1; then \
	  echo "clock-report-fault: the report passed a faulty tree"; exit 1; \
	else \
	  grep -E '^(FAIL|clock_report:)' $(BUILD)/clock_fault/log | head -8; echo "clock-report-fault: the report failed as it should"; \
	fi

# NETLIST CHECK
# The final netlist against the SLVT share, the utilization and the scan chain balance.
NETLIST_CHECKED ?= $(BUILD)/fill/forktail.v
NETLIST_CHECK_VIEWS := VT="LVT RVT SLVT" CORNERS=tt

check-netlist: fill
	@mkdir -p $(BUILD)/check_netlist
	@NETLIST=$(NETLIST_CHECKED) $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) > $(BUILD)/check_netlist/log 2>&1; status=$$?; \
	  grep '^check_netlist' $(BUILD)/check_netlist/log; exit $$status

# The check must fail on the final netlist with every RVT cell turned SLVT.
check-netlist-fault: fill
	@mkdir -p $(BUILD)/check_netlist_fault
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/fill/forktail.v > $(BUILD)/check_netlist_fault/forktail.v
	@if NETLIST=$(BUILD)/check_netlist_fault/forktail.v $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) \
	    > $(BUILD)/check_netlist_fault/log 2>&1; then \
	  echo "check-netlist-fault: the check passed a faulty netlist"; exit 1; \
	else \
	  grep -E '^check_netlist: FAIL' $(BUILD)/check_netlist_fault/log; echo "check-netlist-fault: the check failed as it should"; \
	fi

# POWER GRID CHECK
# Static drop of each rail at ss, fed at 50 um points on the M9 straps; it writes the points for sign-off too.
IR_DIR ?= $(BUILD)/fill

check-ir: fill
	@mkdir -p $(IR_DIR)/ir
	@env -u SHIFT_SDC CORNERS=ss CLOCK_TREE_BUILT=1 INPUT_DB=$(IR_DIR)/forktail.odb SPEF=$(IR_DIR)/forktail.spef REPORT=$(IR_DIR)/ir \
	  $(call layout,ir,flow/check_ir.tcl) > $(IR_DIR)/ir/log 2>&1; status=$$?; \
	  grep '^check_ir' $(IR_DIR)/ir/log; exit $$status

# The check must fail on the final layout with three of every four via rows between M6 and M8 taken out.
check-ir-fault: fill
	@mkdir -p $(BUILD)/ir_fault
	INPUT_DB=$(BUILD)/fill/forktail.odb STAGE_DIR=$(BUILD)/ir_fault $(call layout,check,flow/ir_fault.tcl) \
	  > $(BUILD)/ir_fault/fault.log 2>&1
	cp $(BUILD)/fill/forktail.spef $(BUILD)/ir_fault/forktail.spef
	@if $(MAKE) --no-print-directory check-ir IR_DIR=$(BUILD)/ir_fault > $(BUILD)/ir_fault/log 2>&1; then \
	  echo "check-ir-fault: the check passed a faulty grid"; exit 1; \
	else \
	  grep -E '^check_ir: FAIL' $(BUILD)/ir_fault/log; echo "check-ir-fault: the check failed as it should"; \
	fi

# SIGN-OFF
# From a clean checkout: the flow to GDS and its picture, the sign-off command on the whole design, then the
# project's own checks of what the command does not measure. Each part runs even if one before it failed.
# The command runs on a line of its own, so that make -n only prints it.
signoff: gds route_picture
	@signoff run signoff/forktail.toml; echo $$? > $(BUILD)/signoff.status
	@status=$$(cat $(BUILD)/signoff.status 2>/dev/null || echo 1); \
	for check in clock-report check-netlist check-ir scan-shift four-state; do $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ $$status = 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; exit $$status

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
