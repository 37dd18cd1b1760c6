compact_02: the estimates memory and a spare pool planned from the change
=========================================================================

Release 1.4's compact revision missed 144 MHz by 1.299 ns (run eco_07),
because its patch cells found their spares up to 380 um away near the
estimator. This run plans the pool from the change that is known, and moves
the estimates memory so that the estimator can stand above it. Both trials
were built with ``make layout PRODUCT=compact`` and ``make eco
PRODUCT=compact`` at commit 653aee3, each in a layout folder of its own,
with the settings in the table. The ECO figures are the stage's timing on
the extraction of each corner as sign-off reads it.

Trial map of the patch
----------------------

The finger-lock patch (469 cells and 6 new flops) was written once against
the synthesized netlist by ``make compact-patch-trial`` and committed as
``flow/compact/patch_trial.tsv``. After the first global placement the spare
script puts each patch cell at the middle of the placed pins of its nets,
three times over, and each new flop beside its clock peer. It bins these
points on a 50 um grid and puts one group of the bin's kinds, with an inv_2,
a buf_2, a buf_4 and a high tie, at the bin's middle or the nearest free
point. The dense groups over the estimator and its read data and the grid
groups over the rest stay as before, for a later change that is not known.

Trials
------

=====================================  =======================  =======================
figure                                 A: estimates at the      B: estimates under the
                                       south-west (release      spine (chosen)
                                       1.4's row M)
=====================================  =======================  =======================
``ROW_M_ORDER``                        estimates llrs           llrs extrinsics
                                       extrinsics metrics       estimates metrics
groups: planned, dense, grid, flop     69, 42, 32, 116          72, 90, 29, 116
global route overflow                  4 tracks on 4 edges      0
router violations, last iteration      0                        0
base setup / hold fast, final stage    +0.586 / +0.060 ns       +0.723 / +0.080 ns
revision at 144 MHz, stage             -1.343 ns                +0.155 ns
farthest spare                         184.6 um                 144.3 um
=====================================  =======================  =======================

Trial A's overflow lay at the west column's inner corner where channel B
meets row 1 (gcells from 806.4, 302.4 to 820.8, 324.0 um, one track over on
Metal2 and Metal3 each). Under the rule that a few tracks go on to the
detailed router, it routed with no violation. Its revision failed on the
path from the read-data registers, which stand along the estimates memory's
pin edge from x = 10 to 795 um, to the estimator in the spine::

    u_estimates.read_data[10]/Q   (129.6, 155.0)   3.005 ns
    rebuffer38076/X               (421.0, 158.8)   3.915
    _43036_/Y  xnor2_1            (870.2, 434.7)   7.059   estimator
    spare_p50_inv_2_0/Y           (626.9, 279.7)   7.768
    spare_p49_a22oi_1_6/Y         (308.6, 241.9)   8.330   by the read data
    spare_p6_o21ai_1_3/Y          (871.7, 567.0)   9.162   estimator
    u_estimator.weight_q[3]/D     (868.3, 468.7)   9.366   slack -0.821 (router's extraction)

The patch's selects take both read data and estimator state, so their
middle lies between the two, 500 um apart, and the path runs west and back.
Spares nearer their pins do not shorten it. With the memory under the spine
(B) the read data stand below the estimator, and the same patch maps within
144 um.

The revision of B was then mended as follows (stage timing at 144 MHz).

==============================================  =========  ===========
ECO settings on base B                          setup      mend buffers
==============================================  =========  ===========
release 1.4's (reach 400, mend under 0.45 ns)   +0.155 ns  15
reach 250, mend under 0.65 ns                   +0.230 ns  19
reach 250, mend under 0.80 ns, up to 80         +0.144 ns  23
reach 250, mend under 0.65 ns, estimate 1.1     +0.294 ns  51
==============================================  =========  ===========

With the release 1.4 settings the edit read the worst path at +0.337 ns and
the extraction at +0.155 ns. More mend on the same estimate bought nothing.
Estimating the changed nets with 1.1 of the wire capacitance, where the main
block's revision was fitted at 0.9 (run eco_06), lets the mend reach the nets
that the extraction shows slow. The worst path is then the estimator's own
window decode into ``estimate_middle``, whose base nets gained the patch's
loads (``_19245_``, 0.78 ns on an inv_1 of the base)::

    setup  u_estimator.window[2] -> u_estimator.estimate_middle[2]   +0.294 ns

Base B and its revision were rebuilt in the committed layout folders with 8
threads and gave the same DEFs as the trials. The revision's sign-off is in
run eco_08.

Placement of base B, drawn from the placed DEF with ``flow/picture.tcl``:

.. image:: compact_02/placed_estimates_spine.png
   :width: 500

Not run: sign-off of trial A, and a trial with the estimator held in a
region, since B's placer put it above the memory unaided.
