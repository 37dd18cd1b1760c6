signoff_17: release 1.7, nine configurations from a clean checkout
==================================================================

A fresh clone of commit 2d47603, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` from 12:00 UTC, with the outputs of earlier
runs removed from the machine first (75 GB free at the start). It built
release 1.3's base, the main finger-lock revision and the main all-layer
scale revision, the compact base and both compact revisions, the views of all
six layouts, the project's own checks of both products, and the sign-off
command on nine configurations, three at a time, with ``--record``, which
wrote their figures to runs/signoff.csv. Nothing else ran on the machine in
the sign-off phase but two sign-off DRC runs of the same commit's scale
layouts in a work tree. Release 1.3's base DEF is byte for byte run
signoff_11's, and release 1.5's other three final DEFs are run signoff_15's
(``make release-1.3-def`` and ``make release-1.5-def`` in the run). The two
scale revisions' final DEFs are in signoff_17/final_def.sha256, and they equal
those of the last stage runs of runs eco_11 and eco_12.

An earlier release run, of commit 0dbe332, was stopped in its sign-off phase
when the kit's extra DRC rules found NWell notches beside the new cells of
the compact scale revision in a separate run (design review DR-78). Commit
2d47603 fills those sites. Release 1.7 is commit 3fc81df (tag v1.7), which
adds the recorded figures, the run records and the documents to 2d47603.

=======================================  ===============  ===========================================
configuration                            verdict          note
=======================================  ===============  ===========================================
driftwood_demod_144                      SIGNOFF PASS     release 1.3's base at 144 MHz, +0.493 ns
driftwood_demod_144_eco                  SIGNOFF PASS     main finger-lock revision, +0.300 ns
driftwood_demod_144_scale_all_layer      SIGNOFF PASS     main scale revision, +0.300 ns, with the
                                                          kit's extra DRC rules
driftwood_demod                          SIGNOFF PASS     release 1.3's base at 115 MHz, +2.244 ns
driftwood_demod_eco                      SIGNOFF PASS     main finger-lock revision, +2.051 ns
driftwood_demod_scale_all_layer          SIGNOFF PASS     main scale revision, +2.051 ns
driftwood_demod_compact                  SIGNOFF PASS     compact base, +0.466 ns
driftwood_demod_compact_eco              SIGNOFF PASS     compact finger-lock revision, +0.388 ns 
driftwood_demod_compact_scale_all_layer  SIGNOFF PASS     compact scale revision, +0.389 ns, with the
                                                          kit's extra DRC rules
=======================================  ===============  ===========================================

The six configurations of release 1.5 give release 1.5's figures. The
recipe's last lines::

    signoff: 0 of 9 configurations not signed off
    port clock: PASS build/port_clock/main/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/main/fast.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/fast.tsv, 250 registers by port, 0 late
    pin order: PASS build/layout/final/driftwood_demod.def, 0 faults
    pin order: PASS build/compact/layout/final/driftwood_demod.def, 0 faults

No own check failed, and ``make signoff`` ended with exit 0 after 88
minutes.

The product checks passed on both products: the scan shift through every
chain, control outputs after reset in four states, equivalence of all
netlists with their RTL (the scale revisions' with the RTL patched with both
changes), the revisions' supply wiring, and the views of all six layouts,
whose timing models allow the grade's 6.944 ns (the scale revisions' minimum
clk period at the slow corner is 6.419 ns on the main block and 6.366 ns on
the compact one). The clock-gate monitor passed on the base's, the finger-lock
revision's and the scale revision's benches, and so did the front pass unit
bench on both revisions' copies, the scale revision's decoder unit bench,
both DEF hash checks, the port leaf rule and the pin order.

Scale revisions against the earlier revisions
---------------------------------------------

The all-layer scale revisions against the finger-lock revisions of this run
and the metal-only scale revisions of run signoff_16:

================================  ============  ============  ============  ============  ============  ============
figure, sign-off                  main          main scale,   main scale,   compact       compact       compact
                                  finger-lock   metal-only    all-layer     finger-lock   scale,        scale,
                                                                                          metal-only    all-layer
================================  ============  ============  ============  ============  ============  ============
setup, 144 MHz, slow corner       +0.300 ns     -16.657 ns    +0.300 ns     +0.388 ns     -3.083 ns     +0.389 ns 
setup, 115 MHz, slow corner       +2.051 ns     -14.906 ns    +2.051 ns
scaled extrinsic path, 144 MHz    n/a           -16.657 ns    +0.965 ns     n/a           -3.083 ns     +1.426 ns
(stage timing for all-layer)
hold, fast corner                 +0.072 ns     +0.072 ns     +0.072 ns     +0.075 ns     +0.075 ns     +0.074 ns 
electrical items                  none          45 pins       none          none          none          none
power, workload, typical,         43.63 mW      43.87 mW      43.66 mW      44.53 mW      44.61 mW      44.56 mW 
144 and 115 MHz                   34.92 mW      35.11 mW      34.95 mW
IR drop, VDD and VSS              0.12, 0.08%   0.12, 0.08%   0.12, 0.08%   0.15, 0.10%   0.15, 0.10%   0.15, 0.10% 
cells added, removed, moved       0, 0, 0       0, 0, 0       201, 0, 0     0, 0, 0       0, 0, 0       194, 0, 0
fill removed, new fill            0, 0          0, 0          224, 95       0, 0          0, 0          198, 104
masks changed against the base    Metal1 to 5,  Metal1 to 5,  every layer   Metal1 to 5,  Metal1 to 5,  every layer
                                  Via1 to 4     Via1 to 4     below         Via1 to 4     Via1 to 4     below
                                                              TopVia1                                   TopVia1
frozen, DRC, LVS                  pass          pass          pass, extra   pass          pass          pass, extra
                                                              rules too                                 rules too
================================  ============  ============  ============  ============  ============  ============

The all-layer revisions' worst setup path is the finger-lock revision's own
on both products, and the scaled extrinsic path has +0.965 ns (main) and
+1.426 ns (compact) at 144 MHz by the stage's timing on the open extractor,
against -16.657 ns and -3.083 ns on the metal-only revisions' spares. Hold
through the changed nets is +0.163 ns or more at the fast corner, and the new
flops' scan links hold by 0.185 ns or more.

After the run, ``make eco REVISION=scale`` on both products in the same clone
and build folder rebuilt release 1.6's metal-only scale revisions, and their
final DEFs equal run signoff_16's (``sha256sum -c
runs/signoff_16/final_def.sha256``), so ``make scale-metal-only`` builds
what that run signed. The sign-off runs of that target were not made here.
``HOME=<empty> bash .ci/run`` passed on commit 3fc81df ("ci: 22 passed, 0
failed", 9 minutes).

Not run here: the kit's density rules, and the extra DRC rules on the base and
finger-lock layouts, which runs drc_extra_01 and drc_extra_02 give.
