Finger-lock revision
--------------------

The finger-lock revision, driftwood_demod_eco, uses the lock bits that every
estimate beat carries (bit 48 + f for finger f, 1 when the front end holds the
finger in lock). The base revision ignores them. The revision is built as a
functional ECO on the routed base layout, so macros, pins, the power grid and
the clock tree are those of the base. Its ports and registers are the base's,
and with every lock bit set both revisions give the same output.

Lock rule
~~~~~~~~~

When the lock bit of finger f is clear in the estimate beat of symbol n, the
weight of that finger is zero for symbol n, and its stored estimate holds the
value of symbol n - 1. For I and Q alike:

- In iteration 1 the weight is the coarse estimate of the beat, or zero where
  the lock bit is clear.
- In iterations 2 to 6 the correlation gives r(n) = sat(C(n) >>> ESTIMATE_SHIFT, 8)
  as in the base, and the stored estimate is c(n) = r(n) where the lock bit is
  set and c(n) = c(n - 1) where it is clear. Before symbol 0 the held value is
  zero. The weight is h(n), smoothed from the stored estimates with the edge
  rule of the base, or zero where the lock bit of symbol n is clear.

No smoothing ever sees the correlation of an unlocked symbol, so an unlocked
finger that sees a full-scale correlation costs its locked neighbours nothing.
For example, with c(39) = c(40) = c(42) = c(43) = 20 on finger 1 in iteration
2, and the finger unlocked on symbol 41 only with r(41) = -127, c(41) is 20,
h(40) and h(42) are 20, and the weight of symbol 41 is zero (design review
DR-15).

A finger unlocked on every symbol has a weight of zero on every symbol in
every iteration, and its stored estimates are all zero. It adds nothing to
the combiner. When all three fingers are unlocked on one symbol, every chip of
the combiner's output is zero, so the transform gives 128 zero correlations
and the demapper gives the seven channel LLRs of the symbol as zero. The
decoder takes them as erasures and recovers the bits from the code, and the
decided symbol of the later iterations comes from the decisions as usual.

Schedule
~~~~~~~~

The lock bits of symbol n + 2 must be known before c(n + 2) is written, and
those of symbol n + 1 before its weight is sent. The revision reads the
estimate word of symbol n + 2 in slot 24, which the base keeps free in every
window, and moves the write, the read-back and the weight by two slots. The
table gives window n at two lanes in iterations 2 to 6. Slots are at the
macro pins, as in the base's window schedule.

====  ========================================  ========================================
slot  base revision                             finger-lock revision
====  ========================================  ========================================
22    read c(n)                                 read c(n)
23    read c(n + 1)                             read c(n + 1)
24    free                                      read the estimate word of n + 2
25    write c(n + 2) at 128 + n + 2
26    read c(n + 2)                             estimate word at the estimator
27                                              write c(n + 2) at 128 + n + 2, with the
                                                lock bits of n + 2 in bits 50 to 48
28    read data at the estimator                read c(n + 2)
29    weight of n + 1 sent
30    weight held in the finger units           read data at the estimator
31                                              weight of n + 1 sent
32                                              weight held in the finger units
====  ========================================  ========================================

The estimator forms the stored word in slot 26. For each finger whose lock bit
of n + 2 is clear, it takes the fields of c(n + 1), which it already holds from
the read in slot 23, or zero in window -2, where the word written is c(0). The
weight of n + 1 is zero for each finger whose lock bit is clear in the stored
word of c(n + 1), so the estimator keeps those three bits with the held word.

In iteration 1 the estimator reads the estimate word of n + 1 in slot 28 and
sends its fields in slot 31, each zero where the word's lock bit is clear.
The finger units take every weight in slot 32 and first use it in slot 38, so
the loop keeps 6 cycles of slack, and the front pass, the window length and
the frame timing are those of the base. The edge windows keep their base
accesses, and window -2 and window -1 read the estimate words of symbols 0
and 1.

Budget and layout
~~~~~~~~~~~~~~~~~

The change lies in the channel estimator: the write data's hold multiplexers,
the weight's zeroing, the extra read and three flops that keep the lock bits
of c(n + 1). It is about 120 cells of logic. Three more flops come back in the
estimates memory's wrapper, which registers bits 50 to 48 of the read data,
because the base's synthesis removed them when nothing read those bits. The
clocks of the six flops are gated. The lock bits of estimate_middle hang on
leaves of the estimator symbol gate and the read-data bits on leaves of the
estimates memory's read-data gate (section Clock gating). The revision also
changes the estimator symbol gate's enable, because its write and weight slots
move, so the gate's enable is patched like a register input.

