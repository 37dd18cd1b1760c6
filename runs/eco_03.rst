eco_03: the finger-lock revision on the gated base
==================================================

The ECO stage ran on the routed base of release 1.1, whose clocks are gated
(plan section Clock gating). The revision's RTL patch was rebased, because the
estimator's write data moved into an always block of its own under the
symbol gate. The rebased patch changes the same lines as before.

A failure the first time
------------------------

The first ECO on the gated base (commit 91e240a) passed its own simulation
check and routed clean, but the sign-off command's gate-level runs of the
revision's final netlist failed every run that decodes a frame::

    fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL at 267389.0 ns, cycle 30748: case workload frame 0 word 0 is 77cdaffe, expected 17abede6

The revision moves the estimator's correlation write from slot counter 24 to
26 and the weight from 28 to 30, and the estimator symbol gate's enable
follows those slots (design review DR-16). The ECO compared only the inputs
of flops between the two syntheses, so it copied the new cones of the 110
changed registers but left the gate's enable as the base built it. The
weights were then loaded in the base's slots, from data that was not there
yet. The simulation check of ``scripts/eco_diff.py`` compares register pins,
and a gated clock is a leaf to it, so it could not see the difference. The
RTL bench, which runs the patched RTL, passed.

The fix treats every clock gate like a register: its enable, test enable and
clock pins are compared between the syntheses, and a changed enable gets its
cone copied and is checked after patching. The second ECO found 111 end
points (the 110 registers and u_estimator.u_symbol_clock_gate), its final
netlist passed the gate-level runs, and the equivalence checker proved both
the revision's resynthesized and final netlists equal to its patched RTL
(``make eco-equiv``)::

    eco-diff: 111 registers and clock gates with other inputs, 6 new, 0 dropped
    eco-diff: the patched layout equals the ECO netlist at every register pin and output over 131072 patterns

The figures below are from run signoff_06, which built the ECO with the fix
from a clean checkout of commit 3a0fcd3.

Disturbance
-----------

==============================  ======  ===========================================
figure                          value   note
==============================  ======  ===========================================
end points with a new input     111     110 registers and the estimator symbol gate
new flops                       6
cells added                     275     226 of the patch and 49 repair buffers
                                        (limit 300)
cells removed                   121     of the replaced logic
dead cells rewired in place     249     of 370 dead cells of the replaced logic
cells resized                   0
base cells moved                0       of 39,535 instances (limit 800, 2%)
fill cells taken out            342
nets rerouted                   1,326   sign-off's count
==============================  ======  ===========================================

Each new flop hangs on a leaf of its own gate that had a free slot, and no
clock cell was added:

=================================  ===========================  ============  =====
new flop                           leaf (gate)                  sinks         chain
=================================  ===========================  ============  =====
u_estimates.read_data[48]          clknet_leaf_6 (read data)    7 to 8        6
u_estimates.read_data[49]          clknet_leaf_5 (read data)    7 to 8        6
u_estimates.read_data[50]          clknet_leaf_4 (read data)    7 to 8        6
u_estimator.estimate_middle[48]    clknet_leaf_26 (symbol)      6 to 7        4
u_estimator.estimate_middle[49]    clknet_leaf_26 (symbol)      7 to 8        4
u_estimator.estimate_middle[50]    clknet_leaf_27 (symbol)      6 to 7        4
=================================  ===========================  ============  =====

The read-data gate is u_estimates.u_read_clock_gate and the symbol gate
u_estimator.u_symbol_clock_gate. The read-data bit 50 is 200 um from its
leaf's driver, because that gate's leaves in the corridor were the nearest
with a free slot. Every flop follows a chain flop 5 to 13 um away.

Timing
------

============================  ===========  ===========
figure                        base         revision
============================  ===========  ===========
setup, func, slow (sign-off)  +1.523 ns    +1.523 ns
hold, func, fast (sign-off)   +0.089 ns    +0.091 ns
setup, shift, slow            +24.131 ns   +24.119 ns
power, workload               34.40 mW     34.53 mW
============================  ===========  ===========

The revision's frozen check found no change to ports, pins, outline or clock
tree, and its goals hold: 275 cells added of 300 and none moved of 800.
``make eco-gate-monitor`` passed all twelve runs of the revision's bench, with
its weight slot at 30, and the revision's front pass unit bench passed on the
four lock cases (73,561 checks each).
