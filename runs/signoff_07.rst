signoff_07: release 1.1, both levels
====================================

This is the release run of release 1.1. A fresh clone of commit e740d04 ran
``make signoff`` with an empty build folder: synthesis, layout to GDS, the
finger-lock ECO on the routed base, the views of both revisions, the
project's own checks on both levels and the sign-off command on each. The
whole run took 33 minutes on 8 layout threads, beside other work.

::

    gate-monitor: PASS, 12 runs
    eco-unit: PASS
    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

Commit e740d04 differs from 3a0fcd3, the commit of run signoff_06, only in
documents, run records and the figures that signoff_06 recorded. Both final
DEFs equal signoff_06's byte for byte, so every figure of signoff_06 holds
here, and the record check, which compares this run's figures with those
recorded, passed on both levels.

The sign-off command's release bars passed on the build of signoff_06, the
same layouts, in a run of ``--release`` for each level::

    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

CI (``bash .ci/run``) passed in a clean clone with an empty HOME in 9.5
minutes (``ci: 13 passed, 0 failed``).

The kit's extra DRC rules, which the whole run leaves out, were then run on
this run's GDS of both levels, each with a scratch copy of its configuration
whose only change is extra_rules = true (``--only drc``). Each took 28 minutes
on one core and found nothing::

    PASS  drc          3 of 3 items passed, 1702 s
    PASS  drc          3 of 3 items passed, 1694 s

Not run: the kit's density rules on either GDS (the chip fills the block), and
DRC and LVS inside the SRAMs, which are black boxes.
