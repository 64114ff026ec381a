# ============================================================================
# power_recovery.tcl
# Threshold and drive recovery on paths with slack
# ============================================================================

# The caller has both corners loaded, with extracted parasitics, and sets
# these before sourcing (times in the SDC's unit):
#   power_recovery_setup_floor   least slow-corner setup slack left on a cell
#   power_recovery_hold_floor    least fast-corner hold slack left on a cell
#   power_recovery_max_slew      most slew left at a changed cell's pins
#   power_recovery_resize        1 also downsizes, which moves cell edges
#   power_recovery_skip          instance name patterns left alone
#   power_recovery_power_corner  corner of the power reports in the log
# A threshold swap keeps the footprint and needs no new wires. A smaller
# drive can change the width, so the caller places and routes the cells that
# moved.
foreach {name value} {
  power_recovery_setup_floor   60.0
  power_recovery_hold_floor    10.0
  power_recovery_max_slew      200.0
  power_recovery_resize        1
  power_recovery_skip          {spare* PHY_* TAP_* FILLER*}
  power_recovery_power_corner  slow
} {
  if {![info exists ::$name]} { set ::$name $value }
}

set power_block [ord::get_db_block]
set power_db    [ord::get_db]

# ----------------------------------------------------------------------------
# Cells that may change
# ----------------------------------------------------------------------------

# Clock tree cells (any output on a clock net), dont_touch cells, cells on a
# port's net, spares and physical cells stay as they are.
proc power_recovery_free {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  foreach pattern $::power_recovery_skip {
    if {[string match $pattern [$inst getName]]} { return 0 }
  }
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr signal_pins
    if {[llength [$net getBTerms]]} { return 0 }
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return [expr {$signal_pins > 0}]
}

proc power_recovery_barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Worst setup and hold slack over the cell's signal pins and the outputs
# that drive its inputs. A smaller drive can have the larger input pin (XOR2
# among others), which slows the other loads of the net before it. The
# timer takes the slowest edge at a pin over all its inputs, so a slower
# output also slows every path through the cells that it drives. A flop's
# clock pin load moves the clock of every register on its leaf, so their
# pins count too.
proc power_recovery_slack {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst} continue
        foreach load_pin [[$load getInst] getITerms] {
          if {[$load_pin isOutputSignal] && [$load_pin getNet] ne "NULL"} {
            lappend pins "[[$load getInst] getName]/[[$load_pin getMTerm] getName]"
          }
        }
      }
      continue
    }
    if {![$iterm isInputSignal]} continue
    set clock_net [expr {[$net getSigType] eq "CLOCK"}]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && !$clock_net} {
        lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
      if {$clock_net && [$other getInst] ne $inst} {
        foreach sink_pin [[$other getInst] getITerms] {
          if {[$sink_pin getNet] ne "NULL" && [[$sink_pin getNet] getSigType] ne "CLOCK"} {
            lappend pins "[[$other getInst] getName]/[[$sink_pin getMTerm] getName]"
          }
        }
      }
    }
  }
  set setup 1e9
  set hold  1e9
  set slew  0.0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set pin_setup [get_property $pin slack_max]
    set pin_hold  [get_property $pin slack_min]
    if {[string is double -strict $pin_setup] && $pin_setup < $setup} { set setup $pin_setup }
    if {[string is double -strict $pin_hold] && $pin_hold < $hold} { set hold $pin_hold }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin_slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $pin_slew] && $pin_slew > $slew} { set slew $pin_slew }
  }
  return [list $setup $hold $slew]
}

proc power_recovery_fails {inst} {
  lassign [power_recovery_slack $inst] setup hold slew
  return [expr {$setup < $::power_recovery_setup_floor || $hold < $::power_recovery_hold_floor || \
                $slew > $::power_recovery_max_slew}]
}

# ----------------------------------------------------------------------------
# Power and slack before
# ----------------------------------------------------------------------------

puts "power_recovery: before"
report_power -corner $::power_recovery_power_corner
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Candidate masters
# ----------------------------------------------------------------------------

# Higher threshold first, then smaller drive: SLVT to LVT to RVT in the same
# footprint, then the next smaller size of the same function and threshold
# that is also narrower.
set vt_order {SL L R}
set masters_by_key [dict create]
foreach library [$power_db getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> function drive suffix vt]} continue
    if {[power_recovery_barred $name]} continue
    dict lappend masters_by_key "$function/$vt" [list $drive$suffix $drive $name [$master getWidth]]
  }
}

