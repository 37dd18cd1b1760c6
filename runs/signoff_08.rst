signoff_08: release 1.2 built with --record, both levels
========================================================

A fresh clone of commit 198657b ran ``make signoff SIGNOFF_ARGS=--record``
with an empty build folder: synthesis, the base layout with its pool of spare
cells (run spares_01) to GDS, the metal-only finger-lock ECO on the routed
base (run eco_04), the views of both revisions, the project's own checks on
both levels and the sign-off command on each, which recorded its figures in
runs/signoff.csv. The whole run took about 40 minutes on 8 layout threads::

    gate-monitor: PASS, 12 runs
    eco-wiring: PASS
    eco-unit: PASS
    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS driftwood_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

The record check is not applicable in a run that records. ``make record`` on
this run's output wrote the clock tables (runs/signoff_08/clocks_func.txt and
clocks_shift.txt), and ``scripts/power_breakdown.py`` and
``scripts/power_compare.py`` the power by gate group and unit against release
1.1's run signoff_06 (runs/signoff_08/compare.txt, groups.csv, units.csv).

Release 1.1 against release 1.2
-------------------------------

===================================  ===============  ================  ================  ================  ================
figure                               limit            base 1.1          base 1.2          revision 1.1      revision 1.2
===================================  ===============  ================  ================  ================  ================
power, workload, typical corner      37.0 mW          34.40             34.70             34.53             34.82
  sequential                                          19.46             19.47             19.51             19.52
  clock tree and gates                                6.49              6.80              6.52              6.82
  SRAM macros                                         4.28              4.28              4.30              4.30
  combinational                                       4.17              4.15              4.19              4.17
  of it the spare cells                               none              0.0003                              0.0003
setup, func, slow corner             0 ns             +1.523            +1.680            +1.523            +0.271
hold, func, fast corner              0 ns             +0.089            +0.080            +0.091            +0.080
setup, shift, slow corner            0 ns             +24.131           +23.959           +24.119           +23.956
hold, shift, fast corner             0 ns             +0.089            +0.080            +0.091            +0.080
clock skew at the registers, slow                     0.212             0.219             0.209             0.218
port skew, slow                                       0.110             0.137             0.114             0.135
static IR drop, VDD / VSS            3%               0.086 / 0.066%    0.090 / 0.066%    0.086%            0.090%
synthesized cells / logic cells                       31,267 / 29,894   31,267 / 29,894   31,112 / 29,764   31,112 / 29,764
registers                                             7,224             7,224             7,230             7,230
placed cells                                          39,522            42,016            39,676            42,016
of them spare cells and their ties                    none              2,479                               2,479, 224 used
cell area                                             753,595 um2       782,449 um2       755,398 um2       782,449 um2
utilization, final                                    54.1%             54.8%             54.1%             54.8%
die area                             4,528,000 um2    4,527,331         4,527,331         4,527,331         4,527,331
frame latency / interval             40,000 / 47,916  30,902 / 29,756   30,902 / 29,756   30,902 / 29,756   30,902 / 29,756
cells added / removed / moved                                                             275 / 121 / 0     0 / 0 / 0
===================================  ===============  ================  ================  ================  ================

The spares are 1,730 spare cells and 749 tie cells (plan section Spare cells):
2,479 of the 42,016 placed cells and 28,560 um2 of cell area. The revision
uses 213 spare gates, 5 spare buffers and 6 spare flops, and 250 dead cells of
the replaced logic (run eco_04). The spares draw 0.3 uW, their leakage alone,
because every input is constant. Workload power rose by 0.30 mW, almost all of
it in the clock tree (6.49 to 6.80 mW), which the spare groups lengthened a
little by spreading the logic:

