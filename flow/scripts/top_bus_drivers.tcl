# ============================================================================
# top_bus_drivers.tcl
# Store bus drivers sized for the whole bus
# ============================================================================

# Each store bus bit runs from its register in the north band to the same
# pin of all four banks, some 250 um of M6 and M7 with four drops, behind
# an INVx1 on the register's QN. The buffering after placement cut every
# such net for length and slew, about four buffers a bit, and hold repair
# then padded the buffered nets. An INVx8 drives the whole net within the
# slew limits (210 to 225 ps at the bank pins at the slow corner, on
# placement wires), so the driver is sized so and held with its net.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster INVx8_ASAP7_75t_L]

set bus_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "stq_bank"} continue
  foreach iterm [$inst getITerms] {
    if {[string match in_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend bus_nets [$iterm getNet]
    }
  }
}

set sized 0
foreach net [lsort -unique $bus_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match INV* [[$driver getMaster] getName]]} continue
    $driver swapMaster $master
    set_dont_touch [get_cells [$driver getName]]
    set_dont_touch [get_nets [$net getName]]
    incr sized
  }
}
utl::info FLW 978 "$sized store bus drivers sized to [$master getName] and held with their nets"
