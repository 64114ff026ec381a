# ============================================================================
# top_band_after_repair.tcl
# Intake band again after the repair after placement
# ============================================================================

source [file join [file dirname [info script]] top_intake_band.tcl]
if {$::intake_moved} {
  detailed_placement
  estimate_parasitics -placement
}
