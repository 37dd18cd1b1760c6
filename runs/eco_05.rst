eco_05: the finger-lock revision at 144 MHz, metal-only
=======================================================

Release 1.3 builds the finger-lock revision on the 144 MHz base as a change of
metal and vias only, as in release 1.2. The revision's patched RTL is now
synthesized at 6.944 ns, its patch is mapped onto dead cells of the replaced
logic and onto the spare cells of the base, and only the changed nets are
routed. The final figures below are those of the release run signoff_11, whose
ECO stage is this run on the base of run spares_03.

How the stage got here
----------------------

Each step was judged on its own run. The first two runs used the base of run
place_04 with release 1.2's pool, the others the base of run spares_03 (the
70 um pool of plan section Spare cells) or the earlier version of it with two
buffers in a dense group (spares_02). Setup is at 144 MHz and the slow corner,
first by the stage's report on the layout's own extraction, then by sign-off.

=========  ===============================================  ==========  ==========
run        pool, mapping and mend                           stage       sign-off
=========  ===============================================  ==========  ==========
eco_05a    release 1.2's pool and mapping; stopped, 11
           patch cells of a21o, nand2b, nor2b, nor4 and
           or3 found no cell
eco_05b    kinds barred in the revision's synthesis, reach  -1.877 ns
           400 um
eco_05c    spares_02 pool, release 1.2's mapping            -0.778 ns
eco_05d    timing order, ranked once                        -0.036 ns   -0.455 ns
eco_05e    ranked again after each 16, buffers within 40    +0.221 ns   -0.171 ns
           um of the driver
eco_05f    two more buffers in each dense group; the base
           global route overflowed, not used
eco_05g    buffer reach 60 um, drive 2 preferred above two  +0.104 ns
           loads, 30 um credit
eco_05g2   as eco_05g, each cell's target midway between    -0.219 ns
           its drivers and its loads
eco_05h    buffers on the way to the loads, least detour    +0.337 ns   -0.014 ns
eco_05i    spares_03 pool, four buffers in each group; the
           route stopped on 7 pins without an access point
eco_05     as eco_05i, every net that lost a pin routed     +0.322 ns   +0.0025 ns
           anew
=========  ===============================================  ==========  ==========

Run eco_05b shows why the pool was planned again: with the kinds barred, the
revision misses by 0.13 ns even at 115 MHz. Mapping by timing (eco_05d, e)
took 0.8 ns back, and the mend with buffers on the way to the loads another
0.16 ns. The worst path throughout runs from u_estimator.window[1] or [2] to
estimate_write_data[19] to [22], six base cells and eight to ten patch cells.
In eco_05e its last two stages, a reused o21ai with six loads and a spare
a221oi 200 um from the register, took 1.5 ns between them and found no free
buffer within reach, which set the four buffers of the spares_03 group.

Run eco_05i stopped in the router's pin access on seven inputs of reused
spares in group d37. Their tie-low net kept its old wire, which still ended on
the pins that now belonged to patch nets. The stage now removes the wire of
every net that lost a pin (495 nets in eco_05), and the router routes them
anew. Release 1.2's stage removed only the wires of nets left with one pin.

Sign-off reads these paths 0.3 to 0.4 ns worse than the stage's report. The
mend aims at 0.6 ns by the placement estimate for that reason, but in eco_05
it ran out of free buffers on the way before it got there.

Mapping
-------

============================  ======  ==============================================
figure                        value   note
============================  ======  ==============================================
patch cells                   469     of the revision's synthesis at 6.944 ns
mapped by timing first        196     on paths under 3 ns at their targets; the
                                      worst was +1.983 ns there
dead cells reused             256     of 376 dead cells
spare gates used              213     median 40 um from the middle of their pins,
                                      90% within 96 um, the farthest 138 um
spare buffers, fanout         12      nets over the limit of eight loads
spare buffers, setup mend     19      on nets driven by cells of drive 1
spare flops used              6       of the flop groups
dead cells left in place      120     79 of their inputs tied, the longest tie 42 um
changed nets                  1,138   all kept to Metal2 to Metal4
nets rerouted                 1,437   sign-off's count
cells added/removed/moved     0/0/0   sign-off's goals: at most 0 each
============================  ======  ==============================================

