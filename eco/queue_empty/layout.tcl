# ============================================================================
# layout.tcl
# QUEUE_EMPTY status term from spare gates
# ============================================================================

# The status copy of QUEUE_EMPTY (u_apb.queue_empty_q) also needs the store
# port register, the intake FIFO and the snoop path empty. Each of those
# flops reads 0 when empty, so the new term is the AND of their QN outputs.
# It is built from spare gates near the flops, carried to the status
# register, and ANDed there with the entries-and-machines flag. Nothing is
# placed, moved, resized or removed: only spare pins leave their tie nets,
# and the touched nets are routed again.

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_ODB)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Every signal wire as it stands in release 1.1
source flow/scripts/eco_wires.tcl
set snapshot [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set snapshot [$net getName] [wire_snapshot [$net getWire]]
  }
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Changed register
# ----------------------------------------------------------------------------

# The registers whose next state differs between the synthesis of the 1.1
# RTL and that of the patched RTL. This script builds exactly one.
set status_register {u_apb.queue_empty_q$_DFF_P_}
set changed {}
set handle [open $::env(ECO_REGISTERS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend changed [string trim $line]
  }
}
close $handle
if {$changed ne [list $status_register]} {
  utl::error FLW 1101 "changed registers are {$changed}, this ECO builds only $status_register"
}

# Flops whose zero state the new term needs, by their RTL names: the store
# port register, the intake FIFO, the store bus register, the snoop FIFO's
# count and output register, and the snoop input register.
set term_registers {
  u_intake.port_valid
  u_intake.entry_valid[0] u_intake.entry_valid[1] u_intake.entry_valid[2]
  u_intake.entry_valid[3] u_intake.entry_valid[4] u_intake.entry_valid[5]
  u_intake.bank_valid[0] u_intake.bank_valid[1] u_intake.bank_valid[2] u_intake.bank_valid[3]
  u_snoop.count[0] u_snoop.count[1] u_snoop.count[2] u_snoop.count[3]
  u_snoop.st_inv_valid
  u_snoop.in_valid
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc find_register {block name} {
  set escaped [string map {[ \\[ ] \\]} $name]
  set inst [$block findInst "${escaped}\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 1102 "register $name not found"
  }
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre_of $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Output net of a flop's QN, which reads 1 while the register holds 0
proc empty_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1103 "[$inst getName] QN drives nothing"
  }
  return $net
}

# Spare groups by number, each a dict of kind to instance
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_(\w+)$} [$inst getName] -> number kind] && $kind ne "tielo"} {
    dict set groups $number $kind $inst
  }
}
puts "eco: [dict size $groups] spare groups"

# The nearest group not yet taken. A group serves one place of the change.
set used_groups {}
proc nearest_group {point} {
  global groups used_groups
  lassign $point x y
  set best ""
  set best_distance 0
  dict for {number cells} $groups {
    if {$number in $used_groups} continue
    lassign [centre_of [dict get $cells nand2]] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $number
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1104 "no spare group left"
  }
  lappend used_groups $best
  return $best
}

# Each spare input leaves its group's tie net for a net of the change.
# Inputs not named stay tied low, which makes AOI21 with B low a NAND of A1
# and A2, OAI21 with A2 low a NAND of A1 and B, and AO22 with B1 and B2 low
# an AND of A1 and A2.
set touched_nets [dict create]
set used_spares  {}
set net_changes  [dict create]

proc note_net {net change} {
  global touched_nets net_changes
  dict set touched_nets [$net getName] $net
  if {![dict exists $net_changes [$net getName]]} {
    dict set net_changes [$net getName] $change
  }
}

# Spare gates and tie nets are dont_touch, so each is freed for its own
# change and held again after it.
proc use_spare {inst inputs output function} {
  global block used_spares
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie eq "NULL" || ![string match spare_g*_low [$tie getName]]} {
      utl::error FLW 1105 "[$inst getName]/$pin is not on its tie net"
    }
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    note_net $tie reconnected
    $iterm connect $net
    note_net $net reconnected
  }
  set net [odb::dbNet_create $block "eco_[$inst getName]"]
  [$inst findITerm $output] connect $net
  $inst setDoNotTouch 1
  note_net $net new
  lappend used_spares [list $inst $function]
  return $net
}

proc spare {group kind} {
  global groups
  return [dict get $groups $group $kind]
}

proc name_of {net} {
  return [$net getName]
}

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

source flow/scripts/top_route_pre.tcl
global_route -start_incremental

# ----------------------------------------------------------------------------
# Status register and its old input
# ----------------------------------------------------------------------------

