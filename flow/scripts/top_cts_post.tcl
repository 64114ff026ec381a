# ============================================================================
# top_cts_post.tcl
# SRAM clocks, bank clock check and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, driven from the same net as the leaf
# buffer that stands nearest to it, among the leaves of the fabric clock that
# reach flops behind no clock gate. The two clock pins of a SRAM load 50 fF,
# which on a leaf net would hold back every flop on it. The tree is walked
# from the clock port through buffers and inverters alone.
set leaves {}
set front  [list [$block findNet clk]]
set seen   {}
while {[llength $front]} {
  set net   [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1

  set clocks_flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[$inst findITerm SI] ne "NULL"} {
      set clocks_flops 1
      continue
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend front [$output getNet]
      }
    }
  }
  if {$clocks_flops && $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $net $x $y $driver]
  }
}
if {![llength $leaves]} {
  utl::error FLW 971 "no leaf net of the register tree found"
}

set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}

set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {inst_name pin_names} $sram_pins {
  set sram  [$block findInst $inst_name]
  set iterm [$sram findITerm [lindex $pin_names 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y driver
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net x y driver
  set feed [[[$driver getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net    [odb::dbNet_create $block "sram_clock_$index"]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {$pin_x - 2000}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 "$inst_name clock pins on sram_clock_buffer_$index, fed beside [[$driver getInst] getName]"
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] top_scan_reorder.tcl]
set ::port_buffers_after_reorder 1
source [file join [file dirname [info script]] top_port_buffers.tcl]

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which the
# SDC reads off the tree once the clock is propagated.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Bank clock pins against the top's registers
# ----------------------------------------------------------------------------

# The banks' registers should see the clock with the top's, so each bank pin
# leads the top's mean register arrival by the bank's own mean register
# arrival, which its views' folder gives. The tree builder balances the
# bank's longest clock path (its register files' read clock) alone, which
# brings the bank's registers in early on average. Buffers in front of the
# bank pins take up the difference, checked at the slow corner.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 973 "no clock arrival at [get_full_name $pin] in the $corner corner"
  }
  expr {($early + $late) / 2}
}

set bank_library [lsearch -inline $::env(SLOW_LIB_FILES) *stq_bank_slow.lib]
set latency_file [file join [file dirname $bank_library] stq_bank_clock.txt]
if {![file exists $latency_file]} {
  utl::error FLW 975 "$latency_file is missing: write the bank's views again"
}
set file [open $latency_file]
if {[scan [read $file] "mean_register_latency_ps %f" insertion] != 1} {
  utl::error FLW 976 "$latency_file holds no mean_register_latency_ps"
}
close $file
set banks [lsort [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "stq_bank" ? [$inst getName] : [continue]}}]]

foreach bank $banks {
  set pin [get_pins $bank/clk]
  lassign [[[$block findInst $bank] findITerm clk] getAvgXY] found pin_x pin_y
  set dbu [$block getDbUnitsPerMicron]
  for {set added 0} {$added < 4} {incr added} {
    set extra [expr {[mean_clock_arrival clk slow] - [clock_arrival $pin slow] - $insertion}]
    if {$extra < 10.0} break
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay \
      -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 1.0}]]
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    set top_mean [mean_clock_arrival clk $corner]
    set arrival  [clock_arrival $pin $corner]
    utl::info FLW 974 [format "%s %s: %d delay buffers, pin %.1f ps, top registers %.1f ps, lead %.1f ps (bank registers %.1f ps at slow)" \
      $corner $bank $added $arrival $top_mean [expr {$top_mean - $arrival}] $insertion]
  }
}

# ----------------------------------------------------------------------------
# Ring flops at the mean register arrival
# ----------------------------------------------------------------------------

# Both sides of the ring link take their port budgets from the mean clock
# arrival at the registers. The tree builder hangs the ring flops in the
# centre channel on BUFx4 leaves of about 18 flops each, which reached them
# 22 ps after that mean at the slow corner, and hold repair then put two
# buffers on each input. Their leaf buffers are made larger until the ring
# flops' mean arrival is within 5 ps of the registers' mean.
set ring_clock_pins [get_pins -hierarchical u_ring*/CLK]
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc mean_arrival_of {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  expr {$sum / [llength $pins]}
}
for {set round 0} {$round < 3} {incr round} {
  set late [expr {[mean_arrival_of $ring_clock_pins slow] - [mean_clock_arrival clk slow]}]
  utl::info FLW 977 [format "ring flops %.1f ps after the mean register arrival at slow" $late]
  if {$late < 5.0} break
  set leaves {}
  foreach pin $ring_clock_pins {
    lappend leaves [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  }
  foreach leaf [lsort -unique $leaves] {
    set size [lsearch -exact $leaf_sizes [get_property $leaf ref_name]]
    if {$size >= 0 && $size < [llength $leaf_sizes] - 1} {
      replace_cell $leaf [lindex $leaf_sizes [expr {$size + 1}]]
    }
  }
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Setup and hold repair at both corners
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] hold_delay_cells.tcl]
repair_timing_helper
detailed_placement
source [file join [file dirname [info script]] top_band_legal.tcl]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
