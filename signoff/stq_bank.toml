# ============================================================================
# stq_bank.toml
# Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/stq_bank.limits.toml"
design  = "designs/stq_bank.json"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# Release 1.2 had 3,358.4 um2 of cells, 34.5 mW of workload power and +51.3 ps of
# setup slack. Area and power come down, and setup slack stays at 1.2's.
[[goal]]
figure = "cell_area_um2"
max    = 3190

[[goal]]
figure = "power_mw"
max    = 34.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0513

[files]
synth = "build/stq_bank/synth/stq_bank.v"
def   = "build/stq_bank/results/6_final.def"
gds   = "build/stq_bank/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# scan_out runs straight to a top pin through a lockup latch, so in shift it
# takes the chip's scan budget of 4 ns outside the 10 ns clock.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Every other bank port is a flop at both ends, so each side of the boundary
# gets half a cycle.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stq_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stq_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/stq_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/stq_bank/mbist.sdc"]

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass and its clock gates take scan_en, so test_mode is kept only for the uniform scan ports of the partitions"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, open while clk is low, that holds the last bit for half a cycle past the rising edge on its way to the top's pin"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bank's M5 straps are its supply pins, so the drop is taken from them
# and needs no source points. Activity comes from the top's bench, in which
# the bank stands as dut.u_bank0.
[power]
workload = "test=workload"
