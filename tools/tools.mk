# TOOLS
THREADS := 8
SYNTH := gatesyn
# The layout tool stops at any warning that drops or guesses, such as a constraint that matches nothing.
# STA-1140 only says that the macros' one Liberty view is read again for the second corner, and STA-1122 that
# the fast RVT library's XNOR2 and XOR2 have an arc more than the slow one, which is passed by.
# STA-1556 says that commands that name no corner take the first, ss, as the flow means them to.
# DRT-9890 says that the detailed router holds no density rule of M5 and the pad layer, which fill settles.
# $(call layout,STAGE,SCRIPT) runs one flow script through tools/layout.tcl.
LAYOUT_ALLOW := STA-1140,STA-1122,STA-1556,DRT-9890
layout = STAGE=$(1) FLOW_SCRIPT=$(2) laypnr --no-guess --allow $(LAYOUT_ALLOW) -exit tools/layout.tcl
# LPN-0006 says that a timing model leaves out exceptions with -to or -through. In func mode those are the bounds
# between clk and reg_clk, which lie inside the block, and the scan_out bound, which the top's own constraints set.
handoff-view: LAYOUT_ALLOW := $(LAYOUT_ALLOW),LPN-0006
# STA-3192 says that a net which the ECO's patch joins has lost sign-off's extracted parasitics and is estimated
# until the stage extracts the routed result itself.
eco eco-hold-fault: LAYOUT_ALLOW := $(LAYOUT_ALLOW),STA-3192
a1_map: LAYOUT_ALLOW := $(LAYOUT_ALLOW),STA-3192
VIEWER := openroad -no_init -no_splash -exit
EQUIVALENCE := tools/equivalence.sh

# SYNTHESIS
# The script reads its settings from the environment that the Makefile's synth target sets.
SYNTH_SCRIPT := tools/synth.tcl


