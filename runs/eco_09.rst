eco_09: the extrinsic scale revision of the main block
======================================================

The extrinsic scale revision was built by ``make eco REVISION=scale`` on the
routed finger-lock revision of the main block (release 1.4's, run eco_06),
whose base is release 1.3's layout. Both revisions' patches are applied to a
copy of the RTL, the ECO synthesis bars the kinds that no spare offers near
the decoder, and the stage maps the difference between the finger-lock and
the scale netlists onto the free spares and the dead cells of both changes.
The figures below come from the stage runs of commits c33b8e1 to 9ae519a
(build folder ``build/scale``) and the release run signoff_16, which built
the release layout from a clean checkout of commit 9ae519a.

The revision misses timing at both grades. The main block's pool holds two
spares of each grid kind within 250 um of the decoder's extrinsic registers
and thirteen within 1 mm, because the finger-lock patch planned its groups by
the estimator, and the patch needs about thirty of several kinds. The patch
cells therefore take spares up to 1.5 mm from their pins, and each stage of
its adders carries a wire of that length.

Trial map
---------

``make eco-trial REVISION=scale ECO_SPARE_REACH=250`` maps the patch onto
the finger-lock revision's free spares and dead cells, as the stage would,
and stops before any cell is taken over. With the final patch (205 cells,
four new flops), 29 patch cells find dead cells, 44 find spares, and 132
find nothing within 250 um::

    trial-distances: 132 patch cells without a cell within reach: sg13g2_a21oi 21,
      sg13g2_a22oi 5, sg13g2_and2 6, sg13g2_inv 18, sg13g2_nand2 42, sg13g2_nor2 23,
      sg13g2_o21ai 4, sg13g2_xnor2 13

The first trial, with the patch synthesized without a bound on its path (172
cells), left 94 cells without a cell in reach. The kinds with nothing at all
within 250 um of the decoder (a21o, a221oi, and3, and4, mux2, nand2b, nand3,
nand3b, nor2b, nor3, nor4, or2, or3, or4, xor2, mux4) are barred in the ECO
synthesis (``ECO_DONT_USE``), together with mux2, which the compact
derivative lacks there. Synthesized without the bar, the patch has 188
cells and its path stands at -0.638 ns against the 4 ns bound, against
-0.600 ns with the bar, so the bar costs no slack at synthesis.

Attempts
--------

======================================  =====================  =====================
figure                                  attempt 1              attempt 2 (release)
======================================  =====================  =====================
patch cells, synthesis                  172, area              205, path at 4 ns
spare reach                             1,500 um               2,500 um
cells mapped worst path first           145 (under 3 ns)       186 (under 6 ns)
dead cells and spares                   29 and 143             27 and 178
spare distance, median, 90%, farthest   402, 886, 1,290 um     422, 1,144, 1,543 um
new wires                               Metal2 to Metal4       Metal2 to Metal5
mend and fanout buffers                 33                     47 and 1
changed nets                            378                    444
router violations                       4,812                  0
setup at 144 MHz, stage                 not timed              -16.657 ns
setup at 115 MHz, stage                 not timed              -14.906 ns
======================================  =====================  =====================

- Attempt 1 failed in the router with 4,812 violations, 3,304 of them
  Metal4 shorts in gcells with more nets than tracks, and 135 of them against
  82 of the finger-lock revision's changed nets. The far spares' nets cross
  the block, whose chip-bank macros block Metal1 to Metal4. A patch of 205
  cells at the same reach left three nand2 cells without a spare and was not
  routed.
- Attempt 2 lets the changed nets use Metal5 over the banks
  (``ECO_ROUTE_TOP``), maps every cell of the path worst path first
  (``ECO_CRITICAL_SLACK`` of 6 ns, since synthesis built the path for 4 ns),
  and routes clean. With the patch cells at the middle of their pins the
  path would have +3.62 ns at 144 MHz. On the spares it misses by 16.0 ns
  (commit 3fb441a, sign-off in the first release run)::

      setup  spare_f4_sdfrbpq_1_0/Q (extrinsic_scale) -> u_decoder.extrinsic_value[1]   -16.019 ns
      setup  u_decoder.extrinsic_difference[4] -> u_decoder.extrinsic_value[1]          -14.399 ns
      hold   u_sequencer.frame_count[1] -> u_input.estimate_load_write_data[16]/SCD     +0.157 ns

  Sign-off of that build also found 242 reset endpoints 0.51 ns short of
  recovery at 144 MHz, because the four new flops' resets hung on the core
  reset tree's root net and gave it wire across the block. The release build
  takes each patch input on a buffered net from the nearest copy of that net
  with a free load (``ECO_NEAREST_COPY``), which moved 8 inputs, the resets
  among them, onto leaves of their trees. The same spares then give
  -16.657 ns at the stage, with the total of missed setup down from 169.9 to
  113.0 ns.

No third attempt was made. A patch mapped into the nearest dense area, 1.6 mm
west of the decoder, would cross that distance twice, and the compact
revision's chain alone takes 8.5 ns, so it would still miss 115 MHz by some
3 ns. A patch that keeps the released 3 E adder and adds k E was synthesized
(181 cells, 33 layout nets read), which is no smaller, because the released
adder's sums are not nets of the layout.

Revision as built
-----------------

The four new flops took spare flops f13 and f4 on leaves of the decoder's
clock gate, and f1 and f114 on leaves of the status clock gate, each with a
free slot, and joined chains 5 and 0. The stage added, removed and moved no
cell against the base, and changed 444 nets. Spares by kind:

======  ======  =======  ======  ========
kind    spares  median   90%     farthest
======  ======  =======  ======  ========
a21oi   25      473 um   1084    1144
a22oi   12      211      339     385
and2    9       321      522     522
inv     31      306      489     680
nand2   47      1016     1352    1543
nand4   1       133      133     133
nor2    27      670      1074    1159
o21ai   9       212      316     316
xnor2   17      559      1038    1049
all     178     422      1144    1543
======  ======  =======  ======  ========

The finger-lock revision took its spares within 153 um (run eco_06). The
patch takes 27 dead cells and 178 spares, and with 48 spare buffers the
revision uses 253 cells of the pool, within the 300 of the specification.

Masks
-----

``scripts/eco_masks.py`` compares the layers shape by shape. Against the
base, Metal1 to Metal5 and Via1 to Via4 change (Metal5: 2,633 shapes added
and 393 removed), and the top layers and every supply shape are the base's.
Against the finger-lock revision the scale change alone adds 2,621 Metal5
shapes, for the nets that cross the banks. The two revisions share 5 changed
nets (three tie nets, the core reset and one more).

Reach for a later change
------------------------

Once both revisions have taken their spares (``scripts/spare_reach.py``
with both revisions' spares_used.tsv), the grid kinds that the patch used lie
farther than after the finger-lock revision alone, whose grid kinds stood at
117 to 122 um median and 470 to 488 um farthest:

========================================  ==========  ============  ===========
kinds                                     median      90%           farthest
========================================  ==========  ============  ===========
buf, nand4, delay cells, mux2, sdfrbpq    94 to 145   216 to 267    473 to 490
and2, o21ai, a22oi                        149 to 155  420 to 470    666 to 893
inv, xnor2, a21oi, nor2, nand2            182 to 450  808 to 1,550  1,257 to
                                                                    2,070
dense groups' kinds only                  785 to 807  1,803 to      2,616 to
                                                      1,821         2,641
========================================  ==========  ============  ===========

Sign-off
--------

Sign-off in the release run signoff_16 gives -16.657 ns at 144 MHz and
-14.906 ns at 115 MHz (slow corner), hold +0.072 ns, 43.87 and 35.11 mW,
the same IR drop as the finger-lock revision, and 42 pins over the slew limit
and 3 over the capacitance limit on the far spares' nets. Frozen, DRC, LVS,
equivalence and the disturbance goals pass. The items stay in
signoff/pending.

Not run here: a third attempt, and a patch with dense spares by the decoder,
which needs a new base.
