# ============================================================================
# abstract.tcl
# Macro views of a laid-out level at one corner
# ============================================================================

# One corner a session: with several loaded, every view takes the slow
# clock-to-output.
set corner $::env(ABSTRACT_CORNER)
set name   $::env(ABSTRACT_NAME)
set out    $::env(ABSTRACT_OUT)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db  $::env(ABSTRACT_ODB)

# A routed level is timed on its tree and its extracted wires.
if {[info exists ::env(ABSTRACT_SPEF)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(ABSTRACT_SDC)
source   $::env(SET_RC_TCL)
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# The view carries no source latency of its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef

  # Mean register clock arrival, at the 40 ps slew with which the top's tree
  # drives the clock pin. A top leads the block's clock pin by it.
  set_input_transition 40 [get_ports clk]
  set file [open $out/${name}_clock.txt w]
  puts $file [format "mean_register_latency_ps %.1f" [mean_clock_arrival clk]]
  close $file
}
