include = "signoff/forktail_wide.limits.toml"
design = "$build/src/design.json"

# The wide-window derivative is built by make DERIVATIVE=wide into its own folder, from the released RTL and bench
# with eco/lp.patch, eco/wide.patch and eco/wide_bench.patch applied to a copy, on an outline of its own.
[vars]
build = "build/wide"

[files]
synth = "$build/synth/forktail.v"
def = "$build/fill/forktail.def"
gds = "$build/gds/forktail.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER FEED POINTS
# Bumps at a 50 um pitch for each rail, each fed at the M9 strap points under its 16 um pad, stand in for the
# chip's bumps, centered on the wide die: 12 for VDD and 8 for VSS. make check-ir DERIVATIVE=wide derives them
# from the routed grid and writes them to build/wide/fill/ir/sources.toml.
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

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "ready_without_reset"
patch = "tests/faults/src_ready_no_reset.patch"
command = "make four-state DERIVATIVE=wide"
says = "four-state: reset_core failed"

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
