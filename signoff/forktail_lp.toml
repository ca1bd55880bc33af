include = "signoff/forktail_lp.limits.toml"
design = "$build/src/design.json"

# The low-power derivative is built by make DERIVATIVE=lp into its own folder, from the released RTL and bench with
# eco/lp.patch applied to a copy.
[vars]
build = "build/lp"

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
# chip's bumps. The derivative keeps the released grid, so the points are the released ones; make check-ir
# DERIVATIVE=lp derives them from the routed grid and writes them to build/lp/fill/ir/sources.toml.
[power]
sources.VDD = [["M9", 17.080, 5.020], ["M9", 17.080, 9.020], ["M9", 17.080, 13.020], ["M9", 17.080, 17.020], ["M9", 11.080, 5.020], ["M9", 11.080, 9.020], ["M9", 11.080, 13.020], ["M9", 11.080, 17.020], ["M9", 5.080, 5.020], ["M9", 5.080, 9.020], ["M9", 5.080, 13.020], ["M9", 5.080, 17.020], ["M9", 17.080, 55.020], ["M9", 17.080, 59.020], ["M9", 17.080, 63.020], ["M9", 17.080, 67.020], ["M9", 11.080, 55.020], ["M9", 11.080, 59.020], ["M9", 11.080, 63.020], ["M9", 11.080, 67.020], ["M9", 5.080, 55.020], ["M9", 5.080, 59.020], ["M9", 5.080, 63.020], ["M9", 5.080, 67.020], ["M9", 17.080, 105.020], ["M9", 17.080, 109.020], ["M9", 17.080, 113.020], ["M9", 17.080, 117.020], ["M9", 11.080, 105.020], ["M9", 11.080, 109.020], ["M9", 11.080, 113.020], ["M9", 11.080, 117.020], ["M9", 5.080, 105.020], ["M9", 5.080, 109.020], ["M9", 5.080, 113.020], ["M9", 5.080, 117.020], ["M9", 65.080, 5.020], ["M9", 65.080, 9.020], ["M9", 65.080, 13.020], ["M9", 65.080, 17.020], ["M9", 59.080, 5.020], ["M9", 59.080, 9.020], ["M9", 59.080, 13.020], ["M9", 59.080, 17.020], ["M9", 53.080, 5.020], ["M9", 53.080, 9.020], ["M9", 53.080, 13.020], ["M9", 53.080, 17.020], ["M9", 65.080, 55.020], ["M9", 65.080, 59.020], ["M9", 65.080, 63.020], ["M9", 65.080, 67.020], ["M9", 59.080, 55.020], ["M9", 59.080, 59.020], ["M9", 59.080, 63.020], ["M9", 59.080, 67.020], ["M9", 53.080, 55.020], ["M9", 53.080, 59.020], ["M9", 53.080, 63.020], ["M9", 53.080, 67.020], ["M9", 65.080, 105.020], ["M9", 65.080, 109.020], ["M9", 65.080, 113.020], ["M9", 65.080, 117.020], ["M9", 59.080, 105.020], ["M9", 59.080, 109.020], ["M9", 59.080, 113.020], ["M9", 59.080, 117.020], ["M9", 53.080, 105.020], ["M9", 53.080, 109.020], ["M9", 53.080, 113.020], ["M9", 53.080, 117.020], ["M9", 113.080, 5.020], ["M9", 113.080, 9.020], ["M9", 113.080, 13.020], ["M9", 113.080, 17.020], ["M9", 107.080, 5.020], ["M9", 107.080, 9.020], ["M9", 107.080, 13.020], ["M9", 107.080, 17.020], ["M9", 101.080, 5.020], ["M9", 101.080, 9.020], ["M9", 101.080, 13.020], ["M9", 101.080, 17.020], ["M9", 113.080, 55.020], ["M9", 113.080, 59.020], ["M9", 113.080, 63.020], ["M9", 113.080, 67.020], ["M9", 107.080, 55.020], ["M9", 107.080, 59.020], ["M9", 107.080, 63.020], ["M9", 107.080, 67.020], ["M9", 101.080, 55.020], ["M9", 101.080, 59.020], ["M9", 101.080, 63.020], ["M9", 101.080, 67.020], ["M9", 113.080, 105.020], ["M9", 113.080, 109.020], ["M9", 113.080, 113.020], ["M9", 113.080, 117.020], ["M9", 107.080, 105.020], ["M9", 107.080, 109.020], ["M9", 107.080, 113.020], ["M9", 107.080, 117.020], ["M9", 101.080, 105.020], ["M9", 101.080, 109.020], ["M9", 101.080, 113.020], ["M9", 101.080, 117.020], ["M9", 167.080, 5.020], ["M9", 167.080, 9.020], ["M9", 167.080, 13.020], ["M9", 167.080, 17.020], ["M9", 161.080, 5.020], ["M9", 161.080, 9.020], ["M9", 161.080, 13.020], ["M9", 161.080, 17.020], ["M9", 155.080, 5.020], ["M9", 155.080, 9.020], ["M9", 155.080, 13.020], ["M9", 155.080, 17.020], ["M9", 167.080, 55.020], ["M9", 167.080, 59.020], ["M9", 167.080, 63.020], ["M9", 167.080, 67.020], ["M9", 161.080, 55.020], ["M9", 161.080, 59.020], ["M9", 161.080, 63.020], ["M9", 161.080, 67.020], ["M9", 155.080, 55.020], ["M9", 155.080, 59.020], ["M9", 155.080, 63.020], ["M9", 155.080, 67.020], ["M9", 167.080, 105.020], ["M9", 167.080, 109.020], ["M9", 167.080, 113.020], ["M9", 167.080, 117.020], ["M9", 161.080, 105.020], ["M9", 161.080, 109.020], ["M9", 161.080, 113.020], ["M9", 161.080, 117.020], ["M9", 155.080, 105.020], ["M9", 155.080, 109.020], ["M9", 155.080, 113.020], ["M9", 155.080, 117.020]]
sources.VSS = [["M9", 38.080, 30.020], ["M9", 38.080, 34.020], ["M9", 38.080, 38.020], ["M9", 38.080, 42.020], ["M9", 32.080, 30.020], ["M9", 32.080, 34.020], ["M9", 32.080, 38.020], ["M9", 32.080, 42.020], ["M9", 26.080, 30.020], ["M9", 26.080, 34.020], ["M9", 26.080, 38.020], ["M9", 26.080, 42.020], ["M9", 38.080, 80.020], ["M9", 38.080, 84.020], ["M9", 38.080, 88.020], ["M9", 38.080, 92.020], ["M9", 32.080, 80.020], ["M9", 32.080, 84.020], ["M9", 32.080, 88.020], ["M9", 32.080, 92.020], ["M9", 26.080, 80.020], ["M9", 26.080, 84.020], ["M9", 26.080, 88.020], ["M9", 26.080, 92.020], ["M9", 92.080, 30.020], ["M9", 92.080, 34.020], ["M9", 92.080, 38.020], ["M9", 92.080, 42.020], ["M9", 86.080, 30.020], ["M9", 86.080, 34.020], ["M9", 86.080, 38.020], ["M9", 86.080, 42.020], ["M9", 80.080, 30.020], ["M9", 80.080, 34.020], ["M9", 80.080, 38.020], ["M9", 80.080, 42.020], ["M9", 92.080, 80.020], ["M9", 92.080, 84.020], ["M9", 92.080, 88.020], ["M9", 92.080, 92.020], ["M9", 86.080, 80.020], ["M9", 86.080, 84.020], ["M9", 86.080, 88.020], ["M9", 86.080, 92.020], ["M9", 80.080, 80.020], ["M9", 80.080, 84.020], ["M9", 80.080, 88.020], ["M9", 80.080, 92.020], ["M9", 140.080, 30.020], ["M9", 140.080, 34.020], ["M9", 140.080, 38.020], ["M9", 140.080, 42.020], ["M9", 134.080, 30.020], ["M9", 134.080, 34.020], ["M9", 134.080, 38.020], ["M9", 134.080, 42.020], ["M9", 128.080, 30.020], ["M9", 128.080, 34.020], ["M9", 128.080, 38.020], ["M9", 128.080, 42.020], ["M9", 140.080, 80.020], ["M9", 140.080, 84.020], ["M9", 140.080, 88.020], ["M9", 140.080, 92.020], ["M9", 134.080, 80.020], ["M9", 134.080, 84.020], ["M9", 134.080, 88.020], ["M9", 134.080, 92.020], ["M9", 128.080, 80.020], ["M9", 128.080, 84.020], ["M9", 128.080, 88.020], ["M9", 128.080, 92.020], ["M9", 188.080, 30.020], ["M9", 188.080, 34.020], ["M9", 188.080, 38.020], ["M9", 188.080, 42.020], ["M9", 182.080, 30.020], ["M9", 182.080, 34.020], ["M9", 182.080, 38.020], ["M9", 182.080, 42.020], ["M9", 176.080, 30.020], ["M9", 176.080, 34.020], ["M9", 176.080, 38.020], ["M9", 176.080, 42.020], ["M9", 188.080, 80.020], ["M9", 188.080, 84.020], ["M9", 188.080, 88.020], ["M9", 188.080, 92.020], ["M9", 182.080, 80.020], ["M9", 182.080, 84.020], ["M9", 182.080, 88.020], ["M9", 182.080, 92.020], ["M9", 176.080, 80.020], ["M9", 176.080, 84.020], ["M9", 176.080, 88.020], ["M9", 176.080, 92.020]]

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

# OWN CHECKS SEEN TO FAIL
[[fault]]
name = "ready_without_reset"
patch = "tests/faults/src_ready_no_reset.patch"
command = "make four-state DERIVATIVE=lp"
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
