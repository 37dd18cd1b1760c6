eco_02: the finger-lock revision on the rebuilt base
====================================================

The base was rebuilt for the register port's change (runs bench_01 and
signoff_03), so the ECO stage ran again on the new routed database, in the
same clean checkout of commit 4a70ddb, with ``make signoff
SIGNOFF_ARGS=--record``. The stage is the script of run eco_01 unchanged: it
synthesizes the patched copy with the base's script, finds the registers whose
next state differs, copies their cones into the routed database, places the
new cells with every base cell locked, hangs the new flops on free clock
leaves and into the nearest chains, repairs only the changed nets, and routes
incrementally. The patched copy carried both patches, the RTL change and the
test change.

::

    PASS  frozen       6 of 6 items passed, 275 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS driftwood_demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's synthesized and final netlists were proved equal to the patched RTL,
and the scan shift through all eight chains and the four-state check passed on
the revision's netlists, each with its self-test.

Disturbance
-----------

Register by register, 110 registers of the estimator take a new next state and
six are new, as in eco_01: the three lock bits of the held middle estimate and
bits 50 to 48 of the estimates memory's read data.

==============================  ======  ===========================================
figure                          value   note
==============================  ======  ===========================================
cells added                     275     230 of the patch and 45 repair buffers
                                        (limit 300)
cells removed                   133     of the replaced logic
dead cells rewired in place     228     the same cell, with the inputs and output
                                        of a new gate of its kind
cells resized                   0
base cells moved                0       of 40,033 instances (limit 800, 2%)
fill cells taken out            338     to make room for the new cells
nets rerouted                   1,279   sign-off's count
==============================  ======  ===========================================

The 361 cells of the replaced logic drive nothing once the new cones are in.
228 of them are reused as new gates of the same cell type, within 200 um of
where the new logic wants them, so only 230 new instances are placed.
Without that reuse the patch would add about 460 cells and miss the limit.
Two new cells could only be legalized 117 um from their start. The new flops
each hang on the nearest leaf of their clock with a free slot:

=================================  ========================  ==========  ==========
new flop                           clock leaf                sinks       scan chain
=================================  ========================  ==========  ==========
u_estimates.read_data[48]          clknet_leaf_59_clk        6 to 7      6
u_estimates.read_data[49]          clknet_leaf_59_clk        7 to 8      6
u_estimates.read_data[50]          clknet_leaf_58_clk        6 to 7      6
u_estimator.estimate_middle[48]    clknet_leaf_76__00776_    7 to 8      4
u_estimator.estimate_middle[49]    clknet_leaf_77__00776_    7 to 8      4
u_estimator.estimate_middle[50]    clknet_leaf_78__00776_    7 to 8      4
=================================  ========================  ==========  ==========

No clock buffer was added, and no leaf exceeds the kit's fanout limit of
eight. Each flop follows the nearest chain flop, 4 to 13 um away, and takes
scan enable from a net that has at most eight loads after it.

Timing and routing
------------------

===============================  ===============  ===============  ===============
figure                           limit            base             ECO
===============================  ===============  ===============  ===============
setup, func, slow, flow          0 ns             +1.604           +1.613
TNS, func                        0 ns             0                0
hold, func, slow / fast, flow    0 ns             +0.290 / +0.090  +0.290 / +0.090
setup, shift, slow, flow         0 ns             +24.632          +24.637
hold, shift, slow / fast, flow   0 ns             +0.290 / +0.090  +0.290 / +0.090
setup, sign-off                  0 ns             +1.470           +1.481
hold, sign-off                   0 ns             +0.078           +0.079
router and DRC violations        0                0                0
wire length                                       2,831,522 um     2,920,602 um
===============================  ===============  ===============  ===============

The flow figures time each final database with its own extraction; the
sign-off figures are those of runs signoff_03 and eco_02. After the edit, on
global routes, setup read +0.284 ns, because some cones ran across the rewired
cells; the repair of the changed nets took it to +1.264 ns before the detailed
route. The wires grew 3.1%, mostly on the nets of rewired cells that stand far
from their new neighbours. The detailed route ended with no violation and no
antenna violation.

What failed on the way
----------------------

Run eco_01, on the base of signoff_02, passed every check but the record,
because the figures had never been recorded for this level. This run recorded
them. The first whole run of eco_01 also read an uncommitted bench from the
working tree, whose lock-bit run failed on the patched RTL; the copy is now
taken from the commit. The base's change of outline and of the gap mouths
(run signoff_03) needed nothing of the ECO script.
