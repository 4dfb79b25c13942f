# Mataura-IMD sign-off limits of the derivative with its window banks in 32-bit macros, from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the 52,000 cells planned after the late drop
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Crossings and asynchronous inputs are bounded by one core clock period
[timing]
max_delay_ns = 0.909

# Clocks by mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
# A ready output goes back to the block that drives its interface, so it takes that interface's budget.
[[timing.port]]
name = ["wfill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["src_*", "mvin_*"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM power assumed for power and IR drop: each window bank's 4 mW is shared by its two 32-bit macros
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_128x64 = 2.0

# Sustained throughput: 512 cycles a CU plus 10% for CU-boundary bubbles
[[goal]]
figure = "bench_cycles_per_cu"
max = 563

# Outline: release 1.0's die of 384.48 x 97.2 um, in which the SoC's slot takes this derivative too
[[goal]]
figure = "die_area_um2"
max = 37372

[[goal]]
figure = "die_width_um"
min = 384.47
max = 384.49

[[goal]]
figure = "die_height_um"
min = 97.19
max = 97.21

# The cells' part of the power on the workload at TT, at most release 1.2's base with its 64-bit banks (30.013 mW)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 30.02
