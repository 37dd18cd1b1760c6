signoff_06: release 1.1 with clock gating, both levels
======================================================

A fresh clone of commit 3a0fcd3 ran ``make signoff SIGNOFF_ARGS=--record``
with an empty build folder: synthesis, layout to GDS, the finger-lock ECO on
the routed base, the views of both revisions, the project's own checks (the
clock-gate monitor on both revisions, scan shift, four-state, equivalence, the
revision's front pass unit bench) and the sign-off command on each level,
which recorded the figures in runs/signoff.csv. The run took 28 minutes on 8
layout threads. ``make record`` then wrote the worst paths, congestion,
utilization, clock branches in both modes and IR drop of the base::

    gate-monitor: PASS, 12 runs
    eco-unit: PASS
    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS driftwood_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

Against release 1.0 (run signoff_05) the RTL adds 35 group clock gates and 13
read flags in the memory wrappers (plan section Clock gating), the transform's
lane registers are packed vectors, and the ECO patches clock-gate enables as
well as register inputs (run eco_03). Outline, macros, pins, power grid and
floorplan settings are the same.

Before and after
----------------

===================================  ===============  ================  ================  ================  ================
figure                               limit            base 1.0          base 1.1          revision 1.0      revision 1.1
===================================  ===============  ================  ================  ================  ================
power, workload, typical corner      37.0 mW          46.30             34.40             46.40             34.53
  sequential                                          26.88             19.46                               19.51
  clock tree and gates                                9.94              6.49                                6.52
  SRAM macros                                         5.04              4.28                                4.30
  combinational                                       4.44              4.17                                4.19
setup, func, slow corner             0 ns             +1.470            +1.523            +1.481            +1.523
hold, func, fast corner              0 ns             +0.078            +0.089            +0.079            +0.091
setup, shift, slow corner            0 ns             +24.395           +24.131                             +24.119
hold, shift, fast corner             0 ns             +0.078            +0.089            +0.079            +0.091
clock skew at the registers, slow                     0.146             0.212                               0.209
port skew, slow                                       0.086             0.110                               0.114
static IR drop, VDD / VSS            3%               0.141 / 0.079%    0.086 / 0.066%    0.14%             0.086%
synthesized cells / logic cells                       31,277 / 29,968   31,267 / 29,894   31,041 / 29,727   31,112 / 29,764
registers                                             7,211             7,224             7,217             7,230
placed cells                                          40,020            39,522            40,162            39,676
utilization, final                                    54.2%             54.1%                               54.1%
die area                             4,528,000 um2    4,527,331         4,527,331         4,527,331         4,527,331
frame latency / interval             40,000 / 47,916  30,902 / 29,756   30,902 / 29,756   30,902 / 29,756   30,902 / 29,756
===================================  ===============  ================  ================  ================  ================

The worst setup path is now a data path, finger 2's lane products into the
combiner (+1.523 ns, 28 logic levels). The reset recovery path that bound
release 1.0 has +2.968 ns. The worst hold path at the fast corner, in both
modes, runs from a chip bank's request address to the estimator (+0.089 ns).
Clock-gating setup and hold are part of the sign-off slack check, which
passed in both modes at all three corners.

Power by gate group
-------------------

``scripts/power_compare.py`` sets the power check's table of run power_01
(release 1.0) beside this run's (runs/signoff_06/compare.txt, written by it
from groups.csv and units.csv, which ``scripts/power_breakdown.py`` wrote from
this run's power and activity)::

    group                            flops       flops mW  clock pins mW        tree mW   saving
    bank write data              576/576      3.06/0.36      2.61/0.04      1.40/0.19       3.91
    macro read data, banks       576/576      3.01/1.28      2.61/0.46      1.32/0.37       2.67
    macro read data, others      155/155      0.72/0.16      0.70/0.08      0.43/0.11       0.87
    input write                  145/145      0.77/0.18      0.66/0.10      0.33/0.07       0.85
    spare word                    33/33       0.14/0.00      0.15/0.00      0.08/0.02       0.20
    sequencer status             114/114      0.53/0.00      0.52/0.00      0.28/0.02       0.78
    estimator symbol             294/294      0.80/0.27      0.85/0.25      0.35/0.12       0.75
    finger words                 396/396      1.49/0.98      1.15/0.47      0.50/0.26       0.75
    finger symbol                138/138      0.36/0.06      0.40/0.04      0.18/0.04       0.43
    other flops                 4784/4797    16.01/16.15    10.71/10.08     4.63/4.82      -0.33
    flops and tree below them                                                              10.88

