# ============================================================================
# handoff_spares.tcl
# Spare cell map of the final layout
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Each spare with its cell, lower left corner and orientation, and the count
# of each cell at the end.
set spares {}
set counts [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set cell [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  lappend spares [list [$inst getName] $cell $x $y [$inst getOrient]]
  dict incr counts $cell
}
if {![llength $spares]} {
  utl::error FLW 1010 "no spare cells in $::env(HANDOFF_ODB)"
}

# Spares that an ECO used, from its list with a header line of instance,
# cell, x_um, y_um and function. Without HANDOFF_USED the map has no used
# column.
set used [dict create]
set used_list [expr {[info exists ::env(HANDOFF_USED)] ? $::env(HANDOFF_USED) : ""}]
if {$used_list ne ""} {
  set table [open $used_list]
  if {[split [gets $table] \t] ne {instance cell x_um y_um function}} {
    utl::error FLW 1011 "$used_list: header is not instance cell x_um y_um function"
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || [lindex $fields 4] eq ""} {
      utl::error FLW 1012 "$used_list: unparsed line $line"
    }
    if {[dict exists $used [lindex $fields 0]]} {
      utl::error FLW 1017 "$used_list: [lindex $fields 0] is listed twice"
    }
    dict set used [lindex $fields 0] [lrange $fields 1 4]
  }
  close $table
  if {![dict size $used]} {
    utl::error FLW 1013 "$used_list: no spare listed as used"
  }
  set spare_cells [dict create]
  foreach spare $spares {
    dict set spare_cells [lindex $spare 0] [lrange $spare 1 3]
  }
  dict for {name entry} $used {
    if {![dict exists $spare_cells $name]} {
      utl::error FLW 1014 "$name is listed as used but is no spare of $::env(HANDOFF_ODB)"
    }
    lassign [dict get $spare_cells $name] cell x y
    lassign $entry listed_cell listed_x listed_y
    if {$cell ne $listed_cell} {
      utl::error FLW 1015 "$name is listed as $listed_cell but is $cell"
    }
    if {abs($listed_x * $micron - $x) > 1 || abs($listed_y * $micron - $y) > 1} {
      utl::error FLW 1016 [format "%s is listed at (%s, %s) but placed at (%.3f, %.3f)" $name \
        $listed_x $listed_y [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
}

set map [open $::env(HANDOFF_OUT) w]
if {$used_list eq ""} {
  puts $map "instance\tcell\tx_um\ty_um\torient"
} else {
  puts $map "instance\tcell\tx_um\ty_um\torient\tused"
}
set used_counts [dict create]
foreach spare [lsort -index 0 $spares] {
  lassign $spare name cell x y orient
  set line [format "%s\t%s\t%.3f\t%.3f\t%s" $name $cell \
    [expr {double($x) / $micron}] [expr {double($y) / $micron}] $orient]
  if {$used_list ne ""} {
    if {[dict exists $used $name]} {
      append line "\t[lindex [dict get $used $name] 3]"
      dict incr used_counts $cell
    } else {
      append line "\t-"
    }
  }
  puts $map $line
}
close $map

set summary [open [file rootname $::env(HANDOFF_OUT)].txt w]
dict for {cell count} [lsort -stride 2 -index 0 $counts] {
  if {$used_list eq ""} {
    puts $summary [format "%-24s %5d" $cell $count]
  } else {
    set taken [expr {[dict exists $used_counts $cell] ? [dict get $used_counts $cell] : 0}]
    puts $summary [format "%-24s %5d %5d used" $cell $count $taken]
  }
}
if {$used_list eq ""} {
  puts $summary [format "%-24s %5d" total [llength $spares]]
} else {
  puts $summary [format "%-24s %5d %5d used" total [llength $spares] [dict size $used]]
}

# what a later metal-only change should try first
puts $summary ""
puts $summary "A metal-only change should rewire only the branches that it changes: cut the"
puts $summary "branch that a net loses and tap a net behind its existing buffer, so that nets"
puts $summary "routed on M5 and M6 keep their wires. The change of release 1.2 routed two such"
puts $summary "nets whole and changed M2 to M6 and V1 to V5, where its own nets could have"
puts $summary "left M5, M6, V4 and V5 unchanged."
close $summary
