eco_13: the finger-lock and scale revisions of both products on the bases built from the mended RTL
===================================================================================================

Release 1.9 mends the input unit and the register port (design review DR-96
and DR-97), so the flow built both bases again, and each product's
finger-lock revision (metal-only, on the base's dead and spare cells) and
all-layer scale revision (on the finger-lock revision) again on them, with
the stages, patches and settings of release 1.8. This record gives what the
ECO stages did on the new bases, the fault that the first sign-off found,
and its fix.

First build and its sign-off
----------------------------

A clean clone of commit 9efddd5 built the six layouts, and ``make signoff``
ran in it from 04:29 UTC. Its own checks passed, and the first sign-off
runs ended with ``SIGNOFF PASS`` on the main base at 144 MHz and ``SIGNOFF
FAIL`` on the main finger-lock revision at 144 MHz, on two checks::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst spare_f34_sdfrbpq_1_0/Q 9 (at most 8)
            (the same at the other corners and in the shift mode)
    FAIL  frozen       9 of 11 items passed
            fail clock_tree: 2 changes: spare_f33_sdfrbpq_1_0 (was on spare_f33_tielo0.L_LO,
              is on clkbuf_leaf_5__00798_.X), spare_f86_sdfrbpq_1_0 (was on spare_f86_tielo0.L_LO,
              is on clkbuf_leaf_6__00791_.X)
            fail listed: 2 frozen.except names that match no change: spare_f32_sdfrbpq_1_0,
              spare_f35_sdfrbpq_1_0

Every other check of that configuration passed. The run was stopped there,
since every finger-lock and scale configuration of both products shared the
two faults.

- **Fanout.** The ECO stage maps the six new flops onto spare flops, splits
  every changed net over eight loads with a spare buffer, and then links the
  new flops into the scan chains. A link takes the next flop's scan input
  from the new flop's output, one load more, after the split. On both new
  bases u_estimates.read_data[48] went onto a spare flop whose output had
  eight loads, so the link made nine. The split now runs again after the
  scan links (commit e60f785), and splits that net with a spare buffer on
  both products.
- **Frozen exceptions.** On the new bases the six new flops take other spare
  flops than in release 1.8: spare_f34, f33, f94, f84, f83 and f86 on the
  main block, and spare_f35, f94, f84, p2, f83 and f76 on the compact
  derivative. Each one's clock pin joins an existing leaf, which the frozen
  check sees as a change of the clock tree, so the exceptions of the six
  finger-lock and scale configurations name them (commit 8b0f7b8).

The fixed ECO stages were run on a copy of that build, and sign-off runs of
``--only frozen,electrical,slack,antenna,routing,equiv`` passed on the main
finger-lock and scale revisions at 144 MHz, both compact revisions and the
compact base. The release run signoff_19 then built the six layouts from a
clean clone of 8b0f7b8, with the same six final DEFs by sha256.

The revisions as built
----------------------

The stage's own timing reads the revisions at 144 MHz by the base's
extraction and an estimate of the changed nets. The router left no
violation on any of them.

=========================================  ==================  ==================
figure                                     main                compact
=========================================  ==================  ==================
finger-lock: patch cells on dead cells     258                 273
finger-lock: patch cells on spares         197, at most        182, at most
                                           186.0 um away       135.8 um away
finger-lock: spare buffers, setup mend     21                  20
finger-lock: fanout splits                 7                   3
finger-lock: cells added, removed, moved   0, 0, 0             0, 0, 0
finger-lock: nets changed                  1,114               1,080
finger-lock: setup at 144 MHz, stage       +0.318 ns           +0.546 ns
scale: new cells, fill cells removed       200, 252            172, 214
scale: patch cells on spares               0                   23
scale: fanout splits                       7 new buffers       6 spares, 2 new
scale: nets changed                        258                 288
scale: setup at 144 MHz, stage             +0.297 ns           +0.546 ns
=========================================  ==================  ==================

The main finger-lock revision's setup mend found no free spare buffer within
a detour of 40 um for one stage, from ``_43238_``, and left it as it is. The
scale revisions leave the 49 (main) and 47 (compact) cells of the replaced
logic in place without a load, as in release 1.8.

Both finger-lock revisions route their changed nets on Metal2 to Metal4
(``layers: 1114 changed nets kept to Metal2 to Metal4, 0 with Metal5 wire in
the base``, and 1079 with one on the compact derivative). Compared shape by
shape with ``scripts/eco_masks.py``, each changes Metal1 to Metal5 and Via1
to Via4, where the router trims base wires of changed nets: on Metal5, 34
shapes added and 549 removed on the main block, and 31 and 182 on the
compact one. The supply wiring equals the base's (``make eco-wiring``), and
TopVia1 to TopMetal2 stay, as sign-off's frozen check shows.

Against its product's base, each scale revision's flattened GDS differs on
Activ, GatPoly, Cont, pSD, NWell, Metal1 to Metal5 and Via1 to Via4, and not
on TopVia1, TopMetal1, TopVia2 or TopMetal2 (``make scale-masks`` on the
build of run signoff_19), as in runs eco_11 and eco_12. The release run's
figures of all six revisions are in run signoff_19.
