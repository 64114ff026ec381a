# ============================================================================
# check_floorplan.tcl
# Floorplan, scan and ring targets of a level
# ============================================================================

# Run by check_floorplan.sh on the floorplan DEF, on the placed DEF and, at
# the top, on the final DEF. Every rule prints PASS, FAIL or SKIP with its
# figure; the session exits with 1 on any FAIL, and on any error, since a
# check that cannot run fails.

set level  $env(CHECK_LEVEL)
set stage  $env(CHECK_STAGE)
set config $env(CHECK_CONFIG)

foreach lef $env(CHECK_LEFS) {
  read_lef $lef
}
read_def $env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set skips    0

proc result {verdict rule detail} {
  puts [format "%-4s %-24s %s" $verdict $rule $detail]
  if {$verdict eq "FAIL"} { incr ::failures }
  if {$verdict eq "SKIP"} { incr ::skips }
}

proc check {ok rule detail} {
  result [expr {$ok ? "PASS" : "FAIL"}] $rule $detail
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc box_um {box} {
  format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Instances whose master matches, in name order (u_bank0 before u_bank1).
proc instances_of_master {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

# The flow settings of the level, as written in its config.mk.
proc setting {name} {
  set text [read [set channel [open $::config]]]
  close $channel
  if {![regexp -line "^(?:override +)?export +$name +=(.*)$" $text -> value]} {
    error "$name is not set in $::config"
  }
  string trim $value
}

proc layer_number {name} {
  [[[ord::get_db] getTech] findLayer $name] getRoutingLevel
}

# ----------------------------------------------------------------------------
# Targets of each level
# ----------------------------------------------------------------------------

# ports: pattern, edge; the first pattern that matches a port binds.
set targets {
  stq_top {
    ratio        1.5
    utilization  {max 0.54}
    channel      12.0
    halo         1.0
    layers       {M2 M7}
    supply       {M8 M9}
    bank_count   4
    sram_master  fakeregfile_128x64
    sram_count   4
    ports {
      st_*                 north
      fab_*                south
      apb_*                south
      tap_*                south
      scan_*               south
      test_mode            south
      rst_n                south
      clk                  south
      ring_eastbound_in*   west
      ring_westbound_out*  west
      ring_eastbound_out*  east
      ring_westbound_in*   east
    }
    chain_length 600
    chain_balance 0.02
    ring_bits    288
    ring_wire    1.2
  }
  stq_bank {
    utilization  {target 0.54 tolerance 0.02}
    halo         1.0
    layers       {M2 M5}
    sram_master  fakeregfile_64x64
    sram_count   4
    ports {
      in_*       north
      *          south
    }
    chain_length 600
    chain_balance 0.02
  }
}
if {![dict exists $targets $level]} {
  error "no targets for level $level"
}
set target [dict get $targets $level]

set die   [$block getDieArea]
set core  [$block getCoreArea]
set banks [instances_of_master stq_bank]
set srams [instances_of_master [dict get $target sram_master]]

proc std_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Bank row and bands of the top
if {$level eq "stq_top"} {
  if {[llength $banks] != [dict get $target bank_count]} {
    error "found [llength $banks] stq_bank instances, expected [dict get $target bank_count]"
  }
  set row_lx [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]]
  set row_ux [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] xMax}]]
  set row_ly [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] yMin}]]
  set row_uy [tcl::mathfunc::max {*}[lmap bank $banks {[$bank getBBox] yMax}]]
  set centre_lx [[[lindex $banks 1] getBBox] xMax]
  set centre_ux [[[lindex $banks 2] getBBox] xMin]
}

# ============================================================================
# Floorplan stage: outline, start utilization and flow settings
# ============================================================================

