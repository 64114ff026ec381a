# ============================================================================
# top_intake_band.tcl
# Intake cells back into the north band
# ============================================================================

# The intake stands in the north band, above the bank row. Global placement
# leaves a few of its bank-steering registers in the channels below the
# band, close to the banks' store bus pins, and each repair that legalizes
# may push a cell at the band's lower edge a row down. Each such cell is
# moved straight up to the band's lower edge, and detailed placement then
# finds it a legal site there. This runs after global placement and again
# after every repair that can move intake cells. A placement region held the
# intake too, but in the build that tried it none of the tree's 1,344 clock
# buffers stood in the band, and the leaf nets of the intake's 2,000
# registers climbed into it from below.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set row_uy 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stq_bank"} {
    set row_uy [expr {max($row_uy, [[$inst getBBox] yMax])}]
  }
}
if {!$row_uy} {
  error "top_intake_band: no bank found"
}
# clear of the banks' halo, and a few rows deeper on a second try
set band_ly [expr {$row_uy + round(1.08 * $dbu)}]
set depth   [expr {[info exists ::intake_band_depth] ? $::intake_band_depth : 0}]
set target  [expr {$band_ly + $depth * round(0.27 * $dbu)}]

set moved {}
foreach inst [$block getInsts] {
  if {![string match u_intake* [$inst getName]] || ![[$inst getMaster] isCore]} continue
  if {[[$inst getBBox] yMin] >= $band_ly} continue
  lassign [$inst getLocation] x y
  $inst setLocation $x $target
  lappend moved [$inst getName]
}
set ::intake_moved [llength $moved]
puts "top_intake_band: [llength $moved] intake cells moved up to y\
  [expr {$target / double($dbu)}] um [lrange $moved 0 4]"
