include = "signoff/forktail_compact.limits.toml"
design = "$build/b0/src/design.json"

# B0 of the compact derivative is built by make DERIVATIVE=compact into its own folder, from the derivative's RTL
# and bench with B0's patches applied after eco/lp.patch.
[vars]
build = "build/compact"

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
# chip's bumps. The ECO keeps the compact grid, so the points are A0's; make check-ir DERIVATIVE=compact writes them
# to build/compact/fill/ir/sources.toml.
[power]
sources.VDD = [["M9", 17.080, 9.150], ["M9", 17.080, 13.150], ["M9", 17.080, 17.150], ["M9", 17.080, 21.150], ["M9", 11.080, 9.150], ["M9", 11.080, 13.150], ["M9", 11.080, 17.150], ["M9", 11.080, 21.150], ["M9", 5.080, 9.150], ["M9", 5.080, 13.150], ["M9", 5.080, 17.150], ["M9", 5.080, 21.150], ["M9", 17.080, 59.150], ["M9", 17.080, 63.150], ["M9", 17.080, 67.150], ["M9", 17.080, 71.150], ["M9", 11.080, 59.150], ["M9", 11.080, 63.150], ["M9", 11.080, 67.150], ["M9", 11.080, 71.150], ["M9", 5.080, 59.150], ["M9", 5.080, 63.150], ["M9", 5.080, 67.150], ["M9", 5.080, 71.150], ["M9", 65.080, 9.150], ["M9", 65.080, 13.150], ["M9", 65.080, 17.150], ["M9", 65.080, 21.150], ["M9", 59.080, 9.150], ["M9", 59.080, 13.150], ["M9", 59.080, 17.150], ["M9", 59.080, 21.150], ["M9", 53.080, 9.150], ["M9", 53.080, 13.150], ["M9", 53.080, 17.150], ["M9", 53.080, 21.150], ["M9", 65.080, 59.150], ["M9", 65.080, 63.150], ["M9", 65.080, 67.150], ["M9", 65.080, 71.150], ["M9", 59.080, 59.150], ["M9", 59.080, 63.150], ["M9", 59.080, 67.150], ["M9", 59.080, 71.150], ["M9", 53.080, 59.150], ["M9", 53.080, 63.150], ["M9", 53.080, 67.150], ["M9", 53.080, 71.150], ["M9", 113.080, 9.150], ["M9", 113.080, 13.150], ["M9", 113.080, 17.150], ["M9", 113.080, 21.150], ["M9", 107.080, 9.150], ["M9", 107.080, 13.150], ["M9", 107.080, 17.150], ["M9", 107.080, 21.150], ["M9", 101.080, 9.150], ["M9", 101.080, 13.150], ["M9", 101.080, 17.150], ["M9", 101.080, 21.150], ["M9", 113.080, 59.150], ["M9", 113.080, 63.150], ["M9", 113.080, 67.150], ["M9", 113.080, 71.150], ["M9", 107.080, 59.150], ["M9", 107.080, 63.150], ["M9", 107.080, 67.150], ["M9", 107.080, 71.150], ["M9", 101.080, 59.150], ["M9", 101.080, 63.150], ["M9", 101.080, 67.150], ["M9", 101.080, 71.150], ["M9", 161.080, 9.150], ["M9", 161.080, 13.150], ["M9", 161.080, 17.150], ["M9", 161.080, 21.150], ["M9", 155.080, 9.150], ["M9", 155.080, 13.150], ["M9", 155.080, 17.150], ["M9", 155.080, 21.150], ["M9", 161.080, 59.150], ["M9", 161.080, 63.150], ["M9", 161.080, 67.150], ["M9", 161.080, 71.150], ["M9", 155.080, 59.150], ["M9", 155.080, 63.150], ["M9", 155.080, 67.150], ["M9", 155.080, 71.150]]
sources.VSS = [["M9", 38.080, 34.150], ["M9", 38.080, 38.150], ["M9", 38.080, 42.150], ["M9", 38.080, 46.150], ["M9", 32.080, 34.150], ["M9", 32.080, 38.150], ["M9", 32.080, 42.150], ["M9", 32.080, 46.150], ["M9", 26.080, 34.150], ["M9", 26.080, 38.150], ["M9", 26.080, 42.150], ["M9", 26.080, 46.150], ["M9", 38.080, 84.150], ["M9", 38.080, 88.150], ["M9", 38.080, 92.150], ["M9", 38.080, 96.150], ["M9", 32.080, 84.150], ["M9", 32.080, 88.150], ["M9", 32.080, 92.150], ["M9", 32.080, 96.150], ["M9", 26.080, 84.150], ["M9", 26.080, 88.150], ["M9", 26.080, 92.150], ["M9", 26.080, 96.150], ["M9", 92.080, 34.150], ["M9", 92.080, 38.150], ["M9", 92.080, 42.150], ["M9", 92.080, 46.150], ["M9", 86.080, 34.150], ["M9", 86.080, 38.150], ["M9", 86.080, 42.150], ["M9", 86.080, 46.150], ["M9", 80.080, 34.150], ["M9", 80.080, 38.150], ["M9", 80.080, 42.150], ["M9", 80.080, 46.150], ["M9", 92.080, 84.150], ["M9", 92.080, 88.150], ["M9", 92.080, 92.150], ["M9", 92.080, 96.150], ["M9", 86.080, 84.150], ["M9", 86.080, 88.150], ["M9", 86.080, 92.150], ["M9", 86.080, 96.150], ["M9", 80.080, 84.150], ["M9", 80.080, 88.150], ["M9", 80.080, 92.150], ["M9", 80.080, 96.150], ["M9", 140.080, 34.150], ["M9", 140.080, 38.150], ["M9", 140.080, 42.150], ["M9", 140.080, 46.150], ["M9", 134.080, 34.150], ["M9", 134.080, 38.150], ["M9", 134.080, 42.150], ["M9", 134.080, 46.150], ["M9", 128.080, 34.150], ["M9", 128.080, 38.150], ["M9", 128.080, 42.150], ["M9", 128.080, 46.150], ["M9", 140.080, 84.150], ["M9", 140.080, 88.150], ["M9", 140.080, 92.150], ["M9", 140.080, 96.150], ["M9", 134.080, 84.150], ["M9", 134.080, 88.150], ["M9", 134.080, 92.150], ["M9", 134.080, 96.150], ["M9", 128.080, 84.150], ["M9", 128.080, 88.150], ["M9", 128.080, 92.150], ["M9", 128.080, 96.150]]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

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
# second list is the derivative's patch's own (build/compact/b0/patch/summary.json); make eco_patch fails if the two differ.
[frozen]
start = "$build/fill/forktail.def"
keep = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = [
  "u_reg_port.cfg_margin*", "u_search_ctrl.block_margin*", "u_search_ctrl.bound_due*", "u_search_ctrl.bound_low*",
  "u_search_ctrl.bound_ready*", "u_search_ctrl.center_moved*", "u_search_ctrl.center_stayed*", "u_search_ctrl.center_true_cost*",
  "_39901_", "_39918_", "_39919_", "_39921_", "_39922_", "_39923_", "_39925_", "_39926_", "_39929_", "_39930_",
  "_39931_", "_39933_", "_39934_", "_39937_", "_39938_", "_39940_", "_39941_", "_39944_", "_39945_", "_39946_",
  "_40866_", "_40872_", "_40878_", "_40884_", "_40887_", "_40888_", "_40891_", "_40894_", "_40900_", "_40903_",
  "_40906_", "_40909_", "_41551_", "_41553_", "_41555_",
]
reason = "the B0 registers that the ECO adds, on existing clk leaves, and the A0 gates of the changed registers' next state that the patch replaced and removed"
