# ============================================================================
# top_band_after_repair.tcl
# Intake band again after the repair after placement
# ============================================================================

source [file join [file dirname [info script]] top_band_legal.tcl]
estimate_parasitics -placement
