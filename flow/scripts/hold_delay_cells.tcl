# ============================================================================
# hold_delay_cells.tcl
# Delay cells for the repairs after the clock tree
# ============================================================================

# The platform bars every cell named *xp*, and with it the delay cells
# HB1xp67 to HB4xp67, so hold repair strings up BUFx2 and BUFx4 cells. A
# delay cell gives several times the delay of a BUFx2 for about the same
# area. The repair after the tree also mends hold as it repairs setup, so
# the delay cells are freed for each whole call of the repair, here and at
# global route, where the flow bars the platform's list again after its
# hook has run.
if {[info commands repair_timing_with_barred_delay_cells] eq ""} {
  rename repair_timing repair_timing_with_barred_delay_cells

  proc repair_timing {args} {
    set delay_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
                                            */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    set status [catch {repair_timing_with_barred_delay_cells {*}$args} result]
    set_dont_use $delay_cells
    if {$status} {
      error $result
    }
    return $result
  }
}
