# ANTHEM-MLSE: the specification's limits for sign-off of the one level, anthem_mlse.
# Source: the block's requirements (Targets, Clocks and modes, Interfaces).

kind = "block"
kit = "asap7"

# About 50,000 instances planned; this is a ceiling at twice that, since
# synthesis settings alone move the count by half. The planned size itself is
# tracked against 50,000 by the project's own count.
cells = 100000

[limits]
ir_drop_pct = 2                    # static drop per rail

[routing]
top_layer = "M7"                   # M1 to M7
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.2     # each SRAM counted at 1.2 mW for IR drop

# Functional clocks: uncertainty [hold, setup] in ns.
[[timing.clock]]
name = ["clk_core"]                # 1.0625 GHz from the DSP clock tree
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_div2"]                # 531.25 MHz, on-block divider
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_div4"]                # 265.625 MHz, on-block divider
modes = ["func"]
period_ns = 3.76472
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = ["tck"]                     # 100 MHz scan clock, shift mode only
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.100]

# Functional mode: west inputs 470 ps from the carrier's distributor, east
# outputs 425 ps to the reassembly mux, counted from the mean clock arrival.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan shift mode: every port against tck, half its period outside the block.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Sustained throughput of one sample per core cycle: the bench's workload run
# prints FIGURE samples_per_kcycle (samples per 1000 core cycles, blocks back
# to back, every decision matching the model).
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# Latency from a block's last sample to its last decision, in core cycles
# (FIGURE latency_cycles from the workload run; the bench fails if it varies).
[[goal]]
figure = "bench_latency_cycles"
max = 1200

# Outline: 2:1, 54% starting utilization of the RTL frozen after the first
# full pass. Standard cells and SRAMs at the floorplan cover 17,740 um2, so
# the 54% core is about 256.3 x 128.2 um and the die, with its 1.08 um
# margin, about 33,690 um2; the bar leaves about 1% for snapping the outline
# to the row and site grid.
[[goal]]
figure = "die_area_um2"
max = 34000
