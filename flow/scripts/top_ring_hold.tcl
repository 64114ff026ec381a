# ============================================================================
# top_ring_hold.tcl
# Ring output buffers at their pins and the long nets held
# ============================================================================

# Sourced after global placement. The port buffering has put a buffer in
# front of each ring output pin, and global placement left it somewhere
# along the wire. It goes back to the pin, in the bit's row, fixed there,
# so that the output driver beside the flop drives the whole span. Left
# free, legalization moved some of them 13 um in from the edge. The net
# between the two is held from here on, and the short nets from the input
# pins are freed again for hold repair. The flops may move again in
# legalization.
set block [ord::get_db_block]
set core  [$block getCoreArea]

source [file join [file dirname [info script]] top_ring_rows.tcl]

set plan_file [open $::env(REPORTS_DIR)/ring_plan.tsv w]
puts $plan_file "cell\tmaster\tx_um\ty_um\torient\tnet"
set ::dbu [$block getDbUnitsPerMicron]
proc plan_row {file inst net} {
  lassign [$inst getLocation] x y
  puts $file [join [list [$inst getName] [[$inst getMaster] getName] \
    [format %.3f [expr {$x / double($::dbu)}]] [format %.3f [expr {$y / double($::dbu)}]] \
    [$inst getOrient] [$net getName]] \t]
}

set moved 0
foreach direction {eastbound westbound} {
  set output_side [expr {$direction eq "eastbound" ? "east" : "west"}]
  for {set bit 0} {$bit < 288} {incr bit} {
    set driver [$block findInst "ring_output_${direction}_$bit"]
    set input  [$block findInst "ring_input_${direction}_$bit"]
    set port   [$block findBTerm "ring_${direction}_out\[$bit\]"]
    if {$driver eq "NULL" || $input eq "NULL" || $port eq "NULL"} {
      utl::error FLW 986 "ring bit $direction $bit: planned cell or port missing"
    }

    set buffer ""
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set long [[$driver findITerm Y] getNet]
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]
        || [[$buffer findITerm A] getNet] ne $long} {
      utl::error FLW 987 "ring bit $direction $bit: no port buffer between the output driver and its pin"
    }
    set pin_box [$port getBBox]
    set spot [nearest_row [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] \
      [[$buffer getMaster] getWidth] [$core xMin] [$core xMax] $output_side]
    if {$spot eq ""} {
      utl::error FLW 988 "ring bit $direction $bit: no room at its output pin"
    }
    lassign $spot x y
    $buffer setOrient [lindex [dict get $::row_of $y] 0]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + [[$buffer getMaster] getWidth]}]]
    incr moved

    if {[[$driver getMaster] getName] ne "INVx6_ASAP7_75t_L"} {
      utl::warn FLW 990 "ring bit $direction $bit: global placement resized the output driver, set back"
      $driver swapMaster [[ord::get_db] findMaster INVx6_ASAP7_75t_L]
    }
    $long rename "ring_${direction}_${bit}_to_port"
    set_dont_touch [get_cells [$driver getName]]
    set_dont_touch [get_nets [$long getName]]
    unset_dont_touch [get_nets "ring_${direction}_in\[$bit\]"]

    plan_row $plan_file $input [[$input findITerm Y] getNet]
    plan_row $plan_file $driver $long
  }
}
close $plan_file

# flops free again, at their rows
foreach inst [$block getInsts] {
  if {[string match u_ring* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 989 "$moved ring output buffers put back at their pins, the long nets held"