The lock flag may be approved only after the base's masks are made, so the
revision is built as a metal-only change on the dead cells and spare cells of
the base (section Spare cells). It rewires the base's cells and adds, removes
and moves none of them. This is well inside the limits of 300 added cells and
2% of the instances moved that the requirements set for the change. Every
figure below comes from run eco_04, the final ECO on the release 1.2 base of
run spares_01, unless another run is named. Release 1.3 keeps the method and
changes three parts of it for the 144 MHz grade: patch cells on the worst paths
are mapped first by timing, a setup mend puts spare buffers on long nets, and
every net that lost a pin is routed anew. Section Speed grade (Finger-lock
revision at 144 MHz) describes them, and the run record eco_05 gives release
1.3's figures.

Masks
^^^^^

=============================================  ===========  =================================================
layers                                         revision     reason
=============================================  ===========  =================================================
Metal1 to Metal5, Via1 to Via4                 changed      the change's wiring (section Why Metal5 changes)
TopVia1, TopMetal1, TopVia2, TopMetal2         as the base  the power grid's upper straps, with no signal
every layer below Metal1 (active, poly,        as the base  no cell is added, removed or moved, fill
contacts, implants, wells)                                  included
=============================================  ===========  =================================================

Patch
^^^^^

As in release 1.1, the revision's RTL is synthesized with the base's script,
and the cones of the registers and clock-gate enables whose inputs differ are
copied onto the routed base (111 end points in runs eco_03 and eco_04). Each
patch cell is then mapped onto a placed cell of the same logic function, whose
drive strength may differ. A patch cell stands at the middle of the placed
pins that it connects, and each distance below is the sum of the distances in
x and in y from there. The cells are mapped in three steps:

1. A patch cell takes a dead cell of the logic that it replaces within 200 um
   (ECO_DEAD_REACH). The nearest pairs of patch cell and dead cell are taken
   first, which keeps each reused cell near its old place and the new paths
   short.
2. A patch cell still without a cell takes a free spare within the spare reach
   of 250 um (ECO_SPARE_REACH). The patch cell with the fewest free spares
   within reach goes first and takes its nearest, so that a crowded part of the
   change is not starved by neighbours that had other choices.
3. The rest take dead cells within 250 um in the same way, scarcest first.

A kind that neither dead cells nor spares offer within reach stops the stage
with an error that names the kinds, and no cell is added in its place. You
then bar those kinds in the revision's synthesis (ECO_DONT_USE), and the patch
is built from kinds that the pool holds. The pool and its reach belong to the
base, so they are widened only with a new base. Release 1.2 bars no kind.

Two trials assigned dead cells and spares in one pass. With the kinds that the
pool lacked barred (run eco_04e), every cell was mapped, and the patch had 483
cells, 143 of them inverters and 71 o21ai, but setup at the slow corner fell
to -0.543 ns, because the scattered dead cells made long paths. Without the
barring (run eco_04f), setup was -0.099 ns. With dead cells nearest first, run
eco_04 maps every cell with setup at +0.753 ns (section Timing).

Dead cells and ties
^^^^^^^^^^^^^^^^^^^

Dead cells that are not reused stay placed and keep their input wiring (120
cells). An input of a dead cell that loses its driver, and each constant of
the patch, goes to the nearest tie cell with a free load within the spare
reach, or else the stage stops. A spare that is used releases its tie loads.
Run eco_04 tied 94 inputs of dead cells, the longest tie 79.0 um, and the six
constants of the patch, which are the reset pins of the new flops (section New
flops).

After the edit, the stage checks that no cell input is left without a driver.
The check is first seen to fail on the edited design with one tie taken off a
spare, and then passes with the tie restored.

Fanout
^^^^^^

A changed net with more than eight loads, the kit's limit, is split by the
nearest free spare buffer within the spare reach of the middle of the loads
that it takes. The buffer takes the loads farthest from the driver, at most
eight, and the split repeats until the net has no more than eight loads,
buffer inputs included. If no spare buffer lies within reach, the stage stops.
Run eco_04 split five nets, each by a sg13g2_buf_2 of a dense group that took
two loads.

New flops
^^^^^^^^^

Each of the six new flops is a spare flop that lies within the spare reach of
250 um from the driver of a leaf of its own gate with a free slot. The tree
builder leaves at most seven sinks on a leaf, and the kit's fanout limit is
eight. Among the spares and leaves that qualify, the choice minimises the
distance from the spare to the leaf's driver plus its distance to a base
register on the same clock, taken from the same register word where there is
one.

Every pin of the spare is first untied from its group's tie cell. Its clock
pin is then rewired to the leaf and D to the patch. RESET_B goes to the
nearest tie-high cell with a free load within reach, which is the tie-high of
a dense group, because the new registers have no reset. SCE goes to the
nearest scan-enable net with a free load within reach, or else the stage
stops. The spare keeps its instance name, and the stage's report pairs it with
the register that it becomes.

