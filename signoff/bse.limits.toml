kind = "block"
kit = "asap7"

# twice the planned 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM counted as active, for IR
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["est_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["clk_core", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained subband interval, printed by the workload run
[[goal]]
figure = "subband_cycle_excess"
value = "bench_subband_cycles - 34816 / bench_lanes"
max = 400

# outline frozen at RTL freeze: the 3:2 die of 250.1 x 168.5 um at 63% starting utilization
[[goal]]
figure = "die_area_um2"
max = 42150
