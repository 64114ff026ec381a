# ============================================================================
# eco_wires.tcl
# Snapshot and restore of routed wires
# ============================================================================

# The detailed router, run on a routed design, also routes again some nets
# that no edit touched (wires it takes for unsound, such as tapers at pins)
# and moves others to make way. A metal-only ECO keeps every wire that its
# edit does not need, so each net's wire is taken down before the edit and
# put back, exactly, where the router changed it. wire_snapshot lists a wire
# as its decoder reads it, and wire_restore writes such a list back.

proc wire_snapshot {wire} {
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set records {}
  # decoder opcodes: path, junction, short, virtual wire, point, point with
  # extension, via, tech via, rect, iterm, bterm, rule, end
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 { lappend records [list path [$decoder getLayer] [$decoder getWireType] [$decoder getColor]] }
      1 { lappend records [list junction [$decoder getJunctionValue] [$decoder getWireType] [$decoder getRule]] }
      2 { lappend records [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] [$decoder getRule]] }
      3 { lappend records [list vwire [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType] [$decoder getRule]] }
      4 { lappend records [list point [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { lappend records [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { lappend records [list via [$decoder getJunctionId] [$decoder getVia]] }
      7 { lappend records [list tech_via [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { lappend records [list rect {*}[$decoder getRect]] }
      9 { lappend records [list iterm [$decoder getITerm]] }
      10 { lappend records [list bterm [$decoder getBTerm]] }
      11 { lappend records [list rule [$decoder getRule]] }
      12 { break }
      default { error "wire_snapshot: opcode $op" }
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $records
}

# A path's rule, where it has one, is the record after it.
proc wire_restore {net records} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set ids [dict create]
  set count [llength $records]
  for {set index 0} {$index < $count} {incr index} {
    set record [lindex $records $index]
    set next [lindex $records [expr {$index + 1}]]
    set rule NULL
    if {[lindex $next 0] eq "rule"} {
      set rule [lindex $next 1]
    }
    switch -- [lindex $record 0] {
      path {
        lassign $record - layer type color
        if {$rule ne "NULL"} {
          $encoder newPath $layer $type $rule
        } else {
          $encoder newPath $layer $type
        }
        if {$color ne "NULL" && $color ne ""} {
          $encoder setColor $color
        }
      }
      junction {
        lassign $record - junction type
        if {$rule ne "NULL"} {
          $encoder newPath [dict get $ids $junction] $type $rule
        } else {
          $encoder newPath [dict get $ids $junction] $type
        }
      }
      short {
        lassign $record - junction layer type
        if {$rule ne "NULL"} {
          $encoder newPathShort [dict get $ids $junction] $layer $type $rule
        } else {
          $encoder newPathShort [dict get $ids $junction] $layer $type
        }
      }
      vwire {
        lassign $record - junction layer type
        if {$rule ne "NULL"} {
          $encoder newPathVirtualWire [dict get $ids $junction] $layer $type $rule
        } else {
          $encoder newPathVirtualWire [dict get $ids $junction] $layer $type
        }
      }
      point     { dict set ids [lindex $record 1] [$encoder addPoint [lindex $record 2] [lindex $record 3]] }
      point_ext { dict set ids [lindex $record 1] [$encoder addPoint [lindex $record 2] [lindex $record 3] [lindex $record 4]] }
      via       { dict set ids [lindex $record 1] [$encoder addVia [lindex $record 2]] }
      tech_via  { dict set ids [lindex $record 1] [$encoder addTechVia [lindex $record 2]] }
      rect      { $encoder addRect {*}[lrange $record 1 4] }
      iterm     { $encoder addITerm [lindex $record 1] }
      bterm     { $encoder addBTerm [lindex $record 1] }
      rule      {}
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
