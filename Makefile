include tools/tools.mk
.DEFAULT_GOAL := all

TOP := forktail
P ?= 4
SYNTH_VT ?= LVT RVT
SEED ?= 1
PLACE_DENSITY ?= 0.60

# SPEED GRADE
# GRADE gives the core clock's period in ps. The base grade, 1000, builds in build/ and is signed off by
# signoff/forktail.toml and signoff/forktail_b0.toml; the 900 grade builds in build/900 from the same RTL and
# bench, with configurations of its own.
# Each grade's settings are assigned here rather than taken from the environment, because a make of one grade
# that calls the other exports its own; a setting given on the command line still wins.
GRADE ?= 1000
ifeq ($(GRADE),1000)
BUILD := build
CONFIG_SUFFIX :=
VT := $(SYNTH_VT)
M5_PITCH := 5.4
HOLD_MARGIN := 5
else ifeq ($(GRADE),900)
BUILD := build/900
CONFIG_SUFFIX := _900
# Layout repair may swap cells on late paths to SLVT, which the limits allow on up to 35% of the cells.
VT := LVT RVT SLVT
# The grade draws about a tenth more current, and the M5 straps at half the pitch keep each rail's drop under 3%.
M5_PITCH := 2.7
# Hold is repaired to 15 ps at FF, because with 5 ps the faster cells left sign-off's hold at a window macro's write
# data under 3 ps.
HOLD_MARGIN := 15
else
$(error GRADE must be 1000 or 900)
endif

# LOW-POWER DERIVATIVE
# DERIVATIVE=lp builds the low-power derivative in build/lp: the released RTL with eco/lp.patch applied to a copy,
# on the same outline, pins, floorplan and spare set, at 1.0 GHz, with configurations and locked limits of its own.
DERIVATIVE ?=
ifeq ($(DERIVATIVE),lp)
ifneq ($(GRADE),1000)
$(error the low-power derivative is built at GRADE=1000 only)
endif
BUILD := build/lp
CONFIG_SUFFIX := _lp
# The floorplan keeps the released outline, which the derivative's smaller netlist would not derive.
export KEEP_OUTLINE := 1
# COMPACT DERIVATIVE
# DERIVATIVE=compact builds the derivative's RTL in build/compact on an outline of its own, derived at 70% starting
# utilization, with the floorplan's compact macro places and the checks' bounds for that outline.
else ifeq ($(DERIVATIVE),compact)
ifneq ($(GRADE),1000)
$(error the compact derivative is built at GRADE=1000 only)
endif
BUILD := build/compact
CONFIG_SUFFIX := _compact
export COMPACT_OUTLINE := 1
# The rows outside the macros and the mouths' caps hold 68% of cells before the tree, so the placer's target sits
# 7 points above that rather than at the released 0.60.
PLACE_DENSITY := 0.75
# Rows that are two thirds full draw about 1.6 times the released current per micron of rail. The first layouts'
# grid check found the drop in rail ends beside the macros, fed from one strap only: 4.7% (VDD) with straps at
# 5.4 um and 4.4% at 2.7 um, nine tenths of it within 2.5 um of the strap. At 1.8 um no rail end is longer than that.
M5_PITCH := 1.8
# Hold at the port inputs is repaired once more on the routed extraction (flow/fill.tcl), and the ECO stage locks
# A0's cells before its repairs, whose legalization moved three of them by a site in the first compact B0.
export HOLD_AFTER_ROUTE := 1
export LOCK_BEFORE_REPAIR := 1
# WIDE-WINDOW DERIVATIVE
# DERIVATIVE=wide builds the derivative's RTL with eco/wide.patch, a 64 x 128 window segment a context in eight
# 256x64 macros, in build/wide on an outline of its own, derived at 52% with the larger macros.
else ifeq ($(DERIVATIVE),wide)
ifneq ($(GRADE),1000)
$(error the wide-window derivative is built at GRADE=1000 only)
endif
BUILD := build/wide
CONFIG_SUFFIX := _wide
export WIDE_OUTLINE := 1
# The wide die has as many bumps as the released one for more current, and the derivative's own drop check left
# 0.34 points at 5.4 um, so the core's straps start at the 0.9 ns grade's pitch.
M5_PITCH := 2.7
WINDOW_MACRO := fakeram_256x64
# Hold at the port inputs is repaired once more on the routed extraction, and B0's stage locks A0's cells before its
# repairs, as on the compact outline.
export HOLD_AFTER_ROUTE := 1
export LOCK_BEFORE_REPAIR := 1
# The compare-select's move nets are driven to 80 ps of slew at SS in A0, so that B0's new mux can load them.
export PICK_SLEW := 80
# Hold buffers on the loop before the window address pins that the extracted wires show are not needed go again.
export LOOP_HOLD_RECOVERY := 1
# The tree builder spends its 30 ps of skew on the loop, whose capture is at the window macros' clock pins, and
# brings the gated macro pins up to 30 ps after the search control's mean (doc/plan.rst, section "Wide window").
export MACRO_CLOCK_SPREAD := 30
# B0's new mux adds about 160 ps to the paths into the center-cost registers, which had 110 ps in the first wide A0
# and left B0 at -49 ps in sign-off. A0 repairs those paths to a 700 ps budget, and B0's stage repairs its own cells
# to 40 ps of estimated slack.
export CENTER_COST_BUDGET := 700
export ECO_SETUP_MARGIN := 40
WIDE_SETTINGS = PICK_SLEW=$(PICK_SLEW) LOOP_HOLD_RECOVERY=$(LOOP_HOLD_RECOVERY) CENTER_COST_BUDGET=$(CENTER_COST_BUDGET) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
else ifneq ($(DERIVATIVE),)
$(error DERIVATIVE must be empty, lp, compact or wide)
endif
# Every derivative reads the released RTL with eco/lp.patch applied to a copy.
LP_RTL := $(filter lp compact wide,$(DERIVATIVE))
WINDOW_MACRO ?= fakeram7_128x64
export WINDOW_MACRO
# The wide-window derivative's south pins have a list of their own, with the wider win_addr.
export SOUTH_PIN_ORDER := $(if $(filter wide,$(DERIVATIVE)),Wide-window south edge pin order,South edge pin order)
# The floorplan check's starting utilization and the placed and final ceilings follow the outline.
ifeq ($(DERIVATIVE),compact)
export START_UTILIZATION := 0.70
export UTILIZATION_CEILING := 0.80
else
export START_UTILIZATION := 0.52
export UTILIZATION_CEILING := 0.70
endif
export CLK_PERIOD := $(GRADE)
CLK_PERIOD_NS := $(shell python3 -c 'print($(GRADE) / 1000)')
A0_CONFIG := signoff/forktail$(CONFIG_SUFFIX).toml
B0_CONFIG := signoff/forktail_b0$(CONFIG_SUFFIX).toml

# Another grade's design description is design.json with clk at the grade's period, which the bench's runs take
# as well, so that the workload's activity is the grade's.
GRADE_DESIGN := import json, sys; path = sys.argv[1]; period = int(sys.argv[2]) / 1000; design = json.load(open(path)); \
  clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]; assert len(clocks) == 1; \
  clocks[0].update(period_ns=period, target_ns=period); \
  design["bench"]["plusargs"] = [args + " +period_ns=" + format(period, "g") for args in design["bench"]["plusargs"]]; \
  json.dump(design, open(path, "w"), indent=2)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# SOURCES
