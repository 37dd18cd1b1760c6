signoff_03: the base revision under the updated limits
======================================================

The limits now give the planned size as 31,000 cells (sign-off allows 1.5
times that in synthesized logic cells) and hold the die area to the outline
of the RTL freeze, 4,528,000 um2 at most. Four changes reached the layout
between signoff_02 and this run, and three sign-off attempts came first.

1. A whole run on a clean checkout of commit 2e409f2, before any change of
   the RTL, gave ``SIGNOFF PASS`` under the updated limits on the layout of
   signoff_02 (30 checks, setup +1.954 ns, hold +0.082 ns, die area
   4,527,331 um2).
2. The register port changed for the failing bench run reset_window (run
   bench_01). The whole run on commit 733778d then failed two checks::

       FAIL  goals        2 of 3 items passed, 0 s
               fail die_area_um2: 4.5301e+06 (at most 4.528e+06)
       FAIL  record       16 of 17 items passed, 0 s
               fail excepted_endpoints: 4504, recorded as 4502 (within 0.02)

   The floorplan sized the core from the netlist at 50% utilization, so the
   port's one flop and few gates grew the outline by a site column and a row
   (die 2,686.235 x 1,686.395 um). The die and core are now given in the
   floorplan settings as frozen, and the floorplan check holds the core to
   them. The two new excepted endpoints are the port's new flop behind the
   reset synchronizers, so the figures were recorded again with this run.
3. With the frozen outline, global route on commit 89260dc ended with two
   tracks of overflow, and the flow stopped before detailed routing::

       grt overflow: 2 tracks on 2 gcell edges
       [ERROR FLW-0941] The global route overflows: detailed routing is not started

   Both edges lay in channel A just north of row F1, at x = 1,793 to 1,836 um,
   where the mouth of the gap between finger 1's banks 1 and 2 opens. Their
   nets were the banks' read data turning west into channel A, crossed by
   finger 0's lane products. The placer had packed cells up to the band's
   keep-out there. Partial blockages of 50% density, 40 um deep and 40 um
   wider than the gap on each side, now thin the cells at the six gap mouths
   of rows F2, F1 and F0. The first global route pass fell from 115 tracks
   of overflow to 18, and the route ended with none.
4. The bench gained the runs test_mode and reset_window and the case player
   (no change to the layout).

The block was then built from synthesis to GDS in a clean checkout of commit
4a70ddb with ``make signoff SIGNOFF_ARGS=--record``, which also built the
finger-lock revision (run eco_02)::

    PASS  drc          3 of 3 items passed, 1040 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS driftwood_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan shift through all eight chains and the four-state check of the
control outputs passed on the same build, with their self-tests.

=============================  ==============  ==========  ==========
figure                         limit           signoff_02  signoff_03
=============================  ==============  ==========  ==========
setup slack, slow corner       0 ns            +1.954      +1.470
hold slack, fast corner        0 ns            +0.082      +0.078
clock skew                                     0.232 ns    0.146 ns
port register skew             0.5 ns          0.119 ns    0.086 ns
power, workload, typical                       45.8 mW     46.3 mW
static IR drop                 3%              0.08%       0.14%
DRC and router violations      0               0           0
synthesized logic cells        46,500          29,816      29,968
placed cells                                   39,934      40,020
die area                       4,528,000 um2   4,527,331   4,527,331
utilization                                    54.2%       54.2%
=============================  ==============  ==========  ==========

Record figures
--------------

``make record`` on this build and its sign-off output gives the lines below.
The sign-off setup figure is a reset recovery path. The worst setup paths are
a finger unit's lane products into the combiner, 24 logic levels::

    func, setup at slow_1p08V_125C
      1. +1.730  g_finger[1].u_finger.lane_products[5] -> u_combiner.combined[0], logic levels dominates
      2. +1.749  g_finger[1].u_finger.lane_products[5] -> u_combiner.combined[7], logic levels dominates
      3. +1.751  g_finger[1].u_finger.beat_first -> g_finger[1].u_finger.correlation_q[14], logic levels dominates
      worst recovery: +1.470  u_core_reset_sync.second_stage -> g_finger[1].g_bank[2].u_chip_bank.request_write_data[59], wire dominates (40 repeaters)
    func, hold at fast_1p32V_m40C
      1. +0.078  u_input.estimate_load_write_data[49] -> u_demapper.best[2][1][7] (scan path, Q to SCD)
      2. +0.083  u_input.estimate_load_write_data[41] -> u_estimator.estimate_write_data[32] (scan path)
      3. +0.091  g_finger[1].g_bank[1].u_chip_bank.request_write_data[36] -> g_finger[0].u_finger.lane_products[31] (scan path)
    shift, setup at slow_1p08V_125C
      1. +24.395  scan_en -> u_register_port.access_write_data[26], port budget dominates (10 ns)
      2. +24.395  scan_en -> u_register_port.access_write_data[31]
      3. +24.396  scan_en -> u_register_port.access_write_data[2]
    shift, hold at fast_1p32V_m40C: the same three scan paths as in func

The worst hold paths in both modes are scan hops from one flop's Q to the
next one's SCD, one clock-to-output with no logic between.

Global route, by band (share of the free tracks used, and in brackets the
gcells with none left)::

    band             gcells        Metal2        Metal3        Metal4        Metal5
    channel B         29928     25% (701)     24% (672)      12% (13)     19% (107)
    channel A         15480     24% (362)     30% (657)       11% (1)      29% (66)
    west corridor      5964     20% (314)        8% (7)      18% (42)        4% (2)
    west bank gap       424     91% (165)        2% (0)     86% (109)        2% (0)
    east bank gap       477      65% (69)        1% (0)       62% (0)        0% (0)
    Gcells over capacity on any layer: 0.

The router detoured only between the channels: 88 of the 288 nets from
channel A to channel B run at least twice their half perimeter (68 mm extra in
all), through the bank gaps, since the bank rows block Metal2 to Metal4. The
longest is a repair buffer's net of 440 um half perimeter routed over 1,382
um.

Utilization, measured by the floorplan check: 50.1% at the start, 53.6% after
placement (37,811 cells) and 54.2% at the end (40,020 cells).

Clock arrivals, each corner in a session of its own with sign-off's
parasitics (mean and skew, ns)::

    clock, branch            sinks   slow mean, skew   fast mean, skew
    clk, all registers        7088    2.408, 0.145      1.043, 0.102
    clk, SRAM branch            14    0.970, 0.025      0.450, 0.071
    reg_clk, all registers     123    0.393, 0.008      0.168, 0.006
    SRAM branch ahead of the clk registers: 1.438 ns slow, 0.593 ns fast

Static IR drop, fed at the block's TopMetal2 pins: VDD 1.690 mV (0.141%),
VSS 0.952 mV (0.079%), which leaves 2.859% and 2.921% of the 3% limit to the
chip's grid.

Not run
-------

The kit's density rules were not run, because the block is not filled; the
chip fills it and runs them on the merged GDS (integration guide, section
Fill and density). The SRAMs are black boxes in DRC and LVS, since the kit
gives their abstracts and no layout for the checks to read inside. The kit's
extra DRC rules are left out of the whole run, as in signoff_02; a separate
run of them on this GDS is given in the release record.
