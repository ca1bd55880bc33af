# Forktail-OMS sign-off limits of the compact derivative: the low-power derivative's limits at 1.0 GHz
# (requirements, Physical, item 7, with its power target) on an outline of at most 75% of the released die
kind = "block"
kit = "asap7"
# Twice the size that trial synthesis measured at four pixels per cycle (35,057 cells, macros aside)
cells = 70000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS

[[timing.port]]
name = ["src_*", "win_*", "patch_*", "fmv_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# LAYERS AND POWER

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"
macro_mw = { fakeram7_128x64 = 1.5, fakeram_256x128 = 3.0, fakeram7_256x34 = 1.0 }

# THROUGHPUT

[[goal]]
figure = "block_cycles_over_budget"
value = "bench_block_cycles - 8 * (256 / bench_pixels_per_cycle + 9)"
max = 0

# OUTLINE
# Area recovery: the die is at most 75% of the released 23,671.9 um2, still a 1.6:1 rectangle. With the frozen
# netlist that is about 69% starting utilization (a 165.7 x 103.6 um core).
[[goal]]
figure = "die_area_um2"
max = 17750

# POWER
# The derivative's target for sign-off's power on the workload run at 1.0 GHz, macros' stated figures included:
# 55 mW, against 66.5 mW for the base with spares.
[[goal]]
figure = "power_mw"
max = 55.0
