signoff_01: first whole sign-off run
====================================

The whole sign-off command ran on the routed block of run route_02b (RTL of
commit ff2f471, configuration of commit 2f95426), in both modes and at the
slow, typical and fast corners, with the kit's main DRC deck. It took 18
minutes on 8 cores. 28 checks passed, frozen, rebuilt, levels and faults had
nothing to judge, and two failed.

::

    FAIL  rtl          5 of 6 items passed, 1075 s
            fail registers: 196 of 7083 registers' next states differ from the RTL:
            u_transform.g_stage[0].g_lane[0].line[0][0], ...
            note: 127 registers of the RTL have no partner: u_transform.g_stage[2].out_value[15], ...
            note: 124 registers of the final netlist have no partner: u_transform.g_stage[0].out_value[0][0], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for driftwood_demod

The RTL check pairs the netlist's registers with the RTL's by name. The
transform keeps its per-lane stage outputs in unpacked arrays, which the RTL
reader flattens to one index (out_value[26]) and synthesis to two
(out_value[0][0]). 124 registers were left without a partner on each side,
and the delay-line registers that they feed then differed. The equivalence
checker, which does not pair by name, proves the routed netlist equal to the
RTL. The transform's registers are now listed for the check's random runs,
with that reason. The record check needs a run with ``--record``.

=============================  ==============  =========
figure                         limit           signoff_01
=============================  ==============  =========
setup slack, slow corner       0 ns            +2.317 ns
hold slack, fast corner        0 ns            +0.072 ns
clock skew                                     0.151 ns
port register skew             0.5 ns          0.093 ns
clock-pin slew, typical        150 ps          66 ps
power, workload, typical                       45.8 mW
static IR drop                 3%              0.12%
DRC and router violations      0               0
logic cells                    62,000          29,816
placed cells                                   39,234
core                           1.6:1, 50%      2,665.0 x 1,663.2 um, 54.1%
frame latency                  40,000 cycles   30,902
frame interval                 47,916 cycles   29,756
=============================  ==============  =========

The IR drop is the block's own, fed at its 22 TopMetal2 pin shapes of each
rail as ideal supplies; the chip's grid adds its share. The kit's extra DRC
rules were not run, as at a release of over 10,000 cells, and density was not
checked. The SRAMs are black boxes in DRC and LVS.
