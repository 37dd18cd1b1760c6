build_01: the six delivered layouts built in parallel from a clean clone
=========================================================================

``make -j2 layouts`` built the base, the finger-lock revision and the
all-layer scale revision of both products in a clean clone with an empty
build folder (a plain folder here), twice: on commit 576a605 from 15:59 UTC
and on commit 2abbb4e, which holds the fixes of the dry-run review, from
16:20 UTC. The target first makes the three netlists that both products share
(the base's, the finger-lock revision's and the scale revision's), then runs
each product's stages in a make call of its own, side by side. Each stage
runs at its pinned thread count (eight for the layout stages, four for
synthesis), and the flow's own make runs one step at a time. Nothing else ran
on the machine.

Result
------

Both builds ended with exit 0, and all six final DEFs equal those of the
serial release build of run signoff_17 (``make release-1.7-def`` checks the
same hashes):

=================================  ==============  ============  =========  =========
layout                             sha256          as run        576a605    2abbb4e
=================================  ==============  ============  =========  =========
main base                          b6dee44ad716…   signoff_11    equal      equal
main finger-lock                   2bf6fd872111…   signoff_15    equal      equal
compact base                       a71536ec5394…   signoff_15    equal      equal
compact finger-lock                fb47090edc20…   signoff_15    equal      equal
main all-layer scale               18e5b6b4ec78…   signoff_17    equal      equal
compact all-layer scale            fcf0c3cd7f61…   signoff_17    equal      equal
=================================  ==============  ============  =========  =========

============================  ==============  ==============  =================
figure                        serial,         ``-j2``,        ``-j2``,
                              signoff_17      576a605         2abbb4e
============================  ==============  ==============  =================
wall time, six layouts        14 min          7 min 39 s      6 min 20 s
1-minute load, highest        not sampled     5.8             5.4
largest process               not sampled     1.35 GB         1.34 GB
============================  ==============  ==============  =================

The two products' stages overlapped as planned. On 576a605 the main base's
place stage ended at 16:00:39 and the compact one's at 16:00:31, the two
finger-lock stages at 16:04:13 and 16:05:03, and the two scale stages at
16:06:28 and 16:07:19. The load, sampled every 10 to 20 s, never passed 6 on
the 15 cores, because most steps use one thread. Each call of the flow's
make prints "warning: -j1 forced in submake: resetting jobserver mode" (83
times a build), which is how make reports the single-job setting of design
review DR-84.

Two parallel rebuilds in the working build folder, with the changes of
commits 9c9dd9a and 576a605 and then of 2abbb4e, also gave the six DEFs. The
first reran the three syntheses, the copies, the patches and all four ECO
stages, whose keys had changed, and no layout stage. The second reran the
floorplan, whose key now holds the layout constraints' SDC helper (DR-94),
and its database came out as before, so no later base stage ran. It also
reran the patches and the four ECO stages.

Stage keys
----------

On the built clone of 576a605, a comment line was added to one constraint
file at a time and the named target run, then the file restored and the
target run again (DR-79):

=============================================  ======================  ==========================================
file with a comment                            target                  what ran
=============================================  ======================  ==========================================
``driftwood_demod_scale.synth.sdc``            ``make -j2 layouts``    the scale revision's synthesis alone
(restored)                                     ``make -j2 layouts``    the scale revision's synthesis alone
``driftwood_demod.common.sdc``                 ``make synth``          the base's synthesis
(restored)                                     ``make synth``          the base's synthesis
``driftwood_demod.shift.sdc``                  ``make -j2              nothing
                                               layout-netlists``
(restored)                                     ``make -j2 layouts``    nothing
=============================================  ======================  ==========================================

The scale revision's netlist came out byte for byte as before, so its patch
and ECO stage were not redone, and the base's and the finger-lock revision's
syntheses did not run. The shift mode's constraints are read by no synthesis,
and the ECO stages' keys list them, because the ECO stage's timing report
reads them. All three netlists and the six DEFs were unchanged at the end.
The patch key names no constraint file (DR-89).

Not run here: a comment in the common constraints followed by the layout
stages. The synthesis writes the comment into the layout constraints, so the
floorplan key changes and every layout stage runs again (DR-90).

Edit report
-----------

The all-layer edit report of both scale revisions, rebuilt with the new
report lines (DR-81), gives for every kind the cells on dead cells or spares,
the new cells and the free candidates left within 20 um, and names each
fanout buffer as a new cell or a spare:

::

    sg13g2_nor2: 21 cells, 1 on dead cells or spares, 20 new, at least 0 free candidates left within 20.0 um of each
    fanout: 9 splits of nets over the limit of 8 loads, by 0 spare buffers and 9 new buffers          (main)
    fanout: 10 splits of nets over the limit of 8 loads, by 2 spare buffers and 8 new buffers         (compact)

Its figures agree with runs eco_11 and eco_12: on the main block 187 new
logic cells, one spare nand2, nine new fanout buffers and one repair buffer
(201 cells with the four new flops), and on the compact block 179 new logic
cells, eight spares, one dead cell, eight new fanout buffers, two spare ones
and three repair buffers (194 cells). The new buffers by kind (10 and 11)
match the tables of both run records. Run eco_12 had not given the compact
fanout split, and now does.
