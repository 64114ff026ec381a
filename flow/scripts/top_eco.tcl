# ============================================================================
# top_eco.tcl
# Setup and hold repair on the routed top
# ============================================================================

# The last few paths that miss after routing are repaired on the routed
# database, on the extracted wires of its own routing: only the nets whose
# cells the repair touched are routed again, and the fill is put back. In
# release 1.2 this repair saw global-route wires, which read the ring
# outputs up to 28 ps and the intake's port inputs up to 6 ps better than
# the extracted ones, and so needed a hold margin of 15 ps, which took 933
# hold buffers. On extracted wires a margin of 2 ps left +8.7 ps at
# sign-off's fast corner, but any margin of 0 or more also pads every end
# that meets hold narrowly: some 1,000 ends took 1,875 hold buffers in one
# layout. Sign-off has read hold about 5 ps better than this extraction
# (+8.3 ps against +2.8 ps on one layout), so a margin just under 0 repairs
# every real miss and leaves the padding out.
set setup_margin 10
set hold_margin  -1

# Power is recovered after the repair, by smaller cells and higher
# thresholds on the paths that keep this much setup slack on the flow's
# extraction, which sign-off read 13 ps better in the first trial. The ring
# link's cells are held meanwhile, so that its paths keep their slack. Hold
# is mended again behind it.
set power_margin 40

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] dont_use.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

proc placement_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Every cell on a ring link path, from each ring port to its flop and from
# each flop to its port, the flop included.
proc ring_path_cells {block} {
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match ring_* [$bterm getName]]} continue
    set front [list [$bterm getNet]]
    while {[llength $front]} {
      set net   [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $cells} continue
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isSequential]} {
          lappend cells [$inst getName]
          continue
        }
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        lappend cells [$inst getName]
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend front [$other getNet]
          }
        }
      }
    }
  }
  return $cells
}

proc cell_area {block} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  return $area
}

# Nets of new, resized or moved cells lose their wires, for the incremental
# global route to wire them again.
proc unroute_touched {block before after} {
  set touched [dict create]
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $touched]
}

proc read_extracted_wires {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_REPORTS)/$name.spef
  read_spef $::env(ECO_REPORTS)/$name.spef
}

define_process_corner -ext_model_index 0 X
remove_fillers
source [file join [file dirname [info script]] top_route_pre.tcl]
read_extracted_wires eco_before
global_route -start_incremental
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before [placement_of $block]

# The store bus nets are held from the repairs before routing, behind their
# INVx8 drivers. On extracted wires a few of the longest reach the banks'
# pins with up to 0.44 ns of slew against their 0.32 ns limit, so the nets
# are freed here and the repair buffers those that miss. Routed nets are not
# cut for length alone.
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "stq_bank"} continue
  foreach iterm [$bank getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      unset_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
set ring_cells [ring_path_cells $block]
foreach name $ring_cells {
  set_dont_touch [get_cells $name]
}
set area_before [cell_area $block]
repair_timing -recover_power 100 -setup_margin $power_margin -skip_last_gasp

# On some layouts the recovery's sizing pass changes no cell and only its
# last pass recovers (3,265 cells downsized at -0.3% area, the other way
# round from the layout that once lost a whole recovery to that pass), so it
# is run again with that pass when the first run changed nothing.
if {[cell_area $block] == $area_before} {
  repair_timing -recover_power 100 -setup_margin $power_margin
}

# The recovery may also stop well above its margin with cells left to
# downsize, so it runs again with its last pass, at most twice, while it
# ends more than 2 ps above the margin and still changes cells.
set recoveries 0
while {$recoveries < 2 && [worst_slack -max] > $power_margin + 2} {
  set area_again [cell_area $block]
  repair_timing -recover_power 100 -setup_margin $power_margin
  incr recoveries
  if {[cell_area $block] == $area_again} break
}
foreach name $ring_cells {
  if {![string match ring_* $name] && ![string match output* $name]} {
    unset_dont_touch [get_cells $name]
  }
}
report_worst_slack -max -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
source [file join [file dirname [info script]] top_band_legal.tcl]
set after [placement_of $block]

set touched [unroute_touched $block $before $after]
puts "top_eco: [expr {[dict size $after] - [dict size $before]}] cells added, $touched nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter 64 -verbose 0

# Slew on the routed wires
# The repair above buffers a store bus net on its estimate of the wire to
# come. Routed, a buffer's net to all four banks took 257 um and 0.40 ns of
# slew against 0.32 ns, so slew is repaired once more on the extracted
# routing, and only the nets it changes are routed again.
read_extracted_wires eco_routed
set before [placement_of $block]
global_route -start_incremental
repair_design
detailed_placement
source [file join [file dirname [info script]] top_band_legal.tcl]
set after [placement_of $block]
set touched [unroute_touched $block $before $after]
puts "top_eco: slew on routed wires, [expr {[dict size $after] - [dict size $before]}] cells added, $touched nets to route again"
global_route -end_incremental
if {$touched > 0} {
  detailed_route -droute_end_iter 64 -verbose 0
}

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUT)
