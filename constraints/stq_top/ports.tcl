# ============================================================================
# ports.tcl
# Port budgets of stq_top by interface
# ============================================================================

# outside delays: fixed at speed, shares of the period in shift
if {$mode eq "shift"} {
  set store_in    [expr {0.45 * $clk_period}]
  set store_out   [expr {0.45 * $clk_period}]
  set fabric_in   [expr {0.40 * $clk_period}]
  set fabric_out  [expr {0.50 * $clk_period}]
  set ring_in     [expr {0.50 * $clk_period}]
  set ring_out    [expr {0.50 * $clk_period}]
  set scan_in     4000
  set scan_out    4000
} else {
  set store_in    500
  set store_out   500
  set fabric_in   445
  set fabric_out  555
  set ring_in     555
  set ring_out    555
  set scan_in     [expr {0.50 * $clk_period}]
  set scan_out    [expr {0.50 * $clk_period}]
}
set reset_in      [expr {0.50 * $clk_period}]
set apb_in        4000
set apb_out       4000
set tap_in        16000
set tap_out       16000

# drive and load
# The timing views get no driving cell, because the chip times the driver
# that stands in front of each port itself.
if {$mode ne "abstract"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# register arrivals
source /opt/signoff/sdc.tcl
set fabric_clock [at_mean_arrival clk]
set apb_clock    [at_mean_arrival apb_pclk]
set tap_clock    [at_mean_arrival tap_tck]

# ----------------------------------------------------------------------------
# clk: store port and L1 invalidation
# ----------------------------------------------------------------------------
set inputs  [get_ports st_* -filter "direction == input"]
set outputs [get_ports st_* -filter "direction == output"]
set_input_delay  {*}$fabric_clock -max $store_in   $inputs
set_input_delay  {*}$fabric_clock -min 0           $inputs
set_output_delay {*}$fabric_clock -max $store_out  $outputs
set_output_delay {*}$fabric_clock -min 0           $outputs

# ----------------------------------------------------------------------------
# clk: fabric request, grant, data, acknowledgment and snoop
# ----------------------------------------------------------------------------
set inputs  [get_ports fab_* -filter "direction == input"]
set outputs [get_ports fab_* -filter "direction == output"]
set_input_delay  {*}$fabric_clock -max $fabric_in  $inputs
set_input_delay  {*}$fabric_clock -min 0           $inputs
set_output_delay {*}$fabric_clock -max $fabric_out $outputs
set_output_delay {*}$fabric_clock -min 0           $outputs

# ----------------------------------------------------------------------------
# clk: ring link
# ----------------------------------------------------------------------------
set inputs  [get_ports ring_* -filter "direction == input"]
set outputs [get_ports ring_* -filter "direction == output"]
set_input_delay  {*}$fabric_clock -max $ring_in    $inputs
set_input_delay  {*}$fabric_clock -min 0           $inputs
set_output_delay {*}$fabric_clock -max $ring_out   $outputs
set_output_delay {*}$fabric_clock -min 0           $outputs

# ----------------------------------------------------------------------------
# clk: queue reset, scan and test mode
# ----------------------------------------------------------------------------
set inputs  [get_ports {scan_* test_mode} -filter "direction == input"]
set outputs [get_ports scan_* -filter "direction == output"]
set_input_delay  {*}$fabric_clock -max $reset_in   [get_ports rst_n]
set_input_delay  {*}$fabric_clock -min 0           [get_ports rst_n]
set_input_delay  {*}$fabric_clock -max $scan_in    $inputs
set_input_delay  {*}$fabric_clock -min 0           $inputs
set_output_delay {*}$fabric_clock -max $scan_out   $outputs
set_output_delay {*}$fabric_clock -min 0           $outputs

# Top chain 38 takes the apb_pclk flops at its end, behind its lockup latch
# (the chain map lists them), so in shift its scan_out is timed against
# apb_pclk, whose tree stands about 240 ps before the fabric clock's.
if {$mode eq "shift"} {
  set_output_delay {*}$apb_clock -max $scan_out [get_ports {scan_out[38]}]
  set_output_delay {*}$apb_clock -min 0         [get_ports {scan_out[38]}]
}

# The tester reads scan_out only while shifting at the shift period. At speed
# the chains end on registers whose bits nobody samples, and the bank chains
# leave through lockup latches half a cycle late, so setup to scan_out is not
# timed outside shift. Hold stays timed.
if {$mode ne "shift"} {
  set_false_path -setup -to $outputs
}

# ----------------------------------------------------------------------------
# apb_pclk: APB3 slave and its reset
# ----------------------------------------------------------------------------
# apb_presetn is asynchronous (crossings.tcl), but for the flow it keeps the
# APB budget.
set inputs  [get_ports apb_* -filter "direction == input && name != apb_pclk && name != apb_presetn"]
if {[info exists flow_view]} {
  set inputs [get_ports apb_* -filter "direction == input && name != apb_pclk"]
}
set outputs [get_ports apb_* -filter "direction == output"]
set_input_delay  {*}$apb_clock    -max $apb_in     $inputs
set_input_delay  {*}$apb_clock    -min 0           $inputs
set_output_delay {*}$apb_clock    -max $apb_out    $outputs
set_output_delay {*}$apb_clock    -min 0           $outputs

# ----------------------------------------------------------------------------
# tap_tck: TAP and its reset
# ----------------------------------------------------------------------------
set inputs  [get_ports tap_* -filter "direction == input && name != tap_tck"]
set outputs [get_ports tap_* -filter "direction == output"]
set_input_delay  {*}$tap_clock    -max $tap_in     $inputs
set_input_delay  {*}$tap_clock    -min 0           $inputs
set_output_delay {*}$tap_clock    -max $tap_out    $outputs
set_output_delay {*}$tap_clock    -min 0           $outputs