By unit, the chip banks fell from 6.66 to 2.29 mW of flop power and from 3.29 to
1.41 mW of tree, the input unit from 1.85 to 1.02 mW, the estimator from 1.42
to 0.67 mW and the sequencer from 1.17 to 0.43 mW. The transform, demapper
and decoder are unchanged, as planned. The 13 other flops are the read flags.
The chip banks' macros took 0.76 mW less, because their write data pins now
change only with a write.

The clock-gate monitor counted the open share of every gate on the workload
run (runs/signoff_06/gate_shares.tsv): bank write 1.71%, bank read data
18.71%, input write 15.63%, estimator symbol 20.12%, finger combiner word
30.61%, estimator word 25.51%, finger symbol 7.02%, sequencer status 0.03%,
spare word 0.04%, and the read data of the estimates, forward metrics, channel
LLR and extrinsic memories 5.11%, 8.90%, 28.93% and 20.46%.

Clock tree
----------

Insertion and skew by branch, each corner in a session of its own with
sign-off's parasitics (runs/signoff_06/clocks_func.txt and clocks_shift.txt,
from ``make record``). The two modes give the same arrivals, because scan_en
changes no clock path. Release 1.0's figures are those of run signoff_03,
whose layout signoff_05 reproduced.

==========================================  =====  ====================  ====================  ====================
branch                                      sinks  1.0 slow, fast        1.1 slow mean, skew   1.1 fast mean, skew
==========================================  =====  ====================  ====================  ====================
clk, all registers                          7,101  2.408 / 1.043         2.485, 0.212          1.081, 0.105
clk, SRAM branch                            14     0.970 / 0.450         0.983, 0.067          0.458, 0.110
free clock, channels A, B, corridor         306                          2.437 to 2.485        1.061 to 1.093
bank write data gates (9)                   576                          2.492 to 2.518        1.078 to 1.108
bank read data gates (9)                    576                          2.489 to 2.507        1.076 to 1.104
other read data gates (4)                   155                          2.439 to 2.521        1.058 to 1.078
input write gate                            145                          2.502 to 2.506        1.084 to 1.087
spare word gate                             33                           2.414, 0.007          1.049, 0.004
sequencer status gate                       114                          2.451 to 2.487        1.089 to 1.098
estimator symbol gate                       294                          2.522, 0.025          1.078, 0.017
finger word and symbol gates (9)            534                          2.536 to 2.554        1.086 to 1.125
front_clk, without the group gates          2,707                        2.486 to 2.497        1.058 to 1.105
decoder_clk                                 1,491                        2.449, 0.074          1.088, 0.031
encoder_clk                                 170                          2.464, 0.042          1.074, 0.024
reg_clk, all registers                      123    0.393 / 0.168         0.337, 0.012          0.154, 0.012
SRAM branch ahead of the registers                 1.438 / 0.593         1.502                 0.623
==========================================  =====  ====================  ====================  ====================

The group gates add their own subtree below the gate, so the gated registers
arrive 0.02 to 0.07 ns after the free ones at the slow corner. The skew over
all registers grew from 0.146 to 0.212 ns, within the clocks check, and the
port registers stay near the mean (port skew 0.110 ns). The tree has 1,198
leaves, none with more than seven sinks.

Static IR drop
--------------

=====  ==================  ==================  ===========================
rail   release 1.0         release 1.1         left of the 3% for the chip
=====  ==================  ==================  ===========================
VDD    1.690 mV (0.141%)   1.030 mV (0.086%)   2.914%
VSS    0.952 mV (0.079%)   0.790 mV (0.066%)   2.934%
=====  ==================  ==================  ===========================

The drop follows the power: the worst VDD point is again the clock root
buffer at the west edge.

The ECO on the 1.1 base
-----------------------

The finger-lock revision added 275 cells (226 of the patch and 49 repair
buffers, limit 300), removed 121, rewired 249 dead cells in place and moved
no base instance (limit 800). Its six new flops hang on leaves of their own
gates with a free slot: bits 48 to 50 of the estimates memory's read data on
leaves of that memory's read-data gate, and the lock bits of estimate_middle
on leaves of the estimator symbol gate. Run eco_03 gives the details.

Not run
-------

The kit's density rules and extra DRC rules on either GDS, DRC and LVS inside
the SRAMs (black boxes), and the IR drop of the chip's grid. The power figures
rest on the typical-corner Liberty of the SRAM macros.
