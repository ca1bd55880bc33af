include = "signoff/forktail_wide.limits.toml"
design = "$build/b0/src/design.json"

# B0 of the wide-window derivative is built by make DERIVATIVE=wide into its own folder, from the derivative's RTL
# and bench with B0's patches applied after the derivative's: B0's RTL patch with the derivative's wider best_left
# as context, B0's bench patch without its run list, and eco/wide_b0_bench.patch.
[vars]
build = "build/wide"

[files]
synth = "$build/b0/synth/forktail.v"
def = "$build/b0/fill/forktail.def"
gds = "$build/b0/gds/forktail.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER FEED POINTS
# Bumps at a 50 um pitch for each rail, each fed at the M9 strap points under its 16 um pad, stand in for the
# chip's bumps. The ECO keeps the wide grid, so the points are A0's; make check-ir DERIVATIVE=wide writes them
# to build/wide/fill/ir/sources.toml.
[power]
sources.VDD = [["M9", 23.080, 11.230], ["M9", 23.080, 15.230], ["M9", 23.080, 19.230], ["M9", 23.080, 23.230], ["M9", 17.080, 11.230], ["M9", 17.080, 15.230], ["M9", 17.080, 19.230], ["M9", 17.080, 23.230], ["M9", 11.080, 11.230], ["M9", 11.080, 15.230], ["M9", 11.080, 19.230], ["M9", 11.080, 23.230], ["M9", 23.080, 61.230], ["M9", 23.080, 65.230], ["M9", 23.080, 69.230], ["M9", 23.080, 73.230], ["M9", 17.080, 61.230], ["M9", 17.080, 65.230], ["M9", 17.080, 69.230], ["M9", 17.080, 73.230], ["M9", 11.080, 61.230], ["M9", 11.080, 65.230], ["M9", 11.080, 69.230], ["M9", 11.080, 73.230], ["M9", 23.080, 111.230], ["M9", 23.080, 115.230], ["M9", 23.080, 119.230], ["M9", 23.080, 123.230], ["M9", 17.080, 111.230], ["M9", 17.080, 115.230], ["M9", 17.080, 119.230], ["M9", 17.080, 123.230], ["M9", 11.080, 111.230], ["M9", 11.080, 115.230], ["M9", 11.080, 119.230], ["M9", 11.080, 123.230], ["M9", 77.080, 11.230], ["M9", 77.080, 15.230], ["M9", 77.080, 19.230], ["M9", 77.080, 23.230], ["M9", 71.080, 11.230], ["M9", 71.080, 15.230], ["M9", 71.080, 19.230], ["M9", 71.080, 23.230], ["M9", 65.080, 11.230], ["M9", 65.080, 15.230], ["M9", 65.080, 19.230], ["M9", 65.080, 23.230], ["M9", 77.080, 61.230], ["M9", 77.080, 65.230], ["M9", 77.080, 69.230], ["M9", 77.080, 73.230], ["M9", 71.080, 61.230], ["M9", 71.080, 65.230], ["M9", 71.080, 69.230], ["M9", 71.080, 73.230], ["M9", 65.080, 61.230], ["M9", 65.080, 65.230], ["M9", 65.080, 69.230], ["M9", 65.080, 73.230], ["M9", 77.080, 111.230], ["M9", 77.080, 115.230], ["M9", 77.080, 119.230], ["M9", 77.080, 123.230], ["M9", 71.080, 111.230], ["M9", 71.080, 115.230], ["M9", 71.080, 119.230], ["M9", 71.080, 123.230], ["M9", 65.080, 111.230], ["M9", 65.080, 115.230], ["M9", 65.080, 119.230], ["M9", 65.080, 123.230], ["M9", 125.080, 11.230], ["M9", 125.080, 15.230], ["M9", 125.080, 19.230], ["M9", 125.080, 23.230], ["M9", 119.080, 11.230], ["M9", 119.080, 15.230], ["M9", 119.080, 19.230], ["M9", 119.080, 23.230], ["M9", 113.080, 11.230], ["M9", 113.080, 15.230], ["M9", 113.080, 19.230], ["M9", 113.080, 23.230], ["M9", 125.080, 61.230], ["M9", 125.080, 65.230], ["M9", 125.080, 69.230], ["M9", 125.080, 73.230], ["M9", 119.080, 61.230], ["M9", 119.080, 65.230], ["M9", 119.080, 69.230], ["M9", 119.080, 73.230], ["M9", 113.080, 61.230], ["M9", 113.080, 65.230], ["M9", 113.080, 69.230], ["M9", 113.080, 73.230], ["M9", 125.080, 111.230], ["M9", 125.080, 115.230], ["M9", 125.080, 119.230], ["M9", 125.080, 123.230], ["M9", 119.080, 111.230], ["M9", 119.080, 115.230], ["M9", 119.080, 119.230], ["M9", 119.080, 123.230], ["M9", 113.080, 111.230], ["M9", 113.080, 115.230], ["M9", 113.080, 119.230], ["M9", 113.080, 123.230], ["M9", 173.080, 11.230], ["M9", 173.080, 15.230], ["M9", 173.080, 19.230], ["M9", 173.080, 23.230], ["M9", 167.080, 11.230], ["M9", 167.080, 15.230], ["M9", 167.080, 19.230], ["M9", 167.080, 23.230], ["M9", 161.080, 11.230], ["M9", 161.080, 15.230], ["M9", 161.080, 19.230], ["M9", 161.080, 23.230], ["M9", 173.080, 61.230], ["M9", 173.080, 65.230], ["M9", 173.080, 69.230], ["M9", 173.080, 73.230], ["M9", 167.080, 61.230], ["M9", 167.080, 65.230], ["M9", 167.080, 69.230], ["M9", 167.080, 73.230], ["M9", 161.080, 61.230], ["M9", 161.080, 65.230], ["M9", 161.080, 69.230], ["M9", 161.080, 73.230], ["M9", 173.080, 111.230], ["M9", 173.080, 115.230], ["M9", 173.080, 119.230], ["M9", 173.080, 123.230], ["M9", 167.080, 111.230], ["M9", 167.080, 115.230], ["M9", 167.080, 119.230], ["M9", 167.080, 123.230], ["M9", 161.080, 111.230], ["M9", 161.080, 115.230], ["M9", 161.080, 119.230], ["M9", 161.080, 123.230]]
sources.VSS = [["M9", 50.080, 36.230], ["M9", 50.080, 40.230], ["M9", 50.080, 44.230], ["M9", 50.080, 48.230], ["M9", 44.080, 36.230], ["M9", 44.080, 40.230], ["M9", 44.080, 44.230], ["M9", 44.080, 48.230], ["M9", 38.080, 36.230], ["M9", 38.080, 40.230], ["M9", 38.080, 44.230], ["M9", 38.080, 48.230], ["M9", 50.080, 86.230], ["M9", 50.080, 90.230], ["M9", 50.080, 94.230], ["M9", 50.080, 98.230], ["M9", 44.080, 86.230], ["M9", 44.080, 90.230], ["M9", 44.080, 94.230], ["M9", 44.080, 98.230], ["M9", 38.080, 86.230], ["M9", 38.080, 90.230], ["M9", 38.080, 94.230], ["M9", 38.080, 98.230], ["M9", 98.080, 36.230], ["M9", 98.080, 40.230], ["M9", 98.080, 44.230], ["M9", 98.080, 48.230], ["M9", 92.080, 36.230], ["M9", 92.080, 40.230], ["M9", 92.080, 44.230], ["M9", 92.080, 48.230], ["M9", 86.080, 36.230], ["M9", 86.080, 40.230], ["M9", 86.080, 44.230], ["M9", 86.080, 48.230], ["M9", 98.080, 86.230], ["M9", 98.080, 90.230], ["M9", 98.080, 94.230], ["M9", 98.080, 98.230], ["M9", 92.080, 86.230], ["M9", 92.080, 90.230], ["M9", 92.080, 94.230], ["M9", 92.080, 98.230], ["M9", 86.080, 86.230], ["M9", 86.080, 90.230], ["M9", 86.080, 94.230], ["M9", 86.080, 98.230], ["M9", 152.080, 36.230], ["M9", 152.080, 40.230], ["M9", 152.080, 44.230], ["M9", 152.080, 48.230], ["M9", 146.080, 36.230], ["M9", 146.080, 40.230], ["M9", 146.080, 44.230], ["M9", 146.080, 48.230], ["M9", 140.080, 36.230], ["M9", 140.080, 40.230], ["M9", 140.080, 44.230], ["M9", 140.080, 48.230], ["M9", 152.080, 86.230], ["M9", 152.080, 90.230], ["M9", 152.080, 94.230], ["M9", 152.080, 98.230], ["M9", 146.080, 86.230], ["M9", 146.080, 90.230], ["M9", 146.080, 94.230], ["M9", 146.080, 98.230], ["M9", 140.080, 86.230], ["M9", 140.080, 90.230], ["M9", 140.080, 94.230], ["M9", 140.080, 98.230], ["M9", 200.080, 36.230], ["M9", 200.080, 40.230], ["M9", 200.080, 44.230], ["M9", 200.080, 48.230], ["M9", 194.080, 36.230], ["M9", 194.080, 40.230], ["M9", 194.080, 44.230], ["M9", 194.080, 48.230], ["M9", 188.080, 36.230], ["M9", 188.080, 40.230], ["M9", 188.080, 44.230], ["M9", 188.080, 48.230], ["M9", 200.080, 86.230], ["M9", 200.080, 90.230], ["M9", 200.080, 94.230], ["M9", 200.080, 98.230], ["M9", 194.080, 86.230], ["M9", 194.080, 90.230], ["M9", 194.080, 94.230], ["M9", 194.080, 98.230], ["M9", 188.080, 86.230], ["M9", 188.080, 90.230], ["M9", 188.080, 94.230], ["M9", 188.080, 98.230]]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_rst_sync.stage2", "u_reg_rst_sync.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset state, synchronized again into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "four-phase register handshake: request into clk, acknowledge into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_we", "u_reg_port.held_wdata"]
reason = "held stable by reg_clk while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "held stable by clk while the synchronized acknowledge is high"

