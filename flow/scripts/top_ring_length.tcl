# ============================================================================
# top_ring_length.tcl
# Greatest wire length of the ring link's long nets
# ============================================================================

# Each ring bit's long net runs level across half the die on M6. Nets from
# the banks' south pins climb over the banks into the lowest rows of the
# band, and ring nets routed after them went round them, up to 1.3 times
# their span. Each long net is bounded to 1.05 times the distance of its
# pins plus 1 um, which the routers meet by taking these nets first. The
# rule lives in the session only, so the hooks of global routing, detailed
# routing and the ECO stage source this file.

proc ring_long_net_bounds {block} {
  set micron [$block getDbUnitsPerMicron]
  set bounds {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![string match ring_*_to_flop $name] && ![string match ring_*_to_port $name]} continue
    set centres {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {[llength $centres] != 4} {
      utl::error FLW 995 "ring long net $name has [expr {[llength $centres] / 2}] pins, not 2"
    }
    lassign $centres x1 y1 x2 y2
    set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($micron)}]
    lappend bounds $name [format %.1f [expr {1.05 * $distance + 1.0}]]
  }
  return $bounds
}

set ring_bounds [ring_long_net_bounds [ord::get_db_block]]
if {[llength $ring_bounds] != 2 * 1152} {
  utl::error FLW 996 "[expr {[llength $ring_bounds] / 2}] ring long nets found, not 1152"
}
foreach {name microns} $ring_bounds {
  bound_net_length $microns [get_nets $name]
}
puts "top_ring_length: [expr {[llength $ring_bounds] / 2}] ring long nets bounded in length"
