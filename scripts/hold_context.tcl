# ============================================================================
# hold_context.tcl
# Hold of the top's port and boundary paths, flat or with views
# ============================================================================

# HOLD_CONTEXT is flat (both netlists, each bank copy's SPEF by path) or
# views (the top alone, with the banks as their Liberty views). HOLD_LIBS
# names the libraries of one corner, HOLD_MODE the mode and HOLD_OUT the
# folder of the reports, which are named CONTEXT_MODE_*.rpt. The clock
# figures hold at any corner, the hold reports at the fast one.
set context $::env(HOLD_CONTEXT)
set mode    $::env(HOLD_MODE)
set out     $::env(HOLD_OUT)
set banks   {u_bank0 u_bank1 u_bank2 u_bank3}

# ----------------------------------------------------------------------------
# Libraries, netlists and extracted wires
# ----------------------------------------------------------------------------

foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
if {$context eq "flat"} {
  read_verilog build/stq_bank/results/6_final.v
}
read_verilog build/stq_top/results/6_final.v
link_design stq_top

read_spef build/stq_top/results/6_final.spef
if {$context eq "flat"} {
  foreach bank $banks {
    read_spef -path $bank build/stq_bank/results/6_final.spef
  }
}

set ::clock_tree_built 1
read_sdc constraints/stq_top/$mode.sdc

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Mean of the clk registers, the figure that the port budgets count from,
# then the same mean split between the top's registers and the banks'. With
# views, the banks' clock pins stand in for their registers.
set file [open $out/${context}_${mode}_clock.txt w]
puts $file "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $file "clk_mean_ps [format %.1f [mean_clock_arrival clk]]"
foreach {clock pin} [array get ::clock_arrival::chosen] {
  puts $file "reference_pin $clock"
}

set head "(clk ^) r "
foreach level {top bank} {
  set sum($level)   0.0
  set count($level) 0
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "stq_bank"} {
    puts $file [format "clk_bank_pin_ps %.1f %s" [expr {($early + $late) / 2}] [get_full_name $pin]]
    continue
  }
  set level [expr {[string match u_bank* [get_full_name $pin]] ? "bank" : "top"}]
  set sum($level) [expr {$sum($level) + ($early + $late) / 2}]
  incr count($level)
}
foreach level {top bank} {
  if {$count($level)} {
    puts $file [format "clk_mean_%s_ps %.1f over %d registers" $level [expr {$sum($level) / $count($level)}] $count($level)]
  }
}
close $file

# ----------------------------------------------------------------------------
# Boundary and port paths
# ----------------------------------------------------------------------------

set outputs    {}
set inputs     {}
set functional {}
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    switch [get_property $pin direction] {
      output { lappend outputs $pin }
      input {
        if {[string match */clk $name]} continue
        lappend inputs $pin
        if {![string match */scan_* $name] && ![string match */test_mode $name]} {
          lappend functional $pin
        }
      }
    }
  }
}

proc hold_report {name args} {
  report_checks -path_delay min {*}$args -group_path_count 30 -endpoint_path_count 1 \
    -sort_by_slack -format summary -digits 1 > $::out/${::context}_${::mode}_$name.rpt
  report_checks -path_delay min {*}$args -group_path_count 3 -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -digits 1 > $::out/${::context}_${::mode}_${name}_paths.rpt
}

hold_report bank_to_top        -through $outputs
hold_report top_to_bank        -through $inputs
hold_report top_to_bank_func   -through $functional
hold_report ports              -from [all_inputs]

# Flat, the banks' own registers as well.
if {$context eq "flat"} {
  set bank_ends {}
  foreach pin [all_registers -data_pins] {
    if {[string match u_bank* [get_full_name $pin]]} {
      lappend bank_ends $pin
    }
  }
  hold_report inside_bank -to $bank_ends
}
