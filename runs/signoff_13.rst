signoff_13: release 1.3 again on a replaced machine
===================================================

A fresh clone at commit 3ca0e9c (the tag v1.3 plus run records and documents
only) ran ``make signoff`` on a newly set-up machine with an empty build
folder: every stage to GDS at 144 MHz, the metal-only ECO of the finger-lock
revision, the views of both revisions, the project's own checks, and the
sign-off command on the four configurations, two at a time. Every
configuration passed, the record check included::

    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_144: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_144_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: 0 of 4 configurations not signed off

The sign-off command's figures lines equal those of run signoff_11 in every
field (setup +0.493 / +0.0025 ns at 144 MHz and +2.244 / +1.754 ns at
115 MHz for base / revision, hold +0.072 ns, power 43.48 / 43.63 mW and
34.80 / 34.92 mW, 44,028 placed cells, latency 30,902 and interval 29,756
cycles). The DEFs of runs signoff_11 and signoff_12 were not on the new
machine, so no byte comparison was made here.

The base revision's timing models were read back: the clock-to-output of
east_valid at the smallest load and slew is 2.879 ns in the slow model,
1.841 ns in the typical and 1.259 ns in the fast one, so each corner's model
carries its own corner's delays (each is written in a session that loads that
corner alone).

CI (``bash .ci/run`` with an empty HOME) passed on the same commit:
"ci: 15 passed, 0 failed". Not run here: the kit's extra DRC and density
rules, as in run signoff_11.