# RTL_SOURCES are the released files as the design description names them; the derivative reads its own copies.
ifneq ($(wildcard design.json),)
RTL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_SOURCES := $(wildcard rtl/*.sv)
endif
ifneq ($(LP_RTL),)
LP_SRC := $(BUILD)/src
RTL_FILES := $(addprefix $(LP_SRC)/,$(RTL_SOURCES))
FOUR_STATE_SOURCES := $(RTL_FILES) $(LP_SRC)/tb/forktail_model.sv $(LP_SRC)/tb/forktail_tb.sv
# The equivalence runs take the hints of the derivative's own synthesis, not the released build's.
export HINTS := $(BUILD)/synth/stages
else
RTL_FILES := $(RTL_SOURCES)
endif
PIN_ORDER := doc/integration.rst
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc)

# LIBRARIES
# Synthesis maps at the slow corner; the macros' views come last because the first library sets the units.
MACROS := $(WINDOW_MACRO) fakeram_256x128 fakeram7_256x34
slow_libs = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# Synthesis maps to SYNTH_VT; the netlists after layout may hold every threshold of VT.
SYNTH_LIBS := $(call slow_libs,$(SYNTH_VT))
SLOW_LIBS := $(call slow_libs,$(VT))

# Flops map only to families with a scan twin; DFFHQx4 has none, and scan flops are swapped in after the floorplan.
# Synthesis infers no clock gates, so the RTL's own ICG cells stay; layout repair may not add or resize them.
# The kit's tiny cells are left out, as their pins crowd the tracks.
DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*
LAYOUT_DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* ICG* *x1p*_ASAP7* *xp*_ASAP7*

export PLATFORM_DIR VT THREADS P SEED PLACE_DENSITY PIN_ORDER M5_PITCH HOLD_MARGIN
export SDC := $(FUNC_SDC)
export SHIFT_SDC := constraints/shift.sdc
export RUNS_FILE := $(BUILD)/runs.tsv
export DONT_USE_LAYOUT := $(LAYOUT_DONT_USE)

# The wide derivative's own layout settings join the key; other builds' keys stay as they were.
SETTINGS = P=$(P) VT=$(VT) SYNTH_VT=$(SYNTH_VT) M5_PITCH=$(M5_PITCH) HOLD_MARGIN=$(HOLD_MARGIN) SEED=$(SEED) THREADS=$(THREADS) DENSITY=$(PLACE_DENSITY) DONT_USE=$(DONT_USE) LAYOUT_DONT_USE=$(LAYOUT_DONT_USE)$(if $(WIDE_SETTINGS), $(WIDE_SETTINGS))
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

.PHONY: gates_picture congestion_picture all test check-pixels flow ci synth floorplan scan_replace global_place scan_stitch detail_place picture \
        cts global_route detail_route fill gds route_picture clock-report clock-report-fault check-netlist \
        check-netlist-fault check-ir check-ir-fault signoff \
        check-floorplan check-floorplan-fault equivalence early clean handoff handoff-view handoff-pins-fault eco-count eco-count-fault

all: flow

flow: detail_place picture
	$(MAKE) check-floorplan CHECK_STAGE=detail_place

.PHONY: grade_design

grade_design:
ifneq ($(GRADE),1000)
	@mkdir -p $(BUILD)
	@cp design.json $(BUILD)/design.new && python3 -c '$(GRADE_DESIGN)' $(BUILD)/design.new $(GRADE)
	@cmp -s $(BUILD)/design.new $(BUILD)/design.json && rm $(BUILD)/design.new || mv $(BUILD)/design.new $(BUILD)/design.json
endif

# FUNCTION
# Sign-off's lock, design, bench, coverage and mutant checks.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

test: grade_design
	signoff run $(A0_CONFIG) --only $(SIGNOFF_FUNCTION)

# MUTANT PROOFS
# A surviving mutant that changes no output is proved equal to the RTL, from reset, with every output of its module
# compared in every cycle, or, where the mutated signal is itself a port, every output of the modules that read it. Each proof makes its mutant copy from the RTL with its own sed script, and is refused if
# that script no longer changes the RTL, since it would then prove the RTL against itself.
# The derivative's proofs read its RTL copy and model each clock gate as a clock enable, since a gate decides when
# the registers behind it load.
# The wide-window derivative's search control is proved with its own 128-pixel segment.
ifeq ($(DERIVATIVE),wide)
PROOFS := lp_mutant_16:nbr_motion lp_mutant_90:nbr_motion wide_mutant_110:search_ctrl
PROOF_RTL := $(LP_SRC)/rtl
else ifneq ($(LP_RTL),)
PROOFS := lp_mutant_16:nbr_motion lp_mutant_90:nbr_motion lp_mutant_110:search_ctrl lp_mutant_93:nbr_pred
PROOF_RTL := $(LP_SRC)/rtl
else
PROOFS := mutant_15:nbr_motion mutant_110:search_ctrl mutant_93:nbr_pred mutant_90:nbr_motion
PROOF_RTL := rtl
endif
PROOF_DIR := $(BUILD)/proofs
# The derivative's proof jobs name its RTL copy as @RTL@, which each build's copy of the job replaces.
proof_job = sed 's|^@RTL@/|$(PROOF_RTL)/|' tests/proofs/$(1).sby > $(PROOF_DIR)/$(1).sby

.PHONY: proofs proofs-fault b0-test

proofs:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	for entry in $(PROOFS); do \
	  name=$${entry%%:*}; module=$${entry##*:}; \
	  if sed -f tests/proofs/$$name.sed $(PROOF_RTL)/$$module.sv | sed 's/^module \([a-z_]*\)_mutant /module \1 /' \
	      | cmp -s - $(PROOF_RTL)/$$module.sv; then \
	    echo "proofs: $$name: its sed script leaves $(PROOF_RTL)/$$module.sv unchanged"; status=1; continue; \
	  fi; \
	  $(call proof_job,$$name); \
	  if sby -f -d $(PROOF_DIR)/$$name $(PROOF_DIR)/$$name.sby proof > $(PROOF_DIR)/$$name.log 2>&1 \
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
	  $(call proof_job,$$name); \
	  sby -f -d $(PROOF_DIR)/$$name-fault $(PROOF_DIR)/$$name.sby fault > $(PROOF_DIR)/$$name-fault.log 2>&1; \
	  if grep -q 'DONE (FAIL' $(PROOF_DIR)/$$name-fault.log && grep -q 'failed assertion' $(PROOF_DIR)/$$name-fault.log; then \
	    grep -h -m1 'failed assertion' $(PROOF_DIR)/$$name-fault.log; \
	    echo "proofs-fault: $$name failed on its fault as it should"; \
	  else \
	    echo "proofs-fault: $$name did not fail on its fault, log in $(PROOF_DIR)/$$name-fault.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# B0's lock, design and bench checks, on the patched RTL and bench.
SIGNOFF_B0_FUNCTION ?= lock,design,bench

b0-test: b0_src
	signoff run $(B0_CONFIG) --only $(SIGNOFF_B0_FUNCTION) --out $(BUILD)/signoff/b0_function

# FLOW STAGES
synth:
	$(call stage,synth,$(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) constraints/common.sdc,\
	  TOP=$(TOP) SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  DONT_USE="$(DONT_USE)" $(SYNTH) $(SYNTH_SCRIPT))
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/log

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/forktail.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/power_grid.tcl $(PIN_ORDER),\
	  STAGE_DIR=$(BUILD)/floorplan NETLIST=$(BUILD)/synth/forktail.v $(call layout,floorplan,flow/floorplan.tcl))

scan_replace: floorplan
	$(call stage,scan_replace,$(BUILD)/floorplan/forktail.odb $(FLOW_COMMON) flow/scan_replace.tcl,\
	  STAGE_DIR=$(BUILD)/scan_replace INPUT_DB=$(BUILD)/floorplan/forktail.odb $(call layout,scan_replace,flow/scan_replace.tcl))

global_place: scan_replace
	$(call stage,global_place,$(BUILD)/scan_replace/forktail.odb $(FLOW_COMMON) flow/global_place.tcl flow/spares.tcl flow/spare_set.tcl,\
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

# REVISION B0
# B0 is A0 with the patches in eco/ applied to a copy of the RTL and bench under build/b0/src. Its synthesis uses
# A0's script and settings.
B0 := $(BUILD)/b0
B0_SRC := $(B0)/src
B0_RTL_FILES := $(addprefix $(B0_SRC)/,$(RTL_SOURCES))
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
# The wide-window derivative widens a register declaration that B0's RTL patch has as context. Its B0 takes the same
# patch with that one context line as the derivative has it, made here from eco/rtl.patch.
# Its bench already holds the twelve runs that sign-off allows, so B0's bench patch is taken without its run list,
# and eco/wide_b0_bench.patch gives the merged list and B0's tests on the wider segment.
ifeq ($(DERIVATIVE),wide)
WIDE_B0_PATCH := $(BUILD)/b0_rtl.patch $(BUILD)/b0_bench.patch
ECO_PATCHES := $(WIDE_B0_PATCH) eco/wide_b0_bench.patch
$(BUILD)/b0_rtl.patch: eco/rtl.patch
	@mkdir -p $(dir $@)
	sed 's/^   logic \[5:0\]  best_left;$$/   logic [COLUMN_BITS-1:0] best_left;/' eco/rtl.patch > $@.new
	@if cmp -s eco/rtl.patch $@.new; then echo "b0: the context line of best_left was not found in eco/rtl.patch"; exit 1; fi
	mv $@.new $@
$(BUILD)/b0_bench.patch: eco/bench.patch
	@mkdir -p $(dir $@)
	awk '/^diff / { skip = ($$NF == "b/design.json") } !skip' eco/bench.patch > $@.new
	@if cmp -s eco/bench.patch $@.new || grep -q design.json $@.new; then echo "b0: the run list was not taken out of eco/bench.patch"; exit 1; fi
	mv $@.new $@
endif

.PHONY: b0_src b0_synth b0-compare b0-compare-fault

# The copied design description names the copied sources, so that sign-off reads B0's RTL and bench.
RELOCATE := import json, sys; root = sys.argv[1]; path = root + "/design.json"; design = json.load(open(path)); \
  design["files"] = [root + "/" + f for f in design["files"]]; \
  design["bench"]["files"] = [root + "/" + f for f in design["bench"]["files"]]; \
  design["model"] = root + "/" + design["model"]; \
  json.dump(design, open(path, "w"), indent=2)

# LOW-POWER DERIVATIVE SOURCES
# The derivative's copy is the released RTL and bench with eco/lp.patch, and its B0's copy takes B0's patches after
# it. Each patch must apply without fuzz.
# The wide-window derivative takes its RTL and bench patches after eco/lp.patch.
LP_PATCH := eco/lp.patch $(if $(filter wide,$(DERIVATIVE)),eco/wide.patch eco/wide_bench.patch)
# $(call lp_copy,FOLDER,PATCHES)
lp_copy = sh -c 'rm -rf $(1)/rtl $(1)/tb && mkdir -p $(1) && cp -r rtl tb design.json $(1)/ \
    && for patch in $(2); do patch -d $(1) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; done \
    && python3 -c '"'"'$(RELOCATE)'"'"' $(1)'

.PHONY: lp_src

lp_src:
	$(call stage,src,$(RTL_SOURCES) $(wildcard tb/*.sv) design.json $(LP_PATCH),\
	  $(call lp_copy,$(LP_SRC),$(LP_PATCH)))

ifneq ($(LP_RTL),)
b0_src: $(WIDE_B0_PATCH)
	$(call stage,b0/src,$(RTL_SOURCES) $(wildcard tb/*.sv) design.json $(LP_PATCH) $(ECO_PATCHES),\
	  $(call lp_copy,$(B0_SRC),$(LP_PATCH) $(ECO_PATCHES)))
else
b0_src:
	$(call stage,b0/src,$(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECO_PATCHES),\
	  sh -c 'rm -rf $(B0_SRC)/rtl $(B0_SRC)/tb && mkdir -p $(B0_SRC) && cp -r rtl tb design.json $(B0_SRC)/ \
	    && for patch in $(ECO_PATCHES); do patch -d $(B0_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
	    && python3 -c '"'"'$(RELOCATE)'"'"' $(B0_SRC) \
	    && if [ $(GRADE) != 1000 ]; then python3 -c '"'"'$(GRADE_DESIGN)'"'"' $(B0_SRC)/design.json $(GRADE); fi')
endif

b0_synth: b0_src
	$(call stage,b0/synth,$(B0_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) constraints/common.sdc,\
	  TOP=$(TOP) SYNTH_DIR=$(B0)/synth RTL_FILES="$(B0_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  DONT_USE="$(DONT_USE)" $(SYNTH) $(SYNTH_SCRIPT))
	@grep -E '^(cells|registers|area|worst slack)' $(B0)/synth/log

# B0 with MARGIN at 0 against A0, each with its own RTL and bench, on the workload and the random runs. The
# derivative's A0 is its own copy.
b0-compare: b0_src
	tools/compare_revisions.sh $(B0_SRC) $(B0)/compare $(CELL_MODELS) $(LP_SRC)

# The comparison must fail against a B0 copy whose overlapped results carry a cost one off.
B0_FAULT := $(B0)/compare_fault

b0-compare-fault: b0_src
	@rm -rf $(B0_FAULT) && mkdir -p $(B0_FAULT)/src
	cp -r $(B0_SRC)/rtl $(B0_SRC)/tb $(B0_SRC)/design.json $(B0_FAULT)/src/
	sed -i 's#"$(B0_SRC)/#"$(B0_FAULT)/src/#' $(B0_FAULT)/src/design.json
	sed -i 's/overlapped ? result_cost : result_plain_cost;/overlapped ? result_cost ^ 20'"'"'d1 : result_plain_cost;/' \
	  $(B0_FAULT)/src/rtl/search_ctrl.sv
	@if cmp -s $(B0_SRC)/rtl/search_ctrl.sv $(B0_FAULT)/src/rtl/search_ctrl.sv; then \
	  echo "b0-compare-fault: the fault was not applied"; exit 1; fi
	@if tools/compare_revisions.sh $(B0_FAULT)/src $(B0_FAULT)/run $(CELL_MODELS) $(LP_SRC) > $(B0_FAULT)/log 2>&1; then \
	  echo "b0-compare-fault: the comparison passed a wrong B0"; exit 1; \
	elif ! grep -q '^compare: .* differs at result' $(B0_FAULT)/log; then \
	  tail -5 $(B0_FAULT)/log; echo "b0-compare-fault: the comparison failed for another reason"; exit 1; \
	else \
	  grep '^compare:' $(B0_FAULT)/log; echo "b0-compare-fault: the comparison failed as it should"; \
	fi

# ECO
# The stage starts from A0's routed database without its fill, patches it towards the B0 netlist, proves the patched
# netlist against the B0 RTL, and then places, clocks, stitches, repairs and routes the new cells. It reads the
# parasitics that A0's sign-off run extracted, so it runs after that run.
SIGNOFF_PARASITICS ?= build/signoff/forktail$(CONFIG_SUFFIX)/parasitics

.PHONY: eco_start eco_patch eco_parasitics eco eco-hold-fault b0_gds b0_picture b0-equivalence equivalence-final

eco_start: fill
	$(call stage,b0/eco_start,$(BUILD)/fill/forktail.odb $(FLOW_COMMON) flow/eco_start.tcl,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(B0)/eco_start INPUT_DB=$(BUILD)/fill/forktail.odb $(call layout,eco_start,flow/eco_start.tcl))

# B0's sign-off configuration lists the A0 gates that the patch removes and the new registers; the patch must agree.
FROZEN_LIST := import fnmatch, json, sys, tomllib; summary = json.load(open(sys.argv[1])); \
  listed = tomllib.load(open(sys.argv[2], "rb"))["frozen"]["except"]; \
  names = {name for name in listed if "*" not in name}; patterns = [name for name in listed if "*" in name]; \
  removed = set(summary["removed_instances"]); flops = [flop["name"].replace("\\", "") for flop in summary["new_flops"]]; \
  loose = [flop for flop in flops if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in patterns)]; \
  sys.exit(0 if names == removed and not loose else "eco_patch: FAIL the frozen exceptions of B0 differ from the patch: " \
    + " ".join(sorted(names ^ removed) + loose))

eco_patch: eco_start b0_synth
	$(call stage,b0/patch,$(B0)/eco_start/forktail.v $(B0)/synth/forktail.v flow/eco_patch.py,\
	  python3 flow/eco_patch.py --a0 $(B0)/eco_start/forktail.v --b0 $(B0)/synth/forktail.v --lib-dir $(LIB_DIR) \
	    --out $(B0)/patch)
	@python3 -c '$(FROZEN_LIST)' $(B0)/patch/summary.json $(B0_CONFIG)
	$(call stage,b0/patch_proof,$(B0)/patch/forktail.v $(B0_RTL_FILES),\
	  HINTS=$(B0)/synth/stages $(EQUIVALENCE) $(TOP) $(B0)/patch_proof $(B0)/patch/forktail.v "$(B0_RTL_FILES)" "$(SLOW_LIBS)" $(P))

# Each sign-off run rewrites its parasitics with a new date line, so the stage keeps its own copy without it.
eco_parasitics:
	@mkdir -p $(B0)/parasitics
	@for corner in SS FF; do \
	  test -s $(SIGNOFF_PARASITICS)/$$corner.spef \
	    || { echo "eco: $(SIGNOFF_PARASITICS)/$$corner.spef is missing; run sign-off on A0 first"; exit 1; }; \
	  grep -v '^\*DATE' $(SIGNOFF_PARASITICS)/$$corner.spef > $(B0)/parasitics/$$corner.new; \
	  cmp -s $(B0)/parasitics/$$corner.new $(B0)/parasitics/$$corner.spef \
	    && rm $(B0)/parasitics/$$corner.new || mv $(B0)/parasitics/$$corner.new $(B0)/parasitics/$$corner.spef; \
	done

eco: eco_patch eco_parasitics
	$(call stage,b0/fill,$(B0)/eco_start/forktail.odb $(B0)/patch/patch.tcl $(FLOW_COMMON) flow/eco.tcl flow/eco_common.tcl \
	  $(B0)/parasitics/SS.spef $(B0)/parasitics/FF.spef,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(B0)/fill INPUT_DB=$(B0)/eco_start/forktail.odb PATCH_DIR=$(B0)/patch \
	  SIGNOFF_PARASITICS=$(B0)/parasitics $(call layout,eco,flow/eco.tcl))

# The clock-net check must fail on a run of the stage that lets the router free and routes the root clock net
# again, as the router did in release 1.0.
eco-hold-fault: eco_patch eco_parasitics
	@mkdir -p $(B0)/hold_fault
	@if HOLD_CLOCK_NETS=0 FREE_CLOCK_NET=clknet_0_clk CLOCK_TREE_BUILT=1 STAGE_DIR=$(B0)/hold_fault INPUT_DB=$(B0)/eco_start/forktail.odb \
	    PATCH_DIR=$(B0)/patch SIGNOFF_PARASITICS=$(B0)/parasitics $(call layout,eco,flow/eco.tcl) > $(B0)/hold_fault/log 2>&1; then \
	  echo "eco-hold-fault: the stage passed with the router free"; exit 1; \
	elif ! grep -q 'eco: FAIL .* clock nets that the patch did not touch' $(B0)/hold_fault/log; then \
	  tail -5 $(B0)/hold_fault/log; echo "eco-hold-fault: the stage failed for another reason"; exit 1; \
	else \
	  grep -o 'eco: FAIL .*' $(B0)/hold_fault/log | head -1; echo "eco-hold-fault: the stage failed as it should"; \
	fi

b0_gds: eco
	$(call stage,b0/gds,$(B0)/fill/forktail.def flow/gds.py,\
	  DEF=$(B0)/fill/forktail.def GDS=$(B0)/gds/forktail.gds $(KLAYOUT_PYTHON) flow/gds.py)

# REVISION A1
# A1 is B0's function as a metal-only change of the routed A0 with spares: B0's RTL and bench with the patch
# eco/a1.patch on top, which sets the revision byte to 0xA1. Its synthesis maps the logic onto the spare types only,
# so that every gate of its patch has a spare to take.
A1 := $(BUILD)/a1
A1_SRC := $(A1)/src
A1_RTL_FILES := $(addprefix $(A1_SRC)/,$(RTL_SOURCES))
A1_PATCHES := $(ECO_PATCHES) eco/a1.patch
A1_CONFIG := signoff/forktail_a1.toml
# A1 exists at 1.0 GHz only, and not for the derivative.
REVISIONS := b0 $(if $(filter 1000,$(GRADE)),$(if $(DERIVATIVE),,a1))
A1_DONT_USE = $(DONT_USE) $(shell python3 flow/spare_types.py flow/spare_set.tcl $(SYNTH_LIBS))

.PHONY: a1_src a1_synth a1-test a1_patch a1_map a1_route a1 a1_gds a1_picture a1-equivalence a1-count a1-masks a1-masks-fault a1-count-fault

a1_src:
	$(call stage,a1/src,$(RTL_SOURCES) $(wildcard tb/*.sv) design.json $(A1_PATCHES),\
	  sh -c 'rm -rf $(A1_SRC)/rtl $(A1_SRC)/tb && mkdir -p $(A1_SRC) && cp -r rtl tb design.json $(A1_SRC)/ \
	    && for patch in $(A1_PATCHES); do patch -d $(A1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done \
	    && python3 -c '"'"'$(RELOCATE)'"'"' $(A1_SRC)')

a1_synth: a1_src
	$(call stage,a1/synth,$(A1_RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) constraints/common.sdc flow/spare_set.tcl flow/spare_types.py,\
	  TOP=$(TOP) SYNTH_DIR=$(A1)/synth RTL_FILES="$(A1_RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  DONT_USE="$(A1_DONT_USE)" $(SYNTH) $(SYNTH_SCRIPT))
	@grep -E '^(cells|registers|area|worst slack)' $(A1)/synth/log

# A1's lock, design and bench checks, on the patched RTL and bench.
a1-test: a1_src
	signoff run $(A1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/a1_function

# The metal-only stage: the patch against A0's final netlist and its proof, the patch laid onto spares in A0's
# final database, the changed nets routed with every other net held, and the final database from the spliced DEF.
# It reads the parasitics of A0's sign-off through B0's copy of them.
a1_patch: fill a1_synth
	$(call stage,a1/patch,$(BUILD)/fill/forktail.v $(A1)/synth/forktail.v flow/eco_patch.py,\
	  python3 flow/eco_patch.py --a0 $(BUILD)/fill/forktail.v --b0 $(A1)/synth/forktail.v --lib-dir $(LIB_DIR) \
	    --out $(A1)/patch)
	$(call stage,a1/patch_proof,$(A1)/patch/forktail.v $(A1_RTL_FILES),\
	  HINTS=$(A1)/synth/stages $(EQUIVALENCE) $(TOP) $(A1)/patch_proof $(A1)/patch/forktail.v "$(A1_RTL_FILES)" "$(SLOW_LIBS)" $(P))

a1_map: a1_patch eco_parasitics
	$(call stage,a1/map,$(BUILD)/fill/forktail.odb $(A1)/patch/patch.tcl $(FLOW_COMMON) flow/a1.tcl flow/eco_common.tcl \
	  $(B0)/parasitics/SS.spef $(B0)/parasitics/FF.spef $(A1)/avoid.txt,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(A1)/map INPUT_DB=$(BUILD)/fill/forktail.odb PATCH_DIR=$(A1)/patch \
	  SIGNOFF_PARASITICS=$(B0)/parasitics AVOID=$(A1)/avoid.txt $(call layout,a1,flow/a1.tcl))

a1_route: a1_map
	$(call stage,a1/route,$(A1)/map/forktail.def $(FLOW_COMMON) flow/route_held.tcl flow/def_splice.py,\
	  sh -c 'CLOCK_TREE_BUILT=1 STAGE_DIR=$(A1)/route INPUT_DEF=$(A1)/map/forktail.def \
	    $(call layout,route_held,flow/route_held.tcl) \
	    && python3 flow/def_splice.py $(A1)/map/forktail.def $(A1)/route/routed.def $(A1)/route/forktail.def')

# A violation that the router cannot clear among the patch's nets comes from a spare's pins in a crowded spot.
# The spares beside it are then passed by and the patch is laid again, up to three times. The list starts empty
# whenever the base, the patch or the scripts change, so that a clean build reaches the same result.
A1_AVOID_KEY = $(BUILD)/fill/forktail.odb $(A1)/patch/patch.tcl flow/a1.tcl flow/route_held.tcl

a1: a1_patch
	@key="$$(cat $(A1_AVOID_KEY) | sha256sum | cut -d' ' -f1)"; \
	if [ "$$key" != "$$(cat $(A1)/avoid.key 2>/dev/null)" ]; then : > $(A1)/avoid.txt; echo "$$key" > $(A1)/avoid.key; fi
	@for attempt in 1 2 3 4; do \
	  if $(MAKE) --no-print-directory a1_route; then break; fi; \
	  if [ $$attempt = 4 ] || ! test -s $(A1)/route/violation_spares.txt; then echo "a1: FAIL"; exit 1; fi; \
	  cat $(A1)/route/violation_spares.txt >> $(A1)/avoid.txt; \
	  echo "a1: route $$attempt left violations at $$(cat $(A1)/route/violation_spares.txt | tr '\n' ' '), passed by next"; \
	done
	$(call stage,a1/fill,$(A1)/route/forktail.def $(FLOW_COMMON) flow/fill.tcl,\
	  CLOCK_TREE_BUILT=1 STAGE_DIR=$(A1)/fill INPUT_DEF=$(A1)/route/forktail.def $(call layout,fill,flow/fill.tcl))

a1_gds: a1
	$(call stage,a1/gds,$(A1)/fill/forktail.def flow/gds.py,\
	  DEF=$(A1)/fill/forktail.def GDS=$(A1)/gds/forktail.gds $(KLAYOUT_PYTHON) flow/gds.py)

a1_picture: a1
	QT_QPA_PLATFORM=offscreen DEF=$(A1)/fill/forktail.def IMAGE=$(A1)/fill/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(A1)/fill/picture.log 2>&1
	@echo "a1_picture: $(A1)/fill/forktail.png"

# The used spare flops keep their spare names in the layout; the proof reads a copy of the netlist in which each is
# named after the register it holds, so that registers pair by name as in B0.
a1-equivalence: a1
	@mkdir -p $(A1)/equivalence
	python3 flow/a1_names.py $(A1)/map/spares_used.txt $(A1)/fill/forktail.v $(A1)/equivalence/named.v
	HINTS=$(A1)/synth/stages $(EQUIVALENCE) $(TOP) $(A1)/equivalence $(A1)/equivalence/named.v "$(A1_RTL_FILES)" "$(SLOW_LIBS)" $(P)

# The masks that A1 cuts anew: the layers whose geometry differs between A0's and A1's GDS, read from the files.
# A base layer among them fails.
a1-masks: gds a1_gds
	@mkdir -p $(A1)/masks
	$(KLAYOUT_PYTHON) flow/mask_layers.py $(BUILD)/gds/forktail.gds $(A1)/gds/forktail.gds $(A1)/masks/mask_layers.txt \
	  --threads $(THREADS) > $(A1)/masks/log 2>&1 || { tail -5 $(A1)/masks/log; echo "a1-masks: FAIL"; exit 1; }
	@tail -3 $(A1)/masks/mask_layers.txt
	@grep -q '^base layers: none differs' $(A1)/masks/mask_layers.txt || { echo "a1-masks: FAIL, a base layer differs"; exit 1; }

# The mask check must fail on B0, an all-layer ECO of the same A0.
a1-masks-fault: gds b0_gds
	@mkdir -p $(A1)/masks_fault
	$(KLAYOUT_PYTHON) flow/mask_layers.py $(BUILD)/gds/forktail.gds $(B0)/gds/forktail.gds $(A1)/masks_fault/mask_layers.txt \
	  --threads $(THREADS) > $(A1)/masks_fault/log 2>&1 || { tail -5 $(A1)/masks_fault/log; echo "a1-masks-fault: FAIL, no comparison"; exit 1; }
	@if grep -q '^base layers: none differs' $(A1)/masks_fault/mask_layers.txt; then \
	  echo "a1-masks-fault: the check passed B0's base layers"; exit 1; \
	else \
	  grep '^base layers' $(A1)/masks_fault/mask_layers.txt; echo "a1-masks-fault: the check failed as it should"; \
	fi

# No cell may change, every net whose pins stayed keeps its wires, and the spares used are counted by type.
a1-count: a1
	@mkdir -p $(A1)/eco_count
	python3 flow/eco_count.py $(BUILD)/fill/forktail.def $(A1)/fill/forktail.def --limit 0 --spares --hold-clocks --hold-all \
	  --list $(A1)/eco_count/cells.txt

# The count must fail on B0, which adds cells and routes other nets again.
a1-count-fault:
	@mkdir -p $(A1)/eco_count_fault
	@python3 flow/eco_count.py $(BUILD)/fill/forktail.def $(B0)/fill/forktail.def --limit 0 --spares --hold-clocks --hold-all \
	  > $(A1)/eco_count_fault/log 2>&1; status=$$?; grep 'FAIL' $(A1)/eco_count_fault/log; \
	  if [ $$status = 1 ]; then echo "a1-count-fault: the count failed as it should"; \
	  else echo "a1-count-fault: the count did not fail on B0"; exit 1; fi

# PICTURE AND CHECKS
picture: detail_place
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/detail_place/forktail.def IMAGE=$(BUILD)/detail_place/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(BUILD)/detail_place/picture.log 2>&1
	@echo "picture: $(BUILD)/detail_place/forktail.png"

# The routed layout with every clock gate (red), the grid spares (blue), the register cluster's spares (magenta) and
# the loop's spare clusters (green) marked, and the macros outlined in yellow from their LEF sizes, as the GDS holds
# no layout for them.
gates_picture: gds
	$(KLAYOUT_PYTHON) flow/picture_marks.py $(BUILD)/gds/forktail.gds $(BUILD)/fill/forktail.def $(BUILD)/fill/gates.png

# The global route's congestion from its guides, each gcell coloured by its worst layer's demand over tracks, with
# the router's own table from the stage's log, which is that of the first route, before the repairs' incremental
# routing. It reads the database as it stands and builds no stage. The guides are written to a temporary folder, as
# they take about 20 MB.
congestion_picture:
	@work=$$(mktemp -d) && trap 'rm -rf '$$work EXIT; \
	  env -u SHIFT_SDC CORNERS=ss INPUT_DB=$(BUILD)/global_route/forktail.odb GUIDES=$$work/forktail.guide \
	    TRACKS=$$work/tracks.txt $(call layout,check,flow/congestion_guides.tcl) > $$work/log 2>&1 \
	  || { tail -5 $$work/log; echo "congestion_picture: FAIL no guides from $(BUILD)/global_route/forktail.odb"; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/congestion_map.py $$work/forktail.guide $$work/tracks.txt \
	    $(BUILD)/global_route/congestion.png || exit 1; \
	  grep -A12 'Final congestion report' $(BUILD)/global_route/log | sed 's/^/router: /' | grep . \
	    || echo "congestion_picture: no congestion table in $(BUILD)/global_route/log"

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

# The check must fail on a layout with deliberate faults: a macro turned, a stream pin moved to the west edge,
# a chain cut short and a spare cell left out.
check-floorplan-fault: scan_stitch
	@mkdir -p $(BUILD)/check_fault
	STAGE_DIR=$(BUILD)/check_fault INPUT_DB=$(BUILD)/scan_stitch/forktail.odb $(call layout,check,flow/floorplan_fault.tcl) \
	  > $(BUILD)/check_fault/fault.log 2>&1
	@if INPUT_DB=$(BUILD)/check_fault/forktail.odb $(call layout,check,flow/check_floorplan.tcl) \
	    > $(BUILD)/check_fault/log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a faulty layout"; exit 1; \
	elif ! grep -q '^check_floorplan: FAIL spares' $(BUILD)/check_fault/log; then \
	  echo "check-floorplan-fault: the check missed the spare cell left out"; exit 1; \
	else \
	  grep -E '^check_floorplan: FAIL' $(BUILD)/check_fault/log; echo "check-floorplan-fault: the check failed as it should"; \
	fi

# CLOCK REPORT
# Skew, insertion delay and clock slew at every pin of both trees, in each mode at each corner, on extracted wires.
# It fails where a pin is over the constraints' clock slew limit. CLOCK_DIR holds the layout and parasitics it reads.
# Where gates drive the macros' clock pins, a second table gives each macro type's insertion behind its gates.
CLOCK_DIR ?= $(BUILD)/fill

clock-report: fill
	@mkdir -p $(CLOCK_DIR)/clock_report
	@echo "verdict mode corner clock pins sinks earliest_ps mean_ps latest_ps skew_ps worst_slew_ps over worst_pin" \
	  > $(CLOCK_DIR)/clock_report/report.txt
	@echo "mode corner window_macros_ps search_control_ps" > $(CLOCK_DIR)/clock_report/balance.txt
	@rm -f $(CLOCK_DIR)/clock_report/macro_balance.txt
	@failed=0; \
	for mode in func shift; do for corner in ss tt ff; do \
	  env -u SHIFT_SDC MODE=$$mode CORNERS=$$corner SDC=constraints/$$mode.sdc CLOCK_TREE_BUILT=1 INPUT_DB=$(CLOCK_DIR)/forktail.odb \
	    SPEF=$(CLOCK_DIR)/forktail.spef REPORT=$(CLOCK_DIR)/clock_report \
	    $(call layout,check,flow/clock_report.tcl) > $(CLOCK_DIR)/clock_report/$$mode.$$corner.log 2>&1 \
	  || { failed=1; grep -h '^clock_report:' $(CLOCK_DIR)/clock_report/$$mode.$$corner.log | head -5; }; \
	done; done; \
	column -t $(CLOCK_DIR)/clock_report/report.txt; column -t $(CLOCK_DIR)/clock_report/balance.txt; \
	if [ -f $(CLOCK_DIR)/clock_report/macro_balance.txt ]; then column -t $(CLOCK_DIR)/clock_report/macro_balance.txt; fi; \
	if [ $$failed = 1 ]; then echo "clock-report: FAIL"; exit 1; fi; echo "clock-report: PASS"

# The report must fail on a layout whose most loaded clk leaf buffer is swapped for a BUFx2. Where gates clock the
# macros, a window macro's clock pin must also fail on its gate's place and its late arrival.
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
	@if [ -f $(BUILD)/clock_fault/clock_report/macro_balance.txt ]; then \
	  grep -h '^clock_report: FAIL' $(BUILD)/clock_fault/clock_report/func.ss.log; \
	  grep -q '^clock_report: FAIL .* um from' $(BUILD)/clock_fault/clock_report/func.ss.log \
	    && grep -q '^clock_report: FAIL .* from the search control' $(BUILD)/clock_fault/clock_report/func.ss.log \
	    || { echo "clock-report-fault: the gated macro clock pin passed"; exit 1; }; \
	  echo "clock-report-fault: the gated macro clock pin failed as it should"; \
	fi

# LOOP REPORT
# The compare-select loop's slack at SS, with the parasitics of a sign-off run (LOOP_SPEF) or the flow's own.
LOOP_DIR ?= $(BUILD)/fill
LOOP_SPEF ?= $(LOOP_DIR)/forktail.spef

loop-report:
	@mkdir -p $(LOOP_DIR)/loop
	@env -u SHIFT_SDC CORNERS=ss CLOCK_TREE_BUILT=1 INPUT_DB=$(LOOP_DIR)/forktail.odb SPEF=$(LOOP_SPEF) \
	  REPORT=$(LOOP_DIR)/loop/loop.rpt $(call layout,check,flow/loop_report.tcl) > $(LOOP_DIR)/loop/log 2>&1; status=$$?; \
	  grep '^loop_report' $(LOOP_DIR)/loop/log || tail -5 $(LOOP_DIR)/loop/log; exit $$status

# NETLIST CHECK
# The final netlist against the SLVT share, the utilization, the scan chain balance and the RTL's clock gates.
NETLIST_CHECKED ?= $(BUILD)/fill/forktail.v
CHECK_NETLIST_DIR ?= $(BUILD)/check_netlist

# The released RTL gates the window fill and the target former's datapath. The derivative adds a gate for each of
# the twelve macros and for six banks that load rarely: the prediction tiles, the filter sums, the left column
# store, the line and left motion registers and the rate table.
ifneq ($(LP_RTL),)
CLOCK_GATES := 20
else
CLOCK_GATES := 2
endif
NETLIST_CHECK_VIEWS := VT="LVT RVT SLVT" CORNERS=tt CLOCK_GATES=$(CLOCK_GATES)

check-netlist: fill
	@mkdir -p $(CHECK_NETLIST_DIR)
	@NETLIST=$(NETLIST_CHECKED) $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) > $(CHECK_NETLIST_DIR)/log 2>&1; status=$$?; \
	  grep '^check_netlist' $(CHECK_NETLIST_DIR)/log; exit $$status

# The check must fail on the final netlist with every RVT cell turned SLVT, on one with a spare left out and on one
# whose first clock gate is replaced by a buffer.
check-netlist-fault: fill
	@mkdir -p $(BUILD)/check_netlist_fault
	sed -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(BUILD)/fill/forktail.v > $(BUILD)/check_netlist_fault/forktail.v
	@if NETLIST=$(BUILD)/check_netlist_fault/forktail.v $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) \
	    > $(BUILD)/check_netlist_fault/log 2>&1; then \
	  echo "check-netlist-fault: the check passed a faulty netlist"; exit 1; \
	else \
	  grep -E '^check_netlist: FAIL' $(BUILD)/check_netlist_fault/log; echo "check-netlist-fault: the check failed as it should"; \
	fi
	sed '/ spare_grid00_AO22x1_0 (/,/);$$/d' $(BUILD)/fill/forktail.v > $(BUILD)/check_netlist_fault/spare.v
	@if cmp -s $(BUILD)/fill/forktail.v $(BUILD)/check_netlist_fault/spare.v; then \
	  echo "check-netlist-fault: no spare was left out"; exit 1; fi
	@if NETLIST=$(BUILD)/check_netlist_fault/spare.v $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) \
	    > $(BUILD)/check_netlist_fault/spare.log 2>&1; then \
	  echo "check-netlist-fault: the check passed a netlist short of a spare"; exit 1; \
	elif ! grep -q '^check_netlist: FAIL spare-AO22x1' $(BUILD)/check_netlist_fault/spare.log; then \
	  tail -3 $(BUILD)/check_netlist_fault/spare.log; echo "check-netlist-fault: the check failed for another reason"; exit 1; \
	else \
	  grep -E '^check_netlist: FAIL' $(BUILD)/check_netlist_fault/spare.log; echo "check-netlist-fault: the spare count failed as it should"; \
	fi
	awk '!done && /^ *ICG/ { block = 1; name = $$2; text = "" } \
	  block { text = text $$0; if (/\);$$/) { block = 0; done = 1; \
	    match(text, /\.CLK\([^)]*\)/); clock = substr(text, RSTART + 5, RLENGTH - 6); \
	    match(text, /\.GCLK\([^)]*\)/); gated = substr(text, RSTART + 6, RLENGTH - 7); \
	    print " BUFx4_ASAP7_75t_R " name " (.A(" clock "), .Y(" gated "));" } next } \
	  { print }' $(BUILD)/fill/forktail.v > $(BUILD)/check_netlist_fault/gate.v
	@if cmp -s $(BUILD)/fill/forktail.v $(BUILD)/check_netlist_fault/gate.v; then \
	  echo "check-netlist-fault: no clock gate was replaced"; exit 1; fi
	@if NETLIST=$(BUILD)/check_netlist_fault/gate.v $(NETLIST_CHECK_VIEWS) $(call layout,check,flow/check_netlist.tcl) \
	    > $(BUILD)/check_netlist_fault/gate.log 2>&1; then \
	  echo "check-netlist-fault: the check passed a netlist with a clock gate replaced by a buffer"; exit 1; \
	elif ! grep -q '^check_netlist: FAIL clock-gates' $(BUILD)/check_netlist_fault/gate.log; then \
	  tail -3 $(BUILD)/check_netlist_fault/gate.log; echo "check-netlist-fault: the check failed for another reason"; exit 1; \
	else \
	  grep -E '^check_netlist: FAIL' $(BUILD)/check_netlist_fault/gate.log; echo "check-netlist-fault: the clock gate count failed as it should"; \
	fi

# POWER GRID CHECK
# Static drop of each rail at ss, fed at 50 um points on the M9 straps; it writes the points for sign-off too.
IR_DIR ?= $(BUILD)/fill

# The macros' power comes from the grade's locked limits.
MACRO_POWER_MW = $(shell python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"]; \
  print(" ".join(f"{name} {value}" for name, value in power.items()))' signoff/forktail$(CONFIG_SUFFIX).limits.toml)

check-ir: fill
	@mkdir -p $(IR_DIR)/ir
	@test -n "$(MACRO_POWER_MW)" || { echo "check_ir: FAIL, no macro power in the limits"; exit 1; }
	@env -u SHIFT_SDC MACRO_POWER_MW="$(MACRO_POWER_MW)" CORNERS=ss CLOCK_TREE_BUILT=1 INPUT_DB=$(IR_DIR)/forktail.odb SPEF=$(IR_DIR)/forktail.spef REPORT=$(IR_DIR)/ir \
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

# HAND-OFF VIEWS
# The views of one revision are written from its final database and GDS, and no stage runs again for them. B0
# names its own folders.
REV ?= a0
HANDOFF_DB_DIR ?= $(BUILD)/fill
HANDOFF_GDS ?= $(BUILD)/gds/forktail.gds
HANDOFF_DIR := $(BUILD)/handoff/$(REV)
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := forktail.gds forktail.lef forktail.v pin_order.txt \
  $(foreach corner,$(HANDOFF_CORNERS),forktail_$(corner).lib forktail.$(corner).spef forktail.func.$(corner).sdc forktail.shift.$(corner).sdc)
# The timing views are written from constraints without set_driving_cell, since a model counts the driver into
# every arc and the top drives the ports with cells of its own.
HANDOFF_SESSION = SDC=$(HANDOFF_DIR)/work/func.sdc SHIFT_SDC=$(HANDOFF_DIR)/work/shift.sdc \
  INPUT_DB=$(HANDOFF_DB_DIR)/forktail.odb HANDOFF_DIR=$(HANDOFF_DIR)

# Every revision, each from its own final database (A1 at 1.0 GHz only); from the base grade, the 0.9 ns grade's
# views follow in build/900/handoff and the derivative's in build/lp/handoff.
handoff: gds b0_gds $(if $(filter a1,$(REVISIONS)),a1_gds)
	@$(MAKE) --no-print-directory handoff-view REV=a0
	@$(MAKE) --no-print-directory handoff-view REV=b0 HANDOFF_DB_DIR=$(B0)/fill HANDOFF_GDS=$(B0)/gds/forktail.gds
ifneq ($(filter a1,$(REVISIONS)),)
	@$(MAKE) --no-print-directory handoff-view REV=a1 HANDOFF_DB_DIR=$(A1)/fill HANDOFF_GDS=$(A1)/gds/forktail.gds
	@$(MAKE) --no-print-directory a1-masks
	cp $(A1)/masks/mask_layers.txt $(BUILD)/handoff/a1/mask_layers.txt
	@$(MAKE) --no-print-directory handoff GRADE=900
	@$(MAKE) --no-print-directory handoff DERIVATIVE=lp
	@$(MAKE) --no-print-directory handoff DERIVATIVE=compact
	@$(MAKE) --no-print-directory handoff DERIVATIVE=wide
endif

handoff-view:
	@for file in $(HANDOFF_DB_DIR)/forktail.odb $(HANDOFF_GDS) $(PIN_ORDER) $(CONSTRAINTS); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/work
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/forktail.gds
	@for file in $(CONSTRAINTS); do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(HANDOFF_DIR)/work/$$(basename $$file); done
	@if grep -l set_driving_cell $(HANDOFF_DIR)/work/*.sdc; then echo "handoff: set_driving_cell is left in the copy"; exit 1; fi

	@echo "handoff: netlist, LEF and mode constraints, log in $(HANDOFF_DIR)/work/abstract.log"
	@env -u CLOCK_TREE_BUILT CORNERS=ss $(HANDOFF_SESSION) $(call layout,check,flow/handoff_abstract.tcl) \
	  > $(HANDOFF_DIR)/work/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/work/abstract.log; echo "handoff: FAIL"; exit 1; }
	@grep '^handoff_abstract' $(HANDOFF_DIR)/work/abstract.log

	@PIN_ORDER_OUT=$(HANDOFF_DIR)/pin_order.txt INPUT_DB=$(HANDOFF_DB_DIR)/forktail.odb \
	  $(call layout,check,flow/handoff_pins.tcl) > $(HANDOFF_DIR)/work/pins.log 2>&1; status=$$?; \
	  grep '^handoff_pins' $(HANDOFF_DIR)/work/pins.log || tail -20 $(HANDOFF_DIR)/work/pins.log; \
	  if [ $$status != 0 ]; then echo "handoff: FAIL, pin order check"; exit 1; fi

# Each corner gets a session of its own, because with several corners loaded the fast model takes slow delays.
	@echo "mode corner clock sinks early_ps late_ps" > $(HANDOFF_DIR)/work/latency.txt
	@echo "corner check slack_ps from to" > $(HANDOFF_DIR)/work/ports.txt
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner timing model, parasitics and constraints, log in $(HANDOFF_DIR)/work/timing.$$corner.log"; \
	  env CLOCK_TREE_BUILT=1 CORNERS=$$corner $(HANDOFF_SESSION) $(call layout,check,flow/handoff_timing.tcl) \
	    > $(HANDOFF_DIR)/work/timing.$$corner.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/work/timing.$$corner.log; echo "handoff: FAIL at $$corner"; exit 1; }; \
	done

	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "handoff: FAIL, $$view is missing or empty"; exit 1; }; \
	  printf '%12d  %s\n' $$(stat -c %s $$view) $$view; \
	done
	@column -t $(HANDOFF_DIR)/work/latency.txt
	@column -t $(HANDOFF_DIR)/work/ports.txt
	@echo "handoff: $(REV) views in $(HANDOFF_DIR)"

# The pin order check must fail on a copy of the final layout in which two south pins have changed places.
handoff-pins-fault:
	@test -s $(HANDOFF_DB_DIR)/forktail.odb || { echo "handoff-pins-fault: $(HANDOFF_DB_DIR)/forktail.odb is missing"; exit 1; }
	@mkdir -p $(BUILD)/handoff_pins_fault
	STAGE_DIR=$(BUILD)/handoff_pins_fault INPUT_DB=$(HANDOFF_DB_DIR)/forktail.odb $(call layout,check,flow/handoff_pins_fault.tcl) \
	  > $(BUILD)/handoff_pins_fault/fault.log 2>&1
	@if PIN_ORDER_OUT=$(BUILD)/handoff_pins_fault/pin_order.txt INPUT_DB=$(BUILD)/handoff_pins_fault/forktail.odb \
	    $(call layout,check,flow/handoff_pins.tcl) > $(BUILD)/handoff_pins_fault/log 2>&1; then \
	  echo "handoff-pins-fault: the check passed a swapped pin order"; exit 1; \
	elif ! grep -q '^handoff_pins: FAIL' $(BUILD)/handoff_pins_fault/log; then \
	  tail -5 $(BUILD)/handoff_pins_fault/log; echo "handoff-pins-fault: the check failed for another reason"; exit 1; \
	else \
	  grep '^handoff_pins: ' $(BUILD)/handoff_pins_fault/log; echo "handoff-pins-fault: the check failed as it should"; \
	fi

# ECO COUNT
# Cells added, removed, resized or moved between A0 and B0, fill, taps and decaps apart.
ECO_A_DEF ?= $(BUILD)/fill/forktail.def
ECO_B_DEF ?= $(BUILD)/b0/fill/forktail.def
ECO_LIMIT ?= 400

eco-count: eco
	@mkdir -p $(BUILD)/eco_count
	python3 flow/eco_count.py $(ECO_A_DEF) $(ECO_B_DEF) --limit $(ECO_LIMIT) --list $(BUILD)/eco_count/cells.txt

# The count must pass A0 against itself with nothing changed, and fail on a copy with 401 cells added.
eco-count-fault:
	@mkdir -p $(BUILD)/eco_count_fault
	python3 tests/eco_fault.py $(ECO_A_DEF) 401 $(BUILD)/eco_count_fault/forktail.def
	@python3 flow/eco_count.py $(ECO_A_DEF) $(ECO_A_DEF) --limit $(ECO_LIMIT) > $(BUILD)/eco_count_fault/same.log 2>&1; status=$$?; \
	  cat $(BUILD)/eco_count_fault/same.log; \
	  if [ $$status != 0 ] || ! grep -q '^eco_count: PASS 0 cells' $(BUILD)/eco_count_fault/same.log; then \
	    echo "eco-count-fault: A0 against itself did not count 0 and pass"; exit 1; \
	  fi
	@python3 flow/eco_count.py $(ECO_A_DEF) $(BUILD)/eco_count_fault/forktail.def --limit $(ECO_LIMIT) \
	  --list $(BUILD)/eco_count_fault/cells.txt > $(BUILD)/eco_count_fault/log 2>&1; status=$$?; \
	  cat $(BUILD)/eco_count_fault/log; \
	  if [ $$status = 0 ]; then echo "eco-count-fault: the count passed 401 added cells"; exit 1; \
	  elif [ $$status != 1 ] || ! grep -q '^eco_count: added  *401$$' $(BUILD)/eco_count_fault/log; then \
	    echo "eco-count-fault: the count failed for another reason"; exit 1; \
	  else echo "eco-count-fault: the count failed as it should"; fi

# POWER TABLE
# Sign-off's power on the workload by unit and kind, from the instance table and figures of a sign-off run.
POWER_RUN ?= build/signoff/forktail$(CONFIG_SUFFIX)
POWER_LIMITS ?= signoff/forktail$(CONFIG_SUFFIX).limits.toml
POWER_TABLE ?= $(BUILD)/power/$(notdir $(POWER_RUN)).txt

.PHONY: power-table power-table-fault idle-power idle-power-fault

power-table:
	@mkdir -p $(dir $(POWER_TABLE))
	@python3 flow/power_table.py $(POWER_RUN) $(POWER_TABLE) --limits $(POWER_LIMITS)

# The table must fail on a copy of the run whose instance table has lost its switching column, and on one in which
# a window macro's internal power is doubled, so that the kinds no longer add up to power_mw.
POWER_FAULT ?= $(BUILD)/power/fault
# The wide-window derivative's wrapper picks its macro in a generate block.
WINDOW_MACRO_PATH := u_window_store.g_bank[0].u_ram.$(if $(filter wide,$(DERIVATIVE)),g_macro.)u_macro

power-table-fault:
	@for file in $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json $(POWER_RUN)/layout/final.v; do \
	  test -s $$file || { echo "power-table-fault: $$file is missing or empty"; exit 1; }; \
	done
	@rm -rf $(POWER_FAULT) && mkdir -p $(POWER_FAULT)/column/power $(POWER_FAULT)/macro/power
	@for case in column macro; do \
	  ln -s $(abspath $(POWER_RUN))/report.json $(POWER_FAULT)/$$case/report.json; \
	  ln -s $(abspath $(POWER_RUN))/layout $(POWER_FAULT)/$$case/layout; \
	done
	cut -f 4 --complement $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT)/column/power/instances.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "$(WINDOW_MACRO_PATH)" { $$3 *= 2; $$6 += $$3 / 2 } 1' \
	  $(POWER_RUN)/power/instances.tsv > $(POWER_FAULT)/macro/power/instances.tsv
	@if cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_FAULT)/macro/power/instances.tsv; then \
	  echo "power-table-fault: the macro's row was not changed"; exit 1; fi
	@for case in column macro; do \
	  if python3 flow/power_table.py $(POWER_FAULT)/$$case $(POWER_FAULT)/$$case/table.txt --limits $(POWER_LIMITS) \
	      > $(POWER_FAULT)/$$case/log 2>&1; then \
	    echo "power-table-fault: the table passed the $$case fault"; exit 1; \
	  elif ! grep -q '^power_table: FAIL' $(POWER_FAULT)/$$case/log; then \
	    tail -3 $(POWER_FAULT)/$$case/log; echo "power-table-fault: the table failed for another reason"; exit 1; \
	  else \
	    grep '^power_table: FAIL' $(POWER_FAULT)/$$case/log; echo "power-table-fault: the $$case fault failed as it should"; \
	  fi; \
	done

# IDLE POWER
# The clock running, both resets released, no stream valid and no register access: the final netlist simulated idle,
# the last 1,000 of 2,000 cycles read with the final parasitics at SS, split as the power table is. The figure is
# given with and without the macros' stated power.
IDLE_DIR ?= $(BUILD)/fill
IDLE_NETLIST ?= $(IDLE_DIR)/forktail.v
IDLE_DB ?= $(IDLE_DIR)/forktail.odb
IDLE_SPEF ?= $(IDLE_DIR)/forktail.spef
IDLE_OUT ?= $(IDLE_DIR)/idle_power
IDLE_LIMITS ?= signoff/forktail$(CONFIG_SUFFIX).limits.toml
IDLE_SEED ?= 1

# $(call idle_power,NETLIST,FOLDER)
idle_power = ( \
  for file in $(1) $(IDLE_DB) $(IDLE_SPEF); do \
    test -s $$file || { echo "idle_power: FAIL, $$file is missing or empty"; exit 1; }; \
  done; \
  rm -rf $(2) && mkdir -p $(2) || exit 1; \
  start=$$(date +%s); \
  if ! { $(call idle_sim,$(1),$(2),$(IDLE_SEED)); }; then \
    grep -h -m5 -E '^idle_tb|rror' $(2)/chains.log $(2)/sim.log 2>/dev/null; \
    echo "idle_power: FAIL, the idle simulation did not pass, log in $(2)/sim.log"; exit 1; \
  fi; \
  grep '^idle_tb' $(2)/sim.log; \
  env -u SHIFT_SDC CORNERS=ss CLOCK_TREE_BUILT=1 INPUT_DB=$(IDLE_DB) SPEF=$(IDLE_SPEF) VCD=$(2)/idle.vcd \
    VCD_SCOPE=idle_tb/dut REPORT=$(2) $(call layout,check,flow/idle_power.tcl) > $(2)/power.log 2>&1; \
  status=$$?; grep '^idle_power' $(2)/power.log || tail -5 $(2)/power.log; \
  if [ $$status != 0 ]; then echo "idle_power: FAIL, log in $(2)/power.log"; exit 1; fi; \
  python3 flow/power_table.py --instances $(2)/instances.tsv --netlist $(1) --total-mw $$(cat $(2)/total_mw) \
    --limits $(IDLE_LIMITS) --title "Idle power of $(1) at SS, seed $(IDLE_SEED) (mW)" $(2)/table.txt || exit 1; \
  echo "idle-power: done in $$(( $$(date +%s) - start )) s")

idle-power:
	@$(call idle_power,$(IDLE_NETLIST),$(IDLE_OUT))

# The idle power must fail on a dump with the core clock's changes taken out, and on a netlist whose clock port is
# unconnected from the tree, rather than report a low figure.
IDLE_FAULT ?= $(IDLE_OUT)_fault

idle-power-fault:
	@test -s $(IDLE_OUT)/idle.vcd || { echo "idle-power-fault: $(IDLE_OUT)/idle.vcd is missing; run make idle-power first"; exit 1; }
	@rm -rf $(IDLE_FAULT) && mkdir -p $(IDLE_FAULT)/dump $(IDLE_FAULT)/netlist
	awk '/\$$var/ && $$5 == "clk" { id = $$4 } /\$$enddefinitions/ { body = 1 } !(body && ($$0 == "0" id || $$0 == "1" id))' \
	  $(IDLE_OUT)/idle.vcd > $(IDLE_FAULT)/dump/idle.vcd
	@if cmp -s $(IDLE_OUT)/idle.vcd $(IDLE_FAULT)/dump/idle.vcd; then echo "idle-power-fault: the clock was not taken out"; exit 1; fi
	@if env -u SHIFT_SDC CORNERS=ss CLOCK_TREE_BUILT=1 INPUT_DB=$(IDLE_DB) SPEF=$(IDLE_SPEF) VCD=$(IDLE_FAULT)/dump/idle.vcd \
	    VCD_SCOPE=idle_tb/dut REPORT=$(IDLE_FAULT)/dump $(call layout,check,flow/idle_power.tcl) > $(IDLE_FAULT)/dump/log 2>&1; then \
	  echo "idle-power-fault: the idle power passed a dump without the clock"; exit 1; \
	elif ! grep -q '^idle_power: FAIL, clk ' $(IDLE_FAULT)/dump/log; then \
	  tail -5 $(IDLE_FAULT)/dump/log; echo "idle-power-fault: the dump fault failed for another reason"; exit 1; \
	else \
	  grep -o 'idle_power: FAIL.*' $(IDLE_FAULT)/dump/log | head -1; echo "idle-power-fault: the dump fault failed as it should"; \
	fi
	sed 's/\.A(clk)/.A()/' $(IDLE_NETLIST) > $(IDLE_FAULT)/netlist/forktail.v
	@if cmp -s $(IDLE_NETLIST) $(IDLE_FAULT)/netlist/forktail.v; then echo "idle-power-fault: the clock port was not cut"; exit 1; fi
	@if $(call idle_power,$(IDLE_FAULT)/netlist/forktail.v,$(IDLE_FAULT)/netlist/run) > $(IDLE_FAULT)/netlist/log 2>&1; then \
	  echo "idle-power-fault: the idle power passed a netlist without its clock"; exit 1; \
	elif ! grep -q '^idle_power: FAIL' $(IDLE_FAULT)/netlist/log; then \
	  tail -5 $(IDLE_FAULT)/netlist/log; echo "idle-power-fault: the netlist fault failed for another reason"; exit 1; \
	else \
	  grep -E '^idle_(tb|power): .*FAIL' $(IDLE_FAULT)/netlist/log | head -3; echo "idle-power-fault: the netlist fault failed as it should"; \
	fi

# SIGN-OFF
# From a clean checkout: A0 to GDS and its sign-off, then the ECO on A0's routed database (it reads the parasitics
# that A0's sign-off extracted) and B0's sign-off, then the project's own checks of what the command does not
# measure, on both revisions, with the power by unit and kind and the idle power of each. Each part runs even if
# one before it failed. The command runs on lines of its own,
# so that make -n only prints it.
OWN_CHECKS := clock-report check-netlist check-ir scan-shift four-state equivalence-final
B0_CHECKS := CLOCK_DIR=$(B0)/fill NETLIST_CHECKED=$(B0)/fill/forktail.v CHECK_NETLIST_DIR=$(B0)/check_netlist \
  IR_DIR=$(B0)/fill SCAN_NETLIST=$(B0)/fill/forktail.v SCAN_DIR=$(B0)/scan_shift FOUR_STATE_DIR=$(B0)/four_state \
  FOUR_STATE_SOURCES="$(B0_RTL_FILES) $(B0_SRC)/tb/forktail_model.sv $(B0_SRC)/tb/forktail_tb.sv"

A1_CHECKS := CLOCK_DIR=$(A1)/fill NETLIST_CHECKED=$(A1)/fill/forktail.v CHECK_NETLIST_DIR=$(A1)/check_netlist \
  IR_DIR=$(A1)/fill SCAN_NETLIST=$(A1)/fill/forktail.v SCAN_DIR=$(A1)/scan_shift FOUR_STATE_DIR=$(A1)/four_state \
  FOUR_STATE_SOURCES="$(A1_RTL_FILES) $(A1_SRC)/tb/forktail_model.sv $(A1_SRC)/tb/forktail_tb.sv"

# RELEASE=1 applies the release bars to each whole run, and SIGNOFF_JOBS pins the cores that each run takes, so
# that runs side by side do not take more cores than the machine has.
SIGNOFF_FLAGS := $(if $(RELEASE),--release) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

signoff: grade_design gds route_picture
	@signoff run $(A0_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff.status
	@$(MAKE) --no-print-directory b0_gds b0_picture; echo $$? > $(BUILD)/eco.status
	@signoff run $(B0_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff_b0.status
ifneq ($(filter a1,$(REVISIONS)),)
	@$(MAKE) --no-print-directory a1_gds a1_picture; echo $$? > $(BUILD)/a1.status
	@signoff run $(A1_CONFIG) $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff_a1.status
endif
	@status=0; \
	for part in signoff eco signoff_b0 $(if $(filter a1,$(REVISIONS)),a1 signoff_a1); do \
	  [ "$$(cat $(BUILD)/$$part.status 2>/dev/null)" = 0 ] || status=1; done; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	for check in $(OWN_CHECKS); do \
	  [ $$check = equivalence-final ] && check=b0-equivalence; \
	  echo "b0: $$check"; $(MAKE) --no-print-directory $$check $(B0_CHECKS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-count || status=1; \
	$(MAKE) --no-print-directory b0-compare || status=1; \
	for run in forktail forktail_b0; do \
	  $(MAKE) --no-print-directory power-table POWER_RUN=build/signoff/$${run}$(CONFIG_SUFFIX) || status=1; done; \
	$(MAKE) --no-print-directory idle-power || status=1; \
	$(MAKE) --no-print-directory idle-power IDLE_DIR=$(B0)/fill || status=1; \
	for check in $(if $(DERIVATIVE),lp-gates $(if $(filter wide,$(DERIVATIVE)),wide-compare,lp-compare) proofs); do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	if [ "$(filter a1,$(REVISIONS))" = a1 ]; then \
	  for check in $(OWN_CHECKS); do \
	    [ $$check = equivalence-final ] && check=a1-equivalence; \
	    echo "a1: $$check"; $(MAKE) --no-print-directory $$check $(A1_CHECKS) || status=1; \
	  done; \
	  $(MAKE) --no-print-directory a1-count || status=1; \
	  $(MAKE) --no-print-directory a1-masks || status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "signoff: PASS"; else echo "signoff: FAIL"; fi; exit $$status

# The 0.9 ns grade's sign-off, from its own build folder.
.PHONY: signoff-900

signoff-900:
	$(MAKE) --no-print-directory signoff GRADE=900

# LOW-POWER DERIVATIVE
# The derivative's sign-off, from its own build folder.
.PHONY: signoff-lp lp-test lp-compare lp-gates lp-gates-fault

signoff-lp:
	$(MAKE) --no-print-directory signoff DERIVATIVE=lp

# The compact derivative's sign-off, from its own build folder.
.PHONY: signoff-compact

signoff-compact:
	$(MAKE) --no-print-directory signoff DERIVATIVE=compact

# WIDE-WINDOW DERIVATIVE
.PHONY: signoff-wide wide-compare

signoff-wide:
	$(MAKE) --no-print-directory signoff DERIVATIVE=wide

# The derivative's RTL built with a 64-pixel segment, by its one default changed, against the low-power derivative's
# RTL, cycle for cycle with the locked bench on the workload and the random runs.
WIDE_64 := $(BUILD)/segment64
LP_REFERENCE_COPY := $(BUILD)/lp_reference

ifeq ($(DERIVATIVE),wide)
wide-compare: lp_src
	@rm -rf $(WIDE_64) && mkdir -p $(WIDE_64)
	cp -r $(LP_SRC)/rtl $(WIDE_64)/
	sed -i 's/^\( *parameter int SEGMENT_WIDTH = \)128/\164/' $(WIDE_64)/rtl/forktail.sv
	@if cmp -s $(LP_SRC)/rtl/forktail.sv $(WIDE_64)/rtl/forktail.sv; then \
	  echo "wide-compare: the segment width was not set to 64"; exit 1; fi
	$(call lp_copy,$(LP_REFERENCE_COPY),eco/lp.patch)
	tools/compare_rtl.sh $(LP_REFERENCE_COPY) $(BUILD)/wide_compare $(CELL_MODELS) $(WIDE_64)
else
wide-compare:
	$(MAKE) --no-print-directory $@ DERIVATIVE=wide
endif

# Lock, design and bench on the derivative's RTL, and its outputs cycle for cycle against the frozen-specification
# RTL or another LP_REFERENCE, such as HEAD for the released RTL.
SIGNOFF_LP_FUNCTION ?= lock,design,bench
LP_REFERENCE ?= 37788f8

ifneq ($(LP_RTL),)
lp-test: lp_src
	signoff run $(A0_CONFIG) --only $(SIGNOFF_LP_FUNCTION) --out $(BUILD)/signoff/function

lp-compare: lp_src
	tools/compare_rtl.sh $(LP_REFERENCE) $(BUILD)/compare $(CELL_MODELS) $(LP_SRC)

synth check-pixels four-state test b0-compare b0-compare-fault proofs proofs-fault: lp_src

# The gate check reaches into the design, which sign-off refuses in the bench, so it runs here: each of the bench's
# runs with the check bound in, which fails where a gate held back the clock edge of a cycle in which its macro is
# enabled or its bank loads.
LP_GATES_DIR := $(BUILD)/lp_gates
LP_BENCH_FILES = $(LP_SRC)/tb/forktail_model.sv $(LP_SRC)/tb/forktail_tb.sv

# The wide-window derivative's wrapper holds its macro in the generate block g_macro, so its copy of the check binds
# there.
ifeq ($(DERIVATIVE),wide)
GATE_CHECK_SOURCE := $(LP_GATES_DIR)/lp_gates.sv
$(GATE_CHECK_SOURCE): tests/lp_gates.sv
	@mkdir -p $(dir $@)
	sed '/^bind window_ram /,/);/ s/u_macro\./g_macro.u_macro./' tests/lp_gates.sv > $@.new
	@if cmp -s tests/lp_gates.sv $@.new; then echo "lp-gates: the window binding was not moved"; exit 1; fi
	mv $@.new $@
endif

lp-gates: lp_src $(filter-out tests/%,$(GATE_CHECK_SOURCE))
	@mkdir -p $(LP_GATES_DIR)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(LP_SRC)/design.json \
	  > $(LP_GATES_DIR)/runs
	@status=0; run=0; \
	while read -r args; do \
	  run=$$((run + 1)); log=$(LP_GATES_DIR)/run$$run.log; \
	  if $(call gate_check,$(RTL_FILES),$(LP_BENCH_FILES),$$args) > $$log 2>&1 \
	      && grep -q '^BENCH PASS' $$log && ! grep -q 'lp_gates: FAIL' $$log; then \
	    echo "lp-gates: $$args: $$(grep -c '^lp_gates: ' $$log) gates, none held back a required edge"; \
	  else \
	    grep -m3 -E 'lp_gates: FAIL|BENCH FAIL|rror' $$log; echo "lp-gates: $$args failed, log in $$log"; status=1; \
	  fi; \
	done < $(LP_GATES_DIR)/runs; \
	exit $$status

# The check must fail on the workload with the window macros' gates closed in their read cycles.
lp-gates-fault: lp_src $(filter-out tests/%,$(GATE_CHECK_SOURCE))
	@rm -rf $(LP_GATES_DIR)/fault && mkdir -p $(LP_GATES_DIR)/fault
	cp -r $(LP_SRC)/rtl $(LP_GATES_DIR)/fault/
	sed -i 's/(ce || reset)/(ce \&\& we || reset)/' $(LP_GATES_DIR)/fault/rtl/window_ram.sv
	@if cmp -s $(LP_SRC)/rtl/window_ram.sv $(LP_GATES_DIR)/fault/rtl/window_ram.sv; then \
	  echo "lp-gates-fault: the fault was not applied"; exit 1; fi
	@if $(call gate_check,$(subst $(LP_SRC)/,$(LP_GATES_DIR)/fault/,$(RTL_FILES)),$(LP_BENCH_FILES),+test=workload) \
	    > $(LP_GATES_DIR)/fault/log 2>&1 && ! grep -q 'lp_gates: FAIL' $(LP_GATES_DIR)/fault/log; then \
	  echo "lp-gates-fault: the check passed gates closed on reads"; exit 1; \
	elif ! grep -q 'lp_gates: FAIL .*g_bank.*its macro is enabled' $(LP_GATES_DIR)/fault/log; then \
	  tail -5 $(LP_GATES_DIR)/fault/log; echo "lp-gates-fault: the check failed for another reason"; exit 1; \
	else \
	  grep -m2 'lp_gates: FAIL' $(LP_GATES_DIR)/fault/log; echo "lp-gates-fault: the check failed as it should"; \
	fi
else
lp-test lp-compare lp-gates lp-gates-fault:
	$(MAKE) --no-print-directory $@ DERIVATIVE=lp
endif

# EQUIVALENCE OF THE FINAL NETLISTS
equivalence-final: fill
	$(EQUIVALENCE) $(TOP) $(BUILD)/equivalence_final $(BUILD)/fill/forktail.v "$(RTL_FILES)" "$(SLOW_LIBS)" $(P)

b0-equivalence: eco
	HINTS=$(B0)/synth/stages $(EQUIVALENCE) $(TOP) $(B0)/equivalence $(B0)/fill/forktail.v "$(B0_RTL_FILES)" "$(SLOW_LIBS)" $(P)

b0_picture: eco
	QT_QPA_PLATFORM=offscreen DEF=$(B0)/fill/forktail.def IMAGE=$(B0)/fill/forktail.png \
	  $(VIEWER) flow/picture.tcl > $(B0)/fill/picture.log 2>&1
	@echo "b0_picture: $(B0)/fill/forktail.png"

# CI
# The flow through scan stitching fails on a gap in the constraints, an illegal macro or a loose supply pin;
# then the stitched netlist is proved against the RTL, and sign-off checks the constraints and taps.
ci: scan_stitch check-floorplan equivalence early

equivalence: scan_stitch
	$(EQUIVALENCE) $(TOP) $(BUILD)/equivalence $(BUILD)/scan_stitch/forktail.v "$(RTL_FILES)" "$(SLOW_LIBS)" $(P)

early: grade_design scan_stitch
	signoff run $(A0_CONFIG) --early $(BUILD)/scan_stitch/forktail.def

clean:
	rm -rf $(BUILD)/*