proc power_recovery_moves {master_name vt_order masters_by_key resize width} {
  if {![regexp {^(.+)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> function drive suffix vt]} {
    return {}
  }
  set moves {}
  set position [lsearch $vt_order $vt]
  foreach higher [lrange $vt_order [expr {$position + 1}] end] {
    set name "${function}x${drive}${suffix}_ASAP7_75t_$higher"
    if {[dict exists $masters_by_key "$function/$higher"]} {
      foreach entry [dict get $masters_by_key "$function/$higher"] {
        if {[lindex $entry 2] eq $name} { lappend moves [list vt $name] }
      }
    }
  }
  if {$resize && [dict exists $masters_by_key "$function/$vt"]} {
    set smaller {}
    foreach entry [dict get $masters_by_key "$function/$vt"] {
      if {[lindex $entry 1] < $drive && [lindex $entry 3] < $width} { lappend smaller $entry }
    }
    foreach entry [lsort -integer -decreasing -index 1 $smaller] {
      lappend moves [list size [lindex $entry 2]]
    }
  }
  return $moves
}

# ----------------------------------------------------------------------------
# Swaps, one cell at a time
# ----------------------------------------------------------------------------

# Cells are taken from the most slack down. Each change is timed at once and
# taken back if the cell's setup slack falls under the floor, its hold
# slack under the hold floor or its output slew over the slew bound. The
# bound stays well inside Liberty's 320 ps, since the new wires of moved
# cells are not known yet. Threshold swaps come first over all cells, so
# that downsizing spends only the slack they leave.
set candidates {}
foreach inst [$power_block getInsts] {
  if {![power_recovery_free $inst]} continue
  lassign [power_recovery_slack $inst] setup hold slew
  if {$setup >= 1e9 || $setup < $::power_recovery_setup_floor} continue
  lappend candidates [list $inst $setup]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
utl::info FLW 1020 "[llength $candidates] cells with setup slack over $::power_recovery_setup_floor"

set changed [dict create vt 0 size 0 refused 0 undone 0]
set ::power_recovery_log {}
foreach kind {vt size} {
  if {$kind eq "size" && !$::power_recovery_resize} continue
  foreach entry $candidates {
    set inst [lindex $entry 0]
    set original [[$inst getMaster] getName]
    foreach move [power_recovery_moves $original $vt_order $masters_by_key $::power_recovery_resize [[$inst getMaster] getWidth]] {
      lassign $move move_kind target
      if {$move_kind ne $kind} continue
      set before_master [[$inst getMaster] getName]
      replace_cell [$inst getName] $target
      if {[power_recovery_fails $inst]} {
        replace_cell [$inst getName] $before_master
        dict incr changed refused
        break
      }
      dict incr changed $kind
      lappend ::power_recovery_log [list $inst $before_master $target]
    }
  }
}

# ----------------------------------------------------------------------------
# Check of the whole design
# ----------------------------------------------------------------------------

# Changes are taken back, last first, on every cell whose slack ends under a
# floor once all are made, until none is left.
for {set round 1} {$round <= 8} {incr round} {
  set kept {}
  set undone 0
  foreach entry [lreverse $::power_recovery_log] {
    lassign $entry inst before_master target
    if {[[$inst getMaster] getName] ne $target} {
      lappend kept $entry
      continue
    }
    if {[power_recovery_fails $inst]} {
      replace_cell [$inst getName] $before_master
      incr undone
    } else {
      lappend kept $entry
    }
  }
  set ::power_recovery_log [lreverse $kept]
  dict incr changed undone $undone
  utl::info FLW 1022 "round $round: $undone changes taken back"
  if {!$undone} break
}

# ----------------------------------------------------------------------------
# Power and slack after
# ----------------------------------------------------------------------------

# Counts of cells that kept a change, against their first master.
set first_master [dict create]
foreach entry $::power_recovery_log {
  lassign $entry inst before_master target
  if {![dict exists $first_master $inst]} { dict set first_master $inst $before_master }
}
set threshold_cells 0
set smaller_cells   0
dict for {inst before_master} $first_master {
  regexp {x([0-9]+f?)_ASAP7_75t_(SL|L|R)$} $before_master -> old_drive old_vt
  regexp {x([0-9]+f?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> new_drive new_vt
  if {$old_vt ne $new_vt} { incr threshold_cells }
  if {$old_drive ne $new_drive} { incr smaller_cells }
}
utl::info FLW 1021 "$threshold_cells cells to a higher threshold, $smaller_cells to a smaller drive ([dict get $changed refused] changes refused, [dict get $changed undone] taken back)"
puts "power_recovery: after"
report_power -corner $::power_recovery_power_corner
report_worst_slack -max
report_worst_slack -min
