# ============================================================================
# bank_pdn_post.tcl
# Register file vias with an M4 plate that the deck allows
# ============================================================================

# The grid joins the register files' M4 rails, 96 nm tall, to the 0.216 um
# M5 straps. Whichever via it picks, it draws the via's M4 plate as tall as
# the rail, an even multiple of the M4 minimum width, which M4.W.3 bars. Each
# such via is replaced by a copy whose M4 plate is as tall as its cuts, as
# in the kit's own V4 vias. The rail itself lies in the register file's
# abstract and is not drawn.
set block     [ord::get_db_block]
set m4        [[$block getDataBase] getTech]
set m4        [$m4 findLayer M4]
set min_width [$m4 getWidth]

# ----------------------------------------------------------------------------
# Vias whose M4 plate is barred
# ----------------------------------------------------------------------------

proc barred_plate {via layer min_width} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $layer} continue
    set height [$box getDY]
    if {$height % $min_width == 0 && ($height / $min_width) % 2 == 0} {
      return 1
    }
  }
  return 0
}

# A copy with the M4 plate cut down to the height of the cuts.
proc low_plate_via {block via layer} {
  set name "[$via getName]_m4"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set cut_ly {}
  set cut_uy {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] ne "CUT"} continue
    if {$cut_ly eq "" || [$box yMin] < $cut_ly} { set cut_ly [$box yMin] }
    if {$cut_uy eq "" || [$box yMax] > $cut_uy} { set cut_uy [$box yMax] }
  }
  set copy [odb::dbVia_create $block $name]
  foreach box [$via getBoxes] {
    set ly [$box yMin]
    set uy [$box yMax]
    if {[$box getTechLayer] eq $layer} {
      set ly $cut_ly
      set uy $cut_uy
    }
    odb::dbBox_create $copy [$box getTechLayer] [$box xMin] $ly [$box xMax] $uy
  }
  return $copy
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

set replaced 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    set found {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      set via [$wire getBlockVia]
      if {![barred_plate $via $m4 $min_width]} continue
      lappend found [list $wire $via {*}[$wire getViaXY] [$wire getWireShapeType]]
    }
    foreach item $found {
      lassign $item wire via x y shape
      set copy [low_plate_via $block $via $m4]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $copy $x $y $shape
      incr replaced
    }
  }
}
if {$replaced == 0} {
  error "bank_pdn_post: no via with a barred M4 plate found; the grid has changed, review this script"
}
puts "bank_pdn_post: $replaced vias given an M4 plate as tall as their cuts"
