# ============================================================================
# top_place.tcl
# Ring plan, intake keep-outs and bus layers
# ============================================================================

# Sourced ahead of global placement, repair_design and the timing repair
# after placement, since the layer settings are kept in the session only.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_RULES_TCL)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stq_bank"} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]

# ----------------------------------------------------------------------------
# Ring flops
# ----------------------------------------------------------------------------

# The 576 retiming flops sit in a column 5.4 um wide in the middle of the
# centre channel, over the height of the ring pins, so that each bit runs
# straight. Three flops of any drive fit side by side; the channel's outer
# strips stay free for buffers and the clock trunk.
if {[$block findRegion ring] eq "NULL"} {
  set ring_ly 1e12
  set ring_uy -1e12
  foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    set ring_ly [expr {min($ring_ly, [$box yMin])}]
    set ring_uy [expr {max($ring_uy, [$box yMax])}]
  }
  set middle     [expr {([[[lindex $banks 1] getBBox] xMax] + [[[lindex $banks 2] getBBox] xMin]) / 2}]
  set half_width [expr {round(2.7 * $dbu)}]
  set region [odb::dbRegion_create $block ring]
  odb::dbBox_create $region [expr {$middle - $half_width}] $ring_ly [expr {$middle + $half_width}] $ring_uy
  set group [odb::dbGroup_create $region ring]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_ring* [$inst getName]] && [[$inst getMaster] isSequential]} {
      $group addInst $inst
      incr count
    }
  }
  puts "top_place: $count ring flops in x [expr {($middle - $half_width) / double($dbu)}] to\
    [expr {($middle + $half_width) / double($dbu)}], y [expr {$ring_ly / double($dbu)}] to [expr {$ring_uy / double($dbu)}] um"

  # Soft blockages over the centre channel and the west and east margins,
  # from the ring pins up to the north band, keep the intake in its band
  # during global placement; repair may still buffer there.
  set core     [$block getCoreArea]
  set row_top  [[[lindex $banks 0] getBBox] yMax]
  set openings [list [$core xMin] [[[lindex $banks 0] getBBox] xMin] \
                     [[[lindex $banks 1] getBBox] xMax] [[[lindex $banks 2] getBBox] xMin] \
                     [[[lindex $banks 3] getBBox] xMax] [$core xMax]]
  foreach {lx ux} $openings {
    [odb::dbBlockage_create $block $lx $ring_uy $ux $row_top] setSoft
  }

  source [file join [file dirname [info script]] top_ring_plan.tcl]
  source [file join [file dirname [info script]] top_bus_drivers.tcl]
}

# ----------------------------------------------------------------------------
# Bus layers
# ----------------------------------------------------------------------------

# The ring link and the store bus cross the banks, where no buffer can
# stand, so they keep to M6 and M7 as the floorplan plans them. The ring's
# long nets run between its planned cells; the flops' QN nets are short.
set long_nets {}
foreach bterm [$block getBTerms] {
  if {[string match ring_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend long_nets [$bterm getNet]
  }
}
foreach net [$block getNets] {
  if {[string match ring_*_to_flop [$net getName]] || [string match ring_*_to_port [$net getName]]} {
    lappend long_nets $net
  }
}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend long_nets [$iterm getNet]
    }
  }
}
set long_nets [lsort -unique $long_nets]
keep_nets_on_layers M6-M7 [lmap net $long_nets {get_nets [$net getName]}]
puts "top_place: [llength $long_nets] ring and store bus nets on M6 to M7"
