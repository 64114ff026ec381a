=====================================================
handoff_08: the hand-off views of release 1.5
=====================================================

``make handoff THREADS=4`` ran on the build of signoff_06, in its checkout
at commit e95255a, after the record run's own checks, from 05:08 to
05:10 UTC on 23 December 2026. The only change in the work tree was the run
table ``runs/signoff.csv`` that the record run had renewed, so each level's
``MANIFEST`` names the commit with "work tree changed". It rebuilt no layout
step and ended with status 0. The DEFs of the hand-off have the MD5 sums of
signoff_06's final DEFs (bank 5a02df89, top 3c5ad313).

The views are those of the Integration Notes, section 10.1: GDS, DEF, both
netlists, SPEF, LEF, Liberty at each corner in a session of its own, the
flat constraints of each mode, the timing tables of each mode and corner,
the scan chain order and the spare cell map. No spare is used, so the map
has no used column. The pin check of the views passed at both levels:

.. code-block:: text

   PASS check_handoff stq_bank: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=746 def_pins=746 lef_pins=746 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_bank/stq_bank.lef
   PASS check_handoff stq_top: LEF, Liberty and DEF pins equal the RTL ports, rtl_bits=2160 def_pins=2160 lef_pins=2160 supplies=VDD,VSS corners=slow,typical,fast, LEF build/handoff/stq_top/stq_top.lef

The top's timing table of the func mode at the slow corner gives these
rows (``timing/func_slow.txt``):

.. code-block:: text

   clock clk registers 11263 latency_min 303.3 latency_mean 314.7 latency_max 331.2
   ports fab input count 59 setup 47.0 (fab_dat_ready) hold 22.1 (fab_snp_addr[24])
   ports fab output count 363 setup 183.7 (fab_snp_ready) hold 46.9 (fab_dat[2])
   ports ring input count 576 setup 282.4 (ring_eastbound_in[114]) hold 21.2 (ring_westbound_in[110])
   ports ring output count 576 setup 264.5 (ring_eastbound_out[246]) hold 101.6 (ring_westbound_out[287])
   ports st input count 345 setup 48.5 (st_inv_ready) hold 50.8 (st_addr[10])
   ports st output count 45 setup 82.3 (st_inv_valid) hold 49.1 (st_inv_addr[26])

These come from the flow's own extraction of the hand-off, without
sign-off's OCV, and are not sign-off figures. ``make check-handoff-bad`` was
not run on this build.
