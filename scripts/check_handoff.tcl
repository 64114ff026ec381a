# ============================================================================
# check_handoff.tcl
# Hand-off LEF and Liberty pins against RTL and layout
# ============================================================================

# Every mismatch is printed on a line of its own that starts with
# "mismatch", and the last line, RESULT, gives the counts.
package require json

set level   $::env(CHECK_LEVEL)
set problem 0
set shown   0

proc mismatch {text} {
  global problem shown
  incr problem
  if {$shown < 40} {
    puts "mismatch $text"
    incr shown
  }
}

# ----------------------------------------------------------------------------
# RTL ports
# ----------------------------------------------------------------------------

# bit name -> input or output, and port name -> width
set file [open $::env(CHECK_RTL_PORTS)]
set design [json::json2dict [read $file]]
close $file
if {![dict exists $design modules $level ports]} {
  error "check_handoff: the elaboration holds no module $level"
}
set rtl       [dict create]
set rtl_width [dict create]
dict for {port fields} [dict get $design modules $level ports] {
  set width  [llength [dict get $fields bits]]
  set offset [expr {[dict exists $fields offset] ? [dict get $fields offset] : 0}]
  dict set rtl_width $port $width
  if {$width == 1 && $offset == 0} {
    dict set rtl $port [dict get $fields direction]
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    dict set rtl "$port\[[expr {$offset + $bit}]\]" [dict get $fields direction]
  }
}

# Widths of every bus in a set of bit names, for the messages.
proc widths {bits} {
  set result [dict create]
  foreach bit $bits {
    regsub {\[\d+\]$} $bit {} port
    dict incr result $port
  }
  return $result
}

# Compares a view's signal pins (bit -> direction) with the RTL ports.
proc compare_with_rtl {view pins} {
  global rtl rtl_width
  set view_width [widths [dict keys $pins]]
  dict for {port width} $rtl_width {
    if {![dict exists $view_width $port]} {
      mismatch "$view: RTL port $port (width $width) has no pin"
    } elseif {[dict get $view_width $port] != $width} {
      mismatch "$view: $port is [dict get $view_width $port] bits wide, the RTL's $width"
    }
  }
  dict for {port width} $view_width {
    if {![dict exists $rtl_width $port]} {
      mismatch "$view: pin $port (width $width) is no RTL port"
    }
  }
  dict for {bit direction} $pins {
    if {[dict exists $rtl $bit] && [dict get $rtl $bit] ne $direction} {
      mismatch "$view: $bit is $direction, the RTL's [dict get $rtl $bit]"
    } elseif {![dict exists $rtl $bit] && [dict exists $rtl_width [regsub {\[\d+\]$} $bit {}]]} {
      mismatch "$view: bit $bit is not in the RTL's range"
    }
  }
}

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_KIT_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "check_handoff: the DEF holds [$block getName], not $level"
}
set die [$block getDieArea]

# A pin's edge follows from the side of the outline that its shape touches.
proc edge {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# bit -> direction, and bit -> sorted list of {layer x0 y0 x1 y1}
set def_pins   [dict create]
set def_shapes [dict create]
set def_supply [dict create]
set pin_map    [open $::env(CHECK_OUT)/pin_map.tsv w]
puts $pin_map "pin\tdirection\tedge\tlayer\tx_um\ty_um"
set micron [expr {double([$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set def_supply $name [$bterm getSigType]
    continue
  }
  dict set def_pins $name [string tolower [$bterm getIoType]]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      puts $pin_map [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [string tolower [$bterm getIoType]] \
        [edge $box] $layer [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
    }
  }
  dict set def_shapes $name [lsort $shapes]
}
close $pin_map
compare_with_rtl "DEF" $def_pins

# ----------------------------------------------------------------------------
# Hand-off LEF
# ----------------------------------------------------------------------------

read_lef $::env(CHECK_LEF)
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $level]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  error "check_handoff: [file tail $::env(CHECK_LEF)] holds no macro $level"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  mismatch "LEF: size [$master getWidth] x [$master getHeight], the DEF's outline [$die dx] x [$die dy]"
}

set lef_pins   [dict create]
set lef_supply [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supply $name [$mterm getSigType]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict exists $def_shapes $name] && [lsort $shapes] ne [dict get $def_shapes $name]} {
    mismatch "LEF: $name has shapes [lsort $shapes], the DEF's [dict get $def_shapes $name]"
  }
}
compare_with_rtl "LEF" $lef_pins

# The LEF's own pin list against the DEF's, direction by direction.
dict for {bit direction} $lef_pins {
  if {![dict exists $def_pins $bit]} {
    mismatch "LEF: pin $bit is not in the DEF"
  } elseif {[dict get $def_pins $bit] ne $direction} {
    mismatch "LEF: $bit is $direction, the DEF's [dict get $def_pins $bit]"
  }
}
dict for {bit direction} $def_pins {
  if {![dict exists $lef_pins $bit]} {
    mismatch "LEF: DEF pin $bit is missing"
  }
}
if {[lsort [dict keys $def_supply]] ne [lsort [dict keys $lef_supply]]} {
  mismatch "LEF: supply pins [lsort [dict keys $lef_supply]], the DEF's [lsort [dict keys $def_supply]]"
}
dict for {name use} $lef_supply {
  if {[dict exists $def_supply $name] && [dict get $def_supply $name] ne $use} {
    mismatch "LEF: supply $name is $use, the DEF's [dict get $def_supply $name]"
  }
}

# ----------------------------------------------------------------------------
# Liberty at each corner
# ----------------------------------------------------------------------------

set corners {}
foreach liberty $::env(CHECK_LIBS) {
  set library [file rootname [file tail $liberty]]
  lappend corners [string range $library [string length $level]+1 end]
  read_liberty $liberty
  set cell [get_lib_cells -quiet $library/$level]
  if {$cell eq ""} {
    mismatch "[file tail $liberty]: no cell $level in library $library"
    continue
  }
  set lib_pins [dict create]
  foreach pin [get_lib_pins $library/$level/*] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
  compare_with_rtl [file tail $liberty] $lib_pins
  dict for {bit direction} $lib_pins {
    if {[dict exists $def_pins $bit] && [dict get $def_pins $bit] ne $direction} {
      mismatch "[file tail $liberty]: $bit is $direction, the DEF's [dict get $def_pins $bit]"
    }
  }
}

puts [format "RESULT problems=%d rtl_bits=%d def_pins=%d lef_pins=%d supplies=%s corners=%s" \
  $problem [dict size $rtl] [dict size $def_pins] [dict size $lef_pins] \
  [join [lsort [dict keys $lef_supply]] ,] [join $corners ,]]
