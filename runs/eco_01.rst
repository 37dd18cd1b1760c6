eco_01: the finger-lock revision on the routed base
===================================================

The finger-lock revision was built by script on the routed base of run
route_03 (the database that run signoff_02 signed off), with ``make eco-tree
eco-synth eco``. The patched copy held the committed RTL, bench and design
description of commit 2e409f2 with ``eco/rtl.patch``, and the ECO scripts were
those of the working tree on top of it. The whole sign-off command then ran on
the result (``--out build/signoff/eco_h3``).

The difference
--------------

Register by register, 110 registers of the estimator take a new next state and
six registers are new. The specification expects three new flops, the lock
bits of the held middle estimate. The other three register bits 50 to 48 of
the estimates memory's read data at the macro pins, which the base synthesis
removed because nothing read them.

=====================================  =====  ==================================
registers                              count  change
=====================================  =====  ==================================
u_estimator.estimate_write_data        51     held fields, lock bits, slot 26
u_estimator.weight_i, weight_q         48     zero weight, slot 30
u_estimator.estimate_address           8      read of n + 2 in slot 24
u_estimator.estimate_enable, _write,   3      new slots
weight_valid
u_estimator.estimate_middle[50:48]     3      new
u_estimates.read_data[50:48]           3      new
=====================================  =====  ==================================

The patch copies 451 cells of the ECO netlist's cones and reads 306 nets of
the routed layout, found by their function over 131,072 random patterns. The
patched layout equals the ECO netlist at every register pin and output over
the same patterns, and a damaged copy of the patch fails that comparison.

Cells and placement
-------------------

The 372 cells of the replaced logic drive nothing after the patch. 264 of
them are rewired in place of a new cell of the same kind within 200 um, so
only 199 new instances are placed, and 108 are removed. Repair of the changed
nets, for one slew violation on a net that a rewired cell drives far and three
existing nets that took more than eight loads, adds 39 buffers on 38 nets. No
base cell moved: the new cells were legalized with every base cell locked,
and 286 fill cells gave way to them.

=====================================================  ==========================================
new flop                                               clock leaf (sinks before, after), scan chain
=====================================================  ==========================================
u_estimates.read_data[48]                              clknet_leaf_163_clk (5, 6), chain 6
u_estimates.read_data[49]                              clknet_leaf_163_clk (6, 7), chain 6
u_estimates.read_data[50]                              clknet_leaf_163_clk (7, 8), chain 6
u_estimator.estimate_middle[48]                        clknet_leaf_0__00776_ (7, 8), chain 3
u_estimator.estimate_middle[49]                        clknet_leaf_36__00776_ (7, 8), chain 3
u_estimator.estimate_middle[50]                        clknet_leaf_9__00776_ (7, 8), chain 3
=====================================================  ==========================================

Each new flop hangs on the nearest leaf of its own clock, 19 to 38 um from the
leaf's driver, and takes scan enable from a net that then has at most 6 loads.
The scan shift simulation passed through all eight chains of the final
netlist (1,012 to 1,016 flops on clk, 122 on reg_clk).

Routing and timing
------------------

The incremental route rerouted the changed nets, and the detailed route ended
with no violation and no antenna violation. The wires grew by 3.3%, mostly on
the nets of cells that were rewired far from where their new logic would
have placed them.

=============================  ==========  ==================  ==================
figure                         limit       base                ECO
=============================  ==========  ==================  ==================
setup, functional, slow        0 ns        +1.996 ns (flow)    +1.993 ns (flow)
TNS, functional                0 ns        0                   0
hold, functional, slow / fast  0 ns        +0.180 / +0.060     +0.180 / +0.060
setup, shift, slow             0 ns        +24.961 ns (flow)   +24.949 ns (flow)
hold, shift, slow / fast       0 ns        +0.180 / +0.060     +0.180 / +0.060
setup slack, sign-off          0 ns        +1.954              +1.953
hold slack, sign-off           0 ns        +0.082              +0.082
cells added                    300                             238
cells moved                    798                             0
cells removed, resized                                         108, 0
nets rerouted                                                  1,290
placed cells                                   39,934              40,064
cell area                                      758,619 um2         760,098 um2
wire length                                    2,761,820 um        2,854,090 um
router and DRC violations      0               0                   0
power, workload                                45.76 mW            45.85 mW
=============================  ==========  ==================  ==================

The flow figures come from the final stage's extraction, read with each
mode's constraints (``build/eco/layout/report/timing.txt``), the sign-off
figures from runs signoff_02 and eco_01. The limit on moved cells is 2% of
the base's 39,947 instances without fill cells.

The equivalence checker proved the ECO's synthesized and final netlists equal
to the patched RTL (``make eco-equiv``). A final netlist with two inputs of
one new gate swapped failed the same check with exit 2, as it must.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 289 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 1035 s
            note: not a full proof: 98 of 25329 compare points rest on 20000 random cycles
    PASS  lvs          13 of 13 items passed, 1081 s
    PASS  drc          3 of 3 items passed, 1081 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for driftwood_demod_eco: run once with --record, and commit it
    SIGNOFF FAIL driftwood_demod_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but ``record`` passed. The revision has no row of its own in the
recorded figures yet, so a run with ``--record`` must follow. The 98 compare
points that rest on random cycles are the finger units' multipliers, as in
the base.

What failed on the way
----------------------

- A structural comparison of the two syntheses flagged 3,452 registers,
  because synthesis rebuilds unchanged logic differently. The registers are
  now compared by their function over random patterns.
- The copied cones came to 428 cells, and with the repair buffers the ECO
  missed its limit of 300 cells. Rewiring the dead cells of the replaced
  logic in place took it to 238. Replacing nets inside the old cones instead
  gave 477 cells and was dropped.
- Fill cells blocked the legalization, and new cells were pushed up to 190 um
  away. The fill cells are now taken out for it and put back under their own
  names.
- The repair's own legalization shifted 14 base cells (a run of the frozen
  check alone). The base cells are now locked during the repair.
- The first whole run read the uncommitted bench of the work tree, whose
  lock_random run failed on the patched RTL (frame 0 word 0 00560e4a,
  expected 00560f4a). The patched copy is now taken from the commit.

Open
----

The run predates the register port change of commit 733778d, the test change
of ``eco/bench.patch`` and the fixed outline of commit 89260dc, so the base
must be rebuilt and the ECO run again on it. The patched RTL of the present
commit with both patches passed the bench, including the five lock-bit cases
(``--only design,bench``, RTL only). The kit's extra DRC rules and the density
rules were not run, and the SRAMs are black boxes in DRC and LVS, as in the
base.
