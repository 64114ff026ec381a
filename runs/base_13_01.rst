=====================================================================
base_13_01: cells, workload power and repair classes of release 1.2
=====================================================================

Release 1.3 recovers area and power from the release 1.2 layouts of
signoff_03. This record measures that base on the signoff_03 build before
any trial build, and gives each lever of the release its expected area and
power. No layout was made. The bank is ``stq_bank``. The top's cells are
those of ``stq_top``, since the changed top ``stq_top_eco`` differs from it
in metal only, while the top's power is that of sign-off's run on
``stq_top_eco``. The scripts read the build and write nothing into it::

   python3 scripts/cell_growth.py     BUILD stq_top | stq_bank
   python3 scripts/power_breakdown.py BUILD stq_top_eco | stq_bank
   python3 scripts/repair_classes.py  BUILD stq_top | stq_bank

``power_breakdown.py`` splits sign-off's per-instance power table of the
sustained-store workload (``power/instances.tsv``, typical corner, extracted
wires) by the names of the final DEF. ``repair_classes.py`` follows every
setup repair cell, ring link repeater and hold buffer back through buffers
and inverters to its driver and on to its loads, and names its class by the
first of these ends that belongs to one. A hold buffer whose loads reach a
scan flop's SI pin or a scan port is on the scan shift link, and a setup
repair cell is put there only when nothing else is on its path. At the
bank, the store bus is the ``in_*`` ports (``in_credit`` included) and the
dispatch bus the ``dsp_*`` ports, since the bank has no ``out_*`` pins.
``make measure-bad`` saw both new scripts fail on a power table cut to
three quarters, on one broken line, on a missing table and on a missing
``place.v``.

1. Cell growth
==============

The cell growth of the top, from 24,496 synthesized cells (4,693.6 um2) to
44,718, of which 505 synthesized cells were removed, is given below.

======================== ======== =========== ======= =========== =========== ===========
Kind                     Cells    Area (um2)  Share   Placement   Clock tree  After the
                                                                              clock tree
======================== ======== =========== ======= =========== =========== ===========
synthesized, kept        23,991   5,512.9     73.8%   --          --          --
setup repair             7,937    682.6       9.1%    7,755       126         56
hold buffers             5,427    443.6       5.9%    0           2,171       3,256
ring link repeaters      2,863    343.0       4.6%    2,627       1           235
clock tree               1,331    213.4       2.9%    0           1,331       0
port buffers             1,926    163.2       2.2%    1,926       0           0
spare cells              531      61.1        0.8%    531         0           0
slew, load and length    399      34.7        0.5%    355         43          1
ties                     271      11.9        0.2%    271         0           0
scan buffers and latches 41       3.1         0.0%    41          0           0
other                    1        0.0         0.0%    0           1           0
all standard cells       44,718   7,469.6     100%
======================== ======== =========== ======= =========== =========== ===========

The bank grows from 16,482 synthesized cells (2,546.6 um2) to 21,203, with
204 synthesized cells removed.

======================== ======== =========== ======= =========== =========== ===========
Kind                     Cells    Area (um2)  Share   Placement   Clock tree  After the
                                                                              clock tree
======================== ======== =========== ======= =========== =========== ===========
synthesized, kept        16,278   2,890.6     86.1%   --          --          --
hold buffers             2,617    223.6       6.7%    51          2,064       502
setup repair             1,070    101.5       3.0%    989         81          0
port buffers             744      58.3        1.7%    744         0           0
clock tree               246      56.7        1.7%    0           246         0
spare cells              216      24.8        0.7%    216         0           0
scan buffers and latches 8        1.7         0.1%    8           0           0
ties                     24       1.0         0.0%    24          0           0
all standard cells       21,203   3,358.4     100%
======================== ======== =========== ======= =========== =========== ===========

The totals are sign-off's ``cell_area_um2`` of both levels. The 3,256 hold
buffers of the top after the clock tree are those of the repair after global
routing and of the ECO stage, which the stage logs give as 2,324 and 933.

2. Workload power
=================

