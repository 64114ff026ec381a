# ============================================================================
# floorplan_picture.tcl
# Floorplan picture of the routed top
# ============================================================================

read_lef $::env(TECH_LEF)
set lefs [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
foreach lef $lefs {
  read_lef $lef
}
foreach lef $::env(VIEW_BLOCK_LEFS) {
  if {$lef ni $lefs} {
    read_lef $lef
  }
}
read_def $::env(VIEW_DEF)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Register files inside the banks
# ----------------------------------------------------------------------------

# The top holds each bank as an abstract without its register files. They are
# placed here from the bank's own final DEF, for the picture only, since this
# session saves nothing.
set block_def [open $::env(VIEW_BLOCK_DEF)]
set block_design ""
set block_dbu 0
set block_macros {}
while {[gets $block_def line] >= 0} {
  regexp {^DESIGN (\S+) ;} $line -> block_design
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set block_dbu $units
  }
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master_name x y orient]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master isBlock]} {
      lappend block_macros [list $name $master $x $y $orient]
    }
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $block_def
if {$block_design ne "stq_bank" || $block_dbu == 0 || [llength $block_macros] == 0} {
  utl::error FLW 1000 "no register files of stq_bank found in $::env(VIEW_BLOCK_DEF)"
}

set dbu   [$block getDbUnitsPerMicron]
set scale [expr {double($dbu) / $block_dbu}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stq_bank"} continue
  lappend banks $inst

  # The floorplan gives every bank the same orientation, R0.
  if {[$inst getOrient] ne "R0"} {
    utl::error FLW 1001 "[$inst getName] stands in [$inst getOrient], the picture takes R0 only"
  }
  lassign [$inst getLocation] bank_x bank_y
  foreach macro $block_macros {
    lassign $macro name master x y orient
    if {$orient ni {N R0}} {
      utl::error FLW 1002 "$name stands in $orient, the picture takes N only"
    }
    set copy [odb::dbInst_create $block $master "[$inst getName].$name"]
    $copy setOrient R0
    $copy setLocation [expr {$bank_x + round($x * $scale)}] [expr {$bank_y + round($y * $scale)}]
    $copy setPlacementStatus FIRM
  }
}
if {[llength $banks] != 4} {
  utl::error FLW 1003 "expected four banks, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

# The core outline is drawn from the rows, which trace round the banks and
# split the bands. The core rectangle is drawn instead.
$block setCoreArea [$block getCoreArea]

# Display controls exist only while the GUI runs, so the view is drawn by a
# proc that gui::show calls. VIEW_SUPPLY set to 1 draws the M8 and M9 supply
# straps over the banks and register files in place of the registers and pins.
proc save_floorplan_view {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set die_x  [expr {double([$die xMax]) / $dbu}]
  set die_y  [expr {double([$die yMax]) / $dbu}]
  set supply [expr {[info exists ::env(VIEW_SUPPLY)] && $::env(VIEW_SUPPLY)}]

  # Registers, register files and the pins on M5 (north, south) and M6 (west,
  # east), without wires. Pin markers are drawn only with the pin names,
  # which are too small to show at this scale.
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M5" color "#d0d0d0"
  gui::set_display_controls "Layers/M6" color "#ff9020"
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Rows/*" visible false

  # Supply straps alone, on the two top layers
  if {$supply} {
    gui::set_display_controls "Layers/M5" visible false
    gui::set_display_controls "Layers/M6" visible false
    gui::set_display_controls "Layers/M8" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Layers/M8" color "#3070d0"
    gui::set_display_controls "Layers/M9" color "#a0a0a0"
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
  }

  # Register files in highlight group 3 (magenta), and the top's registers by
  # unit: ring in 1 (yellow), intake in 2 (cyan), the rest in 0 (green)
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[$master isBlock]} {
      if {[$master getName] ne "stq_bank"} {
        gui::highlight_inst $name 3
      }
    } elseif {[$master isSequential] && !$supply} {
      switch -glob -- $name {
        u_ring*   { gui::highlight_inst $name 1 }
        u_intake* { gui::highlight_inst $name 2 }
        default   { gui::highlight_inst $name 0 }
      }
    }
  }

  # Pin sides and bands
  set middle [expr {$die_x / 2}]
  set font 12
  add_label -position [list $middle [expr {$die_y + 9}]] -anchor "bottom center" -color white -size $font \
    "north: store port and L1 invalidation (st_)"
  add_label -position [list $middle -9] -anchor "top center" -color white -size $font \
    "south: fabric, APB, TAP, scan, clock and resets"
  foreach side {west east} x [list -9 [expr {$die_x + 9}]] anchor {"right center" "left center"} {
    add_label -position [list $x [expr {$die_y / 2 + 5}]] -anchor $anchor -color "#ff9020" -size $font "ring"
    add_label -position [list $x [expr {$die_y / 2 - 5}]] -anchor $anchor -color "#ff9020" -size $font $side
  }
  add_label -position [list -3 [expr {$die_y - 11}]] -anchor "right center" -color white -size $font "north band"
  add_label -position [list -3 21] -anchor "right center" -color white -size $font "south band"

  # Legend
  if {$supply} {
    set legend [list \
      0   -27 "#ff00ff" "register files, 4 in each bank and 4 of the line buffer" \
      0   -35 "#3070d0" "horizontal M8 straps, VDD and VSS in turn" \
      170 -35 "#a0a0a0" "vertical M9 straps, VDD and VSS in turn"]
  } else {
    set legend [list \
      0   -27 "#ff00ff" "register files, 4 in each bank and 4 of the line buffer" \
      0   -35 "#ffff00" "ring flops in the centre channel" \
      170 -27 "#00ffff" "intake registers" \
      170 -35 "#00ff00" "other registers of the top"]
  }
  lappend legend $die_x -27 white [format "die %.2f x %.2f um" $die_x $die_y]
  foreach {x y color text} $legend {
    set anchor [expr {$x == $die_x ? "right center" : "left center"}]
    add_label -position [list $x $y] -anchor $anchor -color $color -size $font $text
  }

  set left   -36
  set right  [expr {$die_x + 36}]
  save_image -area [list $left -41 $right [expr {$die_y + 18}]] \
    -resolution [expr {($right - $left) / $::env(VIEW_PIXELS)}] $::env(VIEW_IMAGE)
}

gui::show save_floorplan_view false
