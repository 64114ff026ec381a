# ============================================================================
# top_centre_stacks.tcl
# Full-row supply stacks along the banks' centre line
# ============================================================================

# Sign-off feeds each bank's current into the bank's M5 straps on the line
# through its centre. The grid's stacks hold two rows of cuts only, so the M8
# strap of each supply nearest that line gets stacks with every row that fits
# it, over the bank's width. Elsewhere two rows stay, since full stacks close
# M6 under the strap to signals.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Full-row vias
# ----------------------------------------------------------------------------

# A copy of a two-row via with as many rows as fit the strap's height. Metal
# keeps its enclosure of the outer cuts, and a plate that already spans the
# strap keeps its size.
proc full_row_via {block via strap_height} {
  set name "[$via getName]_full"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }

  set cuts {}
  set plates {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      lappend cuts $box
    } else {
      lappend plates $box
    }
  }
  set cut_ys [lsort -integer -unique [lmap box $cuts {expr {([$box yMin] + [$box yMax]) / 2}}]]
  if {[llength $cut_ys] != 2} {
    error "top_centre_stacks: [$via getName] has [llength $cut_ys] rows of cuts, expected 2"
  }
  set pitch    [expr {[lindex $cut_ys 1] - [lindex $cut_ys 0]}]
  set cut_half [expr {[[lindex $cuts 0] getDY] / 2}]
  set old_half [expr {$pitch / 2 + $cut_half}]

  set enclosure 0
  foreach plate $plates {
    if {[$plate yMax] >= $strap_height / 2} continue
    set enclosure [expr {max($enclosure, [$plate yMax] - $old_half)}]
  }
  set rows [expr {($strap_height - 2 * $enclosure - 2 * $cut_half) / $pitch + 1}]
  set rows_half [expr {($rows - 1) * $pitch / 2 + $cut_half}]

  set full [odb::dbVia_create $block $name]
  foreach plate $plates {
    set half [expr {[$plate yMax] >= $strap_height / 2 ? [$plate yMax] : $rows_half + [$plate yMax] - $old_half}]
    odb::dbBox_create $full [$plate getTechLayer] [$plate xMin] [expr {-$half}] [$plate xMax] $half
  }
  set cut [lindex $cuts 0]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row * $pitch - ($rows - 1) * $pitch / 2}]
    odb::dbBox_create $full [$cut getTechLayer] [$cut xMin] [expr {$y - $cut_half}] [$cut xMax] [expr {$y + $cut_half}]
  }
  return $full
}

# ----------------------------------------------------------------------------
# Straps nearest each bank's centre line
# ----------------------------------------------------------------------------

set stack_layers {M5 M6 M7}
set swapped 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "stq_bank"} continue
  set box    [$bank getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set nearest {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
        set distance [expr {max(0, max([$wire yMin] - $centre, $centre - [$wire yMax]))}]
        if {![llength $nearest] || $distance < [lindex $nearest 0]} {
          set nearest [list $distance [$wire yMin] [$wire yMax]]
        }
      }
    }
    lassign $nearest distance strap_ly strap_uy

    set count 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        set via [$wire getBlockVia]
        if {[lsearch $stack_layers [[$via getBottomLayer] getName]] < 0} continue
        lassign [$wire getViaXY] x y
        if {$y <= $strap_ly || $y >= $strap_uy || $x <= [$box xMin] || $x >= [$box xMax]} continue
        set full [full_row_via $block $via [expr {$strap_uy - $strap_ly}]]
        odb::dbSBox_destroy $wire
        odb::dbSBox_create $swire $full $x $y STRIPE
        incr count
      }
    }
    if {!$count} {
      error "top_centre_stacks: no stack of $name under the strap nearest the centre of [$bank getName]"
    }
    incr swapped $count
    puts [format "top_centre_stacks: %s %s strap %.2f-%.2f um, %.2f um from the centre line, %d vias" \
      [$bank getName] $name [expr {double($strap_ly) / $dbu}] [expr {double($strap_uy) / $dbu}] \
      [expr {double($distance) / $dbu}] $count]
  }
}
puts "top_centre_stacks: $swapped vias with every row"
