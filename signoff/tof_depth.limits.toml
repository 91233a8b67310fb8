# tof_depth: limits from the specification

kind = "block"
kit = "asap7"

# Ceiling on the synthesized size: twice the planned 52,000 placed cells
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
# Functional: core clock 1066.67 MHz, register clock 200 MHz, asynchronous
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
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

# Sustained input rate on back-to-back frames, in pixels per 1000 core cycles
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1990
