# Mataura-IMD sign-off limits of the 1.25 GHz speed grade, from the specification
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
max_delay_ns = 0.8

# Clocks by mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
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

# SRAM power assumed for power and IR drop, scaled from 1.1 GHz to the grade's clock
[power]
macro_mw.fakeram_256x64 = 4.55
macro_mw.fakeregfile_64x64 = 2.28
macro_mw.fakeram7_128x64 = 2.28

# Sustained throughput: the design's 512 cycles a CU, so that no pipeline stage added for speed slips the symmetric loop (three engines at 8K50 need about 564)
[[goal]]
figure = "bench_cycles_per_cu"
max = 512

# Outline: the routed base at 44% utilization gives a die of 384.48 x 97.2 um, which both revisions keep
[[goal]]
figure = "die_area_um2"
max = 37372

# The cells' part of the power on the workload at TT, at most release 1.1's base (32.84 mW at 1.1 GHz) scaled to 1.25 GHz
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 37.3
