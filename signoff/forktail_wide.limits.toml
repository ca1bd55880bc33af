# Forktail-OMS sign-off limits of the wide-window derivative: the low-power derivative's limits at 1.0 GHz
# (requirements, Physical, item 7, with its power target), with a 64-row by 256-pixel window in eight 256x64 macros
# and the outline that 52% starting utilization at 1.6:1 gives with them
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
# The window's 256x64 macro has no stated figure. Fitting the three stated ones (1.5 mW for 128x64, 3 mW for
# 256x128, 1 mW for 256x34) to word width and depth gives 0.0213 mW a bit of width and 0.0011 mW a word of depth,
# which reproduces all three and gives 1.64 mW for 256x64, rounded up to 1.7 mW.
macro_mw = { fakeram_256x64 = 1.7, fakeram_256x128 = 3.0, fakeram7_256x34 = 1.0 }

# THROUGHPUT

[[goal]]
figure = "block_cycles_over_budget"
value = "bench_block_cycles - 8 * (256 / bench_pixels_per_cycle + 9)"
max = 0

# OUTLINE
# 52% starting utilization at 1.6:1, as for the base. Macros: 8 x 256x64 (16.72 x 42.0 um), 2 x 256x128 and
# 2 x 256x34, 9,177 um2. The derivative's scan-ready netlist is about 5,420 um2 of cells and 5,600 um2 with the spare
# set, a little more with the wider window's addressing. That gives a core of about 28,200 to 28,600 um2 (about
# 213 x 133 um) and a die of about 28,900 to 29,300 um2; the range allows 2% either way.
[[goal]]
figure = "die_area_um2"
min = 28400
max = 30000

# POWER
# The derivative's target for sign-off's power on the workload run at 1.0 GHz, macros' stated figures included:
# 55 mW, against 66.5 mW for the base with spares and 51.8 mW for the low-power derivative. The window macros' larger
# stated figure adds at most 1.6 mW at full access.
[[goal]]
figure = "power_mw"
max = 55.0
