# Archerfish-BIN, flat block: the specification's limits.
kind = "block"
kit = "asap7"
cells = 170000                      # ceiling: twice the planned 85,000 standard cells

[limits]
ir_drop_pct = 3.0                   # static IR drop per rail

[routing]
top_layer = "M7"                    # signals and clocks use M1 to M7

[power]
# IR analysis assumption: 1.5 mW per 256-word macro, 0.8 mW per smaller one
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeram7_64x256 = 0.8
workload = "test=workload"           # the bench's workload run gives the activity (the bench is locked with its cases)

[[timing.clock]]                    # core clock, 1.1 GHz at SS 0.63 V 100 C
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]                    # APB clock, 100 MHz, asynchronous to the core
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]                    # scan shift at 100 MHz on every clock
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]                     # primitive input from the geometry engine (abutting)
name = "geo_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]                     # bin output to the rasterizer (abutting)
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]                     # APB, 5 ns each way on pclk
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[goal]]                            # primitive accepted to first bin append, without contention
figure = "bench_first_append_cycles"
max = 30

[[goal]]                            # each lane takes one primitive-viewport pair per three cycles
figure = "pairs_per_lane_kcycle"
value = "bench_pairs_per_kcycle / bench_lanes"
min = 320

[[goal]]                            # outline fixed at RTL freeze: 384.912 x 174.960 um, 2.2:1, 63% starting utilization
figure = "die_area_um2"
max = 67345

[[goal]]                            # release 1.1: power on the workload run at most half of release 1.0's 251.3 mW
figure = "power_mw"
max = 125
