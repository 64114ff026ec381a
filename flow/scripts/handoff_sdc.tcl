# ============================================================================
# handoff_sdc.tcl
# One mode's constraints written out flat
# ============================================================================

# The mode's SDC sources helper files and finds the port reference register
# by the tree's arrivals, so it is read on the final layout with its extracted
# wires at both corners, and written back as plain commands.
set mode $::env(HANDOFF_MODE)
set out  $::env(HANDOFF_OUT)

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
source  $::env(SET_RC_TCL)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc -no_timestamp -digits 4 $out/$mode.sdc

# write_sdc names the slow corner's library in each driving cell, which a
# session at another corner cannot find, so the cell is left to be found in
# whatever library is loaded, as in the source constraints.
set file [open $out/$mode.sdc]
set text [read $file]
close $file
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set file [open $out/$mode.sdc w]
puts -nonewline $file $text
close $file

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Clocks, and the register clock pin that the port delays of each clock
# refer to.
set references [dict create]
foreach line [split $text \n] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\].* -reference_pin \[get_pins \{([^\}]*)\}\]} \
         $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
set report [open $out/$mode.summary.txt w]
puts $report "mode $mode from $::env(HANDOFF_SDC)"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : "none"}]
  puts $report "clock $clock period [get_property [get_clocks $clock] period] reference $pins"
}
foreach command {set_input_delay set_output_delay set_case_analysis set_false_path set_max_delay set_multicycle_path} {
  puts $report "$command [regexp -all -line "^$command " $text]"
}
close $report