# The register's D is a NAND of the buffered QN of queue_empty (reads 1 while
# the queue is busy) and the reset term. That NAND's busy input takes the new
# busy signal, the OR of queue_empty's QN with the missing terms.
set register [$block findInst $status_register]
set d_net    [[$register findITerm D] getNet]
set d_driver ""
foreach iterm [$d_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set d_driver [$iterm getInst]
  }
}
if {$d_driver eq "" || [[$d_driver getMaster] getName] ne "NAND2x1_ASAP7_75t_R"} {
  utl::error FLW 1106 "the D input of $status_register is not driven by a NAND2"
}

# Trace each NAND input back through buffers to the flop that drives it.
proc source_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
      continue
    }
    return $driver
  }
  return ""
}

set busy_pin ""
foreach pin {A B} {
  set flop [source_flop [[$d_driver findITerm $pin] getNet]]
  if {$flop ne "" && [$flop getName] eq {queue_empty$_DFF_P_}} {
    set busy_pin $pin
  }
}
if {$busy_pin eq ""} {
  utl::error FLW 1107 "no input of [$d_driver getName] comes from queue_empty"
}
set queue_busy_net [[$d_driver findITerm $busy_pin] getNet]
puts "eco: [$d_driver getName]/$busy_pin reads [$queue_busy_net getName] from queue_empty"

# ----------------------------------------------------------------------------
# Term flops
# ----------------------------------------------------------------------------

set term_flops [dict create]
foreach name $term_registers {
  dict set term_flops $name [find_register $block $name]
}
proc flops_of {names} {
  global term_flops
  return [lmap name $names {dict get $term_flops $name}]
}

# ----------------------------------------------------------------------------
# North band: four groups of four, ANDed
# ----------------------------------------------------------------------------

# Each quad is NOR(NAND(a, b), NAND(c, d)) in the group nearest its flops.
set quads {
  {u_intake.entry_valid[0] u_intake.entry_valid[1] u_intake.entry_valid[2] u_intake.entry_valid[3]}
  {u_intake.entry_valid[4] u_intake.entry_valid[5] u_intake.port_valid u_snoop.st_inv_valid}
  {u_snoop.count[0] u_snoop.count[1] u_snoop.count[2] u_snoop.count[3]}
  {u_intake.bank_valid[0] u_intake.bank_valid[1] u_intake.bank_valid[2] u_intake.bank_valid[3]}
}
set quad_nets   {}
set quad_groups {}
foreach quad $quads {
  set group [nearest_group [centroid [flops_of $quad]]]
  lassign [lmap name $quad {empty_net [dict get $term_flops $name]}] a b c d
  set left  [use_spare [spare $group nand2] [list A $a B $b] Y \
               "NAND2 of [lindex $quad 0] and [lindex $quad 1] empty"]
  set right [use_spare [spare $group aoi21] [list A1 $c A2 $d] Y \
               "NAND2 (AOI21, B low) of [lindex $quad 2] and [lindex $quad 3] empty"]
  lappend quad_nets [use_spare [spare $group nor2] [list A $left B $right] Y \
                       "NOR2: [join $quad {, }] all empty"]
  lappend quad_groups $group
}

# Each pair of quads is ANDed in one of its own groups, and both pairs in the
# quad group nearest the way south, whose BUFx4 then drives the wire down
# the centre channel.
set in_valid [dict get $term_flops u_snoop.in_valid]
lassign [centre_of $in_valid] south_x south_y
set by_distance [lsort -integer -index 1 [lmap group $quad_groups {
  lassign [centre_of [spare $group nand2]] x y
  list $group [expr {abs($x - $south_x) + abs($y - $south_y)}]
}]]
set last_group [lindex $by_distance 0 0]
proc pair_host {groups last_group} {
  return [lindex [lsearch -all -inline -not -exact $groups $last_group] end]
}
set first_half [use_spare [spare [pair_host [lrange $quad_groups 0 1] $last_group] ao22] \
                  [list A1 [lindex $quad_nets 0] A2 [lindex $quad_nets 1]] Y \
                  "AND2 (AO22, B low) of the first two quads"]
set second_half [use_spare [spare [pair_host [lrange $quad_groups 2 3] $last_group] ao22] \
                   [list A1 [lindex $quad_nets 2] A2 [lindex $quad_nets 3]] Y \
                   "AND2 (AO22, B low) of the last two quads"]
set north [use_spare [spare $last_group ao22] [list A1 $first_half A2 $second_half] Y \
             "AND2 (AO22, B low): port register, intake FIFO, store bus register and snoop FIFO empty"]
