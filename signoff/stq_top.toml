# ============================================================================
# stq_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/stq_top.limits.toml"
design  = "design.json"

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
from   = ["u_apb.err_request", "u_apb.err_taken", "u_apb.queue_empty_q", "u_apb.timeout_request", "u_apb.timeout_taken", "u_mbist.bist_done", "u_mbist.bist_running", "u_tap.bist_start_level"]
reason = "error toggles and their acknowledgments, the timeout handshake toggles, the BIST status levels and the TAP's BIST start level each enter the other domain through a two-flop stq_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.bist_fail"]
to     = ["u_tap.dr_shift"]
reason = "the fail bits are held once BIST is done, and the TAP captures them only while the done bit, synchronized by u_tap.u_done_sync, is set"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.timeout_hold"]
to     = ["u_apb.cfg_timeout"]
reason = "the held timeout stays still until the clk side has loaded it, which it does only on the request toggle synchronized by u_apb.u_timeout_request_sync"

[[crossing]]
scheme = "other"
from   = ["u_apb.u_status_sync.q"]
to     = ["scan_out"]
reason = "the last flop of top chain 38 is an apb_pclk flop; scan_out is read only while shifting, when the tester runs clk and apb_pclk from one source at the shift period, and the at-speed modes do not sample it"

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
  ["M9", 12.080, 2.160],
  ["M9", 12.080, 4.160],
  ["M9", 12.080, 6.160],
  ["M9", 12.080, 8.160],
  ["M9", 12.080, 10.160],
  ["M9", 12.080, 12.160],
  ["M9", 12.080, 14.160],
  ["M9", 12.080, 16.160],
  ["M9", 18.080, 2.160],
  ["M9", 18.080, 4.160],
  ["M9", 18.080, 6.160],
  ["M9", 18.080, 8.160],
  ["M9", 18.080, 10.160],
  ["M9", 18.080, 12.160],
  ["M9", 18.080, 14.160],
  ["M9", 18.080, 16.160],
  ["M9", 24.080, 2.160],
  ["M9", 24.080, 4.160],
  ["M9", 24.080, 6.160],
  ["M9", 24.080, 8.160],
  ["M9", 24.080, 10.160],
  ["M9", 24.080, 12.160],
  ["M9", 24.080, 14.160],
  ["M9", 24.080, 16.160],
  ["M9", 12.080, 52.160],
  ["M9", 12.080, 54.160],
  ["M9", 12.080, 56.160],
  ["M9", 12.080, 58.160],
  ["M9", 12.080, 60.160],
  ["M9", 12.080, 62.160],
  ["M9", 12.080, 64.160],
  ["M9", 12.080, 66.160],
  ["M9", 18.080, 52.160],
  ["M9", 18.080, 54.160],
  ["M9", 18.080, 56.160],
  ["M9", 18.080, 58.160],
  ["M9", 18.080, 60.160],
  ["M9", 18.080, 62.160],
  ["M9", 18.080, 64.160],
  ["M9", 18.080, 66.160],
  ["M9", 24.080, 52.160],
  ["M9", 24.080, 54.160],
  ["M9", 24.080, 56.160],
  ["M9", 24.080, 58.160],
  ["M9", 24.080, 60.160],
  ["M9", 24.080, 62.160],
  ["M9", 24.080, 64.160],
  ["M9", 24.080, 66.160],
  ["M9", 12.080, 102.160],
  ["M9", 12.080, 104.160],
  ["M9", 12.080, 106.160],
  ["M9", 12.080, 108.160],
  ["M9", 12.080, 110.160],
  ["M9", 12.080, 112.160],
  ["M9", 12.080, 114.160],
  ["M9", 12.080, 116.160],
  ["M9", 18.080, 102.160],
  ["M9", 18.080, 104.160],
  ["M9", 18.080, 106.160],
  ["M9", 18.080, 108.160],
  ["M9", 18.080, 110.160],
  ["M9", 18.080, 112.160],
  ["M9", 18.080, 114.160],
  ["M9", 18.080, 116.160],
  ["M9", 24.080, 102.160],
  ["M9", 24.080, 104.160],
  ["M9", 24.080, 106.160],
  ["M9", 24.080, 108.160],
  ["M9", 24.080, 110.160],
  ["M9", 24.080, 112.160],
  ["M9", 24.080, 114.160],
  ["M9", 24.080, 116.160],
  ["M9", 12.080, 152.160],
  ["M9", 12.080, 154.160],
  ["M9", 12.080, 156.160],
  ["M9", 12.080, 158.160],
  ["M9", 12.080, 160.160],
  ["M9", 12.080, 162.160],
  ["M9", 12.080, 164.160],
  ["M9", 12.080, 166.160],
  ["M9", 18.080, 152.160],
  ["M9", 18.080, 154.160],
  ["M9", 18.080, 156.160],
  ["M9", 18.080, 158.160],
  ["M9", 18.080, 160.160],
  ["M9", 18.080, 162.160],
  ["M9", 18.080, 164.160],
  ["M9", 18.080, 166.160],
  ["M9", 24.080, 152.160],
  ["M9", 24.080, 154.160],
  ["M9", 24.080, 156.160],
  ["M9", 24.080, 158.160],
  ["M9", 24.080, 160.160],
  ["M9", 24.080, 162.160],
  ["M9", 24.080, 164.160],
  ["M9", 24.080, 166.160],
  ["M9", 66.080, 2.160],
  ["M9", 66.080, 4.160],
  ["M9", 66.080, 6.160],
  ["M9", 66.080, 8.160],
  ["M9", 66.080, 10.160],
  ["M9", 66.080, 12.160],
  ["M9", 66.080, 14.160],
  ["M9", 66.080, 16.160],
  ["M9", 72.080, 2.160],
  ["M9", 72.080, 4.160],
  ["M9", 72.080, 6.160],
  ["M9", 72.080, 8.160],
  ["M9", 72.080, 10.160],
  ["M9", 72.080, 12.160],
  ["M9", 72.080, 14.160],
  ["M9", 72.080, 16.160],
  ["M9", 66.080, 52.160],
  ["M9", 66.080, 54.160],
  ["M9", 66.080, 56.160],
  ["M9", 66.080, 58.160],
  ["M9", 66.080, 60.160],
  ["M9", 66.080, 62.160],
  ["M9", 66.080, 64.160],
  ["M9", 66.080, 66.160],
  ["M9", 72.080, 52.160],
  ["M9", 72.080, 54.160],
  ["M9", 72.080, 56.160],
  ["M9", 72.080, 58.160],
  ["M9", 72.080, 60.160],
  ["M9", 72.080, 62.160],
  ["M9", 72.080, 64.160],
  ["M9", 72.080, 66.160],
  ["M9", 66.080, 102.160],
  ["M9", 66.080, 104.160],
  ["M9", 66.080, 106.160],
  ["M9", 66.080, 108.160],
  ["M9", 66.080, 110.160],
  ["M9", 66.080, 112.160],
  ["M9", 66.080, 114.160],
  ["M9", 66.080, 116.160],
  ["M9", 72.080, 102.160],
  ["M9", 72.080, 104.160],
  ["M9", 72.080, 106.160],
  ["M9", 72.080, 108.160],
  ["M9", 72.080, 110.160],
  ["M9", 72.080, 112.160],
  ["M9", 72.080, 114.160],
  ["M9", 72.080, 116.160],
  ["M9", 66.080, 152.160],
  ["M9", 66.080, 154.160],
  ["M9", 66.080, 156.160],
  ["M9", 66.080, 158.160],
  ["M9", 66.080, 160.160],
  ["M9", 66.080, 162.160],
  ["M9", 66.080, 164.160],
  ["M9", 66.080, 166.160],
  ["M9", 72.080, 152.160],
  ["M9", 72.080, 154.160],
  ["M9", 72.080, 156.160],
  ["M9", 72.080, 158.160],
  ["M9", 72.080, 160.160],
  ["M9", 72.080, 162.160],
  ["M9", 72.080, 164.160],
  ["M9", 72.080, 166.160],
  ["M9", 114.080, 2.160],
  ["M9", 114.080, 4.160],
  ["M9", 114.080, 6.160],
  ["M9", 114.080, 8.160],
  ["M9", 114.080, 10.160],
  ["M9", 114.080, 12.160],
  ["M9", 114.080, 14.160],
  ["M9", 114.080, 16.160],
  ["M9", 120.080, 2.160],
  ["M9", 120.080, 4.160],
  ["M9", 120.080, 6.160],
  ["M9", 120.080, 8.160],
  ["M9", 120.080, 10.160],
  ["M9", 120.080, 12.160],
  ["M9", 120.080, 14.160],
  ["M9", 120.080, 16.160],
  ["M9", 126.080, 2.160],
  ["M9", 126.080, 4.160],
  ["M9", 126.080, 6.160],
  ["M9", 126.080, 8.160],
  ["M9", 126.080, 10.160],
  ["M9", 126.080, 12.160],
  ["M9", 126.080, 14.160],
  ["M9", 126.080, 16.160],
  ["M9", 114.080, 52.160],
  ["M9", 114.080, 54.160],
  ["M9", 114.080, 56.160],
  ["M9", 114.080, 58.160],
  ["M9", 114.080, 60.160],
  ["M9", 114.080, 62.160],
  ["M9", 114.080, 64.160],
  ["M9", 114.080, 66.160],
  ["M9", 120.080, 52.160],
  ["M9", 120.080, 54.160],
  ["M9", 120.080, 56.160],
  ["M9", 120.080, 58.160],
  ["M9", 120.080, 60.160],
  ["M9", 120.080, 62.160],
  ["M9", 120.080, 64.160],
  ["M9", 120.080, 66.160],
  ["M9", 126.080, 52.160],
  ["M9", 126.080, 54.160],
  ["M9", 126.080, 56.160],
  ["M9", 126.080, 58.160],
  ["M9", 126.080, 60.160],
  ["M9", 126.080, 62.160],
  ["M9", 126.080, 64.160],
  ["M9", 126.080, 66.160],
  ["M9", 114.080, 102.160],
  ["M9", 114.080, 104.160],
  ["M9", 114.080, 106.160],
  ["M9", 114.080, 108.160],
  ["M9", 114.080, 110.160],
  ["M9", 114.080, 112.160],
  ["M9", 114.080, 114.160],
  ["M9", 114.080, 116.160],
  ["M9", 120.080, 102.160],
  ["M9", 120.080, 104.160],
  ["M9", 120.080, 106.160],
  ["M9", 120.080, 108.160],
  ["M9", 120.080, 110.160],
  ["M9", 120.080, 112.160],
  ["M9", 120.080, 114.160],
  ["M9", 120.080, 116.160],
  ["M9", 126.080, 102.160],
  ["M9", 126.080, 104.160],
  ["M9", 126.080, 106.160],
  ["M9", 126.080, 108.160],
  ["M9", 126.080, 110.160],
  ["M9", 126.080, 112.160],
  ["M9", 126.080, 114.160],
  ["M9", 126.080, 116.160],
  ["M9", 114.080, 152.160],
  ["M9", 114.080, 154.160],
  ["M9", 114.080, 156.160],
  ["M9", 114.080, 158.160],
  ["M9", 114.080, 160.160],
  ["M9", 114.080, 162.160],
  ["M9", 114.080, 164.160],
  ["M9", 114.080, 166.160],
  ["M9", 120.080, 152.160],
  ["M9", 120.080, 154.160],
  ["M9", 120.080, 156.160],
  ["M9", 120.080, 158.160],
  ["M9", 120.080, 160.160],
  ["M9", 120.080, 162.160],
  ["M9", 120.080, 164.160],
  ["M9", 120.080, 166.160],
  ["M9", 126.080, 152.160],
  ["M9", 126.080, 154.160],
  ["M9", 126.080, 156.160],
  ["M9", 126.080, 158.160],
  ["M9", 126.080, 160.160],
  ["M9", 126.080, 162.160],
  ["M9", 126.080, 164.160],
  ["M9", 126.080, 166.160],
  ["M9", 162.080, 2.160],
  ["M9", 162.080, 4.160],
  ["M9", 162.080, 6.160],
  ["M9", 162.080, 8.160],
  ["M9", 162.080, 10.160],
  ["M9", 162.080, 12.160],
  ["M9", 162.080, 14.160],
  ["M9", 162.080, 16.160],
  ["M9", 168.080, 2.160],
  ["M9", 168.080, 4.160],
  ["M9", 168.080, 6.160],
  ["M9", 168.080, 8.160],
  ["M9", 168.080, 10.160],
  ["M9", 168.080, 12.160],
  ["M9", 168.080, 14.160],
  ["M9", 168.080, 16.160],
  ["M9", 174.080, 2.160],
  ["M9", 174.080, 4.160],
  ["M9", 174.080, 6.160],
  ["M9", 174.080, 8.160],
  ["M9", 174.080, 10.160],
  ["M9", 174.080, 12.160],
  ["M9", 174.080, 14.160],
  ["M9", 174.080, 16.160],
  ["M9", 162.080, 52.160],
  ["M9", 162.080, 54.160],
  ["M9", 162.080, 56.160],
  ["M9", 162.080, 58.160],
  ["M9", 162.080, 60.160],
  ["M9", 162.080, 62.160],
  ["M9", 162.080, 64.160],
  ["M9", 162.080, 66.160],
  ["M9", 168.080, 52.160],
  ["M9", 168.080, 54.160],
  ["M9", 168.080, 56.160],
  ["M9", 168.080, 58.160],
  ["M9", 168.080, 60.160],
  ["M9", 168.080, 62.160],
  ["M9", 168.080, 64.160],
  ["M9", 168.080, 66.160],
  ["M9", 174.080, 52.160],
  ["M9", 174.080, 54.160],
  ["M9", 174.080, 56.160],
  ["M9", 174.080, 58.160],
  ["M9", 174.080, 60.160],
  ["M9", 174.080, 62.160],
  ["M9", 174.080, 64.160],
  ["M9", 174.080, 66.160],
  ["M9", 162.080, 102.160],
  ["M9", 162.080, 104.160],
  ["M9", 162.080, 106.160],
  ["M9", 162.080, 108.160],
  ["M9", 162.080, 110.160],
  ["M9", 162.080, 112.160],
  ["M9", 162.080, 114.160],
  ["M9", 162.080, 116.160],
  ["M9", 168.080, 102.160],
  ["M9", 168.080, 104.160],
  ["M9", 168.080, 106.160],
  ["M9", 168.080, 108.160],
  ["M9", 168.080, 110.160],
  ["M9", 168.080, 112.160],
  ["M9", 168.080, 114.160],
  ["M9", 168.080, 116.160],
  ["M9", 174.080, 102.160],
  ["M9", 174.080, 104.160],
  ["M9", 174.080, 106.160],
  ["M9", 174.080, 108.160],
  ["M9", 174.080, 110.160],
  ["M9", 174.080, 112.160],
  ["M9", 174.080, 114.160],
  ["M9", 174.080, 116.160],
  ["M9", 162.080, 152.160],
  ["M9", 162.080, 154.160],
  ["M9", 162.080, 156.160],
  ["M9", 162.080, 158.160],
  ["M9", 162.080, 160.160],
  ["M9", 162.080, 162.160],
  ["M9", 162.080, 164.160],
  ["M9", 162.080, 166.160],
  ["M9", 168.080, 152.160],
  ["M9", 168.080, 154.160],
  ["M9", 168.080, 156.160],
  ["M9", 168.080, 158.160],
  ["M9", 168.080, 160.160],
  ["M9", 168.080, 162.160],
  ["M9", 168.080, 164.160],
  ["M9", 168.080, 166.160],
  ["M9", 174.080, 152.160],
  ["M9", 174.080, 154.160],
  ["M9", 174.080, 156.160],
  ["M9", 174.080, 158.160],
  ["M9", 174.080, 160.160],
  ["M9", 174.080, 162.160],
  ["M9", 174.080, 164.160],
  ["M9", 174.080, 166.160],
  ["M9", 216.080, 2.160],
  ["M9", 216.080, 4.160],
  ["M9", 216.080, 6.160],
  ["M9", 216.080, 8.160],
  ["M9", 216.080, 10.160],
  ["M9", 216.080, 12.160],
  ["M9", 216.080, 14.160],
  ["M9", 216.080, 16.160],
  ["M9", 222.080, 2.160],
  ["M9", 222.080, 4.160],
  ["M9", 222.080, 6.160],
  ["M9", 222.080, 8.160],
  ["M9", 222.080, 10.160],
  ["M9", 222.080, 12.160],
  ["M9", 222.080, 14.160],
  ["M9", 222.080, 16.160],
  ["M9", 216.080, 52.160],
  ["M9", 216.080, 54.160],
  ["M9", 216.080, 56.160],
  ["M9", 216.080, 58.160],
  ["M9", 216.080, 60.160],
  ["M9", 216.080, 62.160],
  ["M9", 216.080, 64.160],
  ["M9", 216.080, 66.160],
  ["M9", 222.080, 52.160],
  ["M9", 222.080, 54.160],
  ["M9", 222.080, 56.160],
  ["M9", 222.080, 58.160],
  ["M9", 222.080, 60.160],
  ["M9", 222.080, 62.160],
  ["M9", 222.080, 64.160],
  ["M9", 222.080, 66.160],
  ["M9", 216.080, 102.160],
  ["M9", 216.080, 104.160],
  ["M9", 216.080, 106.160],
  ["M9", 216.080, 108.160],
  ["M9", 216.080, 110.160],
  ["M9", 216.080, 112.160],
  ["M9", 216.080, 114.160],
  ["M9", 216.080, 116.160],
  ["M9", 222.080, 102.160],
  ["M9", 222.080, 104.160],
  ["M9", 222.080, 106.160],
  ["M9", 222.080, 108.160],
  ["M9", 222.080, 110.160],
  ["M9", 222.080, 112.160],
  ["M9", 222.080, 114.160],
  ["M9", 222.080, 116.160],
  ["M9", 216.080, 152.160],
  ["M9", 216.080, 154.160],
  ["M9", 216.080, 156.160],
  ["M9", 216.080, 158.160],
  ["M9", 216.080, 160.160],
  ["M9", 216.080, 162.160],
  ["M9", 216.080, 164.160],
  ["M9", 216.080, 166.160],
  ["M9", 222.080, 152.160],
  ["M9", 222.080, 154.160],
  ["M9", 222.080, 156.160],
  ["M9", 222.080, 158.160],
  ["M9", 222.080, 160.160],
  ["M9", 222.080, 162.160],
  ["M9", 222.080, 164.160],
  ["M9", 222.080, 166.160],
  ["M9", 264.080, 2.160],
  ["M9", 264.080, 4.160],
  ["M9", 264.080, 6.160],
  ["M9", 264.080, 8.160],
  ["M9", 264.080, 10.160],
  ["M9", 264.080, 12.160],
  ["M9", 264.080, 14.160],
  ["M9", 264.080, 16.160],
  ["M9", 270.080, 2.160],
  ["M9", 270.080, 4.160],
  ["M9", 270.080, 6.160],
  ["M9", 270.080, 8.160],
  ["M9", 270.080, 10.160],
  ["M9", 270.080, 12.160],
  ["M9", 270.080, 14.160],
  ["M9", 270.080, 16.160],
  ["M9", 276.080, 2.160],
  ["M9", 276.080, 4.160],
  ["M9", 276.080, 6.160],
  ["M9", 276.080, 8.160],
  ["M9", 276.080, 10.160],
  ["M9", 276.080, 12.160],
  ["M9", 276.080, 14.160],
  ["M9", 276.080, 16.160],
  ["M9", 264.080, 52.160],
  ["M9", 264.080, 54.160],
  ["M9", 264.080, 56.160],
  ["M9", 264.080, 58.160],
  ["M9", 264.080, 60.160],
  ["M9", 264.080, 62.160],
  ["M9", 264.080, 64.160],
  ["M9", 264.080, 66.160],
  ["M9", 270.080, 52.160],
  ["M9", 270.080, 54.160],
  ["M9", 270.080, 56.160],
  ["M9", 270.080, 58.160],
  ["M9", 270.080, 60.160],
  ["M9", 270.080, 62.160],
  ["M9", 270.080, 64.160],
  ["M9", 270.080, 66.160],
  ["M9", 276.080, 52.160],
  ["M9", 276.080, 54.160],
  ["M9", 276.080, 56.160],
  ["M9", 276.080, 58.160],
  ["M9", 276.080, 60.160],
  ["M9", 276.080, 62.160],
  ["M9", 276.080, 64.160],
  ["M9", 276.080, 66.160],
  ["M9", 264.080, 102.160],
  ["M9", 264.080, 104.160],
  ["M9", 264.080, 106.160],
  ["M9", 264.080, 108.160],
  ["M9", 264.080, 110.160],
  ["M9", 264.080, 112.160],
  ["M9", 264.080, 114.160],
  ["M9", 264.080, 116.160],
  ["M9", 270.080, 102.160],
  ["M9", 270.080, 104.160],
  ["M9", 270.080, 106.160],
  ["M9", 270.080, 108.160],
  ["M9", 270.080, 110.160],
  ["M9", 270.080, 112.160],
  ["M9", 270.080, 114.160],
  ["M9", 270.080, 116.160],
  ["M9", 276.080, 102.160],
  ["M9", 276.080, 104.160],
  ["M9", 276.080, 106.160],
  ["M9", 276.080, 108.160],
  ["M9", 276.080, 110.160],
  ["M9", 276.080, 112.160],
  ["M9", 276.080, 114.160],
  ["M9", 276.080, 116.160],
  ["M9", 264.080, 152.160],
  ["M9", 264.080, 154.160],
  ["M9", 264.080, 156.160],
  ["M9", 264.080, 158.160],
  ["M9", 264.080, 160.160],
  ["M9", 264.080, 162.160],
  ["M9", 264.080, 164.160],
  ["M9", 264.080, 166.160],
  ["M9", 270.080, 152.160],
  ["M9", 270.080, 154.160],
  ["M9", 270.080, 156.160],
  ["M9", 270.080, 158.160],
  ["M9", 270.080, 160.160],
  ["M9", 270.080, 162.160],
  ["M9", 270.080, 164.160],
  ["M9", 270.080, 166.160],
  ["M9", 276.080, 152.160],
  ["M9", 276.080, 154.160],
  ["M9", 276.080, 156.160],
  ["M9", 276.080, 158.160],
  ["M9", 276.080, 160.160],
  ["M9", 276.080, 162.160],
  ["M9", 276.080, 164.160],
  ["M9", 276.080, 166.160]
]
sources.VSS = [
  ["M9", 39.080, 27.160],
  ["M9", 39.080, 29.160],
  ["M9", 39.080, 31.160],
  ["M9", 39.080, 33.160],
  ["M9", 39.080, 35.160],
  ["M9", 39.080, 37.160],
  ["M9", 39.080, 39.160],
  ["M9", 39.080, 41.160],
  ["M9", 45.080, 27.160],
  ["M9", 45.080, 29.160],
  ["M9", 45.080, 31.160],
  ["M9", 45.080, 33.160],
  ["M9", 45.080, 35.160],
  ["M9", 45.080, 37.160],
  ["M9", 45.080, 39.160],
  ["M9", 45.080, 41.160],
  ["M9", 51.080, 27.160],
  ["M9", 51.080, 29.160],
  ["M9", 51.080, 31.160],
  ["M9", 51.080, 33.160],
  ["M9", 51.080, 35.160],
  ["M9", 51.080, 37.160],
  ["M9", 51.080, 39.160],
  ["M9", 51.080, 41.160],
  ["M9", 39.080, 77.160],
  ["M9", 39.080, 79.160],
  ["M9", 39.080, 81.160],
  ["M9", 39.080, 83.160],
  ["M9", 39.080, 85.160],
  ["M9", 39.080, 87.160],
  ["M9", 39.080, 89.160],
  ["M9", 39.080, 91.160],
  ["M9", 45.080, 77.160],
  ["M9", 45.080, 79.160],
  ["M9", 45.080, 81.160],
  ["M9", 45.080, 83.160],
  ["M9", 45.080, 85.160],
  ["M9", 45.080, 87.160],
  ["M9", 45.080, 89.160],
  ["M9", 45.080, 91.160],
  ["M9", 51.080, 77.160],
  ["M9", 51.080, 79.160],
  ["M9", 51.080, 81.160],
  ["M9", 51.080, 83.160],
  ["M9", 51.080, 85.160],
  ["M9", 51.080, 87.160],
  ["M9", 51.080, 89.160],
  ["M9", 51.080, 91.160],
  ["M9", 39.080, 127.160],
  ["M9", 39.080, 129.160],
  ["M9", 39.080, 131.160],
  ["M9", 39.080, 133.160],
  ["M9", 39.080, 135.160],
  ["M9", 39.080, 137.160],
  ["M9", 39.080, 139.160],
  ["M9", 39.080, 141.160],
  ["M9", 45.080, 127.160],
  ["M9", 45.080, 129.160],
  ["M9", 45.080, 131.160],
  ["M9", 45.080, 133.160],
  ["M9", 45.080, 135.160],
  ["M9", 45.080, 137.160],
  ["M9", 45.080, 139.160],
  ["M9", 45.080, 141.160],
  ["M9", 51.080, 127.160],
  ["M9", 51.080, 129.160],
  ["M9", 51.080, 131.160],
  ["M9", 51.080, 133.160],
  ["M9", 51.080, 135.160],
  ["M9", 51.080, 137.160],
  ["M9", 51.080, 139.160],
  ["M9", 51.080, 141.160],
  ["M9", 39.080, 177.160],
  ["M9", 39.080, 179.160],
  ["M9", 39.080, 181.160],
  ["M9", 39.080, 183.160],
  ["M9", 39.080, 185.160],
  ["M9", 39.080, 187.160],
  ["M9", 39.080, 189.160],
  ["M9", 39.080, 191.160],
  ["M9", 45.080, 177.160],
  ["M9", 45.080, 179.160],
  ["M9", 45.080, 181.160],
  ["M9", 45.080, 183.160],
  ["M9", 45.080, 185.160],
  ["M9", 45.080, 187.160],
  ["M9", 45.080, 189.160],
  ["M9", 45.080, 191.160],
  ["M9", 51.080, 177.160],
  ["M9", 51.080, 179.160],
  ["M9", 51.080, 181.160],
  ["M9", 51.080, 183.160],
  ["M9", 51.080, 185.160],
  ["M9", 51.080, 187.160],
  ["M9", 51.080, 189.160],
  ["M9", 51.080, 191.160],
  ["M9", 87.080, 27.160],
  ["M9", 87.080, 29.160],
  ["M9", 87.080, 31.160],
  ["M9", 87.080, 33.160],
  ["M9", 87.080, 35.160],
  ["M9", 87.080, 37.160],
  ["M9", 87.080, 39.160],
  ["M9", 87.080, 41.160],
  ["M9", 93.080, 27.160],
  ["M9", 93.080, 29.160],
  ["M9", 93.080, 31.160],
  ["M9", 93.080, 33.160],
  ["M9", 93.080, 35.160],
  ["M9", 93.080, 37.160],
  ["M9", 93.080, 39.160],
  ["M9", 93.080, 41.160],
  ["M9", 99.080, 27.160],
  ["M9", 99.080, 29.160],
  ["M9", 99.080, 31.160],
  ["M9", 99.080, 33.160],
  ["M9", 99.080, 35.160],
  ["M9", 99.080, 37.160],
  ["M9", 99.080, 39.160],
  ["M9", 99.080, 41.160],
  ["M9", 87.080, 77.160],
  ["M9", 87.080, 79.160],
  ["M9", 87.080, 81.160],
  ["M9", 87.080, 83.160],
  ["M9", 87.080, 85.160],
  ["M9", 87.080, 87.160],
  ["M9", 87.080, 89.160],
  ["M9", 87.080, 91.160],
  ["M9", 93.080, 77.160],
  ["M9", 93.080, 79.160],
  ["M9", 93.080, 81.160],
  ["M9", 93.080, 83.160],
  ["M9", 93.080, 85.160],
  ["M9", 93.080, 87.160],
  ["M9", 93.080, 89.160],
  ["M9", 93.080, 91.160],
  ["M9", 99.080, 77.160],
  ["M9", 99.080, 79.160],
  ["M9", 99.080, 81.160],
  ["M9", 99.080, 83.160],
  ["M9", 99.080, 85.160],
  ["M9", 99.080, 87.160],
  ["M9", 99.080, 89.160],
  ["M9", 99.080, 91.160],
  ["M9", 87.080, 127.160],
  ["M9", 87.080, 129.160],
  ["M9", 87.080, 131.160],
  ["M9", 87.080, 133.160],
  ["M9", 87.080, 135.160],
  ["M9", 87.080, 137.160],
  ["M9", 87.080, 139.160],
  ["M9", 87.080, 141.160],
  ["M9", 93.080, 127.160],
  ["M9", 93.080, 129.160],
  ["M9", 93.080, 131.160],
  ["M9", 93.080, 133.160],
  ["M9", 93.080, 135.160],
  ["M9", 93.080, 137.160],
  ["M9", 93.080, 139.160],
  ["M9", 93.080, 141.160],
  ["M9", 99.080, 127.160],
  ["M9", 99.080, 129.160],
  ["M9", 99.080, 131.160],
  ["M9", 99.080, 133.160],
  ["M9", 99.080, 135.160],
  ["M9", 99.080, 137.160],
  ["M9", 99.080, 139.160],
  ["M9", 99.080, 141.160],
  ["M9", 87.080, 177.160],
  ["M9", 87.080, 179.160],
  ["M9", 87.080, 181.160],
  ["M9", 87.080, 183.160],
  ["M9", 87.080, 185.160],
  ["M9", 87.080, 187.160],
  ["M9", 87.080, 189.160],
  ["M9", 87.080, 191.160],
  ["M9", 93.080, 177.160],
  ["M9", 93.080, 179.160],
  ["M9", 93.080, 181.160],
  ["M9", 93.080, 183.160],
  ["M9", 93.080, 185.160],
  ["M9", 93.080, 187.160],
  ["M9", 93.080, 189.160],
  ["M9", 93.080, 191.160],
  ["M9", 99.080, 177.160],
  ["M9", 99.080, 179.160],
  ["M9", 99.080, 181.160],
  ["M9", 99.080, 183.160],
  ["M9", 99.080, 185.160],
  ["M9", 99.080, 187.160],
  ["M9", 99.080, 189.160],
  ["M9", 99.080, 191.160],
  ["M9", 141.080, 27.160],
  ["M9", 141.080, 29.160],
  ["M9", 141.080, 31.160],
  ["M9", 141.080, 33.160],
  ["M9", 141.080, 35.160],
  ["M9", 141.080, 37.160],
  ["M9", 141.080, 39.160],
  ["M9", 141.080, 41.160],
  ["M9", 147.080, 27.160],
  ["M9", 147.080, 29.160],
  ["M9", 147.080, 31.160],
  ["M9", 147.080, 33.160],
  ["M9", 147.080, 35.160],
  ["M9", 147.080, 37.160],
  ["M9", 147.080, 39.160],
  ["M9", 147.080, 41.160],
  ["M9", 141.080, 77.160],
  ["M9", 141.080, 79.160],
  ["M9", 141.080, 81.160],
  ["M9", 141.080, 83.160],
  ["M9", 141.080, 85.160],
  ["M9", 141.080, 87.160],
  ["M9", 141.080, 89.160],
  ["M9", 141.080, 91.160],
  ["M9", 147.080, 77.160],
  ["M9", 147.080, 79.160],
  ["M9", 147.080, 81.160],
  ["M9", 147.080, 83.160],
  ["M9", 147.080, 85.160],
  ["M9", 147.080, 87.160],
  ["M9", 147.080, 89.160],
  ["M9", 147.080, 91.160],
  ["M9", 141.080, 127.160],
  ["M9", 141.080, 129.160],
  ["M9", 141.080, 131.160],
  ["M9", 141.080, 133.160],
  ["M9", 141.080, 135.160],
  ["M9", 141.080, 137.160],
  ["M9", 141.080, 139.160],
  ["M9", 141.080, 141.160],
  ["M9", 147.080, 127.160],
  ["M9", 147.080, 129.160],
  ["M9", 147.080, 131.160],
  ["M9", 147.080, 133.160],
  ["M9", 147.080, 135.160],
  ["M9", 147.080, 137.160],
  ["M9", 147.080, 139.160],
  ["M9", 147.080, 141.160],
  ["M9", 141.080, 177.160],
  ["M9", 141.080, 179.160],
  ["M9", 141.080, 181.160],
  ["M9", 141.080, 183.160],
  ["M9", 141.080, 185.160],
  ["M9", 141.080, 187.160],
  ["M9", 141.080, 189.160],
  ["M9", 141.080, 191.160],
  ["M9", 147.080, 177.160],
  ["M9", 147.080, 179.160],
  ["M9", 147.080, 181.160],
  ["M9", 147.080, 183.160],
  ["M9", 147.080, 185.160],
  ["M9", 147.080, 187.160],
  ["M9", 147.080, 189.160],
  ["M9", 147.080, 191.160],
  ["M9", 189.080, 27.160],
  ["M9", 189.080, 29.160],
  ["M9", 189.080, 31.160],
  ["M9", 189.080, 33.160],
  ["M9", 189.080, 35.160],
  ["M9", 189.080, 37.160],
  ["M9", 189.080, 39.160],
  ["M9", 189.080, 41.160],
  ["M9", 195.080, 27.160],
  ["M9", 195.080, 29.160],
  ["M9", 195.080, 31.160],
  ["M9", 195.080, 33.160],
  ["M9", 195.080, 35.160],
  ["M9", 195.080, 37.160],
  ["M9", 195.080, 39.160],
  ["M9", 195.080, 41.160],
  ["M9", 201.080, 27.160],
  ["M9", 201.080, 29.160],
  ["M9", 201.080, 31.160],
  ["M9", 201.080, 33.160],
  ["M9", 201.080, 35.160],
  ["M9", 201.080, 37.160],
  ["M9", 201.080, 39.160],
  ["M9", 201.080, 41.160],
  ["M9", 189.080, 77.160],
  ["M9", 189.080, 79.160],
  ["M9", 189.080, 81.160],
  ["M9", 189.080, 83.160],
  ["M9", 189.080, 85.160],
  ["M9", 189.080, 87.160],
  ["M9", 189.080, 89.160],
  ["M9", 189.080, 91.160],
  ["M9", 195.080, 77.160],
  ["M9", 195.080, 79.160],
  ["M9", 195.080, 81.160],
  ["M9", 195.080, 83.160],
  ["M9", 195.080, 85.160],
  ["M9", 195.080, 87.160],
  ["M9", 195.080, 89.160],
  ["M9", 195.080, 91.160],
  ["M9", 201.080, 77.160],
  ["M9", 201.080, 79.160],
  ["M9", 201.080, 81.160],
  ["M9", 201.080, 83.160],
  ["M9", 201.080, 85.160],
  ["M9", 201.080, 87.160],
  ["M9", 201.080, 89.160],
  ["M9", 201.080, 91.160],
  ["M9", 189.080, 127.160],
  ["M9", 189.080, 129.160],
  ["M9", 189.080, 131.160],
  ["M9", 189.080, 133.160],
  ["M9", 189.080, 135.160],
  ["M9", 189.080, 137.160],
  ["M9", 189.080, 139.160],
  ["M9", 189.080, 141.160],
  ["M9", 195.080, 127.160],
  ["M9", 195.080, 129.160],
  ["M9", 195.080, 131.160],
  ["M9", 195.080, 133.160],
  ["M9", 195.080, 135.160],
  ["M9", 195.080, 137.160],
  ["M9", 195.080, 139.160],
  ["M9", 195.080, 141.160],
  ["M9", 201.080, 127.160],
  ["M9", 201.080, 129.160],
  ["M9", 201.080, 131.160],
  ["M9", 201.080, 133.160],
  ["M9", 201.080, 135.160],
  ["M9", 201.080, 137.160],
  ["M9", 201.080, 139.160],
  ["M9", 201.080, 141.160],
  ["M9", 189.080, 177.160],
  ["M9", 189.080, 179.160],
  ["M9", 189.080, 181.160],
  ["M9", 189.080, 183.160],
  ["M9", 189.080, 185.160],
  ["M9", 189.080, 187.160],
  ["M9", 189.080, 189.160],
  ["M9", 189.080, 191.160],
  ["M9", 195.080, 177.160],
  ["M9", 195.080, 179.160],
  ["M9", 195.080, 181.160],
  ["M9", 195.080, 183.160],
  ["M9", 195.080, 185.160],
  ["M9", 195.080, 187.160],
  ["M9", 195.080, 189.160],
  ["M9", 195.080, 191.160],
  ["M9", 201.080, 177.160],
  ["M9", 201.080, 179.160],
  ["M9", 201.080, 181.160],
  ["M9", 201.080, 183.160],
  ["M9", 201.080, 185.160],
  ["M9", 201.080, 187.160],
  ["M9", 201.080, 189.160],
  ["M9", 201.080, 191.160],
  ["M9", 237.080, 27.160],
  ["M9", 237.080, 29.160],
  ["M9", 237.080, 31.160],
  ["M9", 237.080, 33.160],
  ["M9", 237.080, 35.160],
  ["M9", 237.080, 37.160],
  ["M9", 237.080, 39.160],
  ["M9", 237.080, 41.160],
  ["M9", 243.080, 27.160],
  ["M9", 243.080, 29.160],
  ["M9", 243.080, 31.160],
  ["M9", 243.080, 33.160],
  ["M9", 243.080, 35.160],
  ["M9", 243.080, 37.160],
  ["M9", 243.080, 39.160],
  ["M9", 243.080, 41.160],
  ["M9", 249.080, 27.160],
  ["M9", 249.080, 29.160],
  ["M9", 249.080, 31.160],
  ["M9", 249.080, 33.160],
  ["M9", 249.080, 35.160],
  ["M9", 249.080, 37.160],
  ["M9", 249.080, 39.160],
  ["M9", 249.080, 41.160],
  ["M9", 237.080, 77.160],
  ["M9", 237.080, 79.160],
  ["M9", 237.080, 81.160],
  ["M9", 237.080, 83.160],
  ["M9", 237.080, 85.160],
  ["M9", 237.080, 87.160],
  ["M9", 237.080, 89.160],
  ["M9", 237.080, 91.160],
  ["M9", 243.080, 77.160],
  ["M9", 243.080, 79.160],
  ["M9", 243.080, 81.160],
  ["M9", 243.080, 83.160],
  ["M9", 243.080, 85.160],
  ["M9", 243.080, 87.160],
  ["M9", 243.080, 89.160],
  ["M9", 243.080, 91.160],
  ["M9", 249.080, 77.160],
  ["M9", 249.080, 79.160],
  ["M9", 249.080, 81.160],
  ["M9", 249.080, 83.160],
  ["M9", 249.080, 85.160],
  ["M9", 249.080, 87.160],
  ["M9", 249.080, 89.160],
  ["M9", 249.080, 91.160],
  ["M9", 237.080, 127.160],
  ["M9", 237.080, 129.160],
  ["M9", 237.080, 131.160],
  ["M9", 237.080, 133.160],
  ["M9", 237.080, 135.160],
  ["M9", 237.080, 137.160],
  ["M9", 237.080, 139.160],
  ["M9", 237.080, 141.160],
  ["M9", 243.080, 127.160],
  ["M9", 243.080, 129.160],
  ["M9", 243.080, 131.160],
  ["M9", 243.080, 133.160],
  ["M9", 243.080, 135.160],
  ["M9", 243.080, 137.160],
  ["M9", 243.080, 139.160],
  ["M9", 243.080, 141.160],
  ["M9", 249.080, 127.160],
  ["M9", 249.080, 129.160],
  ["M9", 249.080, 131.160],
  ["M9", 249.080, 133.160],
  ["M9", 249.080, 135.160],
  ["M9", 249.080, 137.160],
  ["M9", 249.080, 139.160],
  ["M9", 249.080, 141.160],
  ["M9", 237.080, 177.160],
  ["M9", 237.080, 179.160],
  ["M9", 237.080, 181.160],
  ["M9", 237.080, 183.160],
  ["M9", 237.080, 185.160],
  ["M9", 237.080, 187.160],
  ["M9", 237.080, 189.160],
  ["M9", 237.080, 191.160],
  ["M9", 243.080, 177.160],
  ["M9", 243.080, 179.160],
  ["M9", 243.080, 181.160],
  ["M9", 243.080, 183.160],
  ["M9", 243.080, 185.160],
  ["M9", 243.080, 187.160],
  ["M9", 243.080, 189.160],
  ["M9", 243.080, 191.160],
  ["M9", 249.080, 177.160],
  ["M9", 249.080, 179.160],
  ["M9", 249.080, 181.160],
  ["M9", 249.080, 183.160],
  ["M9", 249.080, 185.160],
  ["M9", 249.080, 187.160],
  ["M9", 249.080, 189.160],
  ["M9", 249.080, 191.160]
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
