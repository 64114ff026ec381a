==================================================================
handoff_01: hand-off views of both levels and their pin check
==================================================================

The hand-off views were built from the final databases of bank_route_03 and
top_route_03 at commit b6c38ba, with one command. Synthesis, placement and
routing did not run again: ``make -n handoff`` listed only the hand-off's
own steps before the run. The run took 3 minutes 33 seconds with 4 threads.

.. code-block:: text

   $ make handoff THREADS=4
   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top/stq_top.lef

The views that the run wrote for each level are listed below. The netlist
without physical-only cells equals the flow's ``6_final.v`` of each level
line for line, except for its header.

========================== ================= ================= ==============================================
View                       stq_bank          stq_top           Source
========================== ================= ================= ==============================================
GDS                        31.0 MB           123.6 MB          flow's merged GDS, only the register files
                                                               empty
DEF, SPEF                  26.5 MB, 27.8 MB  82.1 MB, 89.1 MB  final database, one extraction
netlist, logical           2.6 MB            5.4 MB            23,774 and 87,235 fill, tap and decap cells
                                                               left out, tie cells kept
netlist, physical          4.8 MB            12.4 MB           every cell with its supply pins
LEF                        746 pins          2,160 pins        abstract of the final database
Liberty                    slow, typical,    slow, typical,    one session a corner; the top's read the
                           fast              fast              bank's view of the same corner
constraints                4 modes           4 modes           flat, written in one session a mode
timing reports             12                12                latency and port slack, a mode and corner each
========================== ================= ================= ==============================================

The top's typical view is new. Before this run the typical corner's library
list mapped the standard cells from SS to TT but left the bank's slow view
in it, so a typical view of the top would have read the bank at the slow
corner. The list now takes the bank's typical view.

Pin check on a bad input
========================

The check was run once on a copy of the top's LEF in which the pin
``fab_req_ready`` is renamed ``fab_req_rdy`` (its PIN and END lines). It
failed, and so did the target that expects the failure to be seen.

.. code-block:: text

   $ make check-handoff-bad
   python3 scripts/make_bad_inputs.py pin_renamed build/handoff/stq_top/stq_top.lef build/checks/bad/stq_top_pin_renamed.lef
   SEEN renamed LEF pin: FAIL check_handoff stq_top: 4 mismatches, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/checks/bad/stq_top_pin_renamed.lef
     LEF: RTL port fab_req_ready (width 1) has no pin
     LEF: pin fab_req_rdy (width 1) is no RTL port
     LEF: pin fab_req_rdy is not in the DEF
     LEF: DEF pin fab_req_ready is missing

Two more faulty copies were tried by hand and not kept as targets. A LEF
with the shape of ``st_valid`` moved by 48 nm failed with one mismatch (its
shape against the DEF's), and one with ``tap_tdo`` turned into an input
failed with two (against the RTL and against the DEF).

Flat constraints read back
==========================

Each flat constraint file of both levels was read back by hand in a fresh
timing session (OpenSTA 3.1.0), with the level's hand-off netlist, the
kit's slow libraries (for the top, the bank's hand-off slow view in place of
its own) and the hand-off SPEF. The session was:

.. code-block:: tcl

   foreach library $libraries { read_liberty $library }
   read_verilog build/handoff/stq_top/stq_top.v
   link_design stq_top
   read_sdc build/handoff/stq_top/constraints/$mode.sdc
   read_spef build/handoff/stq_top/stq_top.spef
   puts "READBACK $mode setup [worst_slack -max] hold [worst_slack -min]"

Every file was read without an error or warning. The worst slacks at the
slow corner are listed below in ps.

======== =================== ===================
Mode     stq_bank            stq_top
======== =================== ===================
func     +69.5, hold +27.5   +33.4, hold +21.2
shift    +816.1, hold +27.5  +759.7, hold +21.2
capture  +69.5, hold +27.5   +33.4, hold +21.2
mbist    +69.5, hold +27.5   +33.4, hold +21.2
======== =================== ===================

These are a timing tool's figures on the flow's extraction, below the
setup slack of sign-off (+79.8 ps for the bank, +39.5 ps for the top). They
show that the flat files constrain the design without the repository's
scripts, and are no sign-off figures.

Not run or open
===============

* The kit's platform has one set of extraction rules (one model in its
  rule file and one ``setRC.tcl``), so one SPEF is handed off for all three
  corners.
* The GDS was not checked again here. It is the flow's merged GDS, on which
  sign-off's drc and lvs checks passed in bank_route_03 and top_route_03. A
  listing of its cells found 185 cells in the bank's and 236 in the top's,
  of which only ``fakeregfile_64x64`` and ``fakeregfile_128x64`` are empty.
* The read-back of the flat constraints and the two extra faulty LEFs were
  run by hand, not by a make target.
* No flat timing was run at the typical corner.
* The top's LEF gives its supply pins only as the ends of the M8 and M9
  straps on the die edge, as the DEF has them.
* The layout tool's model writer warned that it leaves out exceptions
  with ``-to``, so the top's timing views lack the at-speed false path on
  setup to ``scan_out`` and time that setup at the functional period.
* The top's static IR drop stays open, and the block is not signed off.
