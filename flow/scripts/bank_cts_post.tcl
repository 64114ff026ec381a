# ============================================================================
# bank_cts_post.tcl
# Register file clocks, propagated constraints and repair after the tree
# ============================================================================

set block  [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register file clock pins on the register tree
# ----------------------------------------------------------------------------

# Each register file gets a clock buffer of its own, driven from the net
# that feeds the leaf buffer nearest to its pins, so that it is clocked with
# the flops around it. Its pins load that leaf no further: on a shared leaf
# their 50 fF slowed the clock edge at 30 flops to 100 ps. Only leaves behind
# no clock gate count, found by walking the tree from the clock port through
# buffers and inverters.
set leaves {}
set front  [list [$block findNet clk]]
set seen   {}
while {[llength $front]} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1

  set clocks_flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      set clocks_flops 1
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
  if {$clocks_flops && $driver ne ""} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y $driver]
  }
}
if {![llength $leaves]} {
  utl::error FLW 931 "no leaf net of the register tree found"
}

set macros {}
foreach entry $::register_file_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend macros $inst_name $pin_name
}

set db [ord::get_db]
set index 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }

  set leaf_buffer [$best getInst]
  set parent_net  ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} { set parent_net [$iterm getNet] }
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "regfile_clkbuf_$index"]
  set net    [odb::dbNet_create $block "regfile_clk_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $parent_net }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  set micron [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {$pin_x - 3 * $micron}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "$inst_name clocked by regfile_clkbuf_$index from [$parent_net getName]"
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC reads off the tree once the clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# The platform's bar on *xp* cells also bars the delay cells. Only the hold
# repair may take them: one HB4xp67 gives the delay of about three BUFx2 in
# 0.10 um2 against 0.22, and at a fraction of their power. The repair here
# takes the tree's own margin, since the flow's HOLD_SLACK_MARGIN is that of
# the global route.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
set route_hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
set ::env(HOLD_SLACK_MARGIN) $route_hold_margin
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
