# ============================================================================
# top_route_post.tcl
# Intake band again after the repair at global route
# ============================================================================

# Cells moved here get their nets routed again by the incremental global
# route, which also renews the guides that detailed routing reads.
global_route -start_incremental
source [file join [file dirname [info script]] top_band_legal.tcl]
global_route -end_incremental
