# ============================================================================
# top_ring_plan.tcl
# Ring flops, input buffers and output drivers at their bits
# ============================================================================

# Each ring bit crosses two banks on one M6 track, about 120 um from its edge
# to the flop in the centre channel and as far again to the other edge. No
# site lies over a bank, so a repeater that the repair adds on such a wire
# stands in a band or a channel and pulls the bit off its track. Each bit
# instead gets one input buffer at its input pin and one output driver beside
# its flop, both on the bit's row and sized for the whole wire, before global
# placement. The two cells and the two long nets between them and the flop or
# the output port's buffer are held from every repair. The flop's QN net also
# carries the scan chain, which the stitch and the reorder rewire, so it
# stays free, as does the short net from the input pin, which takes any hold
# fix of the path.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set region [$block findRegion ring]
if {$region eq "NULL"} {
  utl::error FLW 980 "the ring region is missing"
}
set column [lindex [$region getBoundaries] 0]
set core   [$block getCoreArea]

set input_master  [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster INVx6_ASAP7_75t_L]

source [file join [file dirname [info script]] top_ring_rows.tcl]

# ----------------------------------------------------------------------------
# Bits
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_ring\.(eastbound|westbound)_out\\?\[(\d+)\\?\]} [$inst getName] -> direction bit]
      && [[$inst getMaster] isSequential]} {
    dict set flops $direction $bit $inst
  }
}

set plan  {}
set count 0
foreach direction {eastbound westbound} {
  # eastbound bits enter at the west edge and leave at the east edge
  set input_side  [expr {$direction eq "eastbound" ? "west" : "east"}]
  set output_side [expr {$direction eq "eastbound" ? "east" : "west"}]

  for {set bit 0} {$bit < 288} {incr bit} {
    set flop [expr {[dict exists $flops $direction $bit] ? [dict get $flops $direction $bit] : "NULL"}]
    set input_port  [$block findBTerm "ring_${direction}_in\[$bit\]"]
    set output_port [$block findBTerm "ring_${direction}_out\[$bit\]"]
    if {$flop eq "NULL" || $input_port eq "NULL" || $output_port eq "NULL"} {
      utl::error FLW 981 "ring bit $direction $bit: flop or port missing"
    }
    set pin_box [$input_port getBBox]
    set bit_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # the flop drives the output port through one inverter
    set qn_net     [[$flop findITerm QN] getNet]
    set output_net [$output_port getNet]
    set driver ""
    foreach iterm [$output_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]
        || [[$driver findITerm A] getNet] ne $qn_net} {
      utl::error FLW 982 "ring bit $direction $bit: the output port is not driven by an inverter on the flop's QN"
    }
    $driver swapMaster $driver_master

    # flop and driver side by side in the column, the driver on the output side
    set pair_width [expr {[[$flop getMaster] getWidth] + [$driver_master getWidth]}]
    set spot [nearest_row $bit_y $pair_width [$column xMin] [$column xMax] west]
    if {$spot eq ""} {
      utl::error FLW 983 "ring bit $direction $bit: no room in the ring column near its row"
    }
    lassign $spot x row_y
    if {$output_side eq "east"} {
      fix_at $flop $x $row_y
      fix_at $driver [expr {$x + [[$flop getMaster] getWidth]}] $row_y
    } else {
      fix_at $driver $x $row_y
      fix_at $flop [expr {$x + [$driver_master getWidth]}] $row_y
    }
    $driver rename "ring_output_${direction}_$bit"

    # input buffer at the pin, taking the flop's D onto a net of its own
    set input_net [$input_port getNet]
    set buffer [odb::dbInst_create $block $input_master "ring_input_${direction}_$bit"]
    set long   [odb::dbNet_create $block "ring_${direction}_${bit}_to_flop"]
    set d_pin  [$flop findITerm D]
    $d_pin disconnect
    $d_pin connect $long
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $long
    set spot [nearest_row $bit_y [$input_master getWidth] [$core xMin] [$core xMax] $input_side]
    if {$spot eq ""} {
      utl::error FLW 984 "ring bit $direction $bit: no room at its input pin"
    }
    fix_at $buffer {*}$spot

    lappend plan [list $buffer $long] [list $driver ""]
    incr count
  }
}
global_connect

# The input buffers and their long nets are held now, and the short net
# from each input pin for the port buffering only, so that it adds no second
# buffer. The port buffering leaves an output alone whose driver is held, so
# the output drivers and their nets are held once it has put a buffer at
# each output pin (top_ring_hold.tcl).
foreach entry $plan {
  lassign $entry inst net
  if {$net ne ""} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [$net getName]]
  }
}
foreach direction {eastbound westbound} {
  for {set bit 0} {$bit < 288} {incr bit} {
    set_dont_touch [get_nets "ring_${direction}_in\[$bit\]"]
  }
}
utl::info FLW 985 "$count ring bits planned: [$input_master getName] at each input pin,\
  [$driver_master getName] beside each flop"
