eco_10: the extrinsic scale revision of the compact derivative
==============================================================

The extrinsic scale revision of the compact derivative was built by ``make
eco REVISION=scale PRODUCT=compact`` on the routed finger-lock revision of
release 1.5 (run eco_08). The patch and its synthesis are the main block's
(run eco_09). The figures come from the stage runs of commits c33b8e1 to
9ae519a (build folder ``build/compact/scale``) and the release run
signoff_16, which built the release layout from a clean checkout of commit
9ae519a.

The revision misses 144 MHz, its only grade, after three routed attempts.
The decoder region holds many spares, but each dense group has one cell of
each kind, and the patch's adders need about thirty xnor2, a21oi and nor2
cells. Its cells land up to 368 um from their pins, and the path runs through
about 17 patch gates with a mend buffer between most of them.

Trial map
---------

``make eco-trial REVISION=scale PRODUCT=compact ECO_SPARE_REACH=250`` left 7
cells of the first patch (172 cells) and 15 of the final one (205 cells)
without a cell within 250 um, against none for the finger-lock patch::

    trial-distances: 32 patch cells on dead cells, 158 on spares
    all  158 spares  median 120 um  90% 230 um  farthest 248 um
    trial-distances: 15 patch cells without a cell within reach: sg13g2_a21oi 3,
      sg13g2_a22oi 2, sg13g2_nand2 5, sg13g2_nor2 5

A trial at 400 um mapped every cell, so the revision's stage takes spares
within 400 um (``SCALE_SPARE_REACH``). This is the revision's own setting:
the base's pool and its 250 um reach are unchanged, and the finger-lock
revision is rebuilt with them byte for byte. The kinds that no spare offers
within 250 um of the decoder on either product are barred in the synthesis
(run eco_09).

Attempts
--------

=====================================  ==============  ==============  ==============
figure                                 attempt 1       attempt 2       attempt 3
=====================================  ==============  ==============  ==============
patch cells, synthesis                 172, area       205, path at    205, path at
                                                       4 ns            4 ns
cells mapped worst path first          145             186             186
dead cells and spares                  38 and 134      31 and 174      31 and 174
spare distance, median, farthest       111, 388 um     126, 368 um     126, 368 um
mend buffers                           21              25              none
changed nets                           403             450             418
setup at 144 MHz, stage                -3.291 ns       **-3.205 ns**   -5.710 ns
setup at 115 MHz, stage                -1.540 ns       -1.454 ns       -3.959 ns
=====================================  ==============  ==============  ==============

- Attempt 1 maps the area-built patch with the flow's settings. Its path
  from the decoder's scale register runs through about 20 patch gates and 12
  mend buffers, from 3.6 ns to over 11 ns of arrival.
- Attempt 2 synthesizes the patch's path for 4 ns (``constraints/
  driftwood_demod_scale.synth.sdc``, read by synthesis alone), which took it
  from 7.6 to 4.6 ns as the netlist stands, and maps every cell of it worst
  path first. With the cells at the middle of their pins the path would have
  +3.57 ns. On the spares it misses by 3.2 ns, and the path from E alone by
  2.6 ns, so no exception on the scale register would close it::

      setup  spare_f13_sdfrbpq_1_0/Q (extrinsic_scale) -> u_decoder.extrinsic_value[3]   -3.205 ns
      setup  u_decoder.extrinsic_difference[8] -> u_decoder.extrinsic_value[3]          -2.589 ns
      hold   u_decoder.llr_decoder_address[1] -> spare_f13_sdfrbpq_1_0/SCD             +0.167 ns

- Attempt 3 leaves out the mend buffers, since each adds 0.2 to 0.3 ns. The
  weak spares then drive their wires themselves, and the path is 2.5 ns
  worse.

