=====================================================================
handoff_06: hand-off views of release 1.3
=====================================================================

The hand-off of release 1.3 delivers the bank and the top. The views were
built with one ``make handoff THREADS=4`` at commit dbdbb3b on the build of
the record run signoff_04, between 01:25 and 01:27 UTC on 22 December 2026.
It rebuilt no layout step, and it ended with status 0. The DEFs of the
hand-off have the MD5 sums of signoff_04's final DEFs (bank 0b434fb7...,
top 33db4aab...), and each level's ``MANIFEST`` names that commit and the
SHA-256 sum of every file.

The views are those of Integration Notes section 10.1: GDS, DEF, both
netlists, SPEF, LEF, Liberty of each corner, the flat constraints of each
mode, the timing tables of each mode and corner, the scan chain order and
the spare cell map, whose summary now ends with what a later metal-only
change should try first. No spare is used in release 1.3, so the map has no
used column.

The pin check passed at both levels, as these lines of the run show:

.. code-block:: text

   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top/stq_top.lef

The top's timing table of the func mode at the slow corner gives, among
others, these rows (``timing/func_slow.txt``):

.. code-block:: text

   clock clk registers 11254 latency_min 330.5 latency_mean 342.7 latency_max 354.5
   ports ring input count 576 setup 269.9 (ring_eastbound_in[218]) hold 48.2 (ring_westbound_in[220])
   ports ring output count 576 setup 224.6 (ring_westbound_out[286]) hold 98.9 (ring_eastbound_out[113])
   ports st input count 345 setup 88.7 (st_inv_ready) hold 47.7 (st_data[61])
   ports fab input count 59 setup 79.5 (fab_dat_ready) hold 37.9 (fab_snp_addr[42])

These come from the flow's own extraction of the hand-off, without
sign-off's OCV, and are not sign-off figures. ``make check-handoff-bad`` was
not run on this build.
