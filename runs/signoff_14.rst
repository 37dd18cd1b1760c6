signoff_14: release 1.4, six configurations from a clean checkout
==================================================================

A fresh clone of commit 9804943, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` (21:12 to 22:11 UTC). It built release
1.3's base and the main revision rebuilt with the corrected ECO stage (run
eco_06), the compact base and the compact revision, the views of all four,
the project's own checks of both products, and the sign-off command on six
configurations, three at a time, with ``--record``, which wrote their figures
to runs/signoff.csv. Release 1.4 is commit bf1b960 (tag v1.4), which adds
those recorded figures and the electrical row of ``signoff/pending`` to
9804943 and changes nothing that the build reads. Release 1.3's base DEF is byte for byte run signoff_11's
(``sha256sum -c runs/signoff_11/final_def.sha256``, which the v1.3 tag, built
again here, also gives).

==============================  ===============  =======================================
configuration                   verdict          note
==============================  ===============  =======================================
driftwood_demod_144             SIGNOFF PASS     release 1.3's base at 144 MHz
driftwood_demod_144_eco         SIGNOFF PASS     main revision at 144 MHz, +0.300 ns
driftwood_demod                 SIGNOFF PASS     release 1.3's base at 115 MHz
driftwood_demod_eco             SIGNOFF PASS     main revision at 115 MHz, +2.051 ns
driftwood_demod_compact         SIGNOFF PASS     compact base, +0.755 ns
driftwood_demod_compact_eco     SIGNOFF FAIL     setup -1.299 ns (open), electrical;
                                                 OPEN once both were listed
==============================  ===============  =======================================

The compact revision failed its setup at 144 MHz, which ``signoff/pending``
listed, and four electrical items, which it did not: spare_f33_sdfrbpq_1_0/Q
drives 331.7 fF against 300, and three inputs see 2.565 ns of slew against
2.507, at the slow corner, all on its changed nets to far spares. They were
listed after this run, and the compact revision was signed again on the same
layout (output compact_eco_pending, without ``--record``): ``SIGNOFF OPEN``,
with slack and electrical open and the other 28 checks passed, the record
check among them.

The project's own checks passed on both products (scan shift through every
chain, control outputs after reset in four states, equivalence of the
netlists and of the revisions' netlists with their RTL, the revisions' supply
wiring, the views of the main revisions and the compact base, the clock-gate
monitor and the revision's unit bench), but for two, and ``make signoff``
ended with exit 2 on them::

    product-checks: compact failed: views
    models: the slow_1p08V_125C model's minimum clk period, 7.845 ns, is above the grade's 6.944 ns
    port clock: FAIL build/port_clock/compact/slow.tsv, 250 registers by port, 102 late
    signoff: own checks failed: product-checks PRODUCT=compact, check-port-clock PRODUCT=compact

The first is the compact revision's miss at 144 MHz, seen by its timing
model. The second is the routed compact base against the port leaf rule:

=========  ==================================  ======================  ======================
product    port registers                      latest after the mean,  latest after the mean,
                                               slow corner             fast corner
=========  ==================================  ======================  ======================
main       west stream, east_ready, reg_*      -32.4 ps (west),        -20.6 ps (west),
                                               -49.3 ps (east_ready),  -18.0 ps (east_ready)
                                               +13.9 ps (reg_clk)
compact    west_data                           +75.7 ps                within 30 ps
compact    east_ready                          +59.8 ps                within 30 ps
compact    reg_*                               +3.4 ps                 within 30 ps
=========  ==================================  ======================  ======================

The compact tree stage's estimate had put these registers at +22.1 ps at
worst, so the rule applied after the tree does not hold the routed block
(plan section Compact derivative). The fast corner passes, and the compact
base's worst hold, +0.059 ns, is on the west inputs.

Compact derivative against release 1.3 at 144 MHz
-------------------------------------------------

The main block's figures are release 1.3's base (run signoff_11, equal here);
the compact base's are this run's. Utilization by band, congestion by band
and layer, clock insertion and skew by branch, IR drop and the worst paths of
the compact base come from ``make record PRODUCT=compact`` on this run's
output, in signoff_14/ (bands.txt, congestion.txt, clocks_func.txt,
clocks_shift.txt, ir.txt, timing.txt, utilization.txt), and the main block's
from run signoff_11's records.

===================================  ===========================  ===========================
figure                               release 1.3, 144 MHz         compact base
===================================  ===========================  ===========================
die area                             4,527,331 um2, 1.59:1        3,786,590 um2, 1.60:1
core area                            4,432,361 um2                3,699,716 um2
utilization, start and final         50.2%, 55.3%                 60.1%, 66.1%
cells over free rows, final, by      channel B 38.0%, channel A   spine 50.2%, channel B 41.3%,
band                                 28.3%, corridor 14.2%        A1 44.4%, A2 43.7%, north-west
                                                                  corner 29.6%
global route, busiest band,          channel A: 29%, 30%          channel A1: 42%, 48%
Metal3 and Metal5
gcells over capacity                 0                            0
setup, func, slow corner             +0.493 ns                    +0.755 ns
hold, func and shift, fast corner    +0.072 ns                    +0.059 ns
clock insertion, registers,          2.573 ns, 1.129 ns           2.263 ns, 0.959 ns
slow and fast (mean)
clock skew, registers, slow          0.307 ns                     0.231 ns
SRAM branch lead, slow and fast      1.701 ns, 0.694 ns           1.401 ns, 0.562 ns
port skew, slow                      0.189 ns                     0.149 ns
IR drop, VDD and VSS                 0.120%, 0.081%               0.087%, 0.104%
placed cells                         44,028                       43,377
spare cells and ties                 2,604 and 1,064              1,866 and 780
dense, grid and flop spares          1,984, 504, 116              1,302, 448, 116
cell area                            805,427 um2                  802,095 um2
power, workload, typical             43.48 mW                     44.04 mW
power by group: clock, sequential,   8.53, 24.32, 5.27, 5.36 mW   8.87, 24.40, 5.41, 5.36 mW
combinational, macros
frame latency and interval           30,902 and 29,756 cycles     30,902 and 29,756 cycles
===================================  ===========================  ===========================

The compact base's worst setup path is east_ready into u_output.east_data[20]
(+0.755 ns, port budget 4.3 ns, five logic levels and 0.48 ns of wire), and
its worst hold paths are the west inputs into u_input.beat_data (+0.059 ns at
the fast corner, behind one hold buffer each). The power is 0.57 mW above the
main block's, within the 46.3 mW limit.

Revisions
---------

===================================  ===========================  ===========================
figure                               main revision (eco_06)       compact revision (eco_07)
===================================  ===========================  ===========================
sign-off setup, 144 MHz              +0.300 ns                    -1.299 ns
sign-off hold                        +0.072 ns                    +0.058 ns
cells added, removed, moved          0, 0, 0                      0, 0, 0
dead cells and spares used           258 and 211                  225 and 244
spare distance, median and farthest  40 and 153 um                78 and 380 um
nets changed                         1,134 (1,428 rerouted by     1,247
                                     sign-off's count)
masks changed                        Metal1 to Metal5,            Metal1 to Metal4,
                                     Via1 to Via4                 Via1 to Via3
worst setup through the changed      into estimate_middle[47]     into weight_i[14] from
nets                                 from window[2], +0.300 ns    read_data[18], -1.299 ns
worst hold through the changed nets  +0.151 ns                    +0.167 ns
===================================  ===========================  ===========================

Release 1.3's revision met 144 MHz by +0.0025 ns through window[1] into
estimate_write_data[21]. Spares by kind are in runs eco_06 and eco_07.

Not run here: the kit's extra DRC rules, which run drc_extra_01 ran on the
same four layouts (the DEFs compared), and the density rules.
