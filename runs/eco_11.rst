eco_11: the all-layer extrinsic scale revision of the main block
================================================================

The extrinsic scale revision was built again, as an all-layer change, by
``make eco REVISION=scale_all_layer`` on the routed finger-lock revision of
the main block (release 1.4's, run eco_06), whose base is release 1.3's
layout. Both changes' patches are applied to a copy of the RTL, which is
synthesized with the base's script and library and no barred kinds. Each cell
of the difference becomes a new cell at the middle of its pins, unless a dead
cell or a free spare of its function lies within 20 um of that point. New
cells are legalized with every start cell locked, where fill stood, and the
sites that they leave free are filled again. The stage runs were made on
commits e167ead to 2d47603 in ``build/scale_all_layer``. The release run
signoff_17 built the same final DEF from a clean checkout of commit 2d47603
(sha256 in ``runs/signoff_17/final_def.sha256``).

Synthesis
---------

================================  =================  =================
synthesis                         base constraints   4 ns path bound
================================  =================  =================
patch cells                       161                188
new flops                         4                  4
scaled path at synthesis          -0.683 ns          -0.638 ns against
                                  at 144 MHz         the bound
================================  =================  =================

The slack is synthesis's own estimate, which reads the base's worst paths
at -1.4 ns, so it ranks paths and does not predict the layout. The first
routed attempt used the base constraints alone. The release keeps the
synthesis-only bound of 4 ns on the scaled extrinsic path
(``constraints/driftwood_demod_scale.synth.sdc``, the same file as the
metal-only revision's), because attempt 1 missed on that path (below). No
kind is barred: no report gave a reason to keep one out.

Attempts
--------

Each attempt was routed and timed by the stage on the open extractor at
sign-off's capacitance factors, which read the metal-only revisions within
0.07 ns of sign-off (run eco_06).

=======================================  ==============  ==============  ==============
figure                                   attempt 1       attempt 2       attempt 3
=======================================  ==============  ==============  ==============
synthesis                                base            base            4 ns bound
new flops placed by                      leaf nearest    leaf nearest    leaf nearest
                                         their pins      their pins      their loads
setup at 144 MHz, stage                  -1.304 ns       -1.299 ns       +0.300 ns
setup at 115 MHz, stage                  +0.447 ns       +0.452 ns       +2.051 ns
=======================================  ==============  ==============  ==============

- A run before attempt 1 placed each new flop at the middle of its pins and
  hung it on the nearest free leaf of its clock gate, 378 to 754 um away. It
  was stopped after the edit, before routing, because that clock wire would
  have slowed the leaf's other seven sinks.
- Attempt 1 placed each flop by its leaf's driver. The worst path ran from
  ``u_decoder.extrinsic_scale[1]``, 378 um from its loads, through a ripple
  subtracter of 23 cells to ``u_decoder.extrinsic_value[0]``::

      0.945   extrinsic_scale[1]/Q (sg13g2_sdfrbpq_1), its wire to the decoder
      0.887   scale_cell_27/Y (sg13g2_xnor2_1), the subtract-E select
      5.148   21 cells of the subtracters and the saturation
     -1.304   slack at 144 MHz, with the launch clock 0.23 ns after the capture clock

- Attempt 2 counted the new cells as placed for the edit's timing estimate
  and ran a repair of sizing and buffering on the new logic with every start
  cell held. The repair set the eight failing ends apart as far behind the
  rest and changed nothing on them.
- Attempt 3 builds the path for 4 ns in synthesis and hangs each new flop on
  the free leaf of its gate nearest to the middle of its loads. The scaled
  path then has +0.965 ns at 144 MHz, and the revision's worst path is the
  finger-lock revision's own (+0.300 ns).

Two more routed runs changed only how a flop's loads are found: the flop's
own hold path is left out, and a new cell that it drives counts by its loads.
They moved ``u_decoder.extrinsic_scale[0]`` from 476 um to 27 um from the
middle of its loads, and the timing stayed as in attempt 3. The last run adds
the fill in the gaps (section Fill).

Revision as built
-----------------

Of the 188 patch cells, 187 are new and one takes a spare nand2 18 um from
the middle of its pins. No dead cell lay within 20 um. Nine new buffers split
nets over eight loads, the repair added one buffer, and seven patch inputs
take the nearest buffered copy of their net. The 49 cells of the replaced
logic stay in place without a load, as in the metal-only revision, so no
start cell is removed. The stage changed 263 nets, and the router left no
violation.

======================  =====  =========  =========  ==========
new cells by kind       cells  median um  90% um     farthest um
======================  =====  =========  =========  ==========
nand2                   32     14.6       26.0       106.7
a21oi                   31     12.6       18.7       181.7
nor2                    20     11.9       21.6       27.8
xnor2                   16     8.1        20.3       26.3
inv                     13     5.7        12.4       51.8
o21ai                   13     9.9        20.6       23.1
nand2b                  12     12.9       17.0       27.2
buf                     10     41.2       78.6       78.6
xor2                    9      16.0       44.2       44.2
a22oi                   8      38.7       92.3       92.3
a21o                    7      15.5       54.7       54.7
nor2b                   7      8.1        30.6       30.6
and2                    6      10.9       14.0       14.0
nand3                   4      32.1       63.5       63.5
or2                     4      7.2        13.1       13.1
sdfrbpq (new flops)     4      62.7       76.6       76.6
nand3b                  3      13.9       19.6       19.6
and3                    1      10.7       10.7       10.7
nand4                   1      8.7        8.7        8.7
all                     201    12.7       38.6       181.7
======================  =====  =========  =========  ==========

The distance is from a cell's place to the middle of the cells on its nets,
leaving out nets of over 24 pins that it only loads (``make scale-pictures``,
``scripts/eco_new_cells.py`` on the final DEF).

=============================  ==================================  =============  ================
new flop                       clock leaf, sinks before            scan chain     from its loads
=============================  ==================================  =============  ================
u_decoder.extrinsic_scale[0]   clknet_leaf_63__00778_, 7           3              27.4 um
u_decoder.extrinsic_scale[1]   clknet_leaf_139__00778_, 7          4              18.1 um
u_sequencer.scale_setting[0]   clknet_leaf_15__00774_, 7           2              537.1 um
u_sequencer.scale_setting[1]   clknet_leaf_5__00774_, 5            1              575.7 um
=============================  ==================================  =============  ================

Each flop stands by its leaf's driver and joins the chain of the nearest flop
of its own gate, 4 to 12 um away. Most new cells stand beside the decoder,
and six logic cells that carry the setting stand by the sequencer in the west
corridor (design review DR-80), the farthest ``scale_cell_183``, legalized
77.4 um from the middle of its pins against the bank rows' keep-out. The status gate has no leaf near the
decoder, so the two scale_setting flops stand by the sequencer, and their
wire to the decoder carries a slow path (the setting is taken once a frame).

.. image:: ../doc/layout_scale_all_layer.png
   :width: 600
   :alt: decoder region of the main block, the new cells in red among the placed cells in grey

Fill
----

224 fill cells gave way to the new cells. The first build left the sites
beside the new cells that no whole fill cell fitted empty, and the kit's
extra rules found 12 NWell notches (rule NW.b) on the compact revision of
that build. The stage now fills those sites, 95 new fill cells on this block.

Masks
-----

Against release 1.3's base, the flattened GDS files differ on Activ,
GatPoly, Cont, pSD, NWell, Metal1, Metal2 to Metal5 and Via1 to Via4, and
not on TopVia1, TopMetal1, TopVia2 or TopMetal2 (``make scale-masks``). The
DEFs' wiring differs on Metal1 to Metal5 and Via1 to Via4, and every supply
shape is the base's (``make eco-wiring``).

Sign-off
--------

See run signoff_17 for the release figures. The table compares the
revision with the finger-lock revision (run signoff_15) and the metal-only
scale revision (run signoff_16).

Not run here: a patch that removes the dead cells of the replaced logic.
