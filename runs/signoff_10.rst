signoff_10: the first 144 MHz base at both grades
=================================================

This run signed off the base of commit b6069a7, built to GDS with the 144 MHz
grade's constraints and release 1.2's spare pool (the layout of run place_04),
with the sign-off command on driftwood_demod_144 and on driftwood_demod. It was
a working run in a scratch clone, not a release run. Both gave SIGNOFF FAIL on
the record check alone, because runs/signoff.csv then held release 1.2's
figures and no row for the 144 MHz grade. Every other check passed or did not
apply at both grades::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for driftwood_demod_144: run once with --record, and commit it
    SIGNOFF FAIL driftwood_demod_144 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

===================================  ==============  ==============
figure                               144 MHz         115 MHz
===================================  ==============  ==============
setup, func, slow corner             +0.597 ns       +2.348 ns
setup, shift, slow corner            +24.889 ns      +24.889 ns
hold, fast corner                    +0.062 ns       +0.062 ns
clock skew / port skew, slow         0.200 / 0.101   0.200 / 0.101
power, workload, typical             43.98 mW        35.21 mW
static IR drop                       0.129%          0.103%
placed cells                         42,400          42,400
cell area                            792,713 um2     792,713 um2
===================================  ==============  ==============

The base closes 144 MHz without a change to the RTL: the worst setup path is
east_ready into u_output.east_data, and the worst hold path is a scan input,
u_transform line[128] into u_decoder.held_parity_1[133], at +0.062 ns. Release
1.2's worst hold path, at +0.080 ns, was west_data[50] into
u_input.beat_data[50]. On this run's tree the worst west input is
west_data[46] at +0.131 ns, with the port registers within 0.101 ns of the
mean clock arrival. No rule of the flow keeps the port registers' clock
early, so this margin comes from the tree that this run built.

The finger-lock revision on this base did not map (run eco_05a), which led to
the pool of run spares_03. The plan's section Speed grade takes its analysis
of the loop, the ports, the synchronizers and power from this run.
