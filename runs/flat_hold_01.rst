=====================================================
flat_hold_01: flat hold against the top's own timing
=====================================================

Flat timing of top_route_03 gives +2.7 ps of hold at the fast corner, where
the top's sign-off with the banks as their views gives +7.0 ps and the bank's
own gives +8.9 ps. This run finds the paths and their cause. The final
layouts of bank_route_03 and top_route_03 were timed with
``scripts/flat_timing.sh`` in all four modes, and at the fast corner in func
mode with ``scripts/hold_context.sh`` twice, flat and with the views
(``scripts/hold_context.sh flat func fast`` and ``views func fast``; flat
also at the slow corner for the clock figures).
``scripts/bank_clock_latency.tcl`` timed the bank alone at both corners, with
``BANK_LIBS`` set to the bank's ``SLOW_LIB_FILES`` or ``FAST_LIB_FILES``. No
layout was rebuilt.

Flat timing gave the figures of top_route_03 again: setup +51.6 ps (slow),
hold +2.7 ps (fast) and clk skew 57.4 ps, in every mode. The fast-corner
hold lists are the same in all four modes, because the scan inputs and the
SI pins are timed in each of them. The 12 worst clk endpoints are listed
below, with the clock arrival at the launch (for a port, the reference
register of its input delay) and at the capture register, in ps. Lines of
the reports are in flat_hold_01_paths.txt.

==== =========== ========================================================== ========================================================== ====== ======= =====
Rank Level       Startpoint                                                 Endpoint                                                   Launch Capture Slack
==== =========== ========================================================== ========================================================== ====== ======= =====
1    port to top ``scan_in[42]``                                            ``u_fabric_data.gen_machine_be[4].gen_chunk[0].be_q[0]``   187.2  224.9   +2.7
2    port to top ``scan_in[43]``                                            ``u_fabric_data.gen_machine_be[4].gen_chunk[0].be_q[11]``  187.2  224.7   +2.7
3    top only    ``u_dispatch.gen_machine[20].tag_q[26]``                   ``u_dispatch.gen_machine[8].tag_q[21]``                    192.9  224.2   +7.4
4    top only    ``u_dispatch.gen_machine[23].tag_q[10]``                   ``u_dispatch.gen_machine[16].tag_q[13]``                   194.0  225.3   +7.4
5    top only    ``u_fabric_data.gen_machine_be[7].gen_chunk[3].be_q[24]``  ``u_fabric_data.gen_machine_be[4].gen_chunk[2].be_q[10]``  196.3  227.6   +7.6
6    top only    ``u_fabric_data.gen_machine_be[15].gen_chunk[2].be_q[29]`` ``u_fabric_data.gen_machine_be[15].gen_chunk[3].be_q[11]`` 189.6  218.6   +7.6
7    top only    ``u_fabric_data.gen_machine_be[26].gen_chunk[3].be_q[7]``  ``u_fabric_data.gen_machine_be[5].gen_chunk[3].be_q[15]``  198.1  229.9   +7.6
8    port to top ``fab_snp_addr[19]``                                       ``u_snoop.in_addr[19]``                                    187.2  223.7   +7.7
9    top only    ``u_dispatch.gen_machine[14].tag_q[12]``                   ``u_snoop.gen_entry[7].addr_q[28]``                        192.1  221.3   +7.8
10   port to top ``fab_snp_addr[10]``                                       ``u_snoop.in_addr[10]``                                    187.2  223.7   +7.9
11   top only    ``u_fabric_data.gen_machine_be[27].gen_chunk[3].be_q[8]``  ``u_fabric_data.gen_machine_be[26].gen_chunk[2].be_q[8]``  196.1  226.4   +8.0
12   port to top ``fab_snp_addr[25]``                                       ``u_snoop.in_addr[25]``                                    187.2  223.5   +8.0
==== =========== ========================================================== ========================================================== ====== ======= =====

The top-only paths are scan shift paths between neighbouring flops, and
their clock reconvergence pessimism removal is 20 to 22 ps. None of the 500
worst endpoints of any mode lies inside a bank or crosses a bank boundary.

1 Paths by level
================

The same paths were timed flat and with the views. The table below gives
the worst hold slack of each level at the fast corner in func mode, in ps.

======================================= ====== ========== =============================
Level                                   Flat   Views      Difference
======================================= ====== ========== =============================
inside a bank                           +14.2  +14.2      none (the bank alone)
bank to top                             +28.3  +28.4      0.1
top to bank, functional                 +75.9  +75.8      0.1
top to bank, scan input to bank chain   +33.7  +41.8      8.1
top only                                +7.4   +7.4       none
port to top (``scan_in[42]``)           +2.7   +10.9      8.2
port to top (``fab_snp_addr[19]``)      +7.7   +16.0      8.3
======================================= ====== ========== =============================