The top's ``power_mw`` of 187.3 mW holds 138.1 mW of banks (four times the
bank's own 34.52 mW) and 26.4 mW of register files, so 22.9 mW is the top's
own standard cells. The sum of the table's rows equals sign-off's figures at
both levels. The register files' fixed figure is the per-macro power that
the specification adds to the Liberty figure (1.6 mW per 128x64 register
file, 1.2 mW per 64x64).

============================ ======== ========= ========= ======== ========= =======
Top (mW)                     Cells    Internal  Switching Leakage  Total     Share
============================ ======== ========= ========= ======== ========= =======
banks                        4        --        --        --       138.092   73.7%
register files               4        19.372    0.092     0.516    19.979    10.7%
register files, fixed figure 4        --        --        --       6.400     3.4%
ring link                    4,242    2.621     4.450     0.003    7.074     3.8%
registers                    10,817   4.380     0.367     0.031    4.778     2.6%
setup repair                 7,937    0.909     3.471     0.001    4.382     2.3%
clock tree                   1,514    1.107     1.726     0.005    2.838     1.5%
other logic                  12,728   0.533     1.126     0.002    1.661     0.9%
hold buffers                 5,427    0.846     0.324     0.001    1.171     0.6%
port buffers                 1,123    0.249     0.541     0.000    0.790     0.4%
slew, load and length        399      0.037     0.141     0.000    0.178     0.1%
spare cells                  531      0.000     0.001     0.001    0.002     0.0%
sum                          44,726   30.055    12.238    0.559    187.345   100%
sign-off report                       30.055    12.238    0.559    187.345
============================ ======== ========= ========= ======== ========= =======

The script splits the ring link into its parts, given below.

=================== ======== ========= ========= =========
Ring link (mW)      Cells    Internal  Switching Total
=================== ======== ========= ========= =========
ring flops          576      0.975     0.184     1.160
ring port buffers   803      0.244     0.764     1.008
repeaters           2,863    1.403     3.503     4.907
=================== ======== ========= ========= =========

The clock tree holds the ICG cells, and its 2.838 mW equals sign-off's
``clock_power_mw``. The bank's table follows.

============================ ======== ========= ========= ======== ========= =======
Bank (mW)                    Cells    Internal  Switching Leakage  Total     Share
============================ ======== ========= ========= ======== ========= =======
register files               4        19.383    0.080     0.516    19.978    57.9%
register files, fixed figure 4        --        --        --       4.800     13.9%
registers                    4,806    5.154     0.293     0.002    5.449     15.8%
clock tree                   283      1.042     1.829     0.001    2.872     8.3%
other logic                  11,467   0.204     0.365     0.003    0.572     1.7%
hold buffers                 2,617    0.352     0.126     0.000    0.479     1.4%
port buffers                 744      0.087     0.151     0.000    0.239     0.7%
setup repair                 1,070    0.015     0.118     0.001    0.134     0.4%
sum                          21,207   26.237    2.964     0.522    34.523    100%
sign-off report                       26.237    2.964     0.522    34.523
============================ ======== ========= ========= ======== ========= =======

The physical cells (87,638 at the top, 23,905 in the bank) carry no power and
are left out of the cell counts. By threshold, the top's registers (4.777 of
4.778 mW) and clock tree (2.772 mW) are LVT, while its repair cells are
almost all RVT. In the bank the registers are already RVT (5.351 mW) and
the clock tree is LVT (2.827 mW).

3. Repair classes
=================

The setup repair cells of the top by class follow, with the stage that
added them.

================================== ======= ========= =========== =========== ===========
Top, setup repair                  Cells   Area      Placement   Clock tree  After the
                                           (um2)                             clock tree
================================== ======= ========= =========== =========== ===========
internal                           2,770   246.6     2,608       125         37
store bus                          1,793   140.6     1,793       0           0
scan enable, test mode and reset   1,152   113.7     1,152       0           0
dispatch bus                       792     62.5      792         0           0
register file inputs               669     54.3      665         1           3
ring                               443     38.4      428         0           15
bank barrier, BIST, configuration  257     21.4      257         0           0
fabric ports                       56      4.7       56          0           0
APB/TAP, L1 invalidation, scan     5       0.4       4           0           1
all                                7,937   682.6     7,755       126         56
================================== ======= ========= =========== =========== ===========

