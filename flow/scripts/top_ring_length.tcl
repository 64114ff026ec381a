# ============================================================================
# top_ring_length.tcl
# Greatest wire length of the ring link's long nets
# ============================================================================

# Each ring bit's long net runs level across half the die on M6, between its
# planned cells. The banks' pins on their south edge are reached from the
# south band, and the router took many of those nets up over the banks on M6
# and M7, into the lowest rows of the ring's band. Routed after them, the
# lowest ring nets there climbed round them: one layout had two input paths
# and five output paths over 1.2 times their span, the worst 1.32, and 30
# long nets over 1.1 times the distance of their pins, while the median net
# took 0.6 um more than that distance. Each long net is therefore bounded to
# 1.05 times the distance of its pins plus 1 um, which the routers meet by
# routing these nets first and moving them last.
# Sourced by the hooks of global routing, detailed routing and the ECO
# stage, since the rule is kept in the session only.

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
