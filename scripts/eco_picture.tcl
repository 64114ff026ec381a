# ============================================================================
# eco_picture.tcl
# The ECO's changed nets over the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
set block [ord::get_db_block]

# Supply straps would hide the change, and this session saves nothing.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Only the changed nets' wires are drawn; the other wires would hide them.
set changed {}
set handle [open $::env(VIEW_NETS)]
gets $handle
while {[gets $handle line] >= 0} {
  lappend changed [lindex [split $line "\t"] 0]
}
close $handle
foreach net [$block getNets] {
  if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} {
    error "eco_picture: net $name not in the layout"
  }
}

set die   [$block getDieArea]
set width [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / $::env(VIEW_PIXELS)}] $::env(VIEW_IMAGE)
