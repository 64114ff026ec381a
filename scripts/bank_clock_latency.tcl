# ============================================================================
# bank_clock_latency.tcl
# Mean register clock latency of the routed bank at one corner
# ============================================================================

# Times the bank alone on its extracted wires with the constraints of its
# views, and prints the mean latency of its clk registers (the figure that
# the port budgets count from) beside the earliest and latest register and
# the latest flop.
# BANK_LIBS names the libraries of one corner.
foreach library $::env(BANK_LIBS) {
  read_liberty $library
}
read_verilog build/stq_bank/results/6_final.v
link_design stq_bank
read_spef build/stq_bank/results/6_final.spef

set ::clock_tree_built 1
read_sdc constraints/stq_bank/abstract.sdc
set_clock_latency -source 0 [all_clocks]

puts "bank_clk_mean_ps [format %.1f [mean_clock_arrival clk]]"

set head     "(clk ^) r "
set earliest ""
set latest   ""
set flop     ""
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
  set latency [expr {($early + $late) / 2}]
  if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
  if {$latest eq ""   || $latency > [lindex $latest 0]}   { set latest   [list $latency [get_full_name $pin]] }
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {$flop eq ""     || $latency > [lindex $flop 0]}     { set flop     [list $latency [get_full_name $pin]] }
}
puts [format "bank_clk_earliest_ps %.1f %s" {*}$earliest]
puts [format "bank_clk_latest_ps %.1f %s" {*}$latest]
puts [format "bank_clk_latest_flop_ps %.1f %s" {*}$flop]