The release keeps attempt 2, with one fix found by sign-off on the main
block (run eco_09): each patch input on a buffered net now takes the nearest
copy of that net with a free load (``ECO_NEAREST_COPY``), so that the new
flops' resets load leaves of the core reset tree and not its root. It moved
6 inputs here, and the same spares give -3.084 ns at 144 MHz and -1.333 ns at
115 MHz at the stage, with 26 mend and 2 fanout buffers and 455 changed nets.
The worst path then starts at the other scale flop::

    setup  spare_f9_sdfrbpq_1_0/Q (extrinsic_scale) -> u_decoder.extrinsic_value[3]   -3.084 ns
    hold   u_decoder.llr_decoder_address[1] -> spare_f13_sdfrbpq_1_0/SCD             +0.167 ns

A run before attempt 1 had its scale flop
inserted in the scan chain after a flop whose link shared two inverters with
the register read path, and the stage moved them onto the new flop, so that
``reg_rdata[6]`` read the scale bit (design review DR-71). The stage now
inserts a new flop only where the link drives itself alone. That run is not
counted as an attempt.

Revision as built
-----------------

The four new flops took spare flops f13 and f9 on leaves of the decoder's
clock gate and f0 and f115 on leaves of the status clock gate, each with a
free slot, and joined chains 5 and 0. The stage added, removed and moved no
cell against the base. Spares by kind:

======  ======  =======  ======  ========
kind    spares  median   90%     farthest
======  ======  =======  ======  ========
a21oi   25      164 um   256     368
a22oi   12      52       276     355
and2    9       111      133     133
inv     31      66       170     257
nand2   44      167      238     282
nand4   1       30       30      30
nor2    27      169      268     278
o21ai   9       57       84      84
xnor2   16      134      238     243
all     174     126      243     368
======  ======  =======  ======  ========

The finger-lock revision took its spares within 88 um (21 um median, run
eco_08). The patch takes 31 dead cells and 174 spares, and with 28 spare
buffers the revision uses 233 cells of the pool, within the 300 of the
specification. Of attempt 2's 450 changed nets, 24 are the finger-lock
revision's too, such as tie nets, the core reset and the inputs of dead cells
of the finger-lock change that the patch reuses, and the router left no
violation.

Masks
-----

Against the base, Metal1 to Metal5 and Via1 to Via4 change, shape by shape
(``scripts/eco_masks.py``), and the top layers and every supply shape are the
base's. Against the finger-lock revision, 9 Metal5 shapes are added and 5
removed, and 8 Via4 shapes added and 8 removed, though the changed nets' new
wires are kept to Metal2 to Metal4, where the router moved other nets' wires
or a removed net had Metal5 wire.

Reach for a later change
------------------------

Once both revisions have taken their spares, ``scripts/spare_reach.py`` gives
the distance from every free point of the core to the nearest free spare of
each kind. Most of the grid kinds keep the reach that run eco_08 gave after
the finger-lock revision (88 to 98 um median and 309 to 317 um farthest):

======================================  ==========  ==========  ==========
kinds                                   median      90%         farthest
======================================  ==========  ==========  ==========
buf, delay cells, nand4, and2, o21ai    88 to 100   184 to 193  312 to 317
inv, nand2, nor2, xnor2                 98 to 117   202 to 230  338 to 444
a21oi, a22oi                            108 to 121  243 to 289  795 to 812
mux2                                    151         390         627
sdfrbpq                                 74          163         388
dense groups' kinds only                397 to 403  1,018 to    1,604 to
                                                    1,030       1,628
======================================  ==========  ==========  ==========

Within 300 um of the decoder's extrinsic registers no a21oi, xnor2 or nor2
spare is left, so a later decoder change finds them only farther away.

Sign-off
--------

Sign-off in the release run signoff_16 gives -3.083 ns at 144 MHz (slow
corner), hold +0.075 ns and 44.61 mW, and every electrical limit, frozen
check, DRC, LVS, equivalence and disturbance goal passes. The item stays in
signoff/pending.

Not run here: a patch built on dense groups planned by the decoder, which needs
a new base.
