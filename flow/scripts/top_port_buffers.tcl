# ============================================================================
# top_port_buffers.tcl
# Keep one buffer behind each input port and ahead of each output port
# ============================================================================

# Sourced after global placement, once the flow has buffered the ports. The
# timing repair after placement may remove a port buffer as it rebuffers a
# net: a ready input lost its buffer that way and then drove its loads
# straight from the pin. Here each signal port gets a buffer of its own where
# it has none, and every port buffer is held by set_dont_touch, so that later
# repair sizes the nets behind it but keeps the buffer. Clock ports keep to
# the tree builder. The scan_out buffers that the chain stitch makes are
# rewired when the chains are ordered by clock leaf after the tree, so the
# clock tree hook sources this script again once that is done, with
# ::port_buffers_after_reorder set, and holds them then.

set block      [ord::get_db_block]
set master     [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend clock_nets [get_full_name $source]
    }
  }
}

set held     0
set inserted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL" || [lsearch -exact $clock_nets $name] >= 0} continue
  if {[$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  set io [$bterm getIoType]
  set buffer ""
  if {$io eq "INPUT" && [llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  } elseif {$io eq "OUTPUT"} {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set buffer $inst
        }
      }
    }
  }
  if {$buffer eq "" && $io eq "INPUT"} {
    # The buffer stands at the pin and takes over every load of the port.
    set buffer [odb::dbInst_create $block $master port_buffer_$name]
    set inner  [odb::dbNet_create $block port_buffer_${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend inserted $name
  }
  if {$buffer ne "" && [string match scan_out_buffer_* [$buffer getName]]
      && ![info exists ::port_buffers_after_reorder]} {
    continue
  }
  if {$buffer eq "" || $buffer eq "NULL"} {
    if {$io eq "INPUT"} {
      error "top_port_buffers: input $name has no buffer of its own"
    }
    puts "top_port_buffers: output $name is not driven by a buffer"
    continue
  }
  set_dont_touch [get_cells [$buffer getName]]
  incr held
}
if {[llength $inserted]} {
  global_connect
}
puts "top_port_buffers: $held port buffers held, [llength $inserted] inserted\
  ([join $inserted {, }])"
