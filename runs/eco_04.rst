eco_04: the finger-lock revision as a metal-only change
=======================================================

Release 1.2 builds the finger-lock revision on the base's own cells: the
patch of the revision's resynthesized RTL is mapped onto dead cells of the
logic that it replaces and onto the spare cells that the base now holds (plan
section Spare cells), and only metal and vias change. The figures below are
those of the release run signoff_08, a clean checkout of commit 198657b, whose
ECO stage is run eco_04 on the base of run spares_01.

How the stage got here
----------------------

The pool and the stage were settled by trial runs on earlier pools:

=========  ===============================================  =================================
run        pool, reach and mapping                          result
=========  ===============================================  =================================
eco_04a    25 dense groups of 23 spares, 130 um grid,       79 patch cells found no spare
           reach 150 um
eco_04b    same pool, reach 400 um                          2 (an a221oi and a nand4)
eco_04c    36 dense groups of 28, 115 um grid, two nand2    12, six of them nand2 in a cluster
           each, reach 200 um                               at x 647 to 722, y 591 to 718 um
eco_04d    29 spares a dense group, three nand2 each,       every cell mapped; the first full
           reach 250 um                                     run of the ECO
eco_04e    kinds that the pool lacked barred in the         every cell mapped, setup -0.543 ns
           revision's synthesis, dead cells and spares
           in one pass
eco_04f    one pass without the barring                     setup -0.099 ns
eco_04     final pool (32 spares a dense group, seven       every cell mapped, setup +0.753 ns
           inverters), dead cells nearest first
=========  ===============================================  =================================

The setup figures are the stage's own report at the slow corner. The one-pass
mapping spread the dead cells over the whole reach, and the paths through them
grew long; taking dead cells nearest first keeps each reused cell near its old
place.

Three faults were found and mended on the way. The first edit stopped
(ODB-0370) because the spares are dont_touch, so the stage now clears the mark
while it rewires a spare and sets it again. The first route stopped on 243
pins without an access point: a net left with its driver alone, such as the
old data net of a changed register, kept its old wire, which still ended on
the pin that now belongs to another net, so the stage removes the wire of
every such net (115 nets in eco_04). The sign-off run of eco_04d failed the
electrical check on two nets with nine loads, which release 1.1's repair had
buffered, so changed nets over the fanout limit are now split by spare
buffers.

Disturbance
-----------

============================  ======  ==============================================
figure                        value   note
============================  ======  ==============================================
cells added                   0       sign-off's goal: at most 0
cells removed                 0       at most 0
cells moved                   0       of 177,547 instances, fill included
cells resized                 0
end points with a new input   111     110 registers and the estimator symbol gate
patch cells                   463     of the revision's synthesis, no kind barred
dead cells reused             250     of 370 dead cells, within 200 um
spare gates used              213     all of dense groups, at most 185.1 um from the
                                      middle of their pins, 81 um on average
spare buffers for fanout      5       two loads moved each
spare flops used              6       of the flop groups
dead cells left in place      120     94 of their inputs tied, the longest tie 79 um
changed nets                  1,085   1,013 kept to Metal2 to Metal4, 72 with Metal5
                                      wire in the base
nets rerouted                 1,350   sign-off's count, which includes the nets
                                      that lost their wires
============================  ======  ==============================================

The spares used stand in 23 of the 36 dense groups, most in groups d15 to d23
(x 400 to 700 um, y 400 to 700 um), where the estimator's write data and
weights are. The plan's table gives them by kind against the pool.

New flops
---------

================================  =====================  ===============  =====  ============
register                          spare flop             leaf, to driver  chain  after
================================  =====================  ===============  =====  ============
u_estimates.read_data[48]         spare_f34_sdfrbpq_1_0  leaf 6, 156 um   6      read_data[47]
u_estimates.read_data[49]         spare_f94_sdfrbpq_1_0  leaf 3, 15 um    6      read_data[24]
u_estimates.read_data[50]         spare_f33_sdfrbpq_1_0  leaf 5, 145 um   6      read_data[41]
u_estimator.estimate_middle[48]   spare_f83_sdfrbpq_1_0  leaf 14, 38 um   4      [32]
u_estimator.estimate_middle[49]   spare_f84_sdfrbpq_1_0  leaf 29, 31 um   3      [14]
u_estimator.estimate_middle[50]   spare_f44_sdfrbpq_1_0  leaf 19, 122 um  4      [47]
================================  =====================  ===============  =====  ============

