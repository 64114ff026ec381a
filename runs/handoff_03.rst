======================================================================
handoff_03: hand-off views of the release layouts and their pin check
======================================================================

The hand-off views were built with ``make handoff THREADS=4`` from the final
databases of bank_route_05 and top_route_07, in the build folder of the one
``make -j2 signoff`` run of commit 15afced (run record top_route_07), while
the sign-off runs of that build went on. Synthesis, placement and routing
did not run again: the log holds only the hand-off's own steps, and make
found nothing to redo for the bank's abstract. The run took about 4
minutes. Its last lines are:

.. code-block:: text

   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top/stq_top.lef

The views that the run wrote for each level are listed below. The netlist
without physical-only cells equals the flow's ``6_final.v`` of each level
line for line, except for its header comments (compared with diff after the
run). The MANIFEST of each level names commit 15afced with no change in the
work tree.

========================== ================= ================= ==============================================
View                       stq_bank          stq_top           Source
========================== ================= ================= ==============================================
GDS                        31.4 MB           128.5 MB          flow's merged GDS, only the register files
                                                               empty
DEF, SPEF                  26.7 MB, 28.8 MB  85.7 MB, 86.2 MB  final database, one extraction
netlist, logical           2.6 MB            5.5 MB            23,691 and 87,597 fill, tap and decap cells
                                                               left out, tie cells kept
netlist, physical          4.7 MB            12.6 MB           every cell with its supply pins
LEF                        746 pins          2,160 pins        abstract of the final database
Liberty                    slow, typical,    slow, typical,    one session a corner; the top's read the
                           fast              fast              bank's view of the same corner
constraints                4 modes           4 modes           flat, written in one session a mode
timing reports             12                12                latency and port slack, a mode and corner each
========================== ================= ================= ==============================================

A listing of the GDS cells with the layout viewer's Python module found 189
cells in the bank's GDS and 242 in the top's, of which only
``fakeregfile_64x64`` and ``fakeregfile_128x64`` are empty.

Pin check
=========

The pin map of the check puts the pins on the edges listed below. The
floorplan check of ``make checks`` on the same layouts found every pin on
its planned edge and layer.

======== ======= ========= ==============================================
Level    Edge    Layer     Pins
======== ======= ========= ==============================================
stq_top  north   M5        390 (``st_``)
stq_top  south   M5        618 (``fab_``, ``apb_``, ``tap_``, ``scan_``,
                           ``test_mode``, ``clk``, ``rst_n``)
stq_top  west    M6        576 (ring link)
stq_top  east    M6        576 (ring link)
stq_bank north   M5        339 (``in_``)
stq_bank south   M5        407 (the rest)
======== ======= ========= ==============================================

The ring pins of the top stand every 0.128 um from y = 49.55 to 103.18 um
(bits 0 to 209) and from 108.50 to 128.34 um (bits 210 to 249) on both
edges. The gap is the band in which the stacks beside the banks' centre line
take M6 (y = 103.44 to 108.24 um), which the pin script now finds from the
stacks' own vias; its log line in the placement stage reads::

   top_pins: ring link kept off y 103.440 to 108.240 um

The check was not run on a faulty input here. Its scripts have not changed
since handoff_01, where it failed on the top's LEF with one pin renamed.

Flat constraints read back
==========================

Each flat constraint file of both levels was read back by hand in a fresh
timing session (OpenSTA), one session a mode, with the level's hand-off
netlist, the kit's slow libraries (for the top, the bank's hand-off slow
view in place of its own) and the hand-off SPEF, as in handoff_02. Every
file was read without an error, in 28 to 60 seconds a session. The only
warnings came from the kit's own libraries while they were read. The worst
slacks at the slow corner are listed below in ps.

======== =================== ===================
Mode     stq_bank            stq_top
======== =================== ===================
func     +58.6, hold +36.3   +38.1, hold +24.8
shift    +814.0, hold +36.3  +736.0, hold +24.8
capture  +58.6, hold +36.3   +38.1, hold +24.8
mbist    +58.6, hold +36.3   +38.1, hold +24.8
======== =================== ===================

These are a timing tool's figures on the flow's extraction, and they show
that the flat files constrain the design without the repository's scripts.
They are no sign-off figures.

Not run or open
===============

* The pin check was not run on a faulty input (above).
* The read-back of the flat constraints, the netlist comparison and the GDS
  cell listing were run by hand, not by a make target.
* The kit's platform has one set of extraction rules, so one SPEF is handed
  off for all three corners.
* No flat timing was run at the typical corner.
* The layout tool's model writer warned at each corner of the top that it
  leaves out exceptions with ``-to``, so the top's timing views lack the
  at-speed false path on setup to ``scan_out``.
