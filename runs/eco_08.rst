eco_08: the compact revision at 144 MHz on the release 1.5 base
================================================================

The finger-lock revision of the compact derivative was built by ``make eco
PRODUCT=compact`` on the release 1.5 compact base: the estimates memory under
the spine, the spare pool planned from the patch's trial map (run
compact_02), release 1.3's pin order (run pins_01) and the tree's port leaves
aimed at the mean (plan section Compact derivative, Clock tree). The patch is
release 1.4's (469 cells and 6 new flops). The ECO stage took spares within
250 um, estimated the changed nets with 1.1 of the wire capacitance and
mended paths under 0.65 ns. Both the base and the revision were signed off at
commit 35b0b38 (outputs t_compact and t_compact_eco), and every check passed
but the record, whose figures were then those of release 1.4. The release
run signoff_15 signs them again with ``--record``.

=========================================  ==========================  ==========================
figure                                     release 1.4 (eco_07,        release 1.5
                                           signoff_14)
=========================================  ==========================  ==========================
sign-off setup, 144 MHz, slow corner       -1.299 ns                   +0.388 ns
sign-off hold, fast corner                 +0.058 ns                   +0.075 ns
setup at 115 MHz, stage                    +0.452 ns                   +2.138 ns
electrical items                           4 pins (spare_f33 Q         none
                                           331.7 fF, three inputs
                                           2.565 ns of slew)
cells added, removed, moved                0, 0, 0                     0, 0, 0
dead cells and spares for patch cells      225 and 244                 239 and 230
spares from planned groups                 none planned                176 of 230
spare buffers, mend and fanout             60 and 11                   60 and 8
spare distance, median, 90%, farthest      78, 199 and 380 um          21, 39 and 88 um
changed nets (stage), rerouted (sign-off)  1,247 and 2,272             1,228 and 1,683
masks changed                              Metal1 to Metal5,           Metal1 to Metal5,
                                           Via1 to Via4                Via1 to Via4
worst setup through the changed nets       read_data[18] to            window[2] to
                                           weight_i[14], -1.299 ns     estimate_write_data[3],
                                                                       +0.388 ns
worst hold through the changed nets        +0.167 ns                   +0.164 ns
power, workload, typical                   44.31 mW                    44.53 mW
=========================================  ==========================  ==========================

Spares for patch cells by kind: inv_1 48, a221oi 34, inv_2 24, nand2_1 21,
o21ai 18, a22oi 14, nor3 13, nor2b 6, and2 6, buf_4 6, nand3 5, nor2_1 5,
buf_2 5, a21oi 4, a21o 4, nand2_2 4, and3 3, and 10 of other kinds (run
eco_07 gives release 1.4's by kind). The six
new flops took spare flops f94, f108, f109, f83, f76 and f34 on clock leaves
with a free slot. The worst path runs from the estimator's window decode
through base cells whose nets gained the patch's loads::

    setup  u_estimator.window[2] -> u_estimator.estimate_write_data[3]   +0.388 ns
    hold   u_estimator.held_i[2][7] -> g_finger[2].u_finger.correlation_i[9]/SCD   +0.164 ns

The aim of at least the main revision's +0.300 ns is met, and the spares'
reach no longer limits the revision: its farthest spare is 88 um from the
middle of its pins, against 153 um in the main revision.

Masks
-----

The layers were compared shape by shape on the base's and the revision's
DEFs with ``scripts/eco_masks.py``. The changed nets were routed on Metal2 to
Metal4 (1,227 of them, and one clock net with Metal5 wire in the base).
Metal1 changes where the router reaches the cells' pins, and Metal5 and Via4
where a removed dead net or that clock net had wire. The top layers and every
layer below Metal1 are the base's, as sign-off's frozen check shows. Compared
the same way, release 1.4's compact revision also changed Metal5 and Via4
(1,166 Metal5 shapes added and 803 removed), so run eco_07's "Metal1 to
Metal4 and Via1 to Via3" counted only the layers of the changed nets' new
wires. The compact revision's ``[frozen]`` reason now names Metal1 to Metal5
and Via1 to Via4.

Reach for a later change
------------------------

Once this revision has taken its spares, ``scripts/spare_reach.py`` gives the
Manhattan distance from every point of the core outside the macros and their
20 um keep-outs (20 um grid) to the nearest free spare of each kind:

=====================================================  ========  ==========  =========
kinds                                                  median    90%         farthest
=====================================================  ========  ==========  =========
grid groups' kinds: inv, buf, nand2, nor2, and2,       88 to     184 to      309 to
a21oi, o21ai, a22oi, xnor2, nand4, delay cells         98 um     189 um      317 um
mux2                                                   151 um    390 um      627 um
sdfrbpq (flop groups)                                  74 um     163 um      388 um
a21o, a221oi, and3, and4, nand2b, nand3, nor2b, nor3,  370 to    1,018 to    1,604 to
nor4, or2, or3 (dense and planned groups only)         403 um    1,030 um    1,628 um
=====================================================  ========  ==========  =========

A later change outside the estimator is synthesized without the last row's
kinds (``ECO_DONT_USE``). For comparison, the main block's pool after its
revision gives its grid kinds at 117 to 122 um median and 470 to 488 um
farthest.

Not run here: a second, later patch on the compact revision.