# ELABORATION
# The top must refuse a pixel count other than 2 and 4. The kit's cell models give the clock gate.
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ELABORATE = poppy elab --top $(TOP) -v $(CELL_MODELS) $(RTL_FILES) macros/*.sv -G PIXELS_PER_CYCLE=

check-pixels:
	@mkdir -p $(BUILD)/check_pixels
	@for p in 2 4; do \
	  $(ELABORATE)$$p > $(BUILD)/check_pixels/p$$p.log 2>&1 || { echo "check-pixels: P=$$p refused"; exit 1; }; \
	done
	@if $(ELABORATE)3 > $(BUILD)/check_pixels/p3.log 2>&1; then \
	  echo "check-pixels: P=3 was accepted"; exit 1; \
	elif ! grep -q pixels_per_cycle_must_be_2_or_4 $(BUILD)/check_pixels/p3.log; then \
	  echo "check-pixels: P=3 failed for another reason"; exit 1; \
	else \
	  echo "check-pixels: P=2 and P=4 elaborate, P=3 is refused"; \
	fi

# TOOLS PRESENT
check-tools:
	@for tool in signoff verilator gatesyn laypnr poppy eqcheck openroad sby yosys; do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done

# FOUR-STATE SIMULATION
# The bench's reset runs in four states: no ready, valid or acknowledge output may be unknown once reset has acted.
FOUR_STATE_RUNS := reset_core reset_both
FOUR_STATE_SOURCES ?= $(RTL_FILES) tb/forktail_model.sv tb/forktail_tb.sv
FOUR_STATE_DIR ?= $(BUILD)/four_state

four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@for run in $(FOUR_STATE_RUNS); do \
	  poppy sim --top forktail_tb $(FOUR_STATE_SOURCES) macros/*.sv -v $(CELL_MODELS) \
	    +test=$$run +period_ns=$(CLK_PERIOD_NS) > $(FOUR_STATE_DIR)/$$run.log 2>&1 \
	    && tail -1 $(FOUR_STATE_DIR)/$$run.log | grep -q 'BENCH PASS' \
	    || { grep -m3 -E 'BENCH FAIL|unknown|rror' $(FOUR_STATE_DIR)/$$run.log; echo "four-state: $$run failed"; exit 1; }; \
	  echo "four-state: $$run passes"; \
	done

# GATE CHECK
# $(call gate_check,RTL FILES,BENCH FILES,PLUSARGS) runs one bench run with the gate check (GATE_CHECK_SOURCE)
# bound into the design.
GATE_CHECK_SOURCE ?= tests/lp_gates.sv
gate_check = poppy sim --top forktail_tb $(1) macros/*.sv $(2) $(GATE_CHECK_SOURCE) -v $(CELL_MODELS) $(3) +period_ns=1

# IDLE SIMULATION
# The final netlist idle after both resets, two-state from a random start, since registers without a reset (the
# search control's group addresses, the cost array) hold a value in silicon and keep toggling where a four-state
# run would leave them unknown and still. The scan tracer writes the threshold shells.
# $(call idle_sim,NETLIST,FOLDER,SEED)
idle_sim = python3 tests/scan_chains.py $(1) $(2) $(CELL_MODEL_DIR) > $(2)/chains.log 2>&1 \
  && poppy sim --top idle_tb -nospecify --threads $(THREADS) --two-state=random:$(3) --two-state-module $(TOP) \
     tests/idle_tb.sv $(1) macros/*.sv $(2)/thresholds.v \
     $(addprefix -v ,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v) \
     +vcd=$(2)/idle.vcd +period_ns=$(CLK_PERIOD_NS) > $(2)/sim.log 2>&1

# SCAN SHIFT
# Each chain of the final netlist, or of SCAN_NETLIST, shifts a pattern of its own from X, timing off. The tracer
# reads each chain's length and polarity from the netlist, and writes shells that give the LVT and SLVT cells
# their RVT twin's model, since the kit models RVT alone.
SCAN_STAGE ?= fill
SCAN_NETLIST ?= $(BUILD)/$(SCAN_STAGE)/forktail.v
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
# $(call scan_shift,NETLIST,FOLDER)
scan_shift = python3 tests/scan_chains.py $(1) $(2) $(CELL_MODEL_DIR) > $(2)/chains.log 2>&1 \
  && poppy sim --top scan_shift_tb -nospecify tests/scan_shift_tb.sv $(1) macros/*.sv $(2)/thresholds.v \
     $(addprefix -v ,$(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) $(CELL_MODEL_DIR)/empty.v) -f $(2)/chains.f \
     > $(2)/log 2>&1

.PHONY: scan-shift scan-shift-fault

SCAN_DIR ?= $(BUILD)/scan_shift

scan-shift: $(SCAN_STAGE)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/log
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)); status=$$?; \
	  grep -v ' lockup latch' $(SCAN_DIR)/chains.log; \
	  grep -s '^scan_shift' $(SCAN_DIR)/log || tail -5 $(SCAN_DIR)/log 2>/dev/null; exit $$status

# The check must fail on a copy of the final netlist in which one flop is left out of its chain.
scan-shift-fault: $(SCAN_STAGE)
	@mkdir -p $(BUILD)/scan_shift_fault
	python3 tests/scan_fault.py $(SCAN_NETLIST) $(BUILD)/scan_shift_fault/forktail.v
	@if $(call scan_shift,$(BUILD)/scan_shift_fault/forktail.v,$(BUILD)/scan_shift_fault); then \
	  echo "scan-shift-fault: the check passed a faulty netlist"; exit 1; \
	elif ! grep -q '^scan_shift: FAIL' $(BUILD)/scan_shift_fault/log; then \
	  echo "scan-shift-fault: the check failed for another reason"; exit 1; \
	else \
	  grep -E '^scan_shift: .*FAIL' $(BUILD)/scan_shift_fault/log; echo "scan-shift-fault: the check failed as it should"; \
	fi

# EQUIVALENCE FAULT
# The final netlist's proof must fail on a copy in which the first NAND2x1 that synthesis numbered is turned into an
# AND2x2, a gate with the same pins and the opposite function.
.PHONY: equivalence-fault

EQUIVALENCE_FAULT = $(BUILD)/equivalence_fault

equivalence-fault: fill
	@rm -rf $(EQUIVALENCE_FAULT) && mkdir -p $(EQUIVALENCE_FAULT)
	awk '!done && $$1 ~ /^NAND2x1_ASAP7_75t_[RL]$$/ && $$2 ~ /^_[0-9]+_$$/ { sub(/NAND2x1_ASAP7_75t_[RL]/, "AND2x2_ASAP7_75t_R"); done = 1 } { print }' \
	  $(BUILD)/fill/forktail.v > $(EQUIVALENCE_FAULT)/forktail.v
	@if cmp -s $(BUILD)/fill/forktail.v $(EQUIVALENCE_FAULT)/forktail.v; then \
	  echo "equivalence-fault: no gate was changed"; exit 1; fi
	@if $(EQUIVALENCE) $(TOP) $(EQUIVALENCE_FAULT)/run $(EQUIVALENCE_FAULT)/forktail.v "$(RTL_FILES)" "$(SLOW_LIBS)" $(P) \
	    > $(EQUIVALENCE_FAULT)/log 2>&1; then \
	  echo "equivalence-fault: the proof passed a netlist with a gate inverted"; exit 1; \
	elif ! grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIVALENCE_FAULT)/log; then \
	  tail -5 $(EQUIVALENCE_FAULT)/log; echo "equivalence-fault: the proof failed for another reason"; exit 1; \
	else \
	  grep -o 'Verdict: NOT-EQUIVALENT[^:]*' $(EQUIVALENCE_FAULT)/log | head -1; echo "equivalence-fault: the proof failed as it should"; \
	fi