The flop is spliced into the scan chains at the nearest chain flop whose clock
comes from the same gate, so that its shift path does not run between a
free-running and a gated flop. The flop before the splice drives the new
flop's scan input, and the new flop's output takes over the old link to the
next flop or scan port, with any hold cells on it. The splice never follows a
synchronizer's first stage, which must keep feeding its second stage. The ECO
writes the revision's chain order, which the revision's scan shift simulation
follows.

================================  =====================  ==========================  ==============
register                          spare flop             leaf                        to leaf driver
================================  =====================  ==========================  ==============
u_estimates.read_data[48]         spare_f34_sdfrbpq_1_0  ``clknet_leaf_6__00798_``   156.4 um
u_estimates.read_data[49]         spare_f94_sdfrbpq_1_0  ``clknet_leaf_3__00798_``   14.7 um
u_estimates.read_data[50]         spare_f33_sdfrbpq_1_0  ``clknet_leaf_5__00798_``   145.0 um
u_estimator.estimate_middle[48]   spare_f83_sdfrbpq_1_0  ``clknet_leaf_14__00791_``  38.2 um
u_estimator.estimate_middle[49]   spare_f84_sdfrbpq_1_0  ``clknet_leaf_29__00791_``  30.8 um
u_estimator.estimate_middle[50]   spare_f44_sdfrbpq_1_0  ``clknet_leaf_19__00791_``  122.3 um
================================  =====================  ==========================  ==============

The leaves of ``_00798_`` belong to the estimates memory's read-data gate and
those of ``_00791_`` to the estimator symbol gate.

Timing
^^^^^^

No repair command runs, because the repairs add or resize cells. Run eco_04
needed no timing mend. The stage reports the worst paths through the changed
nets, and the revision's sign-off judges setup, hold, slew and capacitance.

======================  ====================  =================
figure, slow corner     base (spares_01)      revision (eco_04)
======================  ====================  =================
setup, functional       +1.792 ns             +0.753 ns
setup, scan shift       +24.170 ns            +24.166 ns
hold                    0.190 ns              0.190 ns
======================  ====================  =================

Hold at the fast corner is 0.070 ns in both. A miss would be mended by hand,
with a spare buffer or delay cell put in series or with a detour on Metal2 to
Metal4, never with a resized cell. The flow has no automatic mend.

Routing
^^^^^^^

Only the nets whose pins changed are routed (1,085 nets). The router keeps the
wires of every other net, but it may move a few neighbouring wires to make
way. A changed net whose base wire does not reach Metal5 is kept to Metal2 to
Metal4 (1,013 nets), and a changed net whose base wire runs on Metal5 keeps
that wire (72 nets). Antenna violations are cured with metal alone, because a
diode would be a new cell. The routing stage stops on any router or antenna
violation, and run eco_04 left none.

``make eco-wiring`` proves the supply wiring of the revision, every special
net, equal to the base's, and lists the clock nets that the router moved
although the change did not touch them. Run eco_04 has none. The check is
first seen to fail on a copy of the revision with one supply shape moved.

Why Metal5 changes
^^^^^^^^^^^^^^^^^^

Metal5 and Via4 change on some nets, for four reasons:

- The router may move a neighbouring wire on Metal5 to make way.
- A changed net whose base wire runs on Metal5 keeps that wire, and the router
  taps or trims it where it finds it.
- A net left with its driver alone loses its wire, because the old wire would
  shut in the pin that it reached, which now belongs to another net. From
  release 1.3 every net that lost a pin loses its wire in the same way and is
  routed anew below Metal5.
- The old output nets of the reused dead cells are removed with their wires.

The run record eco_04 gives the number of changes that sign-off's frozen
check finds on Metal5 and Via4 (layer/Metal5 and layer/Via4).

Keeping the change off Metal5 was tried with two global routes of the base
that kept signal wires off Metal5 over the change's region. With the dense
spare groups' box (run route_04) the route overflowed by 32 tracks on 29 gcell
edges, and with the box of the estimator's registers (run route_05) by 44
tracks on 44 edges. The main block's flow stops on any overflow, so neither base could be
routed. The router of the flow also cannot extend a net on chosen layers while
keeping its old wire, because limiting a net's layers reroutes all of it.

Checks
^^^^^^

The revision's sign-off configuration freezes base_layers (the same cells in
the same places, fill included), the ports, pins, pin order and outline, and
the clock tree. The clock tree's only exceptions are the six spare flops that
became registers, spare_f94, spare_f33, spare_f34, spare_f83, spare_f84 and
spare_f44, each with the suffix _sdfrbpq_1_0. The configuration lists TopVia1,
TopMetal1, TopVia2 and TopMetal2 as unchanged layers. Its goals allow at most
0 cells added, 0 removed and 0 moved. Equivalence proves the revision's final
netlist equal to its patched RTL with the registers left free rather than
paired by name, so the names of the spare flops do not matter to it.
