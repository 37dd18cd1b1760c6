eco_07: the finger-lock revision on the compact base
====================================================

The compact derivative's finger-lock revision is the same patch as the main
block's (469 cells, 6 new flops), mapped by ``make eco PRODUCT=compact`` onto
the dead cells and spares of the compact base (run compact_01's chosen
layout, commit 71fe12a) and routed metal-only. The stage times the paths as
sign-off does (run eco_06), so its figures below stand for sign-off's within
a few picoseconds. The revision misses 144 MHz on every attempt, and the item
is listed as open.

=============================================  ======  ==========================================
attempt                                        dense   result at 144 MHz
                                               groups
=============================================  ======  ==========================================
main block's pool, reach 250 um                42      stopped, six patch cells unmapped
the same, reach 400 um                         42      -1.299 ns, 35 failing endpoints
pool on a 60 um grid, 20 um off the macros'    57      base's global route overflowed (2 tracks)
sides
nor3 x2, a22oi x3, inv_1 x3 a group            42      base's global route overflowed (3 tracks)
reach 400 um, mend within 100 um, up to 150    42      -1.379 ns, TNS -15.6 ns
buffers (85 used)
estimator held in the spine, 130 to 490 um     40      base's global route overflowed (5 tracks)
from its west edge, dense region on the
estimator alone
=============================================  ======  ==========================================

The first attempt stopped with six patch cells (two each of a22oi, inv and
nor3) that found no free cell of their kind within 250 um. The estimator,
where the change lies, stands in the spine against the west bank column, and
its estimates memory lies under that column at the south-west, so the dense
region that the main block's rule draws around them spans the macro and its
keep-outs, where no group may stand. It holds 42 dense groups, against 64 in
the main block. The pool could not be made denser there: the 60 um grid and
the extra cells of the commonest kinds each added enough cells at channel B's
mouth to overflow the base's global route, and a base that overflows is not
routed. Holding the estimator in the middle of the spine during the first
placement, so that the groups could stand all round it, moved its traffic
into the spine and overflowed the base's global route as well. With a reach
of 400 um every cell mapped, and the worst paths then
run through spares up to 380 um from their pins::

    setup  u_estimates.read_data[18]  -> u_estimator.weight_i[14]   -1.299 ns
    setup  spare_f33_sdfrbpq_1_0/Q    -> u_estimator.weight_i[4]    -1.265 ns
    setup  spare_f33_sdfrbpq_1_0/Q    -> u_estimator.weight_i[3]    -1.171 ns
    hold   u_estimator.held_i[1][7]   -> g_finger[1].u_finger.correlation_i[9]/SCD   +0.167 ns

A wider mend took 85 spare buffers against 60 and left the worst path worse
(-1.379 ns), because the worst stages are the spares' own long wires, which a
buffer on the way does not shorten. The limit is the pool's reach near the
estimator, which only a base with more spare cells there, and the tracks for
them, would lift.

The attempt with a reach of 400 um is the committed revision. Its figures:

=====================================  ======================  ======================
figure                                 compact revision        main revision (eco_06)
=====================================  ======================  ======================
dead cells and spares used             225 and 244             258 and 211
spare distance, median and 90%         78 and 199 um           40 and 97 um
farthest spare                         380 um                  153 um
changed nets                           1,247                   1,134
masks changed                          Metal1 to Metal4,       Metal1 to Metal5,
                                       Via1 to Via3            Via1 to Via4
setup at 144 MHz, stage                -1.299 ns               +0.300 ns
setup at 115 MHz, stage                +0.452 ns               +2.051 ns
hold through the changed nets          +0.167 ns               +0.151 ns
cells added, removed, moved            0, 0, 0                 0, 0, 0
=====================================  ======================  ======================

Spares used by kind: inv_1 36, inv_2 34, a221oi 34, a22oi 31, o21ai 17,
nor3 13, nand2_2 12, nand2_1 11, a21oi 7, buf_2 7, nor2_2 7, buf_4 6, nor2b
6, a21o 5, and2 5, and 13 of other kinds. No changed net had Metal5 wire in
the base, so the revision's Metal5 and vias above Via3 are the base's.

Not run here: sign-off of the mend trial. The trials with a denser pool and
with the estimator moved were stopped at the base's global route and never
reached the ECO. They were run from settings of the working tree that were
not kept, since no base came of them.