set north_wire [use_spare [spare $last_group buf] [list A $north] Y \
                  "repeater of the north band term"]

# ----------------------------------------------------------------------------
# Snoop input register on the way south
# ----------------------------------------------------------------------------

set group [nearest_group [centre_of $in_valid]]
set all_terms [use_spare [spare $group ao22] [list A1 $north_wire A2 [empty_net $in_valid]] Y \
                 "AND2 (AO22, B low): every new term empty"]
set south_wire [use_spare [spare $group buf] [list A $all_terms] Y \
                  "repeater of the whole new term"]

# ----------------------------------------------------------------------------
# At the status register
# ----------------------------------------------------------------------------

set group [nearest_group [centre_of $d_driver]]
set queue_idle [use_spare [spare $group inv] [list A $queue_busy_net] Y \
                  "INV: queue_empty flag"]
set status_busy [use_spare [spare $group nand2] [list A $queue_idle B $south_wire] Y \
                   "NAND2: status busy, to [$d_driver getName]/$busy_pin"]

set iterm [$d_driver findITerm $busy_pin]
$iterm disconnect
note_net $queue_busy_net reconnected
$iterm connect $status_busy

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $used_spares] spares used, [dict size $touched_nets] nets to route again"

# The touched nets stay on M2 to M6, so that M7 and up and the vias above
# M6 keep their masks. Two nets that are routed again had M5 and M6 wire in
# 1.1 (the buffered QN of queue_empty, which leaves the status NAND, and
# the QN of the store port register), so those layers change anyway.
set_net_routing -layers M2-M6 [lmap name [dict keys $touched_nets] {get_nets [string map {[ \\[ ] \\]} $name]}]

global_route -end_incremental
estimate_parasitics -global_routing

set status_pin [get_pins [$register getName]/D]
report_checks -through [get_pins [$d_driver getName]/$busy_pin] -path_delay max -corner slow \
  -fields {slew cap fanout} -digits 1 -format full_clock_expanded
report_checks -through [get_pins [$d_driver getName]/$busy_pin] -path_delay min -corner fast \
  -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route -droute_end_iter 64 -verbose 0

# Wires of the nets that the edit did not touch go back as they were. A net
# that the router had moved to make way for a new wire may then break a rule
# against that wire, which is then routed again.
proc drc_nets {block} {
  set nets {}
  set count 0
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} continue
    set count [$category getMarkerCount]
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        foreach source [$marker getSources] {
          lappend nets [$source getName]
        }
      }
    }
  }
  return [list $count [lsort -unique $nets]]
}

# A new wire that then breaks a rule against a wire put back is routed
# again. The nets it met, and every net the router moved before, are routed
# first, so that they do not give way again.
set first_nets {}
for {set round 1} {$round <= 12} {incr round} {
  set routed [dict create]
  dict for {name records} $snapshot {
    if {[dict exists $touched_nets $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL" && [wire_snapshot [$net getWire]] eq $records} continue
    dict set routed $name [wire_snapshot [$net getWire]]
    wire_restore $net $records
  }
  detailed_route -check_only
  lassign [drc_nets $block] violations nets
  puts "eco: round $round, [dict size $routed] untouched nets given back their 1.1 wires, $violations violations on [join $nets { }]"
  if {$violations == 0} break

  set again {}
  foreach name $nets {
    if {[dict exists $touched_nets $name]} {
      lappend again $name
    } else {
      lappend first_nets $name
    }
  }
  set first_nets [lsort -unique [concat $first_nets [dict keys $routed]]]
  foreach name $again {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -droute_end_iter 64 -verbose 0 -first_nets [lmap name $first_nets {get_nets [string map {[ \\[ ] \\]} $name]}]
}
if {$violations > 0} {
  utl::error FLW 1108 "$violations routing violations are left after the wires were put back"
}
global_connect

write_db $::env(ECO_OUT)

# ----------------------------------------------------------------------------
# Tables of the change
# ----------------------------------------------------------------------------

set handle [open $::env(ECO_REPORTS)/eco_spares.tsv w]
puts $handle "instance\tcell\tx_um\ty_um\tfunction"
foreach entry $used_spares {
  lassign $entry inst function
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [[$inst getMaster] getName] \
                  [expr {double($x) / $micron}] [expr {double($y) / $micron}] $function]
}
close $handle

set handle [open $::env(ECO_REPORTS)/eco_nets.tsv w]
puts $handle "net\tchange\tpins"
foreach name [lsort [dict keys $net_changes]] {
  set net [$block findNet $name]
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  puts $handle "$name\t[dict get $net_changes $name]\t[join [lsort $pins] { }]"
}
close $handle
