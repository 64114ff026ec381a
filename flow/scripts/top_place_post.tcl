# ============================================================================
# top_place_post.tcl
# Ring output buffers, scan chains and spares after global placement
# ============================================================================

source [file join [file dirname [info script]] top_ring_hold.tcl]
source [file join [file dirname [info script]] top_intake_band.tcl]
source [file join [file dirname [info script]] top_scan_stitch.tcl]
source [file join [file dirname [info script]] top_port_buffers.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]