All 1,152 cells of the test control class are on the ``scan_en`` tree,
which the flow constraints already hold to the 6 ns shift budget, so they
most likely form its fanout tree to about 11,000 scan flops rather than a
setup fix. The 2,863 ring link repeaters all count as ring (343.0 um2,
2,627 at placement).

The placement column covers three steps. A probe in a scratch session of
the layout tool listed the instances of the top's databases after global
placement (``3_3_place_gp.odb``) and after resizing
(``3_4_place_resized.odb``), and sorted the cells of the placement column
by the first of them that holds each. Most of the buffering stands from
the timing-driven global placement, whose log gives 1,125.3 um2 (20.4%) of
repair in its two rounds, and not from the setup repair after placement.

================================== ================== ================== ==================
Top, placement column              Global placement   Resizing           Repair after
                                                                         placement
================================== ================== ================== ==================
setup repair                       6,049 (521.6 um2)  0                  1,706 (145.6 um2)
of it store bus                    1,477 (116.0 um2)  0                  316 (24.7 um2)
of it dispatch bus                 652 (51.8 um2)     0                  140 (10.6 um2)
of it internal                     1,797 (163.5 um2)  0                  811 (69.3 um2)
of it scan enable tree             952 (93.4 um2)     0                  200 (20.3 um2)
ring link repeaters                2,376 (302.5 um2)  97 (8.6 um2)       154 (14.3 um2)
================================== ================== ================== ==================

The hold buffers of both levels are given below.

================================== ======= ========= =========== =========== ===========
Top, hold buffers                  Cells   Area      Placement   Clock tree  After the
                                           (um2)                             clock tree
================================== ======= ========= =========== =========== ===========
scan shift link                    1,867   145.3     0           800         1,067
store bus                          1,280   119.9     0           896         384
internal                           1,126   85.5      0           46          1,080
register file inputs               668     53.9      0           279         389
ring                               277     21.6      0           27          250
fabric ports                       197     16.5      0           117         80
other (L1, APB/TAP, test)          12      0.9       0           6           6
all                                5,427   443.6     0           2,171       3,256
================================== ======= ========= =========== =========== ===========

Of the top's 1,126 internal hold buffers, 964 have a D pin of an intake flop
as their first load.

================================== ======= ========= =========== =========== ===========
Bank, hold buffers                 Cells   Area      Placement   Clock tree  After the
                                           (um2)                             clock tree
================================== ======= ========= =========== =========== ===========
store bus                          996     92.5      0           856         140
scan shift link                    797     60.0      0           564         233
register file inputs               581     49.4      10          502         69
internal                           191     16.9      41          106         44
bank barrier, BIST, configuration  43      4.1       0           32          11
other (dispatch, test)             9       0.7       0           4           5
all                                2,617   223.6     51          2,064       502
================================== ======= ========= =========== =========== ===========

The bank's 1,070 setup repair cells are internal (483, 46.1 um2), register
file inputs (257, 16.2 um2), the scan enable, test mode and reset trees
(197, 27.6 um2) and the scan shift link (133, 11.6 um2).

Note that the Design Review (case S16) puts about 1,600 hold buffers at the
line buffer's register file inputs, which is not found here. The trace gives
668, and it stops at the first logic cell. A probe in a scratch session that
followed the loads through up to three logic cells found no more at the top,
and 734 in the bank (581 direct). Where that figure came from was not
traced.

4. Levers
=========

The expected gains are estimates from the tables above and have not been
run. Cell areas are LEF sizes (BUFx4f 0.117 um2, BUFx6f 0.146 um2, BUFx2
0.073 um2). The threshold ratios come from a scratch probe that took the
mean of every internal power table of a cell in the kit's TT SEQ and INVBUF
libraries (RVT against LVT: SDFHx1 14.9% lower, BUFx2 to BUFx12f 20%
lower).

