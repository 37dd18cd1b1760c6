signoff_04: first release run, both levels
==========================================

This was the first release run. A fresh clone of commit 3fda879 ran ``make signoff``
with an empty build folder: it synthesized the base, laid it out to GDS, built
the finger-lock ECO on the routed base, wrote the views of both revisions, ran
the project's own checks on both levels, and then the sign-off command on each.
The whole run took 34 minutes on 8 layout threads.

::

    SIGNOFF PASS driftwood_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS driftwood_demod_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: driftwood_demod exit 0, driftwood_demod_eco exit 0

Both levels also passed the record check against the figures of runs
signoff_03 and eco_02. The base's final DEF is byte for byte the one of run
signoff_03, and ``make record`` on this run gives the same worst paths,
congestion, utilization, clock arrivals and IR drop as recorded there.

The project's own checks passed on both levels, each with its self-test:

=======================================  ==========================  ==========================
check                                    base                        finger-lock revision
=======================================  ==========================  ==========================
scan shift through every chain           placed and final netlists,  final netlist, chains of
                                         chains of 1,012 to 1,013    1,012 to 1,016 flops on
                                         flops on clk, 123 on        clk, 123 on reg_clk
                                         reg_clk
control outputs after reset, four        RTL, synthesized and final  patched RTL, resynthesized
states                                   netlists                    and final netlists
equivalence with the RTL                 sign-off's equiv and rtl    resynthesized and final
                                                                     netlists with the patched
                                                                     RTL, and sign-off's checks
hand-off views                           abstract, models, netlist   the same
                                         and constraints checked,
                                         GDS unchanged
=======================================  ==========================  ==========================

=============================  ===============  ==============  ==============
figure                         limit            base            finger-lock
=============================  ===============  ==============  ==============
frame latency                  40,000 cycles    30,902          30,902
frame interval                 47,916 cycles    29,756          29,756
setup slack, slow corner       0 ns             +1.470          +1.481
hold slack, fast corner        0 ns             +0.078          +0.079
clock skew                                      0.146 ns        0.146 ns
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

The kit's extra DRC rules, which the whole run leaves out, were run on the
base's GDS of run signoff_03, whose DEF this run reproduces, with the only
change in a scratch copy of the configuration (extra_rules = true, ``--only
drc``). They took 40 minutes on one core and found nothing::

    PASS  drc          3 of 3 items passed, 2404 s
            note: density was not checked

The same was done for the finger-lock revision's GDS of this run, with a
scratch copy of its configuration. It took 32 minutes and found nothing::

    PASS  drc          3 of 3 items passed, 1921 s
            note: density was not checked

The sign-off command's release bars (``--release``) passed on this build for
both levels, with the same checks passing as above.

Not run: the kit's density rules on either GDS (the chip fills the block),
and DRC and LVS inside the SRAMs, which are black boxes.

After this run the finger-lock revision's front pass unit bench was added
(``make eco-unit``, in CI and ``make signoff``), so the release was run again
as signoff_05.
