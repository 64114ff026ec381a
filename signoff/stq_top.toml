# ============================================================================
# stq_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/stq_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Goals of release 1.3
# ----------------------------------------------------------------------------

# Release 1.2 had 7,469.6 um2 of cells, 187.3 mW of workload power and +27.6 ps of
# setup slack. Area and power come down, and setup slack stays at 1.2's.
[[goal]]
figure = "cell_area_um2"
max    = 6720

[[goal]]
figure = "power_mw"
max    = 183.0

[[goal]]
figure = "setup_slack_ns"
min    = 0.0276

[files]
synth = "build/stq_top/synth/stq_top.v"
def   = "build/stq_top/results/6_final.def"
gds   = "build/stq_top/results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# The routed bank's views, each corner written in a session of its own from
# its final database and abstract constraints, as the top's layout used them.
[[macro]]
name = "stq_bank"
lef  = "build/stq_bank/abstract/stq_bank.lef"
gds  = "build/stq_bank/results/6_final.gds"
lib  = { slow = "build/stq_bank/abstract/stq_bank_slow.lib", typical = "build/stq_bank/abstract/stq_bank_typical.lib", fast = "build/stq_bank/abstract/stq_bank_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/stq_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stq_top/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/stq_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/stq_top/mbist.sdc"]

# ----------------------------------------------------------------------------
# Netlist structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the top chain that passes from clk to apb_pclk flops has a lockup latch, open while clk is low, at the crossing"

[[allow]]
what   = "constant_output"
names  = ["fab_req[52]", "fab_req[53]", "fab_req[54]", "fab_req[55]", "fab_req[56]", "fab_req[57]", "fab_req[58]", "fab_req[59]", "fab_req[60]", "fab_req[61]", "fab_req[62]", "fab_req[63]"]
reason = "bits 63 to 52 of a fabric request are zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "st_addr[0]", "st_addr[1]", "st_addr[2]", "st_addr[3]", "st_addr[4]"]
reason = "registers are word-aligned and hold at most 12 bits of write data, and a store carries one aligned 32-byte chunk, so its address bits 4 to 0 are ignored"

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.err_toggle", "u_apb.timeout_request", "u_apb.timeout_taken", "u_mbist.bist_done", "u_tap.bist_start_level"]
reason = "error toggles, the timeout handshake toggles, the BIST done level into tap_tck and the TAP's BIST start level each enter the other domain through a two-flop stq_sync"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
modes  = ["func", "mbist"]
reason = "the APB reset enters apb_pclk through u_apb_reset_sync and clk, for the senders of the APB crossings, through u_apb_clk_reset_sync, each two flops"

[[crossing]]
scheme = "other"
from   = ["apb_presetn"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses u_apb_reset_sync in the scan modes, where the tester drives apb_presetn as an apb_pclk input and holds it still while the clocks pulse. Its path into clk ends on the two flops of u_apb_clk_reset_sync, which has no bypass"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.status_word"]
reason = "the STATUS word enters apb_pclk through a two-flop stq_sync. It changes one bit per clk edge, and the SDC holds each bit's path to 1 ns, under one clk period, so the bits arrive in the order they change and a sample holds only values that the word held"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_fail"]
to     = ["u_tap.dr_shift"]
reason = "the fail bits change only when a run finishes or a start is accepted, each while done is low, and rst_n leaves them. The TAP captures them only while the done bit, synchronized by u_tap.u_done_sync, is set, which it stays for two tap_tck edges after done falls, so a capture reads them still"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.timeout_hold"]
to     = ["u_apb.cfg_timeout"]
reason = "the held timeout stays still until the clk side has loaded it, which it does only on the request toggle synchronized by u_apb.u_timeout_request_sync"

[[crossing]]
scheme = "other"
from   = ["u_apb.timeout_value[0]"]
to     = ["scan_out"]
reason = "the stitch ends the top chain that crosses into apb_pclk on bit 0 of the APB timeout register, a plain flop outside every synchronizer that only an APB write changes, and the reorder after the clock tree keeps it last. scan_out is read only while shifting, when the tester runs clk and apb_pclk from one source at the shift period, and the at-speed modes do not sample it"

