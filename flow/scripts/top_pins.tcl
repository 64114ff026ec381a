# ============================================================================
# top_pins.tcl
# Top pins by edge, ring link and clock
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_lx [expr {double([$die xMin]) / $dbu}]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_ly [expr {double([$die yMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Ring link
# ----------------------------------------------------------------------------

# Each bit keeps one height from its west pin through its retiming flop in
# the centre channel to its east pin, so it runs straight on M6. The two
# directions alternate on every second M6 track. The link keeps to the lower
# part of the bank row (centred at 35% of its height), which leaves M6 over
# the upper part to the store bus.
set ring_pitch  0.128
set track_pitch 0.064
set track_start 0.016
set ring_bits   [llength [get_ports ring_eastbound_in*]]

set row_ly 1e9
set row_uy -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stq_bank"} continue
  set row_ly [expr {min($row_ly, double([[$inst getBBox] yMin]) / $dbu)}]
  set row_uy [expr {max($row_uy, double([[$inst getBBox] yMax]) / $dbu)}]
}
set ring_span  [expr {2 * $ring_bits * $ring_pitch}]
set ring_start [expr {$row_ly + 0.35 * ($row_uy - $row_ly) - $ring_span / 2}]
set ring_start [expr {$track_start + ceil(($ring_start - $track_start) / $track_pitch) * $track_pitch}]

# The taller supply stacks along the banks' centre line (top_centre_stacks.tcl
# names their vias *_tall) close M6 over the banks in a band, so the link
# steps over it. Without them the grid is not the one this script expects.
set band_ly 1e9
set band_uy -1e9
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [$wire getBlockVia] eq "NULL"} continue
      if {![string match *_tall [[$wire getBlockVia] getName]]} continue
      foreach box [$wire getViaBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        set band_ly [expr {min($band_ly, double([$box yMin]) / $dbu)}]
        set band_uy [expr {max($band_uy, double([$box yMax]) / $dbu)}]
      }
    }
  }
}
if {$band_ly > $band_uy} {
  error "top_pins: no centre-line stack found on M6, so the ring link's band is unknown"
}
set band_clearance 0.2
puts [format "top_pins: ring link kept off y %.3f to %.3f um" $band_ly $band_uy]

set east_y [expr {$ring_start - 2 * $ring_pitch}]
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set east_y [expr {$east_y + 2 * $ring_pitch}]
  if {$east_y + $ring_pitch > $band_ly - $band_clearance && $east_y < $band_uy + $band_clearance} {
    set east_y [expr {$band_uy + $band_clearance}]
    set east_y [expr {$track_start + ceil(($east_y - $track_start) / $track_pitch) * $track_pitch}]
  }
  set west_y [expr {$east_y + $ring_pitch}]
  place_pin -pin_name ring_eastbound_in\[$bit\]  -layer M6 -location [list $die_lx $east_y] -pin_size {0.256 0.032} -force_to_die_boundary
  place_pin -pin_name ring_eastbound_out\[$bit\] -layer M6 -location [list $die_ux $east_y] -pin_size {0.256 0.032} -force_to_die_boundary
  place_pin -pin_name ring_westbound_in\[$bit\]  -layer M6 -location [list $die_ux $west_y] -pin_size {0.256 0.032} -force_to_die_boundary
  place_pin -pin_name ring_westbound_out\[$bit\] -layer M6 -location [list $die_lx $west_y] -pin_size {0.256 0.032} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Middle of the south edge, under the centre channel that carries the trunk.
set clock_x [expr {0.012 + round(($die_lx + $die_ux) / 2 / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $die_ly] -pin_size {0.024 0.256} -force_to_die_boundary

# ----------------------------------------------------------------------------
# Top scan chains
# ----------------------------------------------------------------------------

# The top's own chains take the die in columns of equal flop counts, west to
# east in index order, and both ends of a chain come back to the south edge.
# Each scan_in and scan_out pair stands together under the middle of an
# equal share of the south edge.
set chain_first 32
set chain_count 20
set share [expr {($die_ux - $die_lx) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$chain_first + $chain}]
  set in_x  [expr {0.012 + round(($die_lx + ($chain + 0.5) * $share) / 0.048) * 0.048}]
  place_pin -pin_name scan_in\[$index\]  -layer M5 -location [list $in_x $die_ly] \
    -pin_size {0.024 0.256} -force_to_die_boundary
  place_pin -pin_name scan_out\[$index\] -layer M5 -location [list [expr {$in_x + 0.192}] $die_ly] \
    -pin_size {0.024 0.256} -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Other pins by edge
# ----------------------------------------------------------------------------

# Store port and L1 invalidation on the north edge, over the intake.
set north [lmap port [get_ports st_*] {get_name $port}]
set_io_pin_constraint -pin_names $north -region top:*

# Fabric, APB, TAP, scan and the remaining clocks and resets on the south edge.
set south {}
foreach pattern {fab_* apb_* tap_* scan_* test_mode rst_n} {
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index] && $index >= $chain_first} continue
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:*
