=====================================================================
handoff_05: hand-off views of the bank and the ECO top
=====================================================================

The hand-off of release 1.2 delivers the 1.1 bank and the top changed by the
QUEUE_EMPTY ECO (``stq_top_eco``) in place of the 1.1 top. The views were
built with one ``make handoff THREADS=4`` at commit 0aa2d0a, which took
16 min 21 s and ended with status 0. Its first step makes the 1.1 top's
abstract, which the LEF check reads. The build folder had been written
from another checkout, and the top's settings files name the checkout's
own path, so that step found them changed and rebuilt the 1.1 top from
synthesis. The ECO then ran again on the rebuilt top. The bank was not
rebuilt. The final DEFs of both 1.1 levels have the MD5 checksums of
signoff_02 (bank b5c84d30..., top c6429534...), and the ECO top's final
DEF is dd0a9d45....

The figures below come from this build of the ECO, not from the final
sign-off run of release 1.2, which rebuilds every level from a clean
checkout. The views of the release must be written again from that build.

1 Views
=======

The ECO top's views are those of any level (Integration Notes, section
10.1), named ``stq_top.*`` after its design, with two additions: the ECO
list and a used column in the spare map. Each file of the ECO top is
compared below with the 1.1 top's view of the same build, which
``make handoff HANDOFF_LEVELS="stq_bank stq_top"`` wrote afterwards.

============================================ ==================================
File                                         Against the 1.1 top
============================================ ==================================
``stq_top.lef``                              the same, byte for byte
``constraints/``, every mode                 the same
``scan_chains.tsv``                          the same
``stq_top_netlist.txt``                      the same
GDS, DEF, SPEF and both netlists             changed by the ECO
``stq_top_slow.lib`` and the other corners   changed by the ECO
``timing/``, every mode and corner           changed by the ECO (table below)
``spare_cells.tsv`` and ``spare_cells.txt``  used column added
``eco_list.txt`` and ``eco_list.tsv``        new
============================================ ==================================

The bank's views were written again at this commit, and every checksum of
its MANIFEST equals that of the views written before from the same bank.
The first lines of the ECO top's MANIFEST are:

.. code-block:: text

   level  stq_top_eco
   commit 0aa2d0a188997780b00437db4230d1fe47681373
   014fd7850c7df788cde1577b8a02356af8a56394a409704885ceb4ac78e96df2 9138 eco_list.tsv
   0e7432cb3f75dbadfce79b5e8d6bf9d81cd4064d55a07445a28821cc9bedc466 10517 eco_list.txt
   a3dbc11288eb054656cd316cc1d4db0b794ee8f35ec223e055f7e94e05762f0f 31138 spare_cells.tsv
   e82f950b80c538a7bb1d7dadadd62bb4ae0d53c3171d372816c7e0bae12b9529 84545289 stq_top.def
   6fb7074706ed492989d057b87628e4e70f9c66ab446d105073a8f7d1807b5cbc 127151692 stq_top.gds
   68c22c84b525ecc430032c562b077fcc9b7bd9f043c9f1996846e474a3755be6 367599 stq_top.lef
   74d5c5809c899cc34cc36a76bec5c4ac75b48cc820ecbcb70d61c82f92302fb2 89168084 stq_top.spef

The port timing of the hand-off changes little. Every port group of
``clk`` lost 0.8 ps of setup and of hold slack at the slow corner of
``func``, and a little more setup slack in a few groups, while those of
``tap_tck`` gained 0.3 ps. The cause of the common 0.8 ps was not traced.
``st_inv_valid`` lost 43.5 ps, and the output net of its register now
also drives a spare gate of the ECO (``spare_g051_aoi21``). The groups that moved most are given
below, in ps.

================================ ========= ========= =========
Port group, ``func``, slow       1.1 top   ECO top   Change
================================ ========= ========= =========
ring inputs, setup               18.0      17.2      -0.8
ring inputs, hold                71.7      70.9      -0.8
fabric outputs, setup            85.0      83.6      -1.4
store port outputs, setup        364.4     320.9     -43.5
================================ ========= ========= =========

2 Checks
========

``make check-handoff``, the last step of the run, ran the pin check on both
delivered levels and the LEF check on the ECO top. The pin check of
``stq_top_eco`` elaborates the patched RTL copy and loads the bank's
hand-off LEF. The LEF check compares the ECO top's hand-off LEF with the
1.1 top's abstract (``build/stq_top/abstract/stq_top.lef``). The LEF writer
puts no date or path in the file, so the check asks for equality byte for
byte.

.. code-block:: text

   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top_eco: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top_eco/stq_top.lef
   PASS check_same_lef stq_top_eco: build/handoff/stq_top_eco/stq_top.lef equals build/stq_top/abstract/stq_top.lef byte for byte, 367599 bytes, size 289.98 BY 193.32, 2162 pins with the supplies, 15 obstruction shapes

``make check-handoff-bad`` was then run once. It renames a pin in a copy of
the ECO top's LEF for the pin check, and moves the shape of
``fab_req_ready`` one M5 track (48 nm) east in another copy for the LEF
check. Both checks failed, as they must:

.. code-block:: text

   SEEN renamed LEF pin: FAIL check_handoff stq_top_eco: 4 mismatches, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/checks/bad/stq_top_eco_pin_renamed.lef
   SEEN LEF pin moved one track: FAIL check_same_lef stq_top_eco: build/checks/bad/stq_top_eco_pin_moved.lef differs from build/stq_top/abstract/stq_top.lef in 2 lines of 1 sections, diff in build/checks/handoff/stq_top_eco/lef.diff

The 1.1 top's hand-off stays available. ``make handoff
HANDOFF_LEVELS="stq_bank stq_top" THREADS=4`` on the same build took 1 min
14 s, ran the same two pin checks as before the change, and both passed
with the figures of handoff_04.

3 Spare map and ECO list
========================

The spare map marks the 20 spares of the ECO's ``eco_spares.tsv`` with
their new function, and ``spare_cells.txt`` counts them by cell as below.
No spare flop is used.

============================== ====== ======
Cell                           Spares Used
============================== ====== ======
``AO22x1_ASAP7_75t_L``         59     4
``AOI21x1_ASAP7_75t_L``        59     4
``BUFx4_ASAP7_75t_L``          59     2
``DFFHQNx1_ASAP7_75t_L``       59     0
``INVx2_ASAP7_75t_L``          59     1
``NAND2x1_ASAP7_75t_L``        59     5
``NOR2x1_ASAP7_75t_L``         59     4
``OAI21x1_ASAP7_75t_L``        59     0
``TIELOx1_ASAP7_75t_L``        59     0
total                          531    20
============================== ====== ======

The ECO list came from ``make compare-layers`` and ``make eco-list``, which
the hand-off ran because the layer table did not exist yet:

.. code-block:: text

   compare_layers: 46 layers compared, 10 changed: 5 metal masks (M2 M3 M4 M5 M6), 5 via masks (V1 V2 V3 V4 V5), 0 other layers
   PASS eco_list: 20 spares, 44 nets, 10 layers changed, written to build/stq_top_eco/reports/eco_list.txt and .tsv

4 Not run
=========

The flat constraints of the ECO top were not read back in a timing session,
and its timing views were not compared with sign-off's figures. No
sign-off check was run on these views. The LEF check fails on any byte,
so a new version of the layout tool that writes another header line would
fail it even with the same pins. ``make check-handoff-bad`` writes its
faulty cases into the folder of the level's own pin check, which then
holds the pin map of the renamed copy until ``make check-handoff`` runs
again.
