# ============================================================================
# hold_delay_cells.tcl
# Delay cells for the hold repair only
# ============================================================================

# The platform bars every cell named *xp*, and with it the delay cells
# HB1xp67 to HB4xp67, so hold repair strings up BUFx2 cells: 2,300 at the
# tree's repair of release 1.2 for 800 endpoints, with shift links and port
# inputs short by up to 43 ps. A delay cell gives several times the delay of
# a BUFx2 for about the same area. The repair is wrapped so that setup is
# repaired first with the delay cells barred, and hold then with them free.
# A call that names -setup or -hold runs that repair alone, and power
# recovery passes straight through.
if {[info commands repair_timing_setup_and_hold] eq ""} {
  rename repair_timing repair_timing_setup_and_hold

  proc repair_timing {args} {
    set delay_cells [get_lib_cells -quiet {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* \
                                            */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
    if {"-recover_power" in $args} {
      return [repair_timing_setup_and_hold {*}$args]
    }
    set setup [expr {"-setup" in $args}]
    set hold  [expr {"-hold" in $args}]
    set rest  [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
    if {$setup || !$hold} {
      repair_timing_setup_and_hold -setup {*}$rest
    }
    if {$hold || !$setup} {
      unset_dont_use $delay_cells
      set status [catch {repair_timing_setup_and_hold -hold {*}$rest} result]
      set_dont_use $delay_cells
      if {$status} {
        error $result
      }
    }
  }
}
