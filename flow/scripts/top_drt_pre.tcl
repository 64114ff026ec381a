# ============================================================================
# top_drt_pre.tcl
# Net rules again for detailed routing
# ============================================================================

# The net rules are kept in the session only, so the detailed router gets
# the ring link's length bounds again here.
source $::env(LAYOUT_RULES_TCL)
source [file join [file dirname [info script]] top_ring_length.tcl]