::

    group                            flops       flops mW  clock pins mW        tree mW   saving
    bank write data              576/576      0.36/0.36      0.04/0.04      0.19/0.20      -0.02
    macro read data, banks       576/576      1.28/1.28      0.46/0.46      0.37/0.40      -0.03
    macro read data, others      155/155      0.16/0.16      0.08/0.08      0.11/0.17      -0.06
    estimator symbol             294/294      0.27/0.27      0.25/0.25      0.12/0.11       0.01
    other flops                 4797/4913    16.15/16.16    10.08/10.14     4.82/5.00      -0.19
    flops and tree below them                                                              -0.32

The 116 more flops of "other flops" are the spare flops, which sit at the top
level with their clock pins tied, so they have no clock power.

Spare cells by kind
-------------------

================================  =====  ==================================
cell                              count  groups
================================  =====  ==================================
sg13g2_tielo                      713    every group
sg13g2_inv_1                      318    dense 7, grid 2
sg13g2_nand2_1, sg13g2_a22oi_1    141    dense 3, grid 1
sg13g2_sdfrbpq_1                  116    flop
sg13g2_a221oi_1                   108    dense 3
sg13g2_o21ai_1, sg13g2_buf_2      105    dense 2, grid 1
sg13g2_nor3_1                     72     dense 2
sg13g2_xnor2_1, sg13g2_nor2_1,    69     dense 1, grid 1
sg13g2_nand4_1, sg13g2_and2_1,
sg13g2_a21oi_1,
sg13g2_dlygate4sd3_1
sg13g2_xor2_1, sg13g2_or2_1,      36     dense 1
sg13g2_nand3_1, sg13g2_and3_1,
sg13g2_tiehi
sg13g2_mux2_1, sg13g2_buf_4       33     grid 1
================================  =====  ==================================

The pool holds 36 dense, 33 grid and 116 flop groups.

Timing
------

The worst hold path of both modes is now an input port, west_data[50] into
u_input.beat_data[50], at +0.080 ns at the fast corner, where release 1.1's
was a scan input at +0.089 ns. Its capture clock arrives 68 ps after the
reference register of the port budgets (port skew 0.137 ns at the slow corner,
from 0.110), and the path already has one hold buffer. The flow's repair,
which aims at 0.1 ns, sees the path better than sign-off does. A trial with
the flow's hold margin at 0.12 ns (run hold_01, only the margin changed) moved
the worst hold to +0.085 ns on west_data[49] and cost 0.16 ns of setup, so the
margin stayed at 0.1 ns. The margin fell by 9 ps and the cause, the input
registers' late clock in the west corridor, is not mended in this release.

The revision's worst setup path runs through the change (run eco_04) at
+0.271 ns; the base's worst is east_ready into u_output.east_data at
+1.680 ns.

Clock tree
----------

============================  ==========================  ==========================
branch, func mode             release 1.1, slow / fast    release 1.2, slow / fast
============================  ==========================  ==========================
clk, all registers, mean      2.485 / 1.081 ns            2.428 / 1.072 ns
clk, all registers, skew      0.212 / 0.105 ns            0.220 / 0.101 ns
clk, SRAM branch, mean        0.983 / 0.458 ns            0.984 / 0.458 ns
SRAM branch ahead             1.502 / 0.623 ns            1.445 / 0.614 ns
clk, free, west corridor      2.437 / 1.070 ns            2.457 / 1.042 ns
reg_clk, all registers        0.337 / 0.154 ns            0.336 / 0.154 ns
============================  ==========================  ==========================

Every gated group's branch is in runs/signoff_08/clocks_func.txt and
clocks_shift.txt.

IR drop
-------

====  ==================  ==================  ========
rail  release 1.1         release 1.2         left
====  ==================  ==================  ========
VDD   1.030 mV (0.086%)   1.080 mV (0.090%)   2.910%
VSS   0.790 mV (0.066%)   0.797 mV (0.066%)   2.934%
====  ==================  ==================  ========

Not run here
------------

The kit's density rules were not run on this build. The whole sign-off leaves
the extra DRC rules out, as for every release of this size; they were run
separately on this build's GDS and passed (run signoff_09).
