drc_extra_03: the kit's extra DRC rules on the new base and finger-lock layouts
================================================================================

``make drc-extra DRC_CONFIG=NAME`` ran on the GDS of the main and compact
bases and finger-lock revisions of release 1.9, in the clone of the release
run signoff_19, whose six final DEFs ``runs/signoff_19/final_def.sha256``
lists. Each run is ``SIGNOFF PARTIAL``, because the other checks are left
out, and its drc check passed:

===========================  ==========================  =======  ===========  ========
configuration                layout                      result   rules run    seconds
===========================  ==========================  =======  ===========  ========
driftwood_demod_144          main base                   pass     862          1,948
driftwood_demod_144_eco      main finger-lock revision   pass     862          1,883
driftwood_demod_compact      compact base                pass     862          1,184
driftwood_demod_compact_eco  compact finger-lock         pass     862          1,185
===========================  ==========================  =======  ===========  ========

Each report gives the same three items: no shape of the database missing from
the GDS, no cell that differs between the GDS and the database, and 862
KLayout rules run. The SRAM macros are black boxes, and density was not
checked. No run timed out. The scale layouts run the extra rules in their own
144 MHz sign-off runs of signoff_19.

The main base's run started at 07:41 UTC and the main finger-lock
revision's at 07:50, beside the last two sign-off runs of signoff_19, under a
script that would have stopped them when less than 8 GB of memory was free;
it did not act. The compact runs started at 08:00, after the sign-off. An
earlier pair of runs on the two bases, beside the first attempt at
signoff_19, ran the machine out of memory (run signoff_19) and was removed.
