eco_12: the all-layer extrinsic scale revision of the compact derivative
========================================================================

The compact derivative's all-layer scale revision was built by ``make eco
REVISION=scale_all_layer PRODUCT=compact`` on its routed finger-lock revision
(release 1.5's, run eco_08), with the same patched RTL, synthesis and stage
as the main block's (run eco_11). The stage runs were made on commits
e167ead to 2d47603 in ``build/compact/scale_all_layer``, and the release run
signoff_17 built the same final DEF from a clean checkout of commit 2d47603.

Attempts
--------

The three attempts are those of run eco_11, made on both products side by
side, and timed by the stage at 144 MHz:

=======================================  ==============  ==============  ==============
figure                                   attempt 1       attempt 2       attempt 3
=======================================  ==============  ==============  ==============
synthesis                                base            base            4 ns bound
setup at 144 MHz, stage                  -0.384 ns       -0.365 ns       +0.389 ns
setup at 115 MHz, stage                  +1.367 ns       +1.386 ns       +2.140 ns
=======================================  ==============  ==============  ==============

Attempt 1 missed on the same scaled extrinsic path as the main block's. The
decoder's new flops stood 185 and 253 um from the middle of their pins, by
the leaf drivers nearest to it. In attempt 3 the scaled path has +1.426 ns,
and the revision's worst path is the finger-lock revision's own.

Revision as built
-----------------

Of the 188 patch cells, 179 are new, 8 take spares within 19.8 um and one
takes a dead cell of the replaced logic. Eight new buffers and two spares
split the ten nets over eight loads, the repair added three buffers, and the
stage changed 276 nets. The router
left no violation. The 47 other cells of the replaced logic stay in place
without a load, and two of their inputs are tied.

======================  =====  =========  =========  ==========
new cells by kind       cells  median um  90% um     farthest um
======================  =====  =========  =========  ==========
a21oi                   30     11.8       20.2       24.2
nand2                   30     14.4       36.0       142.4
nor2                    20     10.5       19.6       21.6
xnor2                   15     8.8        19.1       25.9
nand2b                  12     11.0       21.5       25.5
o21ai                   12     8.0        12.5       24.8
buf                     11     40.9       63.5       136.7
inv                     11     7.9        15.2       20.3
xor2                    9      11.2       21.7       21.7
a22oi                   8      17.2       68.0       68.0
a21o                    7      9.8        20.6       20.6
nor2b                   7      5.8        11.0       11.0
and2                    5      7.1        24.8       24.8
nand3                   4      9.9        14.8       14.8
or2                     4      6.6        13.5       13.5
sdfrbpq (new flops)     4      32.4       36.0       36.0
nand3b                  3      7.5        21.0       21.0
and3                    1      9.2        9.2        9.2
nand4                   1      23.4       23.4       23.4
all                     194    11.3       28.6       142.4
======================  =====  =========  =========  ==========

=============================  ==================================  =============  ================
new flop                       clock leaf, sinks before            scan chain     from its loads
=============================  ==================================  =============  ================
u_decoder.extrinsic_scale[0]   clknet_leaf_129__00778_, 7          3              122.5 um
u_decoder.extrinsic_scale[1]   clknet_leaf_88__00778_, 7           4              47.1 um
u_sequencer.scale_setting[0]   clknet_leaf_14__00774_, 7           0              356.0 um
u_sequencer.scale_setting[1]   clknet_leaf_16__00774_, 7           0              355.0 um
=============================  ==================================  =============  ================

Each flop joins the chain of the nearest flop of its own gate, 4.7 to 75.9 um
away.

.. image:: ../doc/layout_compact_scale_all_layer.png
   :width: 600
   :alt: decoder region of the compact block, the new cells in red among the placed cells in grey

Fill
----

198 fill cells gave way to the new cells, and 104 new fill cells close the
sites that they left free. Without these, the kit's extra rules found 12
NWell notches (rule NW.b) in a build of this revision.

Masks
-----

Against release 1.5's compact base, the flattened GDS files differ on Activ,
GatPoly, Cont, pSD, NWell, Metal1, Metal2 to Metal5 and Via1 to Via4, and
not on TopVia1, TopMetal1, TopVia2 or TopMetal2 (``make scale-masks
PRODUCT=compact``). Every supply shape is the base's (``make eco-wiring``).

Sign-off
--------

See run signoff_17 for the release figures.
