signoff_16: release 1.6, nine configurations from a clean checkout
==================================================================

A fresh clone of commit 9ae519a, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` from 06:40 UTC. It built release 1.3's base,
the main finger-lock revision and the main extrinsic scale revision, the
compact base and both compact revisions, the views of all six layouts, the
project's own checks of both products, and the sign-off command on nine
configurations, three at a time, with ``--record``, which wrote their figures
to runs/signoff.csv. Release 1.3's base DEF is byte for byte run
signoff_11's, and release 1.5's other three final DEFs are run signoff_15's
(``make release-1.3-def`` and ``make release-1.5-def`` in the run). The two
scale revisions' final DEFs are in signoff_16/final_def.sha256, and they equal
those of the stage runs of runs eco_09 and eco_10.

At 07:50 the machine's disk filled, with the outputs of earlier runs beside
this one, as the third group of sign-off runs (the compact
configurations) started. Those three runs and the recipe stopped. Once space
was freed, the three compact configurations were signed again in the same
clone and build folder with the recipe's command (``signoff run
signoff/NAME.toml --record``, three at a time), and the recipe's last checks
(the port clock rule and the pin order of both products) were run with its
make targets. Nothing was rebuilt in between. Release 1.6 is commit
e201b68 (tag v1.6), which adds the recorded figures, the run records, the list of
open items (signoff/pending) and the documents to 9ae519a. The run was made
without the pending rows, so it reports the three scale configurations as
``SIGNOFF FAIL``. From the release commit the sign-off command lists them as
open instead. That was checked by signing the three again from a work tree of
commit 4c5167c whose scale revisions' final DEFs equal this run's (by
signoff_16/final_def.sha256): each gave ``SIGNOFF OPEN``, open on slack and
electrical (main block) and on slack (compact derivative), with the same
figures.

An earlier release run, of commit 3fb441a, gave the same verdicts and figures
for the six configurations of release 1.5. Its main scale revision also missed
recovery on 242 reset endpoints at 144 MHz by up to 0.51 ns, which the
nearest-copy fix of 9ae519a cured (run eco_09).

==============================  ===============  ===========================================
configuration                   verdict          note
==============================  ===============  ===========================================
driftwood_demod_144             SIGNOFF PASS     release 1.3's base at 144 MHz, +0.493 ns
driftwood_demod_144_eco         SIGNOFF PASS     main finger-lock revision, +0.300 ns
driftwood_demod_144_scale       SIGNOFF FAIL     main scale revision, -16.657 ns; slack and
                                                 electrical fail
driftwood_demod                 SIGNOFF PASS     release 1.3's base at 115 MHz, +2.244 ns
driftwood_demod_eco             SIGNOFF PASS     main finger-lock revision, +2.051 ns
driftwood_demod_scale           SIGNOFF FAIL     main scale revision, -14.906 ns; slack and
                                                 electrical fail
driftwood_demod_compact         SIGNOFF PASS     compact base, +0.466 ns
driftwood_demod_compact_eco     SIGNOFF PASS     compact finger-lock revision, +0.388 ns
driftwood_demod_compact_scale   SIGNOFF FAIL     compact scale revision, -3.083 ns; slack
                                                 fails
==============================  ===============  ===========================================

The six configurations of release 1.5 give release 1.5's figures. The
recipe's last lines, from the run that completed it::

    signoff: 3 of 9 configurations not signed off
    port clock: PASS build/port_clock/main/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/main/fast.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/fast.tsv, 250 registers by port, 0 late
    pin order: PASS build/layout/final/driftwood_demod.def, 0 faults
    pin order: PASS build/compact/layout/final/driftwood_demod.def, 0 faults

With the product checks, whose failures the recipe had printed before it
stopped (``product-checks: main failed: views-eco(scale)`` and the same for
the compact derivative), ``make signoff`` fails and would end with exit 2.

Both product checks failed on one check alone, the views of the scale
revision, whose timing models give a minimum clk period above the grade's
6.944 ns at the slow corner (21.403 ns on the main block, 9.373 ns on the compact
one). Every other own check passed: the scan shift through every chain,
control outputs after reset in four states, equivalence of all netlists with
their RTL (the scale revisions' with the RTL patched with both changes), the
revisions' supply wiring, the views of the other four layouts, the clock-gate
monitor on the base's, the finger-lock revision's and the scale revision's
benches, the front pass unit bench on both revisions' copies, the scale
revision's decoder unit bench, both DEF hash checks, the port leaf rule and
the pin order.

Scale revisions against the finger-lock revisions
-------------------------------------------------

================================  ==============  ==============  ==============  ==============
figure, sign-off                  main            main scale      compact         compact scale
                                  finger-lock                     finger-lock
================================  ==============  ==============  ==============  ==============
setup, 144 MHz, slow corner       +0.300 ns       -16.657 ns      +0.388 ns       -3.083 ns
setup, 115 MHz, slow corner       +2.051 ns       -14.906 ns
hold, fast corner                 +0.072 ns       +0.072 ns       +0.075 ns       +0.075 ns
electrical items                  none            45 pins         none            none
power, workload, typical,         43.63 mW        43.87 mW        44.53 mW        44.61 mW
144 and 115 MHz                   34.92 mW        35.11 mW
IR drop, VDD and VSS              0.12, 0.08%     0.12, 0.08%     0.15, 0.10%     0.15, 0.10%
cells added, removed, moved       0, 0, 0         0, 0, 0         0, 0, 0         0, 0, 0
dead cells and spares taken       258 and 242     27 and 178      239 and 230     31 and 174
spare buffers, mend and fanout    19 and 12       47 and 1        60 and 8        26 and 2
spare distance, median, farthest  up to 153 um    422, 1,543 um   21, 88 um       126, 368 um
masks changed against the base    Metal1 to 5,    Metal1 to 5,    Metal1 to 5,    Metal1 to 5,
                                  Via1 to 4       Via1 to 4       Via1 to 4       Via1 to 4
frozen, DRC, LVS                  pass            pass            pass            pass
================================  ==============  ==============  ==============  ==============

The worst paths of each scale configuration, from the sign-off command's
reports::

    driftwood_demod_144_scale      setup  spare_f4_sdfrbpq_1_0/Q -> u_decoder.extrinsic_value[1]           -16.657 ns
                                   setup  u_register_port.access_address[6] -> access_read_data[1]      -0.083 ns
                                   hold   u_chip_bank.u_sram.read_issued -> request_write_data[25]/SCD  +0.072 ns
    driftwood_demod_scale          setup  spare_f4_sdfrbpq_1_0/Q -> u_decoder.extrinsic_value[1]           -14.906 ns
    driftwood_demod_compact_scale  setup  spare_f9_sdfrbpq_1_0/Q -> u_decoder.extrinsic_value[3]            -3.083 ns
                                   hold   west_data[25] -> u_input.beat_data[25]                        +0.075 ns

The scale flops spare_f4 and spare_f9 are the decoder's extrinsic_scale
register. The compact revision meets every electrical limit. The main one
breaks the slew limit on 42 pins (worst 4.826 ns against 2.507 ns at
spare_g20_nor2_1_0/A) and the capacitance limit on 3 (worst 378.6 fF against
300 fF at spare_g19_a22oi_1_0/Y), all on the far spares' nets. Both scale
revisions pass frozen (no cell added, removed or moved against the base, only
the ten new flops as clock sinks), DRC, LVS, equivalence, crossings, power
and IR drop.

Not run here: the kit's extra DRC rules on the scale revisions' GDS.