The banks' views therefore hold: their hold arcs and clock-to-output arcs
give the boundary paths within 0.1 ps of flat timing, and the bank's paths
read the same in the top as alone, so neither wire loading, SPEF nor derates
differ. The bank's own worst path (``in_tag[17]`` at +8.9 ps) is a port path.
In the top it starts at a top flop and has at least +75.9 ps.

Only paths from an input port differ, all by about 8.2 ps. Their launch is
the input delay, which counts from the mean clock arrival at the registers,
and the sign-off's helper takes the register nearest that mean as the
reference pin. With the views the mean takes the top's 11,254 registers
alone. Flat, it also takes the banks' 19,192, which arrive earlier:

================================== ========== ==========
Mean clk arrival at the registers  Fast       Slow
================================== ========== ==========
top's registers                    211.2 ps   359.0 ps
banks' registers                   196.2 ps   329.0 ps
all, flat                          201.7 ps   340.1 ps
top with views                     211.1 ps   --
================================== ========== ==========

The flat reference is ``u_bank2/u_match.g_write_lane[1].data_q[52]``, whose
early arrival is 187.2 ps. With the views it is ``u_intake.port_addr[26]``
at 195.5 ps. The data path (55.4 ps, three hold buffers) and the capture at
224.9 ps are equal in both, so ``scan_in[42]`` loses 8.3 ps. The same shift
explains why flat setup at the slow corner (+51.6 ps, a ring input) is better
than the top's sign-off (+39.5 ps).

2 Why the banks' registers arrive early
=======================================

``flow/scripts/top_cts_post.tcl`` leads each bank clock pin by the bank's
insertion delay, which it takes as the midpoint of the slow view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at 40 ps, 185.5 and
266.5 ps, so 226.0 ps. The longest tree path of the bank is the read clock
of its register file, not a flop. The bank alone, at an ideal clock slew,
gives these latencies:

============================ ========== ==========
Bank clock latency           Fast       Slow
============================ ========== ==========
mean of the registers        114.9 ps   192.0 ps
earliest flop                110.3 ps   184.9 ps
latest flop                  124.2 ps   203.6 ps
register file read clock     146.4 ps   250.5 ps
============================ ========== ==========

With the 10 ps that the view adds for a 40 ps slew, the mean is about 202 ps
at the slow corner, 24 ps short of the lead. The top's mean also moved from
353.9 ps at the tree step to 359.0 ps after routing. Together, the banks'
registers arrive 30.0 ps early at the slow corner and 15.0 ps at the fast.

3 Fix
=====

The margin is cheapest at its cause, the bank pin lead. Three places were
compared. The gains and costs are estimates from the figures above.

=================================================== ======================================= ============================================
Change                                              Cost                                    Expected flat hold at the fast corner
=================================================== ======================================= ============================================
bank lead from the bank's mean register latency,    one or two more BUFx4 at each bank      port paths gain about 9.5 ps, so the worst
about 202 ps in place of 226.0 ps at the slow       clock pin, 4 to 8 cells and about       becomes the top's own +7.4 ps, the same as
corner (``top_cts_post.tcl``)                       1 um2                                   with the views
top ``HOLD_SLACK_MARGIN`` from 5 to 15 ps           more than 500 endpoints under 15 ps     about +6.7 ps (15 ps with the views less
                                                    with the views, some 600 hold           8.3 ps)
                                                    buffers and 50 um2 (5.2% to about 6%)
bank ``HOLD_SLACK_MARGIN`` above 15 ps              hold buffers in each bank, now 7.4%     none, no bank path is among the worst
                                                    of its cell area
=================================================== ======================================= ============================================

The lead should be the mean latency of the bank's registers at the slow
corner, as the port budgets use it, read from the routed bank when its views
are written (``mean_clock_arrival clk`` in ``flow/scripts/abstract.tcl``),
with the view's slew term added. A fixed value would go stale with the next
bank layout. Moving the banks 30 ps (slow) and 15 ps (fast) later costs the
boundary paths as follows: top-to-bank hold falls by about 15 ps (scan
+33.7 to about +19 ps, functional +75.9 to about +61 ps), bank-to-top hold
gains as much, bank-to-top setup at the slow corner falls from +138.5 ps to
about +108 ps, and flat setup at the input ports falls to about the top's own
+39.5 ps. Flat skew should shrink, since a bank flop is the earliest sink now
(318.6 ps slow, 188.7 ps fast).

4 Not run
=========

The change was not built, so the figures of section 3 are estimates that
assume every bank register moves by the same amount. The level comparison
ran in func mode only, and flat timing shows the same paths in the other
three modes. ``scripts/hold_context.sh`` measures and judges nothing. It
fails when its session ends without the clock figures, and was seen to fail
on a mode without constraints (Error 340). The register files have a
typical view only, so paths through them are estimates.
