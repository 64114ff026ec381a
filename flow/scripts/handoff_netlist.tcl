# ============================================================================
# handoff_netlist.tcl
# Final netlists with and without physical-only cells
# ============================================================================

set name $::env(HANDOFF_NAME)
set out  $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# A cell is physical-only when its master has no signal pin at all: fill,
# well taps and decaps. Tie cells drive a constant into the logic and stay.
set physical {}
set counts   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $counts $master_name]} {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical $master_name
    }
    dict set counts $master_name 0
  }
  dict incr counts $master_name
}
set physical [lsort $physical]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The logical netlist is for timing and simulation. The physical one holds
# every placed cell with its supply pins, for layout-versus-schematic.
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_physical.v

set report [open $out/${name}_netlist.txt w]
puts $report "instances [llength [$block getInsts]]"
set removed 0
foreach master_name $physical {
  set count [dict get $counts $master_name]
  puts $report "physical-only $master_name $count"
  incr removed $count
}
puts $report "physical-only instances $removed, left out of $name.v"
close $report
