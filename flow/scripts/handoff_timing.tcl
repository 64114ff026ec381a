# ============================================================================
# handoff_timing.tcl
# Clock latency and port slack of one mode and corner
# ============================================================================

set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
source  $::env(SET_RC_TCL)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

set report [open $::env(HANDOFF_OUT) w]
puts $report "mode $mode corner $corner"

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

# Latency from the clock port to the clock pins of the rising-edge registers,
# midway between early and late arrival, as the port budgets count it.
# Register files and clock gates are no sinks of the tree and are left out.
proc latency {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}

set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $macros} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} continue
    lappend values [latency $pin]
  }
  if {![llength $values]} {
    puts $report "clock $clock registers 0"
    continue
  }
  set values [lsort -real $values]
  puts $report [format "clock %s registers %d latency_min %.1f latency_mean %.1f latency_max %.1f" \
    $clock [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

# Clock pins of the hardened blocks, whose own registers lie in their views.
foreach block $::env(HANDOFF_BLOCKS) {
  foreach cell [get_cells -filter "ref_name == $block" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    puts $report [format "block_clock %s latency %.1f" [get_full_name $pin] [latency $pin]]
  }
}

# ----------------------------------------------------------------------------
# Port slack by interface
# ----------------------------------------------------------------------------

# Ports are grouped by the prefix of their name and by direction. Setup slack
# is the worst late slack through the group's ports, hold slack the worst
# early one; a group that no path constrains reads INF.
proc format_slack {slack} {
  if {$slack eq "" || abs($slack) > 1e20} {
    return INF
  }
  format %.1f $slack
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set groups [dict create]
set counts [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} continue
  regsub {_.*$} $name {} prefix
  set key "$prefix $direction"
  foreach {field property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {![dict exists $groups $key $field] || $slack < [dict get $groups $key $field]} {
      dict set groups $key $field $slack
      dict set groups $key ${field}_port $name
    }
  }
  dict incr counts $key
}
foreach key [lsort [dict keys $groups]] {
  lassign $key prefix direction
  puts $report [format "ports %s %s count %d setup %s (%s) hold %s (%s)" $prefix $direction \
    [dict get $counts $key] \
    [format_slack [dict get $groups $key setup]] [dict get $groups $key setup_port] \
    [format_slack [dict get $groups $key hold]] [dict get $groups $key hold_port]]
}
close $report
