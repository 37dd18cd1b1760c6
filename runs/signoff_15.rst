signoff_15: release 1.5, six configurations from a clean checkout
==================================================================

A fresh clone of commit e8f10c9, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` (01:45 to 02:36 UTC). It built release 1.3's base and
the main revision, the compact base and the compact revision of release 1.5,
the views of all four, the project's own checks of both products, and the
sign-off command on six configurations, three at a time, with ``--record``,
which wrote their figures to runs/signoff.csv. Release 1.5 is commit
3a51be9 (tag v1.5), which adds those recorded figures to e8f10c9 and
changes nothing that the build reads. Release 1.3's base DEF is byte for byte
run signoff_11's (``make release-1.3-def`` in the run), and the four final
DEFs are the same as those of the runs eco_08 and compact_03.

==============================  ===============  =======================================
configuration                   verdict          note
==============================  ===============  =======================================
driftwood_demod_144             SIGNOFF PASS     release 1.3's base at 144 MHz, +0.493 ns
driftwood_demod_144_eco         SIGNOFF PASS     main revision at 144 MHz, +0.300 ns
driftwood_demod                 SIGNOFF PASS     release 1.3's base at 115 MHz, +2.244 ns
driftwood_demod_eco             SIGNOFF PASS     main revision at 115 MHz, +2.051 ns
driftwood_demod_compact         SIGNOFF PASS     compact base, +0.466 ns
driftwood_demod_compact_eco     SIGNOFF PASS     compact revision, +0.388 ns
==============================  ===============  =======================================

The project's own checks all passed, and ``make signoff`` ended with exit 0::

    signoff: 0 of 6 configurations not signed off
    port clock: PASS build/port_clock/main/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/main/fast.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/fast.tsv, 250 registers by port, 0 late
    pin order: PASS build/layout/final/driftwood_demod.def, 0 faults
    pin order: PASS build/compact/layout/final/driftwood_demod.def, 0 faults
    make signoff exit 0

They are the scan shift through every chain, control outputs after reset in
four states, equivalence of the netlists and of the revisions' netlists with
their RTL, the revisions' supply wiring, the views of all four layouts (the
compact revision's slow model gives a minimum clk period of 6.367 ns, where
release 1.4's gave 7.845 ns), the clock-gate monitor,
the revision's unit bench, release 1.3's base DEF hash, the port leaf rule
on sign-off's parasitics at both corners and the pin order of both bases.

An earlier release run, from a clone of commit 35b0b38 with the same build
inputs, signed five configurations off with the same figures, but its
sign-off of driftwood_demod_compact_eco was killed by the kernel when the
machine ran out of memory (exit 137), because two runs of the kit's extra
DRC rules on the compact GDS had been started beside it. Those runs were
stopped, and the release run above was made with nothing else running.

Compact derivative, release 1.4 against release 1.5
---------------------------------------------------

Release 1.4's figures are run signoff_14's. Release 1.5's come from this
run's sign-off outputs and from ``make record PRODUCT=compact`` on the same
layout, in signoff_15/ (bands.txt, congestion.txt, clocks_func.txt,
clocks_shift.txt, ir.txt, timing.txt, utilization.txt).

===================================  ===========================  ===========================
figure                               release 1.4 (signoff_14)     release 1.5
===================================  ===========================  ===========================
die area                             3,786,590 um2, 1.60:1        3,786,590 um2, 1.60:1
row M, west to east                  estimates, channel LLRs,     channel LLRs, extrinsics,
                                     extrinsics, forward metrics  estimates, forward metrics
pins                                 release 1.3's edges          release 1.3's edges and
                                                                  order
utilization, start and final         60.1%, 66.1%                 60.1%, 66.6%
cells over free rows, final, by      spine 50.2%, channel A1      spine 52.3%, channel A1
band                                 44.4%, A2 43.7%, B 41.3%,    45.6%, A2 46.3%, B 40.0%,
                                     north-west corner 29.6%      north-west corner 29.1%
global route over free tracks,       B: 22, 28, 15, 42%           B: 22, 25, 15, 36%
Metal2 to Metal5                     A1: 31, 42, 17, 48%          A1: 30, 39, 17, 46%
                                     A2: 24, 27, 11, 38%          A2: 25, 27, 12, 35%
                                     spine: 29, 17, 27, 12%       spine: 28, 18, 28, 15%
global route overflow                0                            2 tracks on 2 edges, at the
                                                                  inner corners of rows 1 and
                                                                  3; 0 router violations
setup, func and shift, slow corner   +0.755, +24.833 ns           +0.466, +25.123 ns
hold, func and shift, fast corner    +0.059, +0.059 ns            +0.077, +0.077 ns
clk insertion, registers, slow       2.263 ns (2.181 to 2.412),   2.271 ns (2.180 to 2.375),
(mean, range) and skew               0.231 ns                     0.195 ns
clk insertion, registers, fast       0.959 ns, skew 0.105 ns      0.967 ns, skew 0.110 ns
SRAM branch, slow and fast (mean),   0.862, 0.397 ns; lead        0.943, 0.432 ns; lead
and its lead over the registers      1.401, 0.562 ns              1.328, 0.535 ns
reg_clk insertion, slow and fast     0.381, 0.163 ns              0.380, 0.164 ns
port skew (sign-off)                 0.149 ns                     0.104 ns
port registers' latest clock after   +75.7 ps (west_data),        +10.4 ps (west_data),
the mean, slow corner                +59.8 ps (east_ready),       -9.7 ps (east_ready),
                                     +3.4 ps (reg_*)              +5.8 ps (reg_*)
the same, fast corner                +14.6 ps (west_data)         +2.5 ps (east_ready),
                                                                  -9.4 ps (west_data)
IR drop, VDD and VSS                 0.087%, 0.104%               0.152%, 0.100%
placed cells                         43,377                       45,413
spare cells: planned, dense, grid,   none, 1,302, 448, 116        676, 2,232, 406, 116
flop; tie cells                      (1,866); 780                 (3,430); 1,442
cell area                            802,095 um2                  820,762 um2
power, workload, typical             44.04 mW                     44.34 mW
power by group: clock, sequential,   8.87, 24.40, 5.41, 5.36 mW   9.27, 24.34, 5.38, 5.36 mW
combinational, macros
frame latency and interval           30,902 and 29,756 cycles     30,902 and 29,756 cycles
===================================  ===========================  ===========================

The compact base's worst setup path is east_ready into u_output.east_last
(+0.466 ns against the 4.3 ns port budget), where release 1.4's was +0.755 ns
into east_data[20]. Against that path it carries 0.144 ns of hold cells,
0.137 ns more logic and a capture clock 0.063 ns earlier than the launch
(-0.238 against -0.175 ns), and 0.018 ns less wire. The hold cells are the
hold repair's, and the earlier capture clock is the tree's port leaf mend,
which brings the east stream's registers to the mean. Its worst hold paths are the west inputs into u_input.beat_data
(+0.077 ns at the fast corner). The VDD drop's worst place moved to an SRAM
branch buffer at (1,634, 598) um, and stays under a twentieth of the limit.
The power is 0.30 mW above release 1.4's, within the 46.3 mW limit.

Revisions
---------

===================================  ===========================  ===========================
figure                               compact revision, release    compact revision, release
                                     1.4 (eco_07, signoff_14)     1.5 (eco_08, this run)
===================================  ===========================  ===========================
sign-off setup, 144 MHz              -1.299 ns                    +0.388 ns
sign-off hold, fast corner           +0.058 ns                    +0.075 ns
electrical items                     4 pins                       none
cells added, removed, moved          0, 0, 0                      0, 0, 0
nets rerouted (sign-off)             2,272                        1,683
dead cells and spares for patch      225 and 244                  239 and 230 (176 planned)
cells
spare distance, median, 90%,         78, 199, 380 um              21, 39, 88 um
farthest
masks changed                        Metal1 to Metal5,            Metal1 to Metal5,
                                     Via1 to Via4                 Via1 to Via4
power, workload, typical             44.31 mW                     44.53 mW
===================================  ===========================  ===========================

The main revision is release 1.4's (run eco_06): +0.300 ns at 144 MHz and
+2.051 ns at 115 MHz.

Not run here: the kit's extra DRC rules and the density rules.