if {$stage eq "floorplan"} {

  # outline
  if {[dict exists $target ratio]} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    check [expr {abs($ratio - [dict get $target ratio]) <= 0.005 * [dict get $target ratio]}] \
      outline [format "die %.3f x %.3f um, width/height %.4f (target %.1f)" \
        [um [$die dx]] [um [$die dy]] $ratio [dict get $target ratio]]
    lassign [setting DIE_AREA] lx ly ux uy
    set ratio [expr {($ux - $lx) / ($uy - $ly)}]
    check [expr {abs($ratio - [dict get $target ratio]) <= 0.005 * [dict get $target ratio]}] \
      outline_setting [format "DIE_AREA width/height %.4f" $ratio]
  }

  # start utilization
  set utilization [dict get $target utilization]
  if {$level eq "stq_top"} {
    # Only registers and instantiated cells keep their unit's name, so the
    # intake's logic is taken in the design's ratio of all cells to named ones.
    set north 0.0
    set named 0.0
    set total 0.0
    set channel 0.0
    foreach inst [std_cells] {
      set area [cell_area $inst]
      set total [expr {$total + $area}]
      if {[string match u_* [$inst getName]]} {
        set named [expr {$named + $area}]
      }
      if {[string match u_intake* [$inst getName]]} {
        set north [expr {$north + $area}]
      } elseif {[string match u_ring* [$inst getName]]} {
        set channel [expr {$channel + $area}]
      }
    }
    set north [expr {$north * $total / $named}]
    set south [expr {$total - $north - $channel}]
    set core_width [um [$core dx]]
    set north_area [expr {$core_width * [um [expr {[$core yMax] - $row_uy}]]}]
    set south_area [expr {$core_width * [um [expr {$row_ly - [$core yMin]}]]}]
    foreach sram $srams {
      set south_area [expr {$south_area - [cell_area $sram]}]
    }
    set limit [dict get $utilization max]
    set used [expr {$north / $north_area}]
    check [expr {$used <= $limit + 0.005}] utilization_north \
      [format "intake with its logic %.1f um2 in %.1f um2, %.1f%% (at most %.0f%%)" $north $north_area [expr {100 * $used}] [expr {100 * $limit}]]
    set used [expr {$south / $south_area}]
    check [expr {$used <= $limit + 0.005}] utilization_south \
      [format "cells %.1f um2 in %.1f um2 beside the SRAMs, %.1f%% (at most %.0f%%)" $south $south_area [expr {100 * $used}] [expr {100 * $limit}]]
    set channel_area [expr {[um [expr {$centre_ux - $centre_lx}]] * [um [expr {$row_uy - $row_ly}]]}]
    set used [expr {$channel / $channel_area}]
    check [expr {$used <= $limit + 0.005}] utilization_channel \
      [format "ring flops %.1f um2 in the centre channel of %.1f um2, %.1f%%" $channel $channel_area [expr {100 * $used}]]
  } else {
    # cells, taps and macros over the core, as the placement figures count
    set used_area 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE ENDCAP_POST BLOCK}} continue
      set used_area [expr {$used_area + [cell_area $inst]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used [expr {$used_area / $core_area}]
    set goal [dict get $utilization target]
    check [expr {abs($used - $goal) <= [dict get $utilization tolerance]}] utilization \
      [format "cells, taps and SRAMs %.1f um2 in a core of %.1f um2, %.1f%% (%.0f%% within %.0f points)" \
        $used_area $core_area [expr {100 * $used}] [expr {100 * $goal}] [expr {100 * [dict get $utilization tolerance]}]]
  }

  # halo settings
  foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    set value [setting $name]
    check [expr {$value >= [dict get $target halo]}] [string tolower $name] \
      "$value um (at least [dict get $target halo])"
  }

  # rows kept out of every halo
  set halo [expr {round([dict get $target halo] * $dbu)}]
  set crossing {}
  foreach macro [instances_of_master fakeregfile*] {
    set mbox [$macro getBBox]
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      if {[$rbox xMin] < [$mbox xMax] + $halo && [$rbox xMax] > [$mbox xMin] - $halo &&
          [$rbox yMin] < [$mbox yMax] + $halo && [$rbox yMax] > [$mbox yMin] - $halo} {
        lappend crossing "[$row getName] at [$macro getName]"
      }
    }
  }
  check [expr {![llength $crossing]}] halo_rows \
    "[llength $crossing] rows within [dict get $target halo] um of an SRAM [lrange $crossing 0 2]"

  # routing layer settings
  lassign [dict get $target layers] low high
  check [expr {[setting MIN_ROUTING_LAYER] eq $low && [setting MAX_ROUTING_LAYER] eq $high}] routing_layers \
    "MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER], MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER] (target $low to $high)"
}

