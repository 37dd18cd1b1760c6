signoff_19: release 1.9, nine configurations of six new layouts from a clean checkout
======================================================================================

A fresh clone of commit 8b0f7b8, with ``build`` as a link to an empty folder,
ran ``make -j2 layouts`` from 05:29 UTC, which built the six layouts in 7
minutes 15 seconds, and then ``make signoff SIGNOFF_ARGS=--record``. The
recipe ran the views of all six layouts and the project's own checks, the
control group's unit benches, the clock-gate monitor, the front pass and
decoder unit benches on the revisions' copies, the sign-off command on nine
configurations, three at a time, with ``--record``, the port leaf rule and
the pin order check. The six final DEFs are listed with their sha256 in
``runs/signoff_19/final_def.sha256``, and equal those of the build that the
trial sign-off runs of run eco_13 read.

The first ``make signoff`` in this clone started at 05:36. From 05:39 two
runs of the kit's extra DRC rules on the two bases (``make drc-extra``) ran
beside it, and at 06:12 the machine ran out of memory: the kernel killed the
sign-off command's runs of driftwood_demod_144_eco and
driftwood_demod_144_scale_all_layer. The two extra-rule runs, the rest of
that sign-off and its logs were removed, and ``make signoff
SIGNOFF_ARGS=--record`` started again at 06:13 on the same build. Nothing
else ran beside it until 07:41, when the extra DRC rules of run drc_extra_03
started on the main base and, at 07:50, on the main finger-lock revision,
while the last two sign-off runs (compact finger-lock and scale) were under
way, with a script that would have stopped them below 8 GB of free memory. It
did not act. The figures below are those of that second run.

=======================================  ===============  ================================================
configuration                            verdict          note
=======================================  ===============  ================================================
driftwood_demod_144                      SIGNOFF PASS     main base at 144 MHz, +0.521 ns
driftwood_demod_144_eco                  SIGNOFF PASS     main finger-lock revision, +0.318 ns
driftwood_demod_144_scale_all_layer      SIGNOFF PASS     main scale revision, +0.294 ns, with the kit's
                                                          extra DRC rules
driftwood_demod                          SIGNOFF PASS     main base at 115 MHz, +2.272 ns
driftwood_demod_eco                      SIGNOFF PASS     main finger-lock revision, +2.069 ns
driftwood_demod_scale_all_layer          SIGNOFF PASS     main scale revision, +2.045 ns
driftwood_demod_compact                  SIGNOFF PASS     compact base, +0.543 ns
driftwood_demod_compact_eco              SIGNOFF PASS     compact finger-lock revision, +0.542 ns
driftwood_demod_compact_scale_all_layer  SIGNOFF PASS     compact scale revision, +0.543 ns, with the
                                                          kit's extra DRC rules
=======================================  ===============  ================================================

The recipe's last lines::

    port clock: PASS build/port_clock/main/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/main/fast.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/port_clock/compact/fast.tsv, 250 registers by port, 0 late
    pin order: PASS build/layout/final/driftwood_demod.def, 0 faults
    pin order: PASS build/compact/layout/final/driftwood_demod.def, 0 faults
    signoff: 0 of 9 configurations not signed off

No own check failed, and ``make signoff`` ended with exit 0 at 07:52, after
99 minutes. The product checks passed on both products: scan shift through
every chain, control outputs after reset in four states, equivalence of all
netlists with their RTL, the revisions' supply wiring, and the views of all
six layouts. The control group's unit benches, the clock-gate monitor, the
front pass unit bench on both revisions' copies and the scale revision's
decoder unit bench passed too. The extra DRC rules took 61 minutes on the
main scale layout.

``--record`` rewrote ``runs/signoff.csv`` with the new figures of all nine
configurations, and the README's tables come from this run:

=======================================  ==========  ========  =========  ==============  ============
configuration                            setup       hold      power      IR, VDD and     ECO cells
                                                                          VSS             added
=======================================  ==========  ========  =========  ==============  ============
driftwood_demod_144                      +0.521 ns   +0.082    43.81 mW   0.088, 0.081%
driftwood_demod_144_eco                  +0.318 ns   +0.076    43.96 mW   0.088, 0.081%   0
driftwood_demod_144_scale_all_layer      +0.294 ns   +0.077    43.99 mW   0.088, 0.081%   200
driftwood_demod                          +2.272 ns   +0.082    35.07 mW   0.070, 0.065%
driftwood_demod_eco                      +2.069 ns   +0.076    35.19 mW   0.070, 0.065%   0
driftwood_demod_scale_all_layer          +2.045 ns   +0.077    35.21 mW   0.070, 0.065%   200
driftwood_demod_compact                  +0.543 ns   +0.058    44.11 mW   0.091, 0.097%
driftwood_demod_compact_eco              +0.542 ns   +0.056    44.29 mW   0.091, 0.097%   0
driftwood_demod_compact_scale_all_layer  +0.543 ns   +0.055    44.32 mW   0.091, 0.097%   172
=======================================  ==========  ========  =========  ==============  ============

The frame latency is 30,902 cycles and the interval 29,756 in every
configuration, the mutant runs catch 29 of 30 and 20 of 20, and the one
survivor is the register port's done-state mutant (test plan, section
Mutants and coverage). The main base's worst setup path runs from the core
reset synchronizer into a bank's write clock gate.

CI: ``HOME=<empty> bash .ci/run`` in a clean clone of 6baf6e2 failed after
326 seconds in ``make check-floorplan``, whose self-test could not move the
west_valid pin of the new main base, which the pin script writes as FIXED
(``floorplan check: FAIL self-test west_valid on the east edge``). The
self-test was mended in commit b852d3b, which no build reads. CI on b852d3b, in a clean clone
with an empty HOME, passed after 575 seconds ("ci: 23 passed, 0 failed").

Not run here: the kit's density rules, and ``make scale-metal-only``, which
builds release 1.6's revision at release 1.8's commit.

Release 1.9 is commit 89fbc3e (tag v1.9), which adds this record, the README
and the release history to b852d3b, whose build inputs are 8b0f7b8's.
