# ============================================================================
# top_pdn_post.tcl
# Centre-line stacks and supply bumps after the grid
# ============================================================================

source [file join [file dirname [info script]] top_centre_stacks.tcl]
source [file join [file dirname [info script]] top_bumps.tcl]