# ============================================================================
# Placement stage: macros, keep-outs, pins, regions, layers and chains
# ============================================================================

if {$stage eq "place"} {

  # every instance placed
  set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
  check [expr {![llength $unplaced]}] placed "[llength $unplaced] unplaced instances [lrange $unplaced 0 4]"

  # ----------------------------------------------------------------------------
  # Bank row and channels
  # ----------------------------------------------------------------------------

  if {$level eq "stq_top"} {
    set orients [lsort -unique [lmap bank $banks {$bank getOrient}]]
    set ys      [lsort -unique [lmap bank $banks {[$bank getBBox] yMin}]]
    check [expr {[llength $orients] == 1}] bank_orientation "orientations $orients"
    check [expr {[llength $ys] == 1}] bank_row "bottom edges at [lmap y $ys {um $y}] um"

    set order [lmap bank [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks] {$bank getName}]
    check [expr {$order eq [lmap bank $banks {$bank getName}]}] bank_order "west to east: $order"

    set widest 0.0
    set gaps {}
    foreach west [lrange $banks 0 end-1] east [lrange $banks 1 end] {
      set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend gaps [format %.3f $gap]
      set widest [expr {max($widest, $gap)}]
    }
    check [expr {$widest <= [dict get $target channel] && [tcl::mathfunc::min {*}$gaps] >= 0}] channels \
      "$gaps um (at most [dict get $target channel])"
  }

  # ----------------------------------------------------------------------------
  # SRAMs
  # ----------------------------------------------------------------------------

  check [expr {[llength $srams] == [dict get $target sram_count]}] sram_count \
    "[llength $srams] of [dict get $target sram_master]"
  set orients [lsort -unique [lmap sram $srams {$sram getOrient}]]
  check [expr {[llength $orients] == 1}] sram_orientation "orientations $orients"

  # The signal pins of each SRAM face free rows: no macro within 4 um of the
  # edge that carries them.
  set blocked {}
  foreach sram $srams {
    set pins_lx 1e12
    set pins_ux -1e12
    foreach iterm [$sram getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pins_lx [expr {min($pins_lx, [[$iterm getBBox] xMin])}]
      set pins_ux [expr {max($pins_ux, [[$iterm getBBox] xMax])}]
    }
    set box [$sram getBBox]
    set reach [expr {round(4.0 * $dbu)}]
    if {$pins_ux - [$box xMin] < [$box getDX] / 4} {
      set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } elseif {[$box xMax] - $pins_lx < [$box getDX] / 4} {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } else {
      lappend blocked "[$sram getName] (pins on no side edge)"
      continue
    }
    foreach other [concat $banks $srams] {
      if {$other eq $sram} continue
      set obox [$other getBBox]
      if {[$obox xMin] < [lindex $front 2] && [$obox xMax] > [lindex $front 0] &&
          [$obox yMin] < [lindex $front 3] && [$obox yMax] > [lindex $front 1]} {
        lappend blocked "[$sram getName] by [$other getName]"
      }
    }
  }
  check [expr {![llength $blocked]}] sram_pin_side "[llength $blocked] SRAMs face a macro $blocked"

  # ----------------------------------------------------------------------------
  # Keep-outs
  # ----------------------------------------------------------------------------

  set halo [expr {round([dict get $target halo] * $dbu)}]
  set intruders {}
  set macros [concat $banks $srams]
  foreach inst [std_cells] {
    set box [$inst getBBox]
    foreach macro $macros {
      set mbox [$macro getBBox]
      if {[$box xMin] < [$mbox xMax] + $halo && [$box xMax] > [$mbox xMin] - $halo &&
          [$box yMin] < [$mbox yMax] + $halo && [$box yMax] > [$mbox yMin] - $halo} {
        lappend intruders "[$inst getName] at [$macro getName]"
      }
    }
  }
  # Global placement leaves cells off the rows, so the halo is judged there
  # by the rows of the floorplan stage, and by the cells only once legalized.
  if {[info exists env(CHECK_LEGALIZED)] && !$env(CHECK_LEGALIZED)} {
    result SKIP macro_halo "cells not legalized yet ([llength $intruders] over a halo); rows checked at the floorplan"
  } else {
    check [expr {![llength $intruders]}] macro_halo \
      "[llength $intruders] cells within [dict get $target halo] um of a macro [lrange $intruders 0 2]"
  }

  # ----------------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------------

  set misplaced {}
  set counted 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    foreach {pattern side} [dict get $target ports] {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    set box [$bterm getBBox]
    set found [expr {
      [$box yMax] >= [$die yMax] ? "north" :
      [$box yMin] <= [$die yMin] ? "south" :
      [$box xMin] <= [$die xMin] ? "west"  :
      [$box xMax] >= [$die xMax] ? "east"  : "inside"}]
    incr counted
    if {$found ne $edge} {
      lappend misplaced "$name $found"
    }
  }
  check [expr {![llength $misplaced]}] pin_sides \
    "$counted pins, [llength $misplaced] on a wrong edge [lrange $misplaced 0 4]"

  if {$level eq "stq_top"} {
    # clock at the middle of the south edge
    set box [[$block findBTerm clk] getBBox]
    set offset [um [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
    check [expr {abs($offset) <= 5.0}] clock_pin [format "%.3f um from the middle of the south edge" $offset]

    # each ring bit at one height on both edges
    set uneven {}
    set bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] ring_eastbound_in*]]
    for {set bit 0} {$bit < $bits} {incr bit} {
      foreach {west east} {ring_eastbound_in ring_eastbound_out ring_westbound_out ring_westbound_in} {
        set west_box [[$block findBTerm $west\[$bit\]] getBBox]
        set east_box [[$block findBTerm $east\[$bit\]] getBBox]
        if {[$west_box yMin] != [$east_box yMin]} {
          lappend uneven "$west\[$bit\]"
        }
      }
    }
    check [expr {$bits == 288 && ![llength $uneven]}] ring_pin_heights \
      "$bits bits a direction, [llength $uneven] not level across the die [lrange $uneven 0 2]"

    # ring flops in the centre channel, within the height of the ring pins
    set ring_ly [tcl::mathfunc::min {*}[lmap bterm [$block getBTerms] {
      expr {[string match ring_* [$bterm getName]] ? [[$bterm getBBox] yMin] : [continue]}}]]
    set ring_uy [tcl::mathfunc::max {*}[lmap bterm [$block getBTerms] {
      expr {[string match ring_* [$bterm getName]] ? [[$bterm getBBox] yMax] : [continue]}}]]
    set flops 0
    set astray {}
    foreach inst [std_cells] {
      if {![string match u_ring* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      incr flops
      set box [$inst getBBox]
      if {[$box xMin] < $centre_lx || [$box xMax] > $centre_ux || [$box yMin] < $ring_ly || [$box yMax] > $ring_uy} {
        lappend astray [$inst getName]
      }
    }
    check [expr {$flops == 576 && ![llength $astray]}] ring_flops \
      [format "%d flops, %d outside the centre channel x %.3f to %.3f, y %.3f to %.3f" $flops [llength $astray] \
        [um $centre_lx] [um $centre_ux] [um $ring_ly] [um $ring_uy]]

  }

  # ----------------------------------------------------------------------------
  # Layers
  # ----------------------------------------------------------------------------

  lassign [dict get $target layers] low high
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {[layer_number $layer] > [layer_number $high] || [layer_number $layer] < [layer_number $low]} {
          lappend above "[$bterm getName] $layer"
        }
      }
    }
  }
  check [expr {![llength $above]}] pin_layers "[llength $above] pins outside $low to $high [lrange $above 0 2]"

  # Supply straps: the top grid reaches its highest supply layer, and no
  # strap of the top runs on its signal layers above the rails.
  if {[dict exists $target supply]} {
    set strap_layers {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set layer [[$wire getTechLayer] getName]
          if {max([$wire getDX], [$wire getDY]) > 10 * $dbu} {
            dict incr strap_layers "[$net getName]/$layer"
          }
        }
      }
    }
    set reached 1
    foreach net {VDD VSS} {
      foreach layer [dict get $target supply] {
        if {![dict exists $strap_layers $net/$layer]} { set reached 0 }
      }
    }
    set intruding [lsearch -all -inline -regexp [dict keys $strap_layers] {/M[67]$}]
    check [expr {$reached && ![llength $intruding]}] supply_layers \
      "straps on [lsort [dict keys $strap_layers]]; on M6 or M7: [llength $intruding]"
  }

  # ----------------------------------------------------------------------------
  # Scan chains
  # ----------------------------------------------------------------------------

  # A chain runs from a scan_in port through scan inputs (SI), each reached
  # from the previous flop's output over buffers, inverters and lockup
  # latches, to the scan_out port of the same index.
  proc single_input {inst} {
    # buffers, inverters and lockup latches pass a chain on
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm SI] ne "NULL"} { return 0 }
    set inputs  [lmap term [$inst getITerms] {expr {[$term isInputSignal]  ? $term : [continue]}}]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    expr {[llength $outputs] == 1 && ([llength $inputs] == 1 || [string match DLL* [$master getName]])}
  }

  proc source_of {net} {
    # the first driver behind a net that is not a buffer, inverter or latch
    for {set guard 0} {$guard < 100} {incr guard} {
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$driver eq "" || ![single_input [$driver getInst]]} { return $driver }
      set input [lindex [lmap term [[$driver getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
      set net [$input getNet]
      if {$net eq "NULL"} { return "" }
    }
    return ""
  }

  set scan_flops 0
  set stitched 0
  foreach inst [std_cells] {
    set si [$inst findITerm SI]
    if {$si eq "NULL"} continue
    incr scan_flops
    set net [$si getNet]
    if {$net eq "NULL"} continue
    set driver [source_of $net]
    if {$driver eq "" || [[$driver getInst] getName] ne [$inst getName]} {
      incr stitched
    }
  }

  proc next_stage {net} {
    # loads of a net, followed through single-input cells
    set loads {}
    set front [list $net]
    set seen {}
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          lappend loads [list flop $inst]
        } elseif {$pin eq "D" && [string match {DLL*} [[$inst getMaster] getName]]} {
          # lockup latch at the chain's end
          set output [$inst findITerm Q]
          if {[$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        } elseif {[[$inst getMaster] isBlock]} {
          lappend loads [list block $inst]
        } elseif {[single_input $inst]} {
          set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
          if {[$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
    return $loads
  }

  if {!$scan_flops || !$stitched} {
    result SKIP chains "$scan_flops scan flops, none stitched yet"
  } else {
    set lengths {}
    set broken {}
    set through 0
    foreach bterm [$block getBTerms] {
      if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
      set net [$bterm getNet]
      set length 0
      set end ""
      set guard 0
      while {$net ne "NULL" && [incr guard] < 5000} {
        set loads [next_stage $net]
        set flop  [lsearch -inline -index 0 $loads flop]
        set port  [lsearch -inline -index 0 $loads port]
        set macro [lsearch -inline -index 0 $loads block]
        if {$macro ne "" && $flop eq ""} {
          # a chain of a hardened block, checked at its own level: it must
          # come back from the same block straight to its own scan_out
          set driver [source_of [[$block findBTerm scan_out\[$index\]] getNet]]
          set from [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
          set end [expr {$from eq [[lindex $macro 1] getName] ? "scan_out\[$index\]" : "[[lindex $macro 1] getName]"}]
          set length 0
          incr through
          break
        }
        if {$flop ne ""} {
          incr length
          set qn [[lindex $flop 1] findITerm QN]
          set net [expr {$qn eq "NULL" ? [[[lindex $flop 1] findITerm Q] getNet] : [$qn getNet]}]
        } else {
          # the last flop may also drive a functional output
          set end [lindex $port 1]
          if {[lsearch -exact -index 1 $loads "scan_out\[$index\]"] >= 0} {
            set end "scan_out\[$index\]"
          }
          break
        }
      }
      if {$end ne "scan_out\[$index\]"} {
        lappend broken "scan_in\[$index\] ends at '$end'"
      } elseif {$length} {
        lappend lengths $length
      }
    }
    set longest  [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
    set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
    check [expr {![llength $broken] && [llength $lengths]}] chain_ends \
      "[llength $lengths] chains traced, $through through hardened blocks, [llength $broken] broken [lrange $broken 0 2]"
    check [expr {$longest <= [dict get $target chain_length]}] chain_length \
      "longest $longest flops (at most [dict get $target chain_length])"
    set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
    check [expr {$spread <= [dict get $target chain_balance]}] chain_balance \
      [format "%d to %d flops, %.1f%% apart (at most %.0f%%)" $shortest $longest [expr {100 * $spread}] \
        [expr {100 * [dict get $target chain_balance]}]]
  }
}

# ============================================================================
# Final stage: ring paths and held ring cells
# ============================================================================

if {$level eq "stq_top" && $stage eq "final"} {

  # buffers and inverters
  proc repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} { return 0 }
    set inputs  [lmap term [$inst getITerms] {expr {[$term isInputSignal]  ? $term : [continue]}}]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    expr {[llength $inputs] == 1 && [llength $outputs] == 1}
  }

  proc driver_of {net} {
    lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0
  }

  proc input_net {inst} {
    set input [lindex [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
    $input getNet
  }

  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
  }

  # Routed wire of a net in dbu, summed over the segments between successive
  # points of each path; vias and patches add none. A wire read from DEF
  # holds every NEW as a path of its own, so a branch opcode means a wire
  # that this sum would misread, and the check stops there.
  set decoder [odb::dbWireDecoder]
  proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    $::decoder begin $wire
    set length 0
    set last {}
    while {[set op [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_PATH} {
        set last {}
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$::decoder getPoint] x y
        if {[llength $last]} {
          incr length [distance $last [list $x $y]]
        }
        set last [list $x $y]
      } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
        error "[$net getName]: wire opcode $op is not read by the ring rule"
      }
    }
    return $length
  }

  # Input path: from the flop's D back through repeaters to the input port.
  proc input_path {flop port} {
    set net [[$flop findITerm D] getNet]
    set nets  {}
    set cells {}
    while {$net ne "NULL" && [llength $nets] < 50} {
      lappend nets $net
      if {[$port getNet] eq $net} {
        return [list $nets $cells]
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![repeater [$driver getInst]]} break
      lappend cells [$driver getInst]
      set net [input_net [$driver getInst]]
    }
    return {}
  }

  # Output path: from the output port back through repeaters to the cell
  # that the flop's QN drives. The QN net also carries the scan chain and is
  # left out.
  proc output_path {flop port} {
    set net [$port getNet]
    set nets  {}
    set cells {}
    while {$net ne "NULL" && [llength $nets] < 50} {
      set driver [driver_of $net]
      if {$driver eq "" || ![repeater [$driver getInst]]} break
      lappend nets $net
      lappend cells [$driver getInst]
      set net [input_net [$driver getInst]]
      if {$net eq "NULL"} break
      set source [driver_of $net]
      if {$source ne "" && [$source getInst] eq $flop} {
        return [list $nets $cells]
      }
    }
    return {}
  }

  # ----------------------------------------------------------------------------
  # Ring path wire against span
  # ----------------------------------------------------------------------------

  set ring_flops [dict create]
  foreach inst [std_cells] {
    if {[regexp {^u_ring\.(eastbound|westbound)_out\\?\[(\d+)\\?\]} [$inst getName] -> direction bit]
        && [[$inst getMaster] isSequential]} {
      dict set ring_flops $direction $bit $inst
    }
  }

  # A path's wire is the routed length of every net on it, and its cells
  # are its buffers and inverters, the port buffer among them. Each path
  # gets a row in the table that CHECK_RING_TABLE names.
  set limit    [dict get $target ring_wire]
  set bits     [dict get $target ring_bits]
  set roles    [dict create]
  set traced   0
  set broken   {}
  set unrouted {}
  set paths    [open $env(CHECK_RING_TABLE) w]
  puts $paths "path\tcells\twire_um\tspan_um\tratio"
  foreach side {input output} {
    set worst($side) {0.0 "" 0 0}
    set over($side)  {}
    set cells($side) [dict create]
  }
  foreach direction {eastbound westbound} {
    for {set bit 0} {$bit < $bits} {incr bit} {
      if {![dict exists $ring_flops $direction $bit]} {
        lappend broken "u_ring.${direction}_out\[$bit\] missing"
        continue
      }
      set flop [dict get $ring_flops $direction $bit]
      foreach side {input output} {
        set name "ring_${direction}_[expr {$side eq "input" ? "in" : "out"}]\[$bit\]"
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
          lappend broken "$name has no port"
          continue
        }
        set path [${side}_path $flop $port]
        if {![llength $path]} {
          lappend broken "$name not through repeaters alone"
          continue
        }
        incr traced
        lassign $path nets path_cells
        if {$side eq "input"} {
          set ends [list [centre [$port getBBox]] [centre [[$flop findITerm D] getBBox]]]
        } else {
          set ends [list [centre [[driver_of [lindex $nets end]] getBBox]] [centre [$port getBBox]]]
        }
        set wire 0
        foreach net $nets {
          set length [routed_length $net]
          if {$length eq ""} {
            lappend unrouted [$net getName]
            set length 0
          }
          incr wire $length
        }
        set span  [expr {max([distance {*}$ends], 1)}]
        set ratio [expr {double($wire) / $span}]
        puts $paths [format "%s\t%d\t%.3f\t%.3f\t%.3f" $name [llength $path_cells] [um $wire] [um $span] $ratio]
        dict incr cells($side) [llength $path_cells]
        if {$ratio > [lindex $worst($side) 0]} {
          set worst($side) [list $ratio $name $wire $span]
        }
        if {$ratio > $limit} {
          lappend over($side) [format "%s %.2f" $name $ratio]
        }
        foreach cell $path_cells {
          dict set roles [$cell getName] [list $side $direction $bit]
        }
      }
    }
  }
  close $paths

  check [expr {$traced == 2 * 2 * $bits && ![llength $unrouted]}] ring_paths \
    "$traced of [expr {2 * 2 * $bits}] paths traced, [llength $broken] broken\
     ([join [lrange $broken 0 2] {, }]), [llength $unrouted] nets without wire ([join [lrange $unrouted 0 2] {, }])"
  foreach side {input output} {
    lassign $worst($side) ratio name wire span
    set spread [join [lmap count [lsort -integer [dict keys $cells($side)]] {
      format "%d:%d" $count [dict get $cells($side) $count]}] " "]
    check [expr {![llength $over($side)] && [dict size $cells($side)]}] ring_${side}_wire \
      [format "%s paths: worst %.2f at %s (%.1f um of wire over %.1f um), %d over %.1f (%s), cells:paths %s" \
        $side $ratio $name [um $wire] [um $span] [llength $over($side)] $limit [join [lrange $over($side) 0 2] {, }] $spread]
  }

  # ----------------------------------------------------------------------------
  # Held ring cells
  # ----------------------------------------------------------------------------

  # Each planned cell is named for its bit (ring_input_<direction>_<bit>,
  # ring_output_<direction>_<bit>); a cell of another name takes its bit and
  # side from the ring path it stands on.
  set plan $env(CHECK_RING_PLAN)
  set rows {}
  if {![file exists $plan]} {
    result FAIL ring_plan "$plan is missing: the layout writes its planned ring cells there"
  } else {
    set lines [split [string trimright [read [set channel [open $plan]]] "\n"] "\n"]
    close $channel
    set unparsed {}
    if {[lindex $lines 0] ne "cell\tmaster\tx_um\ty_um\torient\tnet"} {
      lappend unparsed "header '[lindex $lines 0]'"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
      incr number
      set fields [split $line "\t"]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 2]]
          || ![string is double -strict [lindex $fields 3]]} {
        lappend unparsed "line $number"
        continue
      }
      lappend rows $fields
    }
    check [expr {![llength $unparsed] && [llength $rows]}] ring_plan \
      "[llength $rows] planned cells in $plan, [llength $unparsed] unparsed ([join [lrange $unparsed 0 2] {, }])"
  }

  # The table may give the orientation as DEF writes it or as the database
  # names it.
  set def_orients {
    N N  S S  W W  E E  FN FN  FS FS  FW FW  FE FE
    R0 N  R180 S  R90 W  R270 E  MY FN  MX FS  MXR90 FW  MYR90 FE
  }
  foreach row $rows {
    if {![dict exists $def_orients [lindex $row 4]]} {
      error "$plan: [lindex $row 0] has no orientation '[lindex $row 4]'"
    }
  }

  set planned  [dict create]
  set missing  {}
  set resized  {}
  set moved    {}
  set cut      {}
  set unknown  {}
  foreach row $rows {
    lassign $row name master x y orient net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] inst_x inst_y
    set inst_orient [dict get $def_orients [$inst getOrient]]
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu) || $inst_orient ne [dict get $def_orients $orient]} {
      lappend moved [format "%s at %.3f %.3f %s" $name [um $inst_x] [um $inst_y] $inst_orient]
    }

    if {[regexp {^ring_(input|output)_(eastbound|westbound)_(\d+)$} $name -> side direction bit]} {
      set role [list $side $direction $bit]
    } elseif {[dict exists $roles $name]} {
      set role [dict get $roles $name]
    } else {
      lappend unknown $name
      continue
    }
    lassign $role side direction bit
    dict incr planned "$side $direction $bit"
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [driver_of $net] eq "" || [[driver_of $net] getInst] ne $inst} {
      lappend cut "$name does not drive $net_name"
      continue
    }
    # planned load: the flop's D, or the output port and its buffer
    if {$side eq "input"} {
      set flop [expr {[dict exists $ring_flops $direction $bit] ? [dict get $ring_flops $direction $bit] : ""}]
      set reached [expr {$flop ne "" && [[$flop findITerm D] getNet] eq $net}]
    } else {
      set port [$block findBTerm "ring_${direction}_out\[$bit\]"]
      set reached 0
      if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set buffer [driver_of [$port getNet]]
        set reached [expr {[$port getNet] eq $net ||
                           ($buffer ne "" && [repeater [$buffer getInst]] && [input_net [$buffer getInst]] eq $net)}]
      }
    }
    if {!$reached} {
      lappend cut "$net_name of $name misses its $side load"
    }
  }
  check [expr {[llength $rows] && ![llength $missing] && ![llength $resized] && ![llength $moved]}] ring_held_cells \
    "[llength $rows] planned, [llength $missing] missing ([join [lrange $missing 0 2] {, }]), [llength $resized]\
     resized ([join [lrange $resized 0 2] {, }]), [llength $moved] moved ([join [lrange $moved 0 2] {, }])"
  set uncovered {}
  foreach side {input output} {
    foreach direction {eastbound westbound} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        if {![dict exists $planned "$side $direction $bit"] || [dict get $planned "$side $direction $bit"] != 1} {
          lappend uncovered "ring_${direction}_[expr {$side eq "input" ? "in" : "out"}]\[$bit\]"
        }
      }
    }
  }
  check [expr {![llength $uncovered]}] ring_plan_bits \
    "[expr {2 * 2 * $bits - [llength $uncovered]}] of [expr {2 * 2 * $bits}] ring paths with exactly one planned cell,\
     [llength $uncovered] without ([join [lrange $uncovered 0 2] {, }])"
  check [expr {[llength $rows] && ![llength $cut] && ![llength $unknown]}] ring_held_nets \
    "[llength $rows] planned, [llength $cut] not to their loads ([join [lrange $cut 0 2] {, }]), [llength $unknown]\
     on no ring path ([join [lrange $unknown 0 2] {, }])"
}

# ============================================================================
# Placement and final stages: intake band
# ============================================================================

# The repairs after the clock tree and after global routing can move intake
# cells, so the band is judged on the routed DEF as well.
if {$level eq "stq_top" && $stage in {place final}} {
  set intake 0
  set astray {}
  foreach inst [std_cells] {
    if {![string match u_intake* [$inst getName]]} continue
    incr intake
    if {[[$inst getBBox] yMin] < $row_uy} {
      lappend astray [$inst getName]
    }
  }
  check [expr {$intake > 0 && ![llength $astray]}] intake_band \
    "$intake intake cells, [llength $astray] below the north band [lrange $astray 0 2]"
}

puts [format "%s %s: %d failed, %d skipped" $level $stage $failures $skips]
exit [expr {$failures ? 1 : 0}]
