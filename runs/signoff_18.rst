signoff_18: release 1.8, nine configurations from a clean checkout
==================================================================

A fresh clone of commit 0d9d4ff, with ``build`` as a link to an empty folder,
ran ``make signoff SIGNOFF_ARGS=--record`` from 16:40 UTC. The outputs of
earlier runs, the working build folder included, were removed from the
machine first, which left 119 GB free. Nothing else ran on the machine during
the run. The recipe built the base, the finger-lock revision and the
all-layer scale revision of both products, the views of all six layouts and
the project's own checks, checked the six final DEFs against run
signoff_17's (``make release-1.7-def``), and ran the sign-off command on nine
configurations, three at a time, with ``--record``. Commit 0d9d4ff holds
the same build inputs as 2abbb4e, which CI passed, and adds the run records
build_01 and build_02 and the design review's rows.

=======================================  ===============  ================================================
configuration                            verdict          note
=======================================  ===============  ================================================
driftwood_demod_144                      SIGNOFF PASS     release 1.3's base at 144 MHz, +0.493 ns
driftwood_demod_144_eco                  SIGNOFF PASS     main finger-lock revision, +0.300 ns
driftwood_demod_144_scale_all_layer      SIGNOFF PASS     main scale revision, +0.300 ns, with the kit's
                                                          extra DRC rules
driftwood_demod                          SIGNOFF PASS     release 1.3's base at 115 MHz, +2.244 ns
driftwood_demod_eco                      SIGNOFF PASS     main finger-lock revision, +2.051 ns
driftwood_demod_scale_all_layer          SIGNOFF PASS     main scale revision, +2.051 ns
driftwood_demod_compact                  SIGNOFF PASS     compact base, +0.466 ns
driftwood_demod_compact_eco              SIGNOFF PASS     compact finger-lock revision, +0.388 ns
driftwood_demod_compact_scale_all_layer  SIGNOFF PASS     compact scale revision, +0.389 ns, with the
                                                          kit's extra DRC rules
=======================================  ===============  ================================================

The six final DEFs equal run signoff_17's by sha256, in the recipe's own
check::

    build/layout/final/driftwood_demod.def: OK
    build/eco/layout/final/driftwood_demod.def: OK
    build/compact/layout/final/driftwood_demod.def: OK
    build/compact/eco/layout/final/driftwood_demod.def: OK
    build/scale_all_layer/layout/final/driftwood_demod.def: OK
    build/compact/scale_all_layer/layout/final/driftwood_demod.def: OK
    release-1.7-def: the six final DEFs are run signoff_17's

The recorded figures of all nine configurations are run signoff_17's: the
sign-off command rewrote ``runs/signoff.csv`` with the same content, so the
file is unchanged. The setup, hold and power figures of the README's tables
come from this run. The recipe's last lines::

    port clock: PASS build/port_clock/main/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/main/fast.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/fast.tsv, 250 registers by port, 0 late
    pin order: PASS build/layout/final/driftwood_demod.def, 0 faults
    pin order: PASS build/compact/layout/final/driftwood_demod.def, 0 faults
    signoff: 0 of 9 configurations not signed off

No own check failed, and ``make signoff`` ended with exit 0 after 105
minutes (88 for run signoff_17). The extra DRC rules took 52 minutes on the
main scale layout and 30 on the compact one. The product checks passed on both products: scan shift
through every chain, control outputs after reset in four states,
equivalence of all netlists with their RTL, the revisions' supply wiring,
and the views of all six layouts. The clock-gate monitor, the front pass
unit bench on both revisions' copies, the scale revision's decoder unit
bench, the port leaf rule and the pin order passed too.

Release 1.8 is commit 7225232 (tag v1.8), which adds this record, the
README and the release history to 0d9d4ff. ``HOME=<empty> bash .ci/run``
passed on 2abbb4e and on 7225232 ("ci: 22 passed, 0 failed", 9 and 11
minutes).

Not run here: the kit's density rules, the extra DRC rules on the base and
finger-lock layouts (runs drc_extra_01 and drc_extra_02), and ``make
scale-metal-only``.