================================ ============ ========= =============================================
Lever                            Area (um2)   Power mW  Reasoning
================================ ============ ========= =============================================
Ring link (top)                  230 to 270   1.0 to    2,863 repeaters, 803 port buffers and 443
                                              1.4       repair cells (448.5 um2) give way to 576
                                                        input buffers and 576 drivers of BUFx4f to
                                                        BUFx6f and 576 output port buffers (176 to
                                                        218 um2), which halves the 1.65 mW of
                                                        internal power and cuts part of the 4.27 mW
                                                        of switching with the detours
Setup repair (top)               100 to 140   0.3 to    store bus 140.6 and dispatch bus 62.5 um2
                                              0.5       cut by half at their ends' placement, and a
                                                        fifth of the internal 246.6 um2, most of
                                                        it from the timing-driven global
                                                        placement; the power is their share of
                                                        4.38 mW less the wire, which stays
Hold buffers, top                115 to 155   0.3 to    389.7 um2 without the register file inputs
                                              0.4       cut by 30 to 40%, mostly in the scan shift
                                                        link (145.3) and the store bus
                                                        (119.9), by hold repair on extracted wires
                                                        and by chain order
Hold buffers, bank               50 to 70     0.1 to    174.2 um2 without the register file
                                              0.15      inputs (store bus 92.5 at the in_* ports,
                                                        scan shift link 60.0) cut by 30 to
                                                        40%, of 0.48 mW of hold buffer power
Vt swap and downsizing           top 110 to   top 0.6   top registers' 4.38 mW of internal power
                                 220, bank    to 0.9,   are LVT, 15% of it is 0.66 mW, and the LVT
                                 30 to 60     bank 0.1  clock tree gives up to 0.22 mW; bank
                                              to 0.25   registers are already RVT, so only its
                                                        LVT clock tree (1.04 mW internal, up to
                                                        0.21 mW) and downsizing of 1 to 2% of the
                                                        kept cells are left
Overflow relief (top)            0            0         moves wires off the M6 column of the third
                                                        register file, and no cell goes
================================ ============ ========= =============================================

Since 2,376 of the ring repeaters and 6,049 of the setup repair cells
stand from the timing-driven global placement, the ring's held nets must be
kept from that step's repair too, and the setup repair lever works mainly on
that step.

The targets are set against these estimates below. The bank's saving counts
four times in the top's power, since the top's macro power holds the bank's
own figure for each bank.

================= ============ ============ ============ ======================== ==================
Target            Release 1.2  Release 1.3  To recover   Levers                   Reached
================= ============ ============ ============ ======================== ==================
top cell area     7,469.6 um2  6,720        749.6 um2    555 to 785 um2           only at the upper
                                                                                  end of every lever
bank cell area    3,358.4 um2  3,190        168.4 um2    80 to 130 um2            no, 40 to 90 short
bank power        34.52 mW     34.0         0.52 mW      0.2 to 0.4 mW            no, 0.1 to 0.3
                                                                                  short
top power         187.34 mW    183.0        4.34 mW      top 2.2 to 3.2, banks    no at the low end,
                                                         4 x 0.2 to 0.4, 3.0 to   yes at the high
                                                         4.8                      end
================= ============ ============ ============ ======================== ==================

The bank is the harder level. Its register files and their fixed figure are
72% of its power and cannot move, its registers are already RVT, and most of
its hold buffers sit at the store bus ports and the register file inputs.
The bank's targets need a further cause of its own, for example the clock
tree's 1.83 mW of switching power or the hold at the ``in_*`` ports, or
they stay as listed misses after three attempts.

5. Not checked
==============

The lever figures are estimates and no trial build checked them. The split
by name trusts the flow's naming, as in cell_growth_01. The class trace
stops at the first logic cell, so a cell ahead of logic is classed by the
ends that it reaches through buffers and inverters alone. The power is
sign-off's typical corner run with its register file models, so the
register file figures are estimates. The split between the repair after
global routing and the ECO rests on the stage logs alone. The hold slack that each
hold buffer leaves on extracted wires was not measured, so the hold lever's
30 to 40% is a judgement, as are the planned ring drivers' sizes.
