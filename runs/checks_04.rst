============================================================
checks_04: final stage of the floorplan check on the 1.2 top
============================================================

The floorplan check reads the top's final DEF as a third stage, after the
floorplan and placed DEFs. It traces every ring bit's input path (port
through buffers and inverters to the flop's D) and output path (from the
cell on the flop's QN net through buffers to the port, the QN net left
out), sums the routed segments of the path's nets and holds that wire to
1.2 times the Manhattan distance of the path's ends. It checks the planned
ring cells of ``reports/ring_plan.tsv`` for master, place, orientation and
the net to their load, and judges the intake band once more after routing.

The stage was run on the scripts of commit bbfcdfe against the build of
signoff_03: the top that the ECO starts from (final DEF MD5 2158aa15...)
and the top changed by the ECO. Neither was made with the ring plan, so
they have no table of planned cells. For the top that the ECO starts from,
``make_bad_inputs.py ring_plan_standin`` wrote a stand-in table from its
final DEF, and the faulty inputs were made from that DEF::

  make check-floorplan-bad FLOORPLAN_BAD_BUILD=<signoff_03 build>/stq_top \
    FLOORPLAN_BAD_PLAN=build/checks/bad/stq_top_ring_plan_standin.tsv

The run took 39 s, of which each reading of the final DEF took about 6 s.

1 The 1.2 top as routed
=======================

The final stage gave these lines on the top that the ECO starts from, with
the stand-in table::

  PASS ring_paths        1152 of 1152 paths traced, 0 broken (), 0 nets without wire ()
  FAIL ring_input_wire   input paths: worst 3.86 at ring_westbound_in[255] (551.5 um of wire
                         over 142.7 um), 317 over 1.2 (ring_eastbound_in[0] 1.26, ...)
  FAIL ring_output_wire  output paths: worst 3.50 at ring_westbound_out[268] (506.9 um of
                         wire over 144.9 um), 350 over 1.2 (ring_eastbound_out[1] 1.27, ...)
  PASS ring_plan         1152 planned cells in build/checks/bad/stq_top_ring_plan_standin.tsv
  PASS ring_held_cells   1152 planned, 0 missing (), 0 resized (), 0 moved ()
  PASS ring_plan_bits    1152 of 1152 ring paths with exactly one planned cell, 0 without ()
  PASS ring_held_nets    1152 planned, 0 not to their loads (), 0 on no ring path ()
  PASS intake_band       2816 intake cells, 0 below the north band

The number of cells on each path, port buffers included, is summed up in
the table below from the same run. Every path has a row of its own in the
table that the check writes (``build/checks/stq_top_ring_paths.tsv``).

============ ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Cells a path 2     3     4     5     6     7     8     9     10    11    12
============ ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
input paths  0     109   303   130   26    3     0     2     1     1     1
output paths 7     34    240   231   56    7     1     0     0     0     0
============ ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The wire sums agree with those of timing_loss_01, which read the same DEF
by another script: ``ring_eastbound_in[6]`` 302.7 um over 10 cells,
``ring_westbound_in[202]`` 312.6 um over 9, a median input wire of
177.7 um and 127 input paths over 1.5 times their span. The worst paths by
ratio are not the worst by slack. ``ring_westbound_in[255]`` runs 551.5 um
through 12 cells, hold buffers among them. On the top changed by the ECO
the ring figures are the same to the last digit, and its ring plan rules
fail on the missing table.

2 Faulty inputs
===============

Each faulty DEF must fail the rule it aims at, named by a pattern on its
FAIL line, since the 1.2 top fails the wire rules already. The cases gave
these lines.

=============================================== ======== ===========================================
Fault                                           Result   FAIL line
=============================================== ======== ===========================================
D net of ring_eastbound bit 2 jogged 25 um      SEEN     ring_input_wire, 318 over 1.2, among them
north and back (50 um more wire)                         ``ring_eastbound_in[2] 1.53`` (1.19 as
                                                         routed)
first planned cell one drive larger             SEEN     ring_held_cells, 1 resized
                                                         (rebuffer31050 BUFx4_ASAP7_75t_R)
second planned cell moved 20 sites east         SEEN     ring_held_cells, 1 moved (output1730 at
                                                         149.688 59.400 N)
first intake cell moved into the bank row       SEEN     intake_band, 1 below the north band
the DEF as routed                               NOT SEEN ring_input_wire and ring_output_wire
=============================================== ======== ===========================================

A probe outside make gave the net rule a copy of the stand-in table in
which two rows name another net and one row adds the port buffer of
``ring_eastbound_in[0]`` at a wrong place. ring_held_nets failed with 3 of
1,153 cells not driving their listed nets, ring_held_cells with 1 moved,
and ring_plan_bits with ``ring_eastbound_in[0]`` planned twice.

A second probe renamed three cells and their nets in a copy of the DEF to
the plan's names: the cell on the D of ``ring_eastbound_in[0]`` to
``ring_input_eastbound_0`` (net ``ring_eastbound_0_to_flop``), the cell
ahead of that bit's output port buffer to ``ring_output_eastbound_0``
(``ring_eastbound_0_to_port``), and the port buffer of bit 0 to
``ring_input_eastbound_1``. The check took each cell's bit from its name,
passed the first two and failed the third::

  FAIL ring_held_nets    3 planned, 1 not to their loads (ring_eastbound_1_to_flop of
                         ring_input_eastbound_1 misses its input load), 0 on no ring path ()

3 Failed or not checked
=======================

The 1.2 top as routed fails the wire rule on 317 input and 350 output
paths, so its good case is NOT SEEN and ``make check-floorplan-bad`` ends
with status 2 on this build. That is the figure that release 1.3 must
lower, and the case must pass on the 1.3 build.

The held-cell rules ran on a stand-in table. In 1.2 each port buffer has
repeaters between it and its flop, so the table takes for each bit the cell
that drives the flop's D and the cell that drives the output port's
buffer, each with the net that reaches that load. The plan's names
(``ring_input_<direction>_<bit>``, ``ring_output_<direction>_<bit>``) were
read only on three renamed cells of the probe above, and no layout writes
the table yet.

``make checks-bad`` as a whole was not run, since this build folder holds
no bank or netlists. ``make check-floorplan`` was not run either, only
``scripts/check_floorplan.sh`` on both levels of the signoff_03 build, where
the floorplan and placement stages passed at both levels as before. The
ECO top's
floorplan case of ``make checks-eco`` now fails at the final stage on its
missing table and its ring wire.

The output path starts at the output driver, so the wire of the QN net
between the flop and that driver is not counted. A driver moved towards
the port would shorten the judged path, and only the held-cell rule sees
that move. The detour fault adds wire without vias, which the router would
not write, and the check reads only its length. A flop moved away from its
wire was not used as a fault, because the DEF keeps the old wire while the
span grows, and the ratio then falls.
