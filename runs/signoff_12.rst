signoff_12: release 1.3 from its tag
====================================

A fresh clone of the repository, checked out at tag v1.3 (commit cada929),
ran ``make signoff``: every stage to GDS at 144 MHz, the metal-only ECO of the
finger-lock revision, the views of both revisions, the project's own checks,
and the sign-off command on the four configurations, two at a time. Every
configuration passed, the record check against run signoff_11 included::

    SIGNOFF PASS driftwood_demod_144: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_144_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    signoff: 0 of 4 configurations not signed off

The final DEFs of the base and of the revision equal those of run signoff_11
byte for byte. The GDS files have the same size and differ only in the date
stamps of their library and structure headers (BGNLIB and BGNSTR records),
which a short script compared record by record. The figures are therefore
those of run signoff_11, which its run record gives against release 1.2.

The lock check has no lock to compare in a clone outside the project's
folder. Not run here: the kit's extra DRC rules and density rules, as in run
signoff_11.