# FROZEN
# B0 is an ECO on A0's routed database: clock tree, macros, pins, outline and every A0 cell stay as they are, but
# for the new flops, which join existing clk leaves, and the A0 gates that the patch left without a load. The
# second list is the derivative's patch's own (build/wide/b0/patch/summary.json); make eco_patch fails if the two differ.
[frozen]
start = "$build/fill/forktail.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = [
  "u_reg_port.cfg_margin*", "u_search_ctrl.block_margin*", "u_search_ctrl.bound_due*", "u_search_ctrl.bound_low*",
  "u_search_ctrl.bound_ready*", "u_search_ctrl.center_moved*", "u_search_ctrl.center_stayed*", "u_search_ctrl.center_true_cost*",
  "_40400_", "_40420_", "_40421_", "_40425_", "_40426_", "_40428_", "_40429_", "_40432_", "_40433_", "_40434_",
  "_40436_", "_40438_", "_40440_", "_40441_", "_40502_", "_40503_", "_40506_", "_40507_", "_40508_", "_41499_",
  "_41502_", "_41508_", "_41514_", "_41520_", "_41529_", "_41532_", "_41541_", "_41544_", "_41547_", "_42094_",
  "_42096_", "_42098_", "rebuffer6684", "rebuffer6686",
]
reason = "the B0 registers that the ECO adds, on existing clk leaves, and the A0 gates of the changed registers' next state that the patch replaced and removed"
