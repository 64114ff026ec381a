# ============================================================================
# top_centre_stacks.tcl
# Taller supply stacks along the banks' centre line
# ============================================================================

# Sign-off feeds each bank's current into the bank's M5 straps on the line
# through its centre. The grid's stacks hold two rows of cuts only, so the M8
# strap of each supply nearest that line gets, over the bank's width, two
# taller stacks in place of each one, at the strap's two edges. An M6 shape
# may not be taller than 0.64 um, which sets the rows of each, and the M6
# shapes of a stack's two lower vias are drawn alike, since M6 may not bend.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6_max_height 640

# ----------------------------------------------------------------------------
# Taller vias
# ----------------------------------------------------------------------------

# A copy of a two-row via with as many rows as the M6 limit allows. Every
# plate keeps its width, the widest of the stack on its layer, and encloses
# the outer cuts as the grid's vias do.
proc tall_via {block via rows pitch enclosure plate_widths} {
  set name "[$via getName]_tall"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }

  set columns {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut $box
      lappend columns [list [$box xMin] [$box xMax]]
    }
  }
  set columns  [lsort -unique $columns]
  set cut_half [expr {[$cut getDY] / 2}]
  set half     [expr {($rows - 1) * $pitch / 2 + $cut_half + $enclosure}]

  set tall [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} continue
    set width [dict get $plate_widths [$layer getName]]
    odb::dbBox_create $tall $layer [expr {-$width}] [expr {-$half}] $width $half
  }
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$row * $pitch - ($rows - 1) * $pitch / 2}]
    foreach column $columns {
      lassign $column x_min x_max
      odb::dbBox_create $tall [$cut getTechLayer] $x_min [expr {$y - $cut_half}] $x_max [expr {$y + $cut_half}]
    }
  }
  return $tall
}

# Cut pitch and cut height of the grid's stack vias, and the widest plate on
# each metal layer.
proc stack_geometry {vias} {
  set widths [dict create]
  foreach via $vias {
    set cut_ys {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "CUT"} {
        lappend cut_ys [expr {([$box yMin] + [$box yMax]) / 2}]
        set cut_half [expr {[$box getDY] / 2}]
        continue
      }
      set name [$layer getName]
      if {![dict exists $widths $name] || [$box xMax] > [dict get $widths $name]} {
        dict set widths $name [$box xMax]
      }
    }
    set cut_ys [lsort -integer -unique $cut_ys]
    if {[llength $cut_ys] != 2} {
      error "top_centre_stacks: [$via getName] has [llength $cut_ys] rows of cuts, expected 2"
    }
    set pitch [expr {[lindex $cut_ys 1] - [lindex $cut_ys 0]}]
  }
  list $pitch $cut_half $widths
}

# ----------------------------------------------------------------------------
# Straps nearest each bank's centre line
# ----------------------------------------------------------------------------

set stack_layers {M5 M6 M7}
set stack_enclosure 11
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
    set strap_half [expr {($strap_uy - $strap_ly) / 2}]

    set stacks {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
        set via [$wire getBlockVia]
        if {[lsearch $stack_layers [[$via getBottomLayer] getName]] < 0} continue
        lassign [$wire getViaXY] x y
        if {$y <= $strap_ly || $y >= $strap_uy || $x <= [$box xMin] || $x >= [$box xMax]} continue
        lappend stacks [list $wire $swire $via $x $y]
      }
    }
    if {![llength $stacks]} {
      error "top_centre_stacks: no stack of $name under the strap nearest the centre of [$bank getName]"
    }

    lassign [stack_geometry [lsort -unique [lmap stack $stacks {lindex $stack 2}]]] stack_pitch cut_half widths
    set rows [expr {($m6_max_height - 2 * $stack_enclosure - 2 * $cut_half) / $stack_pitch + 1}]
    set half [expr {($rows - 1) * $stack_pitch / 2 + $cut_half + $stack_enclosure}]
    foreach stack $stacks {
      lassign $stack wire swire via x y
      set tall [tall_via $block $via $rows $stack_pitch $stack_enclosure $widths]
      odb::dbSBox_destroy $wire
      foreach side {-1 1} {
        odb::dbSBox_create $swire $tall $x [expr {$y + $side * ($strap_half - $half)}] STRIPE
      }
    }

    # The grid fills the notches between the plates of its own stacks with
    # patches, which the taller stacks, whose plates are alike, leave alone.
    set patches 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getWireShapeType] ne "DRCFILL"} continue
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$y <= $strap_ly || $y >= $strap_uy || $x <= [$box xMin] || $x >= [$box xMax]} continue
        odb::dbSBox_destroy $wire
        incr patches
      }
    }

    incr swapped [llength $stacks]
    puts [format "top_centre_stacks: %s %s strap %.2f-%.2f um, %.2f um from the centre line, %d vias as two of %d rows, %d patches removed" \
      [$bank getName] $name [expr {double($strap_ly) / $dbu}] [expr {double($strap_uy) / $dbu}] \
      [expr {double($distance) / $dbu}] [llength $stacks] $rows $patches]
  }
}
puts "top_centre_stacks: $swapped vias replaced"
