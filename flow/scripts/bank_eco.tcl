# ============================================================================
# bank_eco.tcl
# Power recovery, setup and hold repair on the routed bank
# ============================================================================

# Setup and hold are closed here on extracted wires, which the stages before
# only estimate. Power recovery goes first, since its threshold swaps slow
# paths and so give hold slack back.
set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
set spef_file   [file join $::env(ECO_REPORTS) eco_extracted.spef]

# ----------------------------------------------------------------------------
# Design at both corners on extracted wires
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] dont_use.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

proc placement_of {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Routing layers and edge strips as in the routing stage. The strips stand
# already, so the hook adds none.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTING_LAYER_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] edge_keepout.tcl]

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
read_spef -corner slow $spef_file
read_spef -corner fast $spef_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set before [placement_of $block]

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# The floor is the bank's setup goal of 51.3 ps at sign-off, plus up to
# 12 ps that the new wires of the cells that move can cost, less the 11 ps
# by which this extraction reads the worst path slower than sign-off at the
# least (11 to 16 ps in the builds so far). The setup repair below mends
# what ends under its margin.
set ::power_recovery_setup_floor 53.0
set ::power_recovery_max_slew    240.0
set ::power_recovery_hold_floor  [expr {$hold_margin + 5.0}]
set ::power_recovery_resize      1
source [file join [file dirname [info script]] power_recovery.tcl]
report_design_area

# ----------------------------------------------------------------------------
# Setup repair on extracted wires
# ----------------------------------------------------------------------------

# The worst paths (the dispatch tag select) moved by up to 13 ps between
# trial builds of equal settings, so the few that end under the margin are
# repaired here, where the wires are known.
repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -skip_pin_swap
report_worst_slack -max -digits 1
report_design_area

# ----------------------------------------------------------------------------
# Hold repair with delay cells
# ----------------------------------------------------------------------------

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
set after [placement_of $block]

# Nets of new, resized or moved cells lose their wires. A threshold swap
# keeps the cell's outline and pins, so its nets keep theirs.
set touched [dict create]
set swapped 0
dict for {name place} $after {
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $place} continue
    set same_outline [expr {[lrange $old 1 2] eq [lrange $place 1 2] && \
      [regsub {_(SL|L|R)$} [lindex $old 0] {}] eq [regsub {_(SL|L|R)$} [lindex $place 0] {}]}]
    if {$same_outline} {
      incr swapped
      continue
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "bank_eco: [expr {[dict size $after] - [dict size $before]}] cells added, $swapped threshold swaps, [dict size $touched] nets to route again"

global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
report_design_area

write_db $::env(ECO_OUT)
