drc_extra_01: the kit's extra DRC rules on the four layouts of release 1.4
==========================================================================

The sign-off configurations leave the kit's extra DRC rules out, because they
run on one core for over half an hour at these die sizes. ``make drc-extra
DRC_CONFIG=NAME`` copies a configuration with ``extra_rules = true`` and runs
its drc check alone, with its own output folder. It was run on the GDS of the
four layouts of release 1.4, built in the working tree before the release
run. Their final DEFs are byte for byte those of the release run signoff_14
(sha256 below, compared on both builds). Each run is ``SIGNOFF PARTIAL``, because the other
checks are left out, and its drc check passed:

===========================  ==========================  =======  ====================  ========
configuration                layout                      result   rules run             seconds
===========================  ==========================  =======  ====================  ========
driftwood_demod_144          release 1.3's base          pass     862 (590 without)     1,842
driftwood_demod_144_eco      main finger-lock revision   pass     862                   1,917
driftwood_demod_compact      compact base                pass     862                   1,168
driftwood_demod_compact_eco  compact revision            pass     862                   1,180
===========================  ==========================  =======  ====================  ========

Each run's report gives the same three items::

    PASS  drc          3 of 3 items passed
            gds/wires  0 shapes of the database are missing from the GDS
            gds/cells  0 cells differ between the GDS and the database
            deck       ran 862 KLayout rules
            note: black boxes, not checked inside: the four SRAM macros (the kit's)
            note: density was not checked

The count of rules shows that the extra rules ran: the same deck runs 590
rules in a sign-off run without them. No run timed out.

Final DEFs of the layouts checked (sha256)::

    b6dee44ad716326123dbecd621ce5de094919fdf6b00e8862b78898593f38cfb  main base (release 1.3's)
    2bf6fd8721114d3055f3c33820ac68ba8a1d03f1ed5b25146a01f834f1070122  main revision
    92fd78025dff400bdd7ffe02d498e4e222fe363fa1d98b7627c9869c63e2d83a  compact base
    cfaadbf9b982c9e93e4d9496c0834939445cd34148bd92a5a65c242c1e62f743  compact revision

Not run: the kit's density rules, which need the chip's fill, and the SRAM
macros' insides, which the decks treat as black boxes.
