# ============================================================================
# setup_trace.tcl
# Worst setup paths of a final layout, stage by stage
# ============================================================================

# TRACE_LEVEL names the level, TRACE_LEFS and TRACE_DEF its final layout,
# TRACE_SPEF the extracted wires, TRACE_LIBS the libraries of the slow
# corner and TRACE_OUT the folder of the reports. TRACE_COUNT worst
# endpoints are reported in full. TRACE_ENDS, where set, names a file of
# further paths to report in full, one a line: an endpoint, or a start and
# an endpoint. At the top every ring link input port gets one row in
# paths.tsv, and in the bank the worst TRACE_ROWS endpoints do.
set level  $::env(TRACE_LEVEL)
set out    $::env(TRACE_OUT)
set count  [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 6}]
set rows   [expr {[info exists ::env(TRACE_ROWS)] ? $::env(TRACE_ROWS) : 300}]
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, layout and extracted wires
# ----------------------------------------------------------------------------

# The layout is read as DEF, so that the register files and banks count as
# macros and stay out of the mean clock arrival, as at sign-off.
foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
foreach library $::env(TRACE_LIBS) {
  read_liberty $library
}
read_def $::env(TRACE_DEF)
read_spef $::env(TRACE_SPEF)

set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set file [open $out/summary.txt w]
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "clk_mean_ps %.1f" [mean_clock_arrival clk]]
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    puts $file [format "reference %s %s early %.1f late %.1f" $clock $label $early $late]
  } else {
    puts $file "reference $clock $label"
  }
}

# worst setup and hold of the ring link, into and out of the ring flops
if {$level eq "stq_top"} {
  foreach {label range} [list input [list -from [get_ports ring_*_in*]] output [list -to [get_ports ring_*_out*]]] {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay {*}$range -group_path_count 1 -endpoint_path_count 1] 0]
      if {$worst eq ""} {
        utl::error FLW 995 "no ring link $label path found"
      }
      puts $file [format "ring_%s_%s_ps %.1f %s" $label $check [expr {[$worst slack] * 1e12}] [get_full_name [$worst pin]]]
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------

set fields {input_pin net cap slew fanout}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields $fields -digits 4 > $out/worst.rpt

if {[info exists ::env(TRACE_ENDS)] && $::env(TRACE_ENDS) ne ""} {
  set handle [open $::env(TRACE_ENDS)]
  set listed [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
  close [open $out/ends.rpt w]
  foreach line $listed {
    set through {}
    foreach name $line {
      set pins [get_pins -quiet $name]
      if {![llength $pins]} {
        set pins [get_ports -quiet $name]
      }
      lappend through $pins
    }
    if {{} in $through} {
      set handle [open $out/ends.rpt a]
      puts $handle "Not found: $line\n"
      close $handle
      continue
    }
    set range [list -to [lindex $through end]]
    if {[llength $through] == 2} {
      set range [list -from [lindex $through 0] -to [lindex $through 1]]
    }
    report_checks -path_delay max {*}$range -format full_clock_expanded -fields $fields -digits 4 >> $out/ends.rpt
  }
}

# ----------------------------------------------------------------------------
# One row per path
# ----------------------------------------------------------------------------

# Each row holds the path's start and end, setup slack, the arrival at the start
# (the port with its external delay, or the launching register's output),
# the arrival at the end, the capture clock's latency, and the driving pin
# with its cell and net of every stage from the start to the end.
proc path_row {path_end} {
  set path  [$path_end path]
  set start [$path start_path]
  set stages {}
  set reached 0
  foreach pin [lreverse [$path pins]] {
    if {!$reached} {
      if {$pin ne [$start pin]} continue
      set reached 1
    }
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] eq "input"} {
        lappend stages [list $name port [get_full_name [get_nets $name]]]
      }
    } elseif {[get_property $pin direction] eq "output"} {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      lappend stages [list $name $cell [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  set target [$path_end target_clk_path]
  list [get_full_name [$start pin]] [get_full_name [$path_end pin]] \
    [format %.1f [expr {[$path_end slack] * 1e12}]] \
    [format %.1f [expr {[$start arrival] * 1e12}]] \
    [format %.1f [expr {[$path_end data_arrival_time] * 1e12}]] \
    [format %.1f [expr {[$target arrival] * 1e12}]] \
    [join [lmap stage $stages { join $stage , }] { }]
}

set file [open $out/paths.tsv w]
puts $file [join {start end slack_ps start_ps arrival_ps capture_ps stages} \t]
if {$level eq "stq_top"} {
  foreach port [get_ports ring_*_in* -filter "direction == input"] {
    foreach path_end [find_timing_paths -path_delay max -from $port -group_path_count 1 -endpoint_path_count 1] {
      puts $file [join [path_row $path_end] \t]
    }
  }

  # hold of the same ports, for the hold buffers on their paths
  set hold [open $out/hold.tsv w]
  puts $hold [join {start end hold_slack_ps} \t]
  foreach port [get_ports ring_*_in* -filter "direction == input"] {
    foreach path_end [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1] {
      puts $hold [join [list [get_full_name $port] [get_full_name [$path_end pin]] \
        [format %.1f [expr {[$path_end slack] * 1e12}]]] \t]
    }
  }
  close $hold
} else {
  foreach path_end [find_timing_paths -path_delay max -group_path_count $rows -endpoint_path_count 1 -sort_by_slack] {
    puts $file [join [path_row $path_end] \t]
  }
}
close $file
puts "setup_trace: $level done"
