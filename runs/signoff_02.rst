signoff_02: the base revision signs off
=======================================

Two changes followed run signoff_01. Bank rows F2 and F1 now stand one cell
row (3.78 um) apart, because a DRC run with the kit's extra rules on run
route_02 had found 3,867 M2.b and 774 NW.b1 markers on the line where they
abutted, with the banks' own Metal2 and n-well shapes 0.05 um apart. The
transform's registers are listed for the RTL check's random runs, because the
check cannot pair their names (run signoff_01).

The block was then built from synthesis to GDS in a clean checkout of commit
d5cf5ed with ``make layout`` (run route_03, about two minutes of layout on 8
threads), and the whole sign-off command ran on it with ``--record``.

::

    PASS  gatesim      24 of 24 items passed, 602 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  routing      6 of 6 items passed, 724 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  mutants      2 of 2 items passed, 924 s
    PASS  lvs          13 of 13 items passed, 1003 s
    PASS  rtl          7 of 7 items passed, 1007 s
            note: not a full proof: 96 of 25311 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1031 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts passed on the same build: the scan shift through
all eight chains of the placed and the final netlist (1,012 or 1,013 flops on
clk, 122 on reg_clk), and the four-state check of the control outputs after
each reset on the RTL, the synthesized and the final netlist.

=============================  ==============  ==========  ==========
figure                         limit           signoff_01  signoff_02
=============================  ==============  ==========  ==========
setup slack, slow corner       0 ns            +2.317      +1.954
hold slack, fast corner        0 ns            +0.072      +0.082
clock skew                                     0.151 ns    0.232 ns
port register skew             0.5 ns          0.093 ns    0.119 ns
clock-pin slew, typical        150 ps          66 ps       66 ps
power, workload, typical                       45.8 mW     45.8 mW
static IR drop                 3%              0.12%       0.08%
DRC and router violations      0               0           0
placed cells                                   39,234      39,934
utilization                                    54.1%       54.2%
rtl check                                      fail        pass
=============================  ==============  ==========  ==========

The kit's extra DRC rules, which the whole run leaves out as a release of
this size does, were run once more on the same GDS with the only change in a
scratch copy of the configuration (extra_rules = true, ``--only drc``). They
took 46 minutes and found nothing, so the M2.b and NW.b1 markers of run
route_02 are gone with the gap between rows F2 and F1::

    PASS  drc          3 of 3 items passed, 2785 s

Left unchecked: the kit's density rules, the inside of the
SRAMs (black boxes in DRC and LVS), and IR drop with the chip's own feed
points, since the block is fed at its TopMetal2 pins as ideal supplies.
96 compare points of the finger units' multipliers rest on random cycles in
the RTL check; the equivalence checker proves them.
