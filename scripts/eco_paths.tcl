# ============================================================================
# eco_paths.tcl
# Slack of the paths through the ECO's spares
# ============================================================================

# One session a corner, every mode in turn. The paths are those into the
# status register through the NAND that the ECO feeds, from any start.
set corner $::env(PATHS_CORNER)
foreach lef $::env(PATHS_LEFS) {
  read_lef $lef
}
foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set through [get_pins $::env(PATHS_THROUGH)]
set endpoint [get_pins $::env(PATHS_ENDPOINT)]

set handle [open $::env(PATHS_OUT) w]
foreach mode $::env(PATHS_MODES) {
  set ::clock_tree_built 1
  read_sdc constraints/stq_top/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -through $through -to $endpoint -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $handle [format "%-8s %-6s %-5s %10s  %s" $mode $corner $kind none -]
      continue
    }
    set path [lindex $paths 0]
    set start -
    foreach pin [[$path path] pins] {
      if {[regexp {/QN?$} [get_full_name $pin]]} {
        set start [get_full_name $pin]
      }
    }
    puts $handle [format "%-8s %-6s %-5s %10.1f  %s" $mode $corner $kind [expr {[$path slack] * 1e12}] $start]
  }
}
close $handle
puts "eco_paths: $corner done"