# ----------------------------------------------------------------------------
# Test logic added after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Supply bumps on a 50 um grid for each rail. The source points below are
# written by flow/scripts/top_bumps.tcl (results/power_sources.toml) from the
# M9 straps under each 16 um pad, eight points a strap.
[power]
sources.VDD = [
  ["M9", 12.080, 1.000],
  ["M9", 12.080, 3.000],
  ["M9", 12.080, 5.000],
  ["M9", 12.080, 7.000],
  ["M9", 12.080, 9.000],
  ["M9", 12.080, 11.000],
  ["M9", 12.080, 13.000],
  ["M9", 12.080, 15.000],
  ["M9", 18.080, 1.000],
  ["M9", 18.080, 3.000],
  ["M9", 18.080, 5.000],
  ["M9", 18.080, 7.000],
  ["M9", 18.080, 9.000],
  ["M9", 18.080, 11.000],
  ["M9", 18.080, 13.000],
  ["M9", 18.080, 15.000],
  ["M9", 24.080, 1.000],
  ["M9", 24.080, 3.000],
  ["M9", 24.080, 5.000],
  ["M9", 24.080, 7.000],
  ["M9", 24.080, 9.000],
  ["M9", 24.080, 11.000],
  ["M9", 24.080, 13.000],
  ["M9", 24.080, 15.000],
  ["M9", 12.080, 51.000],
  ["M9", 12.080, 53.000],
  ["M9", 12.080, 55.000],
  ["M9", 12.080, 57.000],
  ["M9", 12.080, 59.000],
  ["M9", 12.080, 61.000],
  ["M9", 12.080, 63.000],
  ["M9", 12.080, 65.000],
  ["M9", 18.080, 51.000],
  ["M9", 18.080, 53.000],
  ["M9", 18.080, 55.000],
  ["M9", 18.080, 57.000],
  ["M9", 18.080, 59.000],
  ["M9", 18.080, 61.000],
  ["M9", 18.080, 63.000],
  ["M9", 18.080, 65.000],
  ["M9", 24.080, 51.000],
  ["M9", 24.080, 53.000],
  ["M9", 24.080, 55.000],
  ["M9", 24.080, 57.000],
  ["M9", 24.080, 59.000],
  ["M9", 24.080, 61.000],
  ["M9", 24.080, 63.000],
  ["M9", 24.080, 65.000],
  ["M9", 12.080, 101.000],
  ["M9", 12.080, 103.000],
  ["M9", 12.080, 105.000],
  ["M9", 12.080, 107.000],
  ["M9", 12.080, 109.000],
  ["M9", 12.080, 111.000],
  ["M9", 12.080, 113.000],
  ["M9", 12.080, 115.000],
  ["M9", 18.080, 101.000],
  ["M9", 18.080, 103.000],
  ["M9", 18.080, 105.000],
  ["M9", 18.080, 107.000],
  ["M9", 18.080, 109.000],
  ["M9", 18.080, 111.000],
  ["M9", 18.080, 113.000],
  ["M9", 18.080, 115.000],
  ["M9", 24.080, 101.000],
  ["M9", 24.080, 103.000],
  ["M9", 24.080, 105.000],
  ["M9", 24.080, 107.000],
  ["M9", 24.080, 109.000],
  ["M9", 24.080, 111.000],
  ["M9", 24.080, 113.000],
  ["M9", 24.080, 115.000],
  ["M9", 12.080, 151.000],
  ["M9", 12.080, 153.000],
  ["M9", 12.080, 155.000],
  ["M9", 12.080, 157.000],
  ["M9", 12.080, 159.000],
  ["M9", 12.080, 161.000],
  ["M9", 12.080, 163.000],
  ["M9", 12.080, 165.000],
  ["M9", 18.080, 151.000],
  ["M9", 18.080, 153.000],
  ["M9", 18.080, 155.000],
  ["M9", 18.080, 157.000],
  ["M9", 18.080, 159.000],
  ["M9", 18.080, 161.000],
  ["M9", 18.080, 163.000],
  ["M9", 18.080, 165.000],
  ["M9", 24.080, 151.000],
  ["M9", 24.080, 153.000],
  ["M9", 24.080, 155.000],
  ["M9", 24.080, 157.000],
  ["M9", 24.080, 159.000],
  ["M9", 24.080, 161.000],
  ["M9", 24.080, 163.000],
  ["M9", 24.080, 165.000],
  ["M9", 66.080, 1.000],
  ["M9", 66.080, 3.000],
  ["M9", 66.080, 5.000],
  ["M9", 66.080, 7.000],
  ["M9", 66.080, 9.000],
  ["M9", 66.080, 11.000],
  ["M9", 66.080, 13.000],
  ["M9", 66.080, 15.000],
  ["M9", 72.080, 1.000],
  ["M9", 72.080, 3.000],
  ["M9", 72.080, 5.000],
  ["M9", 72.080, 7.000],
  ["M9", 72.080, 9.000],
  ["M9", 72.080, 11.000],
  ["M9", 72.080, 13.000],
  ["M9", 72.080, 15.000],
  ["M9", 66.080, 51.000],
  ["M9", 66.080, 53.000],
  ["M9", 66.080, 55.000],
  ["M9", 66.080, 57.000],
  ["M9", 66.080, 59.000],
  ["M9", 66.080, 61.000],
  ["M9", 66.080, 63.000],
  ["M9", 66.080, 65.000],
  ["M9", 72.080, 51.000],
  ["M9", 72.080, 53.000],
  ["M9", 72.080, 55.000],
  ["M9", 72.080, 57.000],
  ["M9", 72.080, 59.000],
  ["M9", 72.080, 61.000],
  ["M9", 72.080, 63.000],
  ["M9", 72.080, 65.000],
  ["M9", 66.080, 101.000],
  ["M9", 66.080, 103.000],
  ["M9", 66.080, 105.000],
  ["M9", 66.080, 107.000],
  ["M9", 66.080, 109.000],
  ["M9", 66.080, 111.000],
  ["M9", 66.080, 113.000],
  ["M9", 66.080, 115.000],
  ["M9", 72.080, 101.000],
  ["M9", 72.080, 103.000],
  ["M9", 72.080, 105.000],
  ["M9", 72.080, 107.000],
  ["M9", 72.080, 109.000],
  ["M9", 72.080, 111.000],
  ["M9", 72.080, 113.000],
  ["M9", 72.080, 115.000],
  ["M9", 66.080, 151.000],
  ["M9", 66.080, 153.000],
  ["M9", 66.080, 155.000],
  ["M9", 66.080, 157.000],
  ["M9", 66.080, 159.000],
  ["M9", 66.080, 161.000],
  ["M9", 66.080, 163.000],
  ["M9", 66.080, 165.000],
  ["M9", 72.080, 151.000],
  ["M9", 72.080, 153.000],
  ["M9", 72.080, 155.000],
  ["M9", 72.080, 157.000],
  ["M9", 72.080, 159.000],
  ["M9", 72.080, 161.000],
  ["M9", 72.080, 163.000],
  ["M9", 72.080, 165.000],
  ["M9", 114.080, 1.000],
  ["M9", 114.080, 3.000],
  ["M9", 114.080, 5.000],
  ["M9", 114.080, 7.000],
  ["M9", 114.080, 9.000],
  ["M9", 114.080, 11.000],
  ["M9", 114.080, 13.000],
  ["M9", 114.080, 15.000],
  ["M9", 120.080, 1.000],
  ["M9", 120.080, 3.000],
  ["M9", 120.080, 5.000],
  ["M9", 120.080, 7.000],
  ["M9", 120.080, 9.000],
  ["M9", 120.080, 11.000],
  ["M9", 120.080, 13.000],
  ["M9", 120.080, 15.000],
  ["M9", 126.080, 1.000],
  ["M9", 126.080, 3.000],
  ["M9", 126.080, 5.000],
  ["M9", 126.080, 7.000],
  ["M9", 126.080, 9.000],
  ["M9", 126.080, 11.000],
  ["M9", 126.080, 13.000],
  ["M9", 126.080, 15.000],
  ["M9", 114.080, 51.000],
  ["M9", 114.080, 53.000],
  ["M9", 114.080, 55.000],
  ["M9", 114.080, 57.000],
  ["M9", 114.080, 59.000],
  ["M9", 114.080, 61.000],
  ["M9", 114.080, 63.000],
  ["M9", 114.080, 65.000],
  ["M9", 120.080, 51.000],
  ["M9", 120.080, 53.000],
  ["M9", 120.080, 55.000],
  ["M9", 120.080, 57.000],
  ["M9", 120.080, 59.000],
  ["M9", 120.080, 61.000],
  ["M9", 120.080, 63.000],
  ["M9", 120.080, 65.000],
  ["M9", 126.080, 51.000],
  ["M9", 126.080, 53.000],
  ["M9", 126.080, 55.000],
  ["M9", 126.080, 57.000],
  ["M9", 126.080, 59.000],
  ["M9", 126.080, 61.000],
  ["M9", 126.080, 63.000],
  ["M9", 126.080, 65.000],
  ["M9", 114.080, 101.000],
  ["M9", 114.080, 103.000],
  ["M9", 114.080, 105.000],
  ["M9", 114.080, 107.000],
  ["M9", 114.080, 109.000],
  ["M9", 114.080, 111.000],
  ["M9", 114.080, 113.000],
  ["M9", 114.080, 115.000],
  ["M9", 120.080, 101.000],
  ["M9", 120.080, 103.000],
  ["M9", 120.080, 105.000],
  ["M9", 120.080, 107.000],
  ["M9", 120.080, 109.000],
  ["M9", 120.080, 111.000],
  ["M9", 120.080, 113.000],
  ["M9", 120.080, 115.000],
  ["M9", 126.080, 101.000],
  ["M9", 126.080, 103.000],
  ["M9", 126.080, 105.000],
  ["M9", 126.080, 107.000],
  ["M9", 126.080, 109.000],
  ["M9", 126.080, 111.000],
  ["M9", 126.080, 113.000],
  ["M9", 126.080, 115.000],
  ["M9", 114.080, 151.000],
  ["M9", 114.080, 153.000],
  ["M9", 114.080, 155.000],
  ["M9", 114.080, 157.000],
  ["M9", 114.080, 159.000],
  ["M9", 114.080, 161.000],
  ["M9", 114.080, 163.000],
  ["M9", 114.080, 165.000],
  ["M9", 120.080, 151.000],
  ["M9", 120.080, 153.000],
  ["M9", 120.080, 155.000],
  ["M9", 120.080, 157.000],
  ["M9", 120.080, 159.000],
  ["M9", 120.080, 161.000],
  ["M9", 120.080, 163.000],
  ["M9", 120.080, 165.000],
  ["M9", 126.080, 151.000],
  ["M9", 126.080, 153.000],
  ["M9", 126.080, 155.000],
  ["M9", 126.080, 157.000],
  ["M9", 126.080, 159.000],
  ["M9", 126.080, 161.000],
  ["M9", 126.080, 163.000],
  ["M9", 126.080, 165.000],
  ["M9", 162.080, 1.000],
  ["M9", 162.080, 3.000],
  ["M9", 162.080, 5.000],
  ["M9", 162.080, 7.000],
  ["M9", 162.080, 9.000],
  ["M9", 162.080, 11.000],
  ["M9", 162.080, 13.000],
  ["M9", 162.080, 15.000],
  ["M9", 168.080, 1.000],
  ["M9", 168.080, 3.000],
  ["M9", 168.080, 5.000],
  ["M9", 168.080, 7.000],
  ["M9", 168.080, 9.000],
  ["M9", 168.080, 11.000],
  ["M9", 168.080, 13.000],
  ["M9", 168.080, 15.000],
  ["M9", 174.080, 1.000],
  ["M9", 174.080, 3.000],
  ["M9", 174.080, 5.000],
  ["M9", 174.080, 7.000],
  ["M9", 174.080, 9.000],
  ["M9", 174.080, 11.000],
  ["M9", 174.080, 13.000],
  ["M9", 174.080, 15.000],
  ["M9", 162.080, 51.000],
  ["M9", 162.080, 53.000],
  ["M9", 162.080, 55.000],
  ["M9", 162.080, 57.000],
  ["M9", 162.080, 59.000],
  ["M9", 162.080, 61.000],
  ["M9", 162.080, 63.000],
  ["M9", 162.080, 65.000],
  ["M9", 168.080, 51.000],
  ["M9", 168.080, 53.000],
  ["M9", 168.080, 55.000],
  ["M9", 168.080, 57.000],
  ["M9", 168.080, 59.000],
  ["M9", 168.080, 61.000],
  ["M9", 168.080, 63.000],
  ["M9", 168.080, 65.000],
  ["M9", 174.080, 51.000],
  ["M9", 174.080, 53.000],
  ["M9", 174.080, 55.000],
  ["M9", 174.080, 57.000],
  ["M9", 174.080, 59.000],
  ["M9", 174.080, 61.000],
  ["M9", 174.080, 63.000],
  ["M9", 174.080, 65.000],
  ["M9", 162.080, 101.000],
  ["M9", 162.080, 103.000],
  ["M9", 162.080, 105.000],
  ["M9", 162.080, 107.000],
  ["M9", 162.080, 109.000],
  ["M9", 162.080, 111.000],
  ["M9", 162.080, 113.000],
  ["M9", 162.080, 115.000],
  ["M9", 168.080, 101.000],
  ["M9", 168.080, 103.000],
  ["M9", 168.080, 105.000],
  ["M9", 168.080, 107.000],
  ["M9", 168.080, 109.000],
  ["M9", 168.080, 111.000],
  ["M9", 168.080, 113.000],
  ["M9", 168.080, 115.000],
  ["M9", 174.080, 101.000],
  ["M9", 174.080, 103.000],
  ["M9", 174.080, 105.000],
  ["M9", 174.080, 107.000],
  ["M9", 174.080, 109.000],
  ["M9", 174.080, 111.000],
  ["M9", 174.080, 113.000],
  ["M9", 174.080, 115.000],
  ["M9", 162.080, 151.000],
  ["M9", 162.080, 153.000],
  ["M9", 162.080, 155.000],
  ["M9", 162.080, 157.000],
  ["M9", 162.080, 159.000],
  ["M9", 162.080, 161.000],
  ["M9", 162.080, 163.000],
  ["M9", 162.080, 165.000],
  ["M9", 168.080, 151.000],
  ["M9", 168.080, 153.000],
  ["M9", 168.080, 155.000],
  ["M9", 168.080, 157.000],
  ["M9", 168.080, 159.000],
  ["M9", 168.080, 161.000],
  ["M9", 168.080, 163.000],
  ["M9", 168.080, 165.000],
  ["M9", 174.080, 151.000],
  ["M9", 174.080, 153.000],
  ["M9", 174.080, 155.000],
  ["M9", 174.080, 157.000],
  ["M9", 174.080, 159.000],
  ["M9", 174.080, 161.000],
  ["M9", 174.080, 163.000],
  ["M9", 174.080, 165.000],
  ["M9", 216.080, 1.000],
  ["M9", 216.080, 3.000],
  ["M9", 216.080, 5.000],
  ["M9", 216.080, 7.000],
  ["M9", 216.080, 9.000],
  ["M9", 216.080, 11.000],
  ["M9", 216.080, 13.000],
  ["M9", 216.080, 15.000],
  ["M9", 222.080, 1.000],
  ["M9", 222.080, 3.000],
  ["M9", 222.080, 5.000],
  ["M9", 222.080, 7.000],
  ["M9", 222.080, 9.000],
  ["M9", 222.080, 11.000],
  ["M9", 222.080, 13.000],
  ["M9", 222.080, 15.000],
  ["M9", 216.080, 51.000],
  ["M9", 216.080, 53.000],
  ["M9", 216.080, 55.000],
  ["M9", 216.080, 57.000],
  ["M9", 216.080, 59.000],
  ["M9", 216.080, 61.000],
  ["M9", 216.080, 63.000],
  ["M9", 216.080, 65.000],
  ["M9", 222.080, 51.000],
  ["M9", 222.080, 53.000],
  ["M9", 222.080, 55.000],
  ["M9", 222.080, 57.000],
  ["M9", 222.080, 59.000],
  ["M9", 222.080, 61.000],
  ["M9", 222.080, 63.000],
  ["M9", 222.080, 65.000],
  ["M9", 216.080, 101.000],
  ["M9", 216.080, 103.000],
  ["M9", 216.080, 105.000],
  ["M9", 216.080, 107.000],
  ["M9", 216.080, 109.000],
  ["M9", 216.080, 111.000],
  ["M9", 216.080, 113.000],
  ["M9", 216.080, 115.000],
  ["M9", 222.080, 101.000],
  ["M9", 222.080, 103.000],
  ["M9", 222.080, 105.000],
  ["M9", 222.080, 107.000],
  ["M9", 222.080, 109.000],
  ["M9", 222.080, 111.000],
  ["M9", 222.080, 113.000],
  ["M9", 222.080, 115.000],
  ["M9", 216.080, 151.000],
  ["M9", 216.080, 153.000],
  ["M9", 216.080, 155.000],
  ["M9", 216.080, 157.000],
  ["M9", 216.080, 159.000],
  ["M9", 216.080, 161.000],
  ["M9", 216.080, 163.000],
  ["M9", 216.080, 165.000],
  ["M9", 222.080, 151.000],
  ["M9", 222.080, 153.000],
  ["M9", 222.080, 155.000],
  ["M9", 222.080, 157.000],
  ["M9", 222.080, 159.000],
  ["M9", 222.080, 161.000],
  ["M9", 222.080, 163.000],
  ["M9", 222.080, 165.000],
  ["M9", 264.080, 1.000],
  ["M9", 264.080, 3.000],
  ["M9", 264.080, 5.000],
  ["M9", 264.080, 7.000],
  ["M9", 264.080, 9.000],
  ["M9", 264.080, 11.000],
  ["M9", 264.080, 13.000],
  ["M9", 264.080, 15.000],
  ["M9", 270.080, 1.000],
  ["M9", 270.080, 3.000],
  ["M9", 270.080, 5.000],
  ["M9", 270.080, 7.000],
  ["M9", 270.080, 9.000],
  ["M9", 270.080, 11.000],
  ["M9", 270.080, 13.000],
  ["M9", 270.080, 15.000],
  ["M9", 276.080, 1.000],
  ["M9", 276.080, 3.000],
  ["M9", 276.080, 5.000],
  ["M9", 276.080, 7.000],
  ["M9", 276.080, 9.000],
  ["M9", 276.080, 11.000],
  ["M9", 276.080, 13.000],
  ["M9", 276.080, 15.000],
  ["M9", 264.080, 51.000],
  ["M9", 264.080, 53.000],
  ["M9", 264.080, 55.000],
  ["M9", 264.080, 57.000],
  ["M9", 264.080, 59.000],
  ["M9", 264.080, 61.000],
  ["M9", 264.080, 63.000],
  ["M9", 264.080, 65.000],
  ["M9", 270.080, 51.000],
  ["M9", 270.080, 53.000],
  ["M9", 270.080, 55.000],
  ["M9", 270.080, 57.000],
  ["M9", 270.080, 59.000],
  ["M9", 270.080, 61.000],
  ["M9", 270.080, 63.000],
  ["M9", 270.080, 65.000],
  ["M9", 276.080, 51.000],
  ["M9", 276.080, 53.000],
  ["M9", 276.080, 55.000],
  ["M9", 276.080, 57.000],
  ["M9", 276.080, 59.000],
  ["M9", 276.080, 61.000],
  ["M9", 276.080, 63.000],
  ["M9", 276.080, 65.000],
  ["M9", 264.080, 101.000],
  ["M9", 264.080, 103.000],
  ["M9", 264.080, 105.000],
  ["M9", 264.080, 107.000],
  ["M9", 264.080, 109.000],
  ["M9", 264.080, 111.000],
  ["M9", 264.080, 113.000],
  ["M9", 264.080, 115.000],
  ["M9", 270.080, 101.000],
  ["M9", 270.080, 103.000],
  ["M9", 270.080, 105.000],
  ["M9", 270.080, 107.000],
  ["M9", 270.080, 109.000],
  ["M9", 270.080, 111.000],
  ["M9", 270.080, 113.000],
  ["M9", 270.080, 115.000],
  ["M9", 276.080, 101.000],
  ["M9", 276.080, 103.000],
  ["M9", 276.080, 105.000],
  ["M9", 276.080, 107.000],
  ["M9", 276.080, 109.000],
  ["M9", 276.080, 111.000],
  ["M9", 276.080, 113.000],
  ["M9", 276.080, 115.000],
  ["M9", 264.080, 151.000],
  ["M9", 264.080, 153.000],
  ["M9", 264.080, 155.000],
  ["M9", 264.080, 157.000],
  ["M9", 264.080, 159.000],
  ["M9", 264.080, 161.000],
  ["M9", 264.080, 163.000],
  ["M9", 264.080, 165.000],
  ["M9", 270.080, 151.000],
  ["M9", 270.080, 153.000],
  ["M9", 270.080, 155.000],
  ["M9", 270.080, 157.000],
  ["M9", 270.080, 159.000],
  ["M9", 270.080, 161.000],
  ["M9", 270.080, 163.000],
  ["M9", 270.080, 165.000],
  ["M9", 276.080, 151.000],
  ["M9", 276.080, 153.000],
  ["M9", 276.080, 155.000],
  ["M9", 276.080, 157.000],
  ["M9", 276.080, 159.000],
  ["M9", 276.080, 161.000],
  ["M9", 276.080, 163.000],
  ["M9", 276.080, 165.000]
]
sources.VSS = [
  ["M9", 39.080, 1.000],
  ["M9", 39.080, 3.000],
  ["M9", 39.080, 5.000],
  ["M9", 39.080, 7.000],
  ["M9", 39.080, 9.000],
  ["M9", 39.080, 11.000],
  ["M9", 39.080, 13.000],
  ["M9", 39.080, 15.000],
  ["M9", 45.080, 1.000],
  ["M9", 45.080, 3.000],
  ["M9", 45.080, 5.000],
  ["M9", 45.080, 7.000],
  ["M9", 45.080, 9.000],
  ["M9", 45.080, 11.000],
  ["M9", 45.080, 13.000],
  ["M9", 45.080, 15.000],
  ["M9", 51.080, 1.000],
  ["M9", 51.080, 3.000],
  ["M9", 51.080, 5.000],
  ["M9", 51.080, 7.000],
  ["M9", 51.080, 9.000],
  ["M9", 51.080, 11.000],
  ["M9", 51.080, 13.000],
  ["M9", 51.080, 15.000],
  ["M9", 39.080, 51.000],
  ["M9", 39.080, 53.000],
  ["M9", 39.080, 55.000],
  ["M9", 39.080, 57.000],
  ["M9", 39.080, 59.000],
  ["M9", 39.080, 61.000],
  ["M9", 39.080, 63.000],
  ["M9", 39.080, 65.000],
  ["M9", 45.080, 51.000],
  ["M9", 45.080, 53.000],
  ["M9", 45.080, 55.000],
  ["M9", 45.080, 57.000],
  ["M9", 45.080, 59.000],
  ["M9", 45.080, 61.000],
  ["M9", 45.080, 63.000],
  ["M9", 45.080, 65.000],
  ["M9", 51.080, 51.000],
  ["M9", 51.080, 53.000],
  ["M9", 51.080, 55.000],
  ["M9", 51.080, 57.000],
  ["M9", 51.080, 59.000],
  ["M9", 51.080, 61.000],
  ["M9", 51.080, 63.000],
  ["M9", 51.080, 65.000],
  ["M9", 39.080, 101.000],
  ["M9", 39.080, 103.000],
  ["M9", 39.080, 105.000],
  ["M9", 39.080, 107.000],
  ["M9", 39.080, 109.000],
  ["M9", 39.080, 111.000],
  ["M9", 39.080, 113.000],
  ["M9", 39.080, 115.000],
  ["M9", 45.080, 101.000],
  ["M9", 45.080, 103.000],
  ["M9", 45.080, 105.000],
  ["M9", 45.080, 107.000],
  ["M9", 45.080, 109.000],
  ["M9", 45.080, 111.000],
  ["M9", 45.080, 113.000],
  ["M9", 45.080, 115.000],
  ["M9", 51.080, 101.000],
  ["M9", 51.080, 103.000],
  ["M9", 51.080, 105.000],
  ["M9", 51.080, 107.000],
  ["M9", 51.080, 109.000],
  ["M9", 51.080, 111.000],
  ["M9", 51.080, 113.000],
  ["M9", 51.080, 115.000],
  ["M9", 39.080, 151.000],
  ["M9", 39.080, 153.000],
  ["M9", 39.080, 155.000],
  ["M9", 39.080, 157.000],
  ["M9", 39.080, 159.000],
  ["M9", 39.080, 161.000],
  ["M9", 39.080, 163.000],
  ["M9", 39.080, 165.000],
  ["M9", 45.080, 151.000],
  ["M9", 45.080, 153.000],
  ["M9", 45.080, 155.000],
  ["M9", 45.080, 157.000],
  ["M9", 45.080, 159.000],
  ["M9", 45.080, 161.000],
  ["M9", 45.080, 163.000],
  ["M9", 45.080, 165.000],
  ["M9", 51.080, 151.000],
  ["M9", 51.080, 153.000],
  ["M9", 51.080, 155.000],
  ["M9", 51.080, 157.000],
  ["M9", 51.080, 159.000],
  ["M9", 51.080, 161.000],
  ["M9", 51.080, 163.000],
  ["M9", 51.080, 165.000],
  ["M9", 87.080, 1.000],
  ["M9", 87.080, 3.000],
  ["M9", 87.080, 5.000],
  ["M9", 87.080, 7.000],
  ["M9", 87.080, 9.000],
  ["M9", 87.080, 11.000],
  ["M9", 87.080, 13.000],
  ["M9", 87.080, 15.000],
  ["M9", 93.080, 1.000],
  ["M9", 93.080, 3.000],
  ["M9", 93.080, 5.000],
  ["M9", 93.080, 7.000],
  ["M9", 93.080, 9.000],
  ["M9", 93.080, 11.000],
  ["M9", 93.080, 13.000],
  ["M9", 93.080, 15.000],
  ["M9", 99.080, 1.000],
  ["M9", 99.080, 3.000],
  ["M9", 99.080, 5.000],
  ["M9", 99.080, 7.000],
  ["M9", 99.080, 9.000],
  ["M9", 99.080, 11.000],
  ["M9", 99.080, 13.000],
  ["M9", 99.080, 15.000],
  ["M9", 87.080, 51.000],
  ["M9", 87.080, 53.000],
  ["M9", 87.080, 55.000],
  ["M9", 87.080, 57.000],
  ["M9", 87.080, 59.000],
  ["M9", 87.080, 61.000],
  ["M9", 87.080, 63.000],
  ["M9", 87.080, 65.000],
  ["M9", 93.080, 51.000],
  ["M9", 93.080, 53.000],
  ["M9", 93.080, 55.000],
  ["M9", 93.080, 57.000],
  ["M9", 93.080, 59.000],
  ["M9", 93.080, 61.000],
  ["M9", 93.080, 63.000],
  ["M9", 93.080, 65.000],
  ["M9", 99.080, 51.000],
  ["M9", 99.080, 53.000],
  ["M9", 99.080, 55.000],
  ["M9", 99.080, 57.000],
  ["M9", 99.080, 59.000],
  ["M9", 99.080, 61.000],
  ["M9", 99.080, 63.000],
  ["M9", 99.080, 65.000],
  ["M9", 87.080, 101.000],
  ["M9", 87.080, 103.000],
  ["M9", 87.080, 105.000],
  ["M9", 87.080, 107.000],
  ["M9", 87.080, 109.000],
  ["M9", 87.080, 111.000],
  ["M9", 87.080, 113.000],
  ["M9", 87.080, 115.000],
  ["M9", 93.080, 101.000],
  ["M9", 93.080, 103.000],
  ["M9", 93.080, 105.000],
  ["M9", 93.080, 107.000],
  ["M9", 93.080, 109.000],
  ["M9", 93.080, 111.000],
  ["M9", 93.080, 113.000],
  ["M9", 93.080, 115.000],
  ["M9", 99.080, 101.000],
  ["M9", 99.080, 103.000],
  ["M9", 99.080, 105.000],
  ["M9", 99.080, 107.000],
  ["M9", 99.080, 109.000],
  ["M9", 99.080, 111.000],
  ["M9", 99.080, 113.000],
  ["M9", 99.080, 115.000],
  ["M9", 87.080, 151.000],
  ["M9", 87.080, 153.000],
  ["M9", 87.080, 155.000],
  ["M9", 87.080, 157.000],
  ["M9", 87.080, 159.000],
  ["M9", 87.080, 161.000],
  ["M9", 87.080, 163.000],
  ["M9", 87.080, 165.000],
  ["M9", 93.080, 151.000],
  ["M9", 93.080, 153.000],
  ["M9", 93.080, 155.000],
  ["M9", 93.080, 157.000],
  ["M9", 93.080, 159.000],
  ["M9", 93.080, 161.000],
  ["M9", 93.080, 163.000],
  ["M9", 93.080, 165.000],
  ["M9", 99.080, 151.000],
  ["M9", 99.080, 153.000],
  ["M9", 99.080, 155.000],
  ["M9", 99.080, 157.000],
  ["M9", 99.080, 159.000],
  ["M9", 99.080, 161.000],
  ["M9", 99.080, 163.000],
  ["M9", 99.080, 165.000],
  ["M9", 141.080, 1.000],
  ["M9", 141.080, 3.000],
  ["M9", 141.080, 5.000],
  ["M9", 141.080, 7.000],
  ["M9", 141.080, 9.000],
  ["M9", 141.080, 11.000],
  ["M9", 141.080, 13.000],
  ["M9", 141.080, 15.000],
  ["M9", 147.080, 1.000],
  ["M9", 147.080, 3.000],
  ["M9", 147.080, 5.000],
  ["M9", 147.080, 7.000],
  ["M9", 147.080, 9.000],
  ["M9", 147.080, 11.000],
  ["M9", 147.080, 13.000],
  ["M9", 147.080, 15.000],
  ["M9", 141.080, 51.000],
  ["M9", 141.080, 53.000],
  ["M9", 141.080, 55.000],
  ["M9", 141.080, 57.000],
  ["M9", 141.080, 59.000],
  ["M9", 141.080, 61.000],
  ["M9", 141.080, 63.000],
  ["M9", 141.080, 65.000],
  ["M9", 147.080, 51.000],
  ["M9", 147.080, 53.000],
  ["M9", 147.080, 55.000],
  ["M9", 147.080, 57.000],
  ["M9", 147.080, 59.000],
  ["M9", 147.080, 61.000],
  ["M9", 147.080, 63.000],
  ["M9", 147.080, 65.000],
  ["M9", 141.080, 101.000],
  ["M9", 141.080, 103.000],
  ["M9", 141.080, 105.000],
  ["M9", 141.080, 107.000],
  ["M9", 141.080, 109.000],
  ["M9", 141.080, 111.000],
  ["M9", 141.080, 113.000],
  ["M9", 141.080, 115.000],
  ["M9", 147.080, 101.000],
  ["M9", 147.080, 103.000],
  ["M9", 147.080, 105.000],
  ["M9", 147.080, 107.000],
  ["M9", 147.080, 109.000],
  ["M9", 147.080, 111.000],
  ["M9", 147.080, 113.000],
  ["M9", 147.080, 115.000],
  ["M9", 141.080, 151.000],
  ["M9", 141.080, 153.000],
  ["M9", 141.080, 155.000],
  ["M9", 141.080, 157.000],
  ["M9", 141.080, 159.000],
  ["M9", 141.080, 161.000],
  ["M9", 141.080, 163.000],
  ["M9", 141.080, 165.000],
  ["M9", 147.080, 151.000],
  ["M9", 147.080, 153.000],
  ["M9", 147.080, 155.000],
  ["M9", 147.080, 157.000],
  ["M9", 147.080, 159.000],
  ["M9", 147.080, 161.000],
  ["M9", 147.080, 163.000],
  ["M9", 147.080, 165.000],
  ["M9", 189.080, 1.000],
  ["M9", 189.080, 3.000],
  ["M9", 189.080, 5.000],
  ["M9", 189.080, 7.000],
  ["M9", 189.080, 9.000],
  ["M9", 189.080, 11.000],
  ["M9", 189.080, 13.000],
  ["M9", 189.080, 15.000],
  ["M9", 195.080, 1.000],
  ["M9", 195.080, 3.000],
  ["M9", 195.080, 5.000],
  ["M9", 195.080, 7.000],
  ["M9", 195.080, 9.000],
  ["M9", 195.080, 11.000],
  ["M9", 195.080, 13.000],
  ["M9", 195.080, 15.000],
  ["M9", 201.080, 1.000],
  ["M9", 201.080, 3.000],
  ["M9", 201.080, 5.000],
  ["M9", 201.080, 7.000],
  ["M9", 201.080, 9.000],
  ["M9", 201.080, 11.000],
  ["M9", 201.080, 13.000],
  ["M9", 201.080, 15.000],
  ["M9", 189.080, 51.000],
  ["M9", 189.080, 53.000],
  ["M9", 189.080, 55.000],
  ["M9", 189.080, 57.000],
  ["M9", 189.080, 59.000],
  ["M9", 189.080, 61.000],
  ["M9", 189.080, 63.000],
  ["M9", 189.080, 65.000],
  ["M9", 195.080, 51.000],
  ["M9", 195.080, 53.000],
  ["M9", 195.080, 55.000],
  ["M9", 195.080, 57.000],
  ["M9", 195.080, 59.000],
  ["M9", 195.080, 61.000],
  ["M9", 195.080, 63.000],
  ["M9", 195.080, 65.000],
  ["M9", 201.080, 51.000],
  ["M9", 201.080, 53.000],
  ["M9", 201.080, 55.000],
  ["M9", 201.080, 57.000],
  ["M9", 201.080, 59.000],
  ["M9", 201.080, 61.000],
  ["M9", 201.080, 63.000],
  ["M9", 201.080, 65.000],
  ["M9", 189.080, 101.000],
  ["M9", 189.080, 103.000],
  ["M9", 189.080, 105.000],
  ["M9", 189.080, 107.000],
  ["M9", 189.080, 109.000],
  ["M9", 189.080, 111.000],
  ["M9", 189.080, 113.000],
  ["M9", 189.080, 115.000],
  ["M9", 195.080, 101.000],
  ["M9", 195.080, 103.000],
  ["M9", 195.080, 105.000],
  ["M9", 195.080, 107.000],
  ["M9", 195.080, 109.000],
  ["M9", 195.080, 111.000],
  ["M9", 195.080, 113.000],
  ["M9", 195.080, 115.000],
  ["M9", 201.080, 101.000],
  ["M9", 201.080, 103.000],
  ["M9", 201.080, 105.000],
  ["M9", 201.080, 107.000],
  ["M9", 201.080, 109.000],
  ["M9", 201.080, 111.000],
  ["M9", 201.080, 113.000],
  ["M9", 201.080, 115.000],
  ["M9", 189.080, 151.000],
  ["M9", 189.080, 153.000],
  ["M9", 189.080, 155.000],
  ["M9", 189.080, 157.000],
  ["M9", 189.080, 159.000],
  ["M9", 189.080, 161.000],
  ["M9", 189.080, 163.000],
  ["M9", 189.080, 165.000],
  ["M9", 195.080, 151.000],
  ["M9", 195.080, 153.000],
  ["M9", 195.080, 155.000],
  ["M9", 195.080, 157.000],
  ["M9", 195.080, 159.000],
  ["M9", 195.080, 161.000],
  ["M9", 195.080, 163.000],
  ["M9", 195.080, 165.000],
  ["M9", 201.080, 151.000],
  ["M9", 201.080, 153.000],
  ["M9", 201.080, 155.000],
  ["M9", 201.080, 157.000],
  ["M9", 201.080, 159.000],
  ["M9", 201.080, 161.000],
  ["M9", 201.080, 163.000],
  ["M9", 201.080, 165.000],
  ["M9", 237.080, 1.000],
  ["M9", 237.080, 3.000],
  ["M9", 237.080, 5.000],
  ["M9", 237.080, 7.000],
  ["M9", 237.080, 9.000],
  ["M9", 237.080, 11.000],
  ["M9", 237.080, 13.000],
  ["M9", 237.080, 15.000],
  ["M9", 243.080, 1.000],
  ["M9", 243.080, 3.000],
  ["M9", 243.080, 5.000],
  ["M9", 243.080, 7.000],
  ["M9", 243.080, 9.000],
  ["M9", 243.080, 11.000],
  ["M9", 243.080, 13.000],
  ["M9", 243.080, 15.000],
  ["M9", 249.080, 1.000],
  ["M9", 249.080, 3.000],
  ["M9", 249.080, 5.000],
  ["M9", 249.080, 7.000],
  ["M9", 249.080, 9.000],
  ["M9", 249.080, 11.000],
  ["M9", 249.080, 13.000],
  ["M9", 249.080, 15.000],
  ["M9", 237.080, 51.000],
  ["M9", 237.080, 53.000],
  ["M9", 237.080, 55.000],
  ["M9", 237.080, 57.000],
  ["M9", 237.080, 59.000],
  ["M9", 237.080, 61.000],
  ["M9", 237.080, 63.000],
  ["M9", 237.080, 65.000],
  ["M9", 243.080, 51.000],
  ["M9", 243.080, 53.000],
  ["M9", 243.080, 55.000],
  ["M9", 243.080, 57.000],
  ["M9", 243.080, 59.000],
  ["M9", 243.080, 61.000],
  ["M9", 243.080, 63.000],
  ["M9", 243.080, 65.000],
  ["M9", 249.080, 51.000],
  ["M9", 249.080, 53.000],
  ["M9", 249.080, 55.000],
  ["M9", 249.080, 57.000],
  ["M9", 249.080, 59.000],
  ["M9", 249.080, 61.000],
  ["M9", 249.080, 63.000],
  ["M9", 249.080, 65.000],
  ["M9", 237.080, 101.000],
  ["M9", 237.080, 103.000],
  ["M9", 237.080, 105.000],
  ["M9", 237.080, 107.000],
  ["M9", 237.080, 109.000],
  ["M9", 237.080, 111.000],
  ["M9", 237.080, 113.000],
  ["M9", 237.080, 115.000],
  ["M9", 243.080, 101.000],
  ["M9", 243.080, 103.000],
  ["M9", 243.080, 105.000],
  ["M9", 243.080, 107.000],
  ["M9", 243.080, 109.000],
  ["M9", 243.080, 111.000],
  ["M9", 243.080, 113.000],
  ["M9", 243.080, 115.000],
  ["M9", 249.080, 101.000],
  ["M9", 249.080, 103.000],
  ["M9", 249.080, 105.000],
  ["M9", 249.080, 107.000],
  ["M9", 249.080, 109.000],
  ["M9", 249.080, 111.000],
  ["M9", 249.080, 113.000],
  ["M9", 249.080, 115.000],
  ["M9", 237.080, 151.000],
  ["M9", 237.080, 153.000],
  ["M9", 237.080, 155.000],
  ["M9", 237.080, 157.000],
  ["M9", 237.080, 159.000],
  ["M9", 237.080, 161.000],
  ["M9", 237.080, 163.000],
  ["M9", 237.080, 165.000],
  ["M9", 243.080, 151.000],
  ["M9", 243.080, 153.000],
  ["M9", 243.080, 155.000],
  ["M9", 243.080, 157.000],
  ["M9", 243.080, 159.000],
  ["M9", 243.080, 161.000],
  ["M9", 243.080, 163.000],
  ["M9", 243.080, 165.000],
  ["M9", 249.080, 151.000],
  ["M9", 249.080, 153.000],
  ["M9", 249.080, 155.000],
  ["M9", 249.080, 157.000],
  ["M9", 249.080, 159.000],
  ["M9", 249.080, 161.000],
  ["M9", 249.080, 163.000],
  ["M9", 249.080, 165.000]
]

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "stq_march"
text   = ["!= {DATA_WIDTH{check_value}}"]
reason = "a March C- compare fails only on a faulty macro, and the macro models have no faults"

[[coverage.exclude]]
module = "stq_reset_sync"
text   = ["test_mode ? rst_in_n : sync_n"]
reason = "the bypass serves the scan modes, and test_mode is held at 0 in functional use"

[[coverage.exclude]]
module = "stq_fabric_data"
text   = ["if (read_position[3]) begin"]
reason = "reads run at most three beats ahead of the head line's accepted beat, so read_position never reaches 8"
