# ============================================================================
# top_grt_pre.tcl
# Routing resources, and setup repair alone at global route
# ============================================================================

source [file join [file dirname [info script]] top_route_pre.tcl]

# Hold is repaired after detailed routing, on extracted wires (top_eco.tcl).
# On global-route wires the repair put some 1,900 hold buffers on 25 ends
# that missed and on the many that it judged to meet narrowly.
if {[info commands repair_timing_at_global_route] eq ""} {
  rename repair_timing repair_timing_at_global_route
  proc repair_timing {args} {
    if {"-recover_power" in $args} {
      return [repair_timing_at_global_route {*}$args]
    }
    repair_timing_at_global_route -setup {*}$args
  }
}
