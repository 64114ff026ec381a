# stq_top: the top level of Niccolite-STQ, holding the four bank partitions

kind = "block"
kit  = "asap7"

# twice the planned 16,000 cells of the top's own logic
cells = 32000

[limits]
# the top's share of the 3% budget, which holds at 1.25 times the workload's power:
# 1.8% here and 0.6% in each bank add to 2.4% at the workload
ir_drop_pct = 1.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# clocks

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["func", "capture", "mbist"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "tap_tck"
modes          = ["func", "shift", "capture", "mbist"]
period_ns      = 40.0
uncertainty_ns = [0.008, 0.035]

# ports at 900 MHz

[[timing.port]]
name      = ["st_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = ["fab_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]

# ports in scan shift, at the same share of the 10 ns period

[[timing.port]]
name       = ["st_*"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["fab_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["ring_*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# slow interfaces

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["tap_*"]
modes     = ["func", "shift", "capture", "mbist"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# every port: drive and load, and half of its clock's period where nothing above applies

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

[power]
macro_mw.fakeregfile_128x64 = 1.6

# sustained workload and barrier figures that the testbench prints

[[goal]]
figure = "bench_store_rate"
min    = 0.995

[[goal]]
figure = "bench_line_rate"
min    = 0.2488

[[goal]]
figure = "bench_release_cycles"
max    = 8

[[goal]]
figure = "bench_mbist_cycles"
max    = 20000

# outline at RTL freeze: four banks at 54% start utilization in a row, the
# channels between them, the north and south bands, 1.5 times as wide as tall
# (289.98 x 193.32 um)

[[goal]]
figure = "die_area_um2"
max    = 56100
