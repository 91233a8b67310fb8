# tof_depth_1200: limits of the 1200 MHz speed grade, from the specification

kind = "block"
kit = "asap7"

# Size ceiling: that of the 1066.67 MHz block, twice its first estimate of
# 52,000 placed cells, which the grade's estimate of about 60,000 keeps
# under. The size check allows synthesis 1.5 times this figure.
cells = 104000

[limits]
ir_drop_pct = 3

# SRAM power for the power and static-drop checks: 1.5 mW for each SRAM at
# the full rate of 1066.67 MHz, scaled to the full rate of 1200 MHz
[power]
macro_mw.fakeram_256x64 = 1.69

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
# Functional: core clock 1200 MHz, register clock 200 MHz, asynchronous
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets by interface
# Streams to and from the abutting DMA on the north edge
[[timing.port]]
name = ["s_pixel_*", "m_spot_*", "m_dense_*"]
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Register port on the west edge
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every other port in either mode, and every port in scan shift: 30% of the period
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Sustained input rate on back-to-back frames, in pixels per 1000 core
# cycles, the same per cycle as at 1066.67 MHz
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1990

# Outline of the released floorplan: 238.68 x 119.34 um, so the grade
# drops into the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 28485
