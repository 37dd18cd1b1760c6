signoff_09: release 1.2, both levels
====================================

This is the release run of release 1.2. A fresh clone of tag v1.2 (commit
6090ae7) ran ``make signoff`` with an empty build folder: synthesis, the base
layout with its spare pool to GDS, the metal-only finger-lock ECO on the
routed base, the views of both revisions, the project's own checks on both
levels and the sign-off command on each. The whole run took about 45 minutes
on 8 layout threads, beside two DRC runs::

    gate-monitor: PASS, 12 runs
    eco-wiring: PASS
    eco-unit: PASS
    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

Commit 6090ae7 differs from 198657b, the commit of run signoff_08, in
documents, run records, the figures that signoff_08 recorded and one line of
``flow/eco.mk`` that copies the ECO's logs after its timing report. Both final
DEFs equal signoff_08's byte for byte, so every figure of signoff_08 holds
here, and the record check, which compares this run's figures with those
recorded, passed on both levels.

CI (``bash .ci/run``) passed in a clean clone of 6090ae7 with an empty HOME
(``ci: 13 passed, 0 failed``).

The kit's extra DRC rules, which the whole run leaves out, were then run on
the GDS of both levels of run signoff_08, the same layouts, each with a
scratch copy of its configuration whose only change is extra_rules = true
(``--only drc``). Each took about 38 minutes on one core, beside the release
run, and found nothing::

    PASS  drc          3 of 3 items passed, 2253 s
    PASS  drc          3 of 3 items passed, 2260 s

Not run: the kit's density rules on either GDS (the chip fills the block), and
DRC and LVS inside the SRAMs, which are black boxes.
