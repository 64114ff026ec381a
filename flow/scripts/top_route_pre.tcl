# ============================================================================
# top_route_pre.tcl
# Routing resources of stq_top before global routing
# ============================================================================

# Layer settings, ring region and barred cells as in placement.
source [file join [file dirname [info script]] top_place.tcl]

# The store bus ends on the banks' M5 pins at their north edge. Held to M6
# and M7, the router reached those pins on M7 just inside the banks' edge,
# where the pin rows overflowed, so the bus may take M4 and M5 as well to
# come down onto them from the band.
set bus_nets {}
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend bus_nets [get_nets [[$iterm getNet] getName]]
    }
  }
}
keep_nets_on_layers M4-M7 [lsort -unique $bus_nets]
puts "top_route_pre: [llength [lsort -unique $bus_nets]] store bus nets on M4 to M7"

# The ring link's long nets are bounded in length, and so routed first.
source [file join [file dirname [info script]] top_ring_length.tcl]

# The platform holds back a quarter of every layer. The south band carries
# the bank beats to the line buffer and the machines' byte enables across the
# die, and left 11,400 tracks of overflow so, mostly on M6 around the third
# SRAM. M6 and M7 hold no supply straps of their own, only the short via
# stacks to M8, so they keep less back. The lower layers keep a margin for pin
# access.
#
# The line-buffer SRAMs close M2 to M4 over 33.6 um of the band's 40 um, so
# the nets that cross the band at an SRAM pass over it on M6 or through the
# 5 um strip above it. At the third SRAM about 1,000 nets cross, against some
# 750 at the first two, and 0.15 left 531 tracks of overflow in its column.
# At 0.10 a gcell of 0.57 um keeps all eight of its M6 tracks (seven at
# 0.15), and M2 and M4 give the strip a little more.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# The repairs would buffer every net into or over the banks against
# crosstalk, which no limit asks for. At global route that took 10,900
# buffers and overflowed the routes again, so those cures are off.
crosstalk_cures_off

# The repairs here may use the delay cells.
source [file join [file dirname [info script]] hold_delay_cells.tcl]

# ----------------------------------------------------------------------------
# SRAM pin approach
# ----------------------------------------------------------------------------

# The SRAMs' pins on M4 sit 24 nm from the SRAM's own M4 supply rails, and a
# via from M5 onto a pin breaks the end-of-line rule against them, so M5 is
# closed over each SRAM's pin column and the pins are reached on M4 from the
# west. The final report deletes the obstructions before the DEF is written.
# Each column's obstruction is made unless that same box already stands, as
# it does when the ECO sources this hook on the routed database, whatever
# other obstructions the database holds.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set reach  [expr {round(0.5 * $micron)}]
set before [expr {round(0.1 * $micron)}]
set layer  [[$block getTech] findLayer M5]

set columns_made 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  set column [list [expr {[$box xMin] - $before}] [$box yMin] [expr {[$box xMin] + $reach}] [$box yMax]]
  set standing 0
  foreach obstruction [$block getObstructions] {
    set held [$obstruction getBBox]
    if {[$held getTechLayer] eq $layer
        && [list [$held xMin] [$held yMin] [$held xMax] [$held yMax]] eq $column} {
      set standing 1
    }
  }
  if {!$standing} {
    odb::dbObstruction_create $block $layer {*}$column
    incr columns_made
  }
}
puts "top_route_pre: $columns_made routing obstructions made over the SRAM pin columns"

# ----------------------------------------------------------------------------
# Edge keep-out
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] edge_keepout.tcl]
