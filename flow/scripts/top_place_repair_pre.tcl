# ============================================================================
# top_place_repair_pre.tcl
# Setup repair alone after placement
# ============================================================================

source [file join [file dirname [info script]] top_place.tcl]

# The timing repair after placement also mends hold, on ideal clocks that
# hold nothing of the tree to come: in the first build of this release it
# put 387 hold buffers on port and store bus paths. Hold is left to the
# repairs after the tree.
if {[info commands repair_timing_setup_and_hold] eq ""} {
  rename repair_timing repair_timing_setup_and_hold
  proc repair_timing {args} {
    repair_timing_setup_and_hold -setup {*}$args
  }
}
