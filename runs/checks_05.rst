=====================================================================
checks_05: the floorplan check's faults on the layout of release 1.3
=====================================================================

``make check-floorplan-bad`` ran once on the build of signoff_04, with the
checkout at dbdbb3b, on 22 December 2026. Its faulty copies are made from
the top's final DEF and from the table of planned ring cells that the
flow wrote in that build (``build/stq_top/reports/ring_plan.tsv``), where
checks_04 had to use a stand-in table on the layout of release 1.2. It
printed these lines:

.. code-block:: text

   NOT SEEN final top as routed: FAIL ring_input_wire          input paths: worst 1.21 at ring_westbound_in[7] (174.8 um of wire over 144.4 um), 1 over 1.2 (ring_westbound_in[7] 1.21), cells:paths 2:572 3:4
   SEEN ring input path detoured 50 um: FAIL ring_input_wire          input paths: worst 1.44 at ring_eastbound_in[2] (205.1 um of wire over 142.5 um), 2 over 1.2 (ring_eastbound_in[2] 1.44, ring_westbound_in[7] 1.21), cells:paths 2:572 3:4
   SEEN planned ring cell resized: FAIL ring_held_cells          1152 planned, 0 missing (), 1 resized (ring_input_eastbound_0 BUFx8_ASAP7_75t_L), 0 moved ()
   SEEN planned ring cell moved 20 sites: FAIL ring_held_cells          1152 planned, 0 missing (), 0 resized (), 1 moved (ring_output_eastbound_0 at 144.666 49.410 FS)
   SEEN intake cell below the north band: FAIL intake_band              2816 intake cells, 1 below the north band {u_intake.alloc_done$_DFF_P_}

Each fault fails with a line of its own rule. The good layout does not
pass, because of the one ring input path over 1.2 times its span that
signoff_04 lists as open, so the target ended with an error. Every other
rule of the check passes on the good layout (signoff_04).
