signoff_05: release 1.0, both levels
====================================

This is the release run of release 1.0. A fresh clone of commit 9b17ec2 ran
``make signoff`` with an empty build folder. It synthesized the base, laid it
out to GDS, built the finger-lock ECO on the routed base, wrote the views of
both revisions, ran the project's own checks on both levels, the revision's
front pass unit bench among them, and then the sign-off command on each. The
whole run took 30 minutes on 8 layout threads.

::

    eco-unit: PASS
    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

The only change since run signoff_04 is the revision's unit bench and its
test patch, so the layouts are the same: both final DEFs equal those of runs
signoff_04 and signoff_03 / eco_02 byte for byte, and every figure of
signoff_04 holds here, the record check's among them.

=============================  ===============  ==============  ==============
figure                         limit            base            finger-lock
=============================  ===============  ==============  ==============
frame latency                  40,000 cycles    30,902          30,902
frame interval                 47,916 cycles    29,756          29,756
setup slack, slow corner       0 ns             +1.470          +1.481
hold slack, fast corner        0 ns             +0.078          +0.079
static IR drop                 3%               0.14%           0.14%
power, workload, typical                        46.3 mW         46.4 mW
die area                       4,528,000 um2    4,527,331       4,527,331
synthesized logic cells        46,500           29,968          29,727
placed cells                                    40,020          40,162
cells added                    300                              275
base instances moved           800                              0
DRC and router violations      0                0               0
mutants, all / control         26/30, 14/20     28/30, 20/20    28/30, 20/20
coverage, lines / branches     90%              99.7% / 99.6%   99.7% / 99.6%
=============================  ===============  ==============  ==============

The project's own checks passed on both levels, each with its self-test: the
scan shift through every chain, the four-state check of the control outputs,
the equivalence of the revision's resynthesized and final netlists with its
patched RTL, the views' checks, and the revision's front pass unit bench on
the traces of lock_dr15, lock_edges, lock_finger and lock_symbol (73,561
checks each). The record figures of run signoff_03 (worst paths, congestion
by band, utilization, clock branches, IR per rail) describe this layout too.

The kit's extra DRC rules passed on both revisions' GDS in separate runs
(run signoff_04), on the same DEFs.

The sign-off command's release bars passed on this build too, in a run of
``--release`` for each level::

    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults

Not run: the kit's density rules on either GDS (the chip fills the block),
and DRC and LVS inside the SRAMs, which are black boxes.
