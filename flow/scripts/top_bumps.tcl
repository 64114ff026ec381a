# ============================================================================
# top_bumps.tcl
# Supply bumps of stq_top as source points
# ============================================================================

# VDD and VSS bumps each lie on a 50 um grid over the whole outline, the VSS
# grid offset by half a pitch in both directions. A bump is modelled by its
# 16 um pad: every M9 strap of its net under the pad is fed at eight points,
# 2 um apart over the pad's height, as the pad's cuts onto the strap would.
set bump_pitch 50.0
set pad_size   16.0
set volts      [dict create VDD 0.63 VSS 0.0]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Bump lattice
# ----------------------------------------------------------------------------

# Both grids together form a lattice of half the pitch, centred on the die,
# with every pad inside the outline.
set half [expr {$bump_pitch / 2}]
set free_x [expr {$die_width - $pad_size}]
set free_y [expr {$die_height - $pad_size}]
set first_x [expr {$pad_size / 2 + ($free_x - $half * floor($free_x / $half)) / 2}]
set first_y [expr {$pad_size / 2 + ($free_y - $half * floor($free_y / $half)) / 2}]

set bumps [dict create VDD {} VSS {}]
for {set i 0} {$first_x + $i * $half <= $die_width - $pad_size / 2} {incr i} {
  for {set j 0} {$first_y + $j * $half <= $die_height - $pad_size / 2} {incr j} {
    if {($i + $j) % 2} continue
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$first_x + $i * $half}] [expr {$first_y + $j * $half}]]
  }
}

# ----------------------------------------------------------------------------
# Source points on the M9 straps
# ----------------------------------------------------------------------------

set toml [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $toml "\[power\]"
dict for {name sites} $bumps {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]

  set vsrc [open $::env(RESULTS_DIR)/$name.vsrc w]
  set points {}
  foreach site $sites {
    lassign $site bump_x bump_y
    puts $vsrc [format "%.3f, %.3f, %.1f, %.2f" $bump_x $bump_y $pad_size [dict get $volts $name]]
    foreach strap_x $straps {
      if {abs($strap_x - $bump_x) > $pad_size / 2} continue
      foreach offset {-7.0 -5.0 -3.0 -1.0 1.0 3.0 5.0 7.0} {
        lappend points [format "\[\"M9\", %.3f, %.3f\]" $strap_x [expr {$bump_y + $offset}]]
      }
    }
  }
  close $vsrc
  if {![llength $points]} {
    error "top_bumps: no M9 strap of $name lies under any of its bumps"
  }
  puts $toml "sources.$name = \[\n  [join $points ",\n  "]\n\]"
  puts "top_bumps: $name [llength $sites] bumps, [llength $points] source points"
}
close $toml
