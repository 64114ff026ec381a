# ============================================================================
# top_ring_rows.tcl
# Free row spans for the ring's planned cells
# ============================================================================

# The flow sources hooks inside a procedure, so the row tables are global.
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows and fixed cells
# ----------------------------------------------------------------------------

set ::row_of [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set ::row_of $y [list [$row getOrient] $x [[$row getBBox] xMax]]
}
set ::row_ys     [lsort -integer [dict keys $::row_of]]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# taps and other fixed cells, as spans taken in each row
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
  if {![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_index_at {y} {
  set index [expr {int(($y - [lindex $::row_ys 0]) / $::row_height)}]
  expr {max(0, min($index, [llength $::row_ys] - 1))}
}

# First free span of WIDTH in row Y between LOW and HIGH, from the west end
# (or the east end when FROM is east). Returns the span's x, or "".
proc free_x {y width low high from} {
  set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
  set spans [lsort -integer -index 0 $spans]
  if {$from eq "east"} {
    set x [expr {$high - $width}]
    foreach span [lreverse $spans] {
      lassign $span lx ux
      if {$lx >= $x + $width} continue
      if {$ux <= $x} break
      set x [expr {$lx - $width}]
    }
  } else {
    set x $low
    foreach span $spans {
      lassign $span lx ux
      if {$ux <= $x} continue
      if {$lx >= $x + $width} break
      set x $ux
    }
  }
  if {$from eq "east"} {
    set x [expr {$::site_width * int(floor(double($x) / $::site_width))}]
  } else {
    set x [expr {$::site_width * int(ceil(double($x) / $::site_width))}]
  }
  if {$x < $low || $x + $width > $high} {
    return ""
  }
  return $x
}

# Place INST with its west edge at X in row Y, fixed, and take the span.
# The orientation goes first, since a flipped orientation set after the
# location moves the cell by a row.
proc fix_at {inst x y} {
  $inst setOrient [lindex [dict get $::row_of $y] 0]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# Nearest row to Y, within 20 rows, with a free span for WIDTH.
proc nearest_row {y width low high from} {
  set home [row_index_at $y]
  for {set step 0} {$step < 20} {incr step} {
    foreach index [lsort -unique [list [expr {$home + $step}] [expr {$home - $step}]]] {
      if {$index < 0 || $index >= [llength $::row_ys]} continue
      set row_y [lindex $::row_ys $index]
      set x [free_x $row_y $width $low $high $from]
      if {$x ne ""} {
        return [list $x $row_y]
      }
    }
  }
  return ""
}