The read-data bits hang on leaves of the estimates memory's read-data gate and
the estimate_middle bits on leaves of the estimator symbol gate, each leaf
with six or seven sinks before. Each flop follows a flop of its own gate in
its chain. RESET_B goes to the tie-high of a dense group 10 to 58 um away,
and SCE to a scan-enable net 8 to 62 um away.

Masks
-----

Sign-off's frozen check holds the base layers (no cell changed, fill
included), the ports, pins, outline and clock tree (the six flops' clock sinks
excepted) and the layers TopVia1, TopMetal1, TopVia2 and TopMetal2. A second
run of the check with Metal5 and Via4 also listed found them changed on 80
nets::

    fail layer/Metal5: 80 changes: _01052_ (Via4_YX new at 533.28 585.06), _01355_ (Via4_YX new at 612.96 661.5), ...
    fail layer/Via4: 80 changes: ...

By cause, from the two DEFs: 39 changed nets were tapped or trimmed on their
Metal5 wire, 25 nets lost their Metal5 wire because they were left with their
driver alone or trimmed, 13 nets were removed with the dead cell that drove
them, and 3 unchanged nets were moved by the router to make way. An order of
the revision therefore names Metal1 to Metal5 and Via1 to Via4.
``make eco-wiring`` found the supply wiring equal to the base's and no clock
net moved::

    eco-wiring: self-test, one supply shape moved: found, as it must be
    eco-wiring: supply wiring equal to the base
    eco-wiring: 0 clock nets that the ECO did not change were rerouted

Timing
------

================================  ==================  ==================  ==================
sign-off figure                   revision 1.1        base 1.2            revision 1.2
================================  ==================  ==================  ==================
setup, func, slow corner          +1.523 ns           +1.680 ns           +0.271 ns
setup, shift, slow corner         +24.119 ns          +23.959 ns          +23.956 ns
hold, func and shift, fast        +0.091 ns           +0.080 ns           +0.080 ns
clock skew, slow                  0.209 ns            0.219 ns            0.218 ns
power, workload                   34.53 mW            34.70 mW            34.82 mW
================================  ==================  ==================  ==================

The revision's worst setup path now runs through the change, from
u_estimator.window[2] to estimate_write_data[27], through twelve cells of the
base, reused dead cells among them, and three spares.
The stage's report of the worst paths through the changed nets (slow corner
for setup, fast for hold) gives the same end points::

    u_estimator.estimate_write_data[27]$_DFF_PP0_/D   10.446   9.693   0.753 (MET)
    u_estimator.estimate_write_data[13]$_DFF_PP0_/D   10.443   9.646   0.798 (MET)
    u_input.estimate_load_write_data[59]$_DFF_PP0_/SCD   0.981   1.136   0.155 (MET)

Sign-off's figure, with its parasitics and OCV, is +0.271 ns. The worst hold
path of the revision is the base's, west_data[50] into u_input.beat_data[50]
(run signoff_08), untouched by the change.

Checks
------

Equivalence proved the revision's resynthesized and final netlists equal to
its patched RTL (``make eco-equiv``), with the registers paired by function.
The scan shift through the eight chains in the ECO's order, the four-state
check, the front pass unit bench and the clock-gate monitor passed, and the
sign-off command gave ``SIGNOFF PASS`` on the revision (run signoff_08).

Open
----

- Metal5 and Via4 change on 80 nets, so the revision needs those two masks as
  well. Keeping the change off Metal5 by routing the base's signals below it
  over the change's region overflowed the global route (runs route_04 and
  route_05), and the router cannot extend a net on chosen layers while
  keeping its old wire.
- The revision's setup slack is +0.271 ns, against +1.523 ns in release 1.1,
  because spares and dead cells stand farther from their logic than placed
  cells would. A later change to the same paths has little room.
- No automatic timing mend exists for a metal-only change. eco_04 needed
  none.
