# ============================================================================
# top_band_legal.tcl
# Intake band with legalization, until no intake cell is astray
# ============================================================================

# Legalization can put a cell moved up to the band's edge back in the row
# below it when the rows at the edge are full, so each further round moves
# the cells that are still astray four rows deeper into the band.
for {set round 0} {$round < 4} {incr round} {
  set ::intake_band_depth [expr {4 * $round}]
  source [file join [file dirname [info script]] top_intake_band.tcl]
  if {!$::intake_moved} break
  detailed_placement
}
set ::intake_band_depth 0
if {$::intake_moved} {
  source [file join [file dirname [info script]] top_intake_band.tcl]
  if {$::intake_moved} {
    utl::error FLW 979 "$::intake_moved intake cells stay below the north band after legalization"
  }
}
