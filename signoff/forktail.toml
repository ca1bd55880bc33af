include = "signoff/forktail.limits.toml"
design = "design.json"

[files]
synth = "build/synth/forktail.v"
def = "build/detail_place/forktail.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
command = "make four-state"
says = "four-state: reset_core failed"
