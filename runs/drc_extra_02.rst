drc_extra_02: the kit's extra DRC rules on the compact layouts of release 1.5
=============================================================================

``make drc-extra DRC_CONFIG=NAME`` (run drc_extra_01) was run on the GDS of
the compact base and the compact revision of release 1.5, built in the working
tree. Their final DEFs are byte for byte those of the release run signoff_15
(sha256 below, compared on both builds). The main layouts are release 1.4's,
which run drc_extra_01 checked. Each run is ``SIGNOFF PARTIAL``, because the
other checks are left out, and its drc check passed:

===========================  ==========================  =======  ===========  ========
configuration                layout                      result   rules run    seconds
===========================  ==========================  =======  ===========  ========
driftwood_demod_compact      compact base                pass     862          1,212
driftwood_demod_compact_eco  compact revision            pass     862          1,201
===========================  ==========================  =======  ===========  ========

Each report gives the same three items: no shape of the database missing from
the GDS, no cell that differs between the GDS and the database, and 862
KLayout rules run, against 590 in a sign-off run without the extra rules. The
SRAM macros are black boxes, and density was not checked. No run timed out.

The two runs were first started beside the release run at commit 35b0b38,
and the machine ran out of memory: the kernel killed that run's sign-off of
the compact revision. They were stopped and run again alone after the release
run signoff_15.

Final DEFs of the layouts checked (sha256)::

    a71536ec5394294b5edcf37ba8715d94d87183490ee1f1a8aac8c11656213e78  compact base
    fb47090edc2078b6a66e69b71a327cdf9de37f1e21cec7362ed9939250c94aa4  compact revision