The spares used by kind, from the stage's table spares_used.tsv:

========  ====  ========  ====  ========  ====
kind      used  kind      used  kind      used
========  ====  ========  ====  ========  ====
inv_2     41    nand2_1   13    a21o      6
inv_1     35    nand2_2   9     buf       10
a221oi    34    nor2_2    8     others    22
a22oi     23    o21ai     8
nor3      13    and2      8
========  ====  ========  ====  ========  ====

No xor2 was needed. The buffers of the fanout splits and the mend come on top
of the ten buffers of the patch itself.

New flops
---------

================================  =====================  ===============  =====  ======================
register                          spare flop             leaf, to driver  chain  after
================================  =====================  ===============  =====  ======================
u_estimates.read_data[48]         spare_f32_sdfrbpq_1_0  leaf 6, 125 um   6      read_data[47]
u_estimates.read_data[49]         spare_f94_sdfrbpq_1_0  leaf 3, 11 um    6      read_data[24]
u_estimates.read_data[50]         spare_f34_sdfrbpq_1_0  leaf 5, 186 um   6      read_data[37]
u_estimator.estimate_middle[48]   spare_f84_sdfrbpq_1_0  leaf 18, 8 um    3      weight_i[20]
u_estimator.estimate_middle[49]   spare_f83_sdfrbpq_1_0  leaf 15, 11 um   3      estimate_middle[14]
u_estimator.estimate_middle[50]   spare_f35_sdfrbpq_1_0  leaf 23, 139 um  4      estimate_previous[45]
================================  =====================  ===============  =====  ======================

Each leaf had seven sinks before. The revision's sign-off configurations list
these six flops as the frozen clock tree's exceptions.

Masks
-----

Sign-off's frozen check holds the base layers, ports, pins, outline, the clock
tree (the six sinks excepted) and TopVia1 to TopMetal2. A separate run of the
check with Metal5 and Via4 listed as well found them changed on 123 nets::

    fail layer/Metal5: 123 changes: _01224_ (Via4_YX new at 574.08 643.86), _01249_ (Via4_YX gone from 570.24 639.66), ...

Most are nets that lost a pin and were routed anew below Metal5, so their old
Metal5 wire is gone. An order of the revision therefore names Metal1 to Metal5
and Via1 to Via4, as in release 1.2 (80 nets there).

Timing
------

The stage's report of the worst paths through the changed nets, at the slow
corner for setup and the fast corner for hold::

    144 MHz  u_estimator.estimate_write_data[21]$_DFF_PP0_/D    8.883    8.562    0.322 (MET)
    115 MHz  u_estimator.estimate_write_data[21]$_DFF_PP0_/D   10.634    8.562    2.073 (MET)
    hold     u_input.bank_write_data[63]$_DFF_PP0_/SCD          1.035    1.186    0.151 (MET)

================================  ==================  ==================  ==================
sign-off figure                   revision 1.2        revision 1.3,       revision 1.3,
                                  (signoff_08)        144 MHz             115 MHz
================================  ==================  ==================  ==================
setup, func, slow corner          +0.271 ns           +0.0025 ns          +1.754 ns
hold, fast corner                 +0.080 ns           +0.072 ns           +0.072 ns
power, workload                   34.82 mW            43.63 mW            34.92 mW
================================  ==================  ==================  ==================

The revision meets 144 MHz by 2.5 ps at sign-off. Its worst hold path is the
base's, a scan input of a chip bank's request register.

Checks
------

Equivalence proves the revision's resynthesized and final netlists equal to
its patched RTL, with the registers paired by function (``make eco-equiv``).
The scan shift through the eight chains in the ECO's order, the four-state
check, the front pass unit bench, the clock-gate monitor and the supply and
clock wiring check pass in run signoff_11, and the sign-off command gives
``SIGNOFF PASS`` on driftwood_demod_144_eco and driftwood_demod_eco.

Open
----

- Setup at 144 MHz is +2.5 ps. A later change to the same paths has no room at
  this grade unless spares stand nearer.
- Metal5 and Via4 change on 123 nets.
- A kind that no cell within reach offers still stops the stage, and barring
  it in the revision's synthesis cost 1.88 ns at 144 MHz in run eco_05b.
