======================================================================
handoff_02: hand-off views of the final layouts and their pin check
======================================================================

The hand-off views were built with ``make handoff`` from the final databases
of bank_route_04 and top_route_06, in the build folder of the one
``make -j2 signoff`` run of commit 56f3e50 (run record top_route_06).
Synthesis, placement and routing did not run again: the log holds only the
hand-off's own steps, each layout session with 4 threads. The run took
2 minutes 43 seconds. Its last lines are:

.. code-block:: text

   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top/stq_top.lef

   real    2m42.619s

The views that the run wrote for each level are listed below. The netlist
without physical-only cells equals the flow's ``6_final.v`` of each level
line for line, except for its header (compared with diff after the run).

========================== ================= ================= ==============================================
View                       stq_bank          stq_top           Source
========================== ================= ================= ==============================================
GDS                        31.4 MB           122.6 MB          flow's merged GDS, only the register files
                                                               empty
DEF, SPEF                  26.7 MB, 28.8 MB  81.1 MB, 85.0 MB  final database, one extraction
netlist, logical           2.6 MB            5.3 MB            23,691 and 87,136 fill, tap and decap cells
                                                               left out, tie cells kept
netlist, physical          4.7 MB            12.4 MB           every cell with its supply pins
LEF                        746 pins          2,160 pins        abstract of the final database
Liberty                    slow, typical,    slow, typical,    one session a corner; the top's read the
                           fast              fast              bank's view of the same corner
constraints                4 modes           4 modes           flat, written in one session a mode
timing reports             12                12                latency and port slack, a mode and corner each
========================== ================= ================= ==============================================

The bank's LEF and Liberty are the views that the bank's build wrote for
the top's layout, and the run found nothing to redo for them. The top's
LEF and three Liberty views were written in this run. The MANIFEST of each
level names commit 56f3e50 with a changed work tree. In that checkout the
sign-off run's ``--record`` had rewritten runs/signoff.csv, and the run
pictures had been redrawn, none of which the views are made from.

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

The ring pins of the top stand every 0.128 um from y = 49.55 to
123.15 um on both edges, without a gap. The pin script is meant to step
them over the band in which the stacks beside the banks' centre line take
M6 (y = 103.44 to 108.24 um in this layout), but its log line in the
placement stage reads::

   top_pins: ring link kept off y 1000000000.000 to -1000000000.000 um

so it found no stack. Its test for a stack is an M6 via shape at least ten
times taller than wide, and since the stacks were split into two of eight
rows (commit 9fd020d) their M6 shapes are 0.21 x 0.6 um. In
top_route_04, with full stacks, the pins stepped over y = 103.46 to
108.23 um. In this
layout 38 pins on each edge (``ring_eastbound_*`` bits 211 to 229 and
``ring_westbound_*`` bits 210 to 228) stand within the band, 20 of them at
the height of a stack. The router connected them with no violation. The
pin check compares the views with each other and with the RTL, so it does
not see this, and neither does the floorplan check of ``make checks``,
whose ring test holds each bit level across the die.

The check was not run on a faulty input here. Its scripts have not changed
since handoff_01, where it failed on the top's LEF with one pin renamed,
and ``make check-handoff-bad`` needs the build folder of a checkout.

Flat constraints read back
==========================

Each flat constraint file of both levels was read back by hand in a fresh
timing session (OpenSTA 3.1.0), one session a mode, with the level's
hand-off netlist, the kit's slow libraries (for the top, the bank's
hand-off slow view in place of its own) and the hand-off SPEF, as in
handoff_01. Every file was read without an error. The only warnings came
from the kit's own libraries while they were read. The worst slacks at the
slow corner are listed below in ps.

======== =================== ===================
Mode     stq_bank            stq_top
======== =================== ===================
func     +58.6, hold +36.3   +62.4, hold +32.3
shift    +814.0, hold +36.3  +748.8, hold +32.3
capture  +58.6, hold +36.3   +62.4, hold +32.3
mbist    +58.6, hold +36.3   +62.4, hold +32.3
======== =================== ===================

These are a timing tool's figures on the flow's extraction, and they show
that the flat files constrain the design without the repository's scripts.
They are no sign-off figures. The top's worst setup path ends at
``ring_westbound_out[62]``, whose slack in the hand-off's own port report
is +19.7 ps. The session here measures from the clock pin of the reference
register (``u_snoop.in_addr[18]``), which it reaches at 348.6 ps, while
the report counts from the mean of the registers (323.7 ps). The rest of
the 42.7 ps between the two was not examined.

Not run or open
===============

* The top's sign-off run had not ended when these views were made, so the
  top's GDS had not been through sign-off's drc and lvs checks. The bank's
  passed them in bank_route_04. A listing of the GDS cells found 189 in the
  bank's and 250 in the top's, of which only ``fakeregfile_64x64`` and
  ``fakeregfile_128x64`` are empty.
* The 38 ring pins on each edge within the stack band, above, stay as they
  are in this layout.
* The pin check was not run on a faulty input (above).
* The read-back of the flat constraints, the netlist comparison and the GDS
  cell listing were run by hand, not by a make target.
* The kit's platform has one set of extraction rules, so one SPEF is handed
  off for all three corners.
* No flat timing was run at the typical corner.
* The layout tool's model writer warned again, at each corner of the top,
  that it leaves out exceptions with ``-to``, so the top's timing views lack
  the at-speed false path on setup to ``scan_out``.
