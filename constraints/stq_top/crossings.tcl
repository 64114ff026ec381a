# ============================================================================
# crossings.tcl
# Bounds on the asynchronous clock crossings
# ============================================================================

# Every path between these clocks ends in a two-flop synchronizer or in a
# register loaded under a synchronized qualifier. Each is held to 1 ns without
# clock latency, so that qualified data settles well before its qualifier
# passes the synchronizer. Hold has no meaning between unrelated clocks.

# In shift the tester runs clk and apb_pclk from one source, so paths between
# them are timed as synchronous there and take no bound.
if {$mode ne "shift"} {
  # clk to apb_pclk: error toggles and the status word, asynchronous. The
  # status word changes one bit per clk edge, so its bits must arrive in the
  # order they change: the bound keeps their spread under one clk period.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
  # no hold between unrelated clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

  # apb_pclk to clk: timeout handshake, asynchronous
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
  # no hold between unrelated clocks
  set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
} else {
  # The registers below take asynchronous data from apb_pclk by design: the
  # first stage of the timeout request synchronizer, and the timeout that
  # its handshake qualifies. A capture
  # pulse between shifts cannot load a defined value there, and the fabric
  # clock's tree, balanced against the banks, stands about 300 ps behind the
  # APB tree, so their hold is not timed in shift. The scan path between the
  # domains runs from clk to apb_pclk through the lockup latch and stays timed.
  set_false_path -hold -from [get_clocks apb_pclk] \
    -to [get_cells {u_apb.u_timeout_request_sync.meta* u_apb.cfg_timeout*}]
}

# clk to tap_tck: BIST done and fail bits, asynchronous
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

# tap_tck to clk: BIST start level, asynchronous
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
# no hold between unrelated clocks
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# apb_presetn: asynchronous, into the two-flop synchronizers u_apb_reset_sync
# (apb_pclk) and u_apb_clk_reset_sync (clk), bounded from the pin like the
# other crossings. Hold has no meaning on it, and the tester holds it still
# while shifting. The flow keeps the pin's APB input budget (ports.tcl),
# under which every path from it meets with room, and leaves its path into
# clk free, naming the clock because the scan swap replaces the register.
if {[info exists flow_view]} {
  set_false_path -from [get_ports apb_presetn] -to [get_clocks clk]
} else {
  set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_presetn]
  set_false_path -hold -from [get_ports apb_presetn]
}
