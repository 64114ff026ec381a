# stq_bank: one of four identical bank partitions of Niccolite-STQ

kind = "block"
kit  = "asap7"

# twice the planned 23,000 cells of a bank
cells = 46000

[limits]
# a bank's share of the 3% budget, which holds at 1.25 times the workload's power:
# 0.6% here and 1.8% at the top add to 2.4% at the workload
ir_drop_pct = 0.6

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.0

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

[power]
macro_mw.fakeregfile_64x64 = 1.2

# outline at RTL freeze: 54% start utilization of the core with the SRAM column
# (57.456 x 129.6 um)

[[goal]]
figure = "die_area_um2"
max    = 7450
