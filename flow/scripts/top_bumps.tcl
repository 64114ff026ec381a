# ============================================================================
# top_bumps.tcl
# Supply bumps of stq_top as source points
# ============================================================================

# VDD and VSS bumps each lie on a 50 um grid over the whole outline. A bump
# is modelled by its 16 um pad: every M9 strap of its net under the pad is fed
# at eight points, 2 um apart over the pad's height, as the pad's cuts onto
# the strap would.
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

# Both grids share their rows, and a VSS bump stands half a pitch east of each
# VDD bump. The columns are centred on the die. The rows, as many as the
# outline holds with every pad inside it, are shifted as close to the banks'
# centre line as the outline allows, because sign-off feeds each bank's
# current on that line.
set half [expr {$bump_pitch / 2}]
set free_x [expr {$die_width - $pad_size}]
set first_x [expr {$pad_size / 2 + ($free_x - $half * floor($free_x / $half)) / 2}]

set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stq_bank"} continue
  set box [$inst getBBox]
  lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set centre_line [lindex [lsort -unique -real $centres] 0]
set rows     [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set lowest   [expr {$pad_size / 2}]
set highest  [expr {$die_height - $pad_size / 2 - ($rows - 1) * $bump_pitch}]
set first_y  $lowest
set best     1e9
for {set row 0} {$row < $rows} {incr row} {
  set candidate [expr {min($highest, max($lowest, $centre_line - $row * $bump_pitch))}]
  set distance  [expr {abs($candidate + $row * $bump_pitch - $centre_line)}]
  if {$distance < $best} {
    set best    $distance
    set first_y $candidate
  }
}
puts [format "top_bumps: %d rows from %.2f um, the nearest %.2f um from the centre line at %.2f um" \
  $rows $first_y $best $centre_line]

set bumps [dict create VDD {} VSS {}]
for {set i 0} {$first_x + $i * $half <= $die_width - $pad_size / 2} {incr i} {
  for {set j 0} {$j < $rows} {incr j} {
    set net [expr {$i % 2 ? "VSS" : "VDD"}]
    dict lappend bumps $net [list [expr {$first_x + $i * $half}] [expr {$first_y + $j * $bump_pitch}]]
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
