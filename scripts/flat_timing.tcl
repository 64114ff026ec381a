# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its banks, one mode and corner
# ============================================================================

# Reads both levels' final netlists, links the top with the banks as
# modules, annotates each level's extracted wires (each bank copy under its
# own instance path) and times one mode at one corner. The results go to
# FLAT_OUT/MODE_CORNER.txt as lines of name and value, ended by a line
# "complete", so that a run that stops early leaves no result.
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set result   $out/${mode}_$corner.txt
file delete -force $result

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design stq_top

set banks [lsort [lmap cell [get_cells -filter "ref_name == stq_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  error "flat_timing: expected four stq_bank instances, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints of the mode, with the tree built
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/stq_top/$mode.sdc

# Drivers left without extracted wires are counted for the summary.
with_output_to_variable annotation {report_parasitic_annotation}
set unannotated unknown
regexp {Found\s+(\d+)\s+unannotated} $annotation -> unannotated
set file [open $out/${mode}_${corner}_annotation.rpt w]
puts $file $annotation
close $file

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

set file [open $result.part w]
puts $file "unannotated_drivers $unannotated"
puts $file "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $file "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $file "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $file "hold_tns_ps [format %.1f [total_negative_slack -min]]"

report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${mode}_${corner}_hold.rpt
# Worst hold endpoints with both clock paths in full, and a longer list of
# start, end and slack, for telling bank, boundary and top paths apart.
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_hold_ends.rpt
report_checks -path_delay min -group_path_count 500 -endpoint_path_count 1 -sort_by_slack \
  -format summary -digits 1 > $out/${mode}_${corner}_hold_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_${corner}_limits.rpt

# ----------------------------------------------------------------------------
# Flat skew of the fabric clock
# ----------------------------------------------------------------------------

# The clock latency of every rising-edge flop of clk, in the top and in the
# banks alike, midway between its early and late arrival, so that the figure
# is the tree's spread without the derates. The SRAMs and the clock gates are
# no flops and are left out.
set head "(clk ^) r "
set earliest ""
set latest   ""
set sinks    0
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    continue
  }
  set latency [expr {($early + $late) / 2}]
  if {$earliest eq "" || $latency < [lindex $earliest 0]} { set earliest [list $latency [get_full_name $pin]] }
  if {$latest eq ""   || $latency > [lindex $latest 0]}   { set latest   [list $latency [get_full_name $pin]] }
  incr sinks
}
if {!$sinks} {
  error "flat_timing: no register of clk has an arrival"
}
puts $file "clk_sinks $sinks"
puts $file "clk_earliest_ps [format %.1f [lindex $earliest 0]] [lindex $earliest 1]"
puts $file "clk_latest_ps [format %.1f [lindex $latest 0]] [lindex $latest 1]"
puts $file "clk_skew_ps [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]"
puts $file "complete"
close $file
file rename -force $result.part $result
