# ============================================================================
# bank_place_repair_post.tcl
# Hold buffers of the ideal clock taken out
# ============================================================================

# The repairs at the floorplan and after placement time hold on an ideal
# clock, which the tree then changes on every path, and pad it with BUFx2,
# since the delay cells are barred there. Their buffers are taken out, and
# hold is repaired after the tree with the delay cells instead.
set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend hold_buffers [$inst getName]
  }
}

# An empty list would strip every buffer of the design.
if {[llength $hold_buffers]} {
  remove_buffers [get_cells $hold_buffers]
  detailed_placement
}
utl::info FLW 1030 "[llength $hold_buffers] hold buffers of the ideal clock taken out"
