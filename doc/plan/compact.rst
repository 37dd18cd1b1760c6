Compact derivative
------------------

The compact derivative is the same block, with release 1.3's RTL and its
144 MHz synthesis, laid out again for the smaller slot of the 60-channel
card's next chip. It runs at 144 MHz only and has its own limits, which are
the 144 MHz grade's with the die area held to 3,800,000 um2. The neighbours
stay where they are: the finger front end to the west, the frame processor
east across a channel, and the register port to the north. Both revisions
ship, the finger-lock one as a metal-only change of the compact base.

You build it with the same make targets and ``PRODUCT=compact``, for example
``make layout PRODUCT=compact`` and ``make eco PRODUCT=compact``. Its stages
keep their results in ``build/compact/``, and its sign-off configurations are
driftwood_demod_compact and driftwood_demod_compact_eco.

Outline
~~~~~~~

The slot is a 1.6:1 rectangle with its long side west to east. The largest
core on the row and site grid that keeps the die within the limit is 401
rows by 5,085 sites.

==========  ============  ============  ================
outline     width (um)    height (um)   area (um2)
==========  ============  ============  ================
die         2,461.265     1,538.470     3,786,582
core        2,440.80      1,515.78      3,699,736
==========  ============  ============  ================

The synthesized cells and the macros fill 60.0% of the core, against 50.1% in
the main block.

Arrangement
~~~~~~~~~~~

Three chip banks side by side are 2,353.4 um wide, so release 1.3's bank rows
leave 87 um of the core's width for the west corridor and both gaps, where
they need 288 um. No vertical layer crosses a macro and Metal5 runs east to
west, so the rows cannot stay, and the macros must be arranged again from the
data flow.

- Each finger unit reads its three banks, three 64-bit words a cycle, and
  sends its lane products and correlations (about 110 wires) to the combiner
  and the estimator, which send it the weights back.
- The estimator uses the estimates memory, and the decoder the channel LLR,
  extrinsic and forward metric memories.
- The input unit takes the west stream and writes every bank and the
  estimates memory over one 82-bit bus.
- Every signal pin of a macro lies on one edge, so a macro faces one channel.

Two arrangements were judged at placement and global route (run compact_01).

spine
    The banks stand in two columns, one beside the west edge and one beside
    the east edge, with the logic in a spine of 835 um between them. Rows of
    two banks face three channels that run from the columns into the spine,
    so no wire has to cross a macro row. Row M stays along the south edge.
west
    Both bank columns stand against the east edge, and the logic fills an
    852 um strip along the west edge, as release 1.3's corridor grown wide.

===================================  ==============  ==============
at 6.944 ns, run compact_01          spine           west
===================================  ==============  ==============
placement, functional setup          -0.426 ns       -0.425 ns
global route, functional setup       +0.518 ns       -0.861 ns
global route overflow                128 tracks      13,215 tracks
                                     on 126 edges    on 6,714 edges
===================================  ==============  ==============

At placement both fail only on the macro reads, which the SRAM branch's lead
takes up after the tree. In the west arrangement every bank's wires run along
the channels to the strip, so the east column's traffic passes over the west
column's, and channels B and A1 overflow on Metal3 over their whole length.
Its decoder also spread over the crowded strip (-1.22 ns of wire at the first
placement). The spine halves the longest way from a bank to the logic, to 784
um, and each channel carries one column's wires, so the spine was chosen.

Row M runs, from west to east, the channel LLRs, the extrinsics, the
estimates and the forward metrics. The estimates memory stands under the
spine, so that its read-data registers lie below the estimator and the
finger-lock change, which reads both, stays short. With the estimates memory
at the south-west, under the west column, the change's cells lay halfway
between the read data and the estimator, 500 um apart, and the revision
missed 144 MHz by 1.3 ns however its spares were placed (run compact_02).
The decoder's channel LLR and extrinsic memories stand under the west column
and its forward metrics under the east column, and its reads keep a full
cycle from the read-data registers at their pin edges.

The spine's first global route overflowed along the west edge, where the scan
chains' ends and the scan ports' buffers took the 10 um between the west
column and the die's edge. An edge channel beside each column, kept free of
cells, carries those wires and the bank write bus between the banks
of the east column. The channels' heights were then set from their traffic:
channel B, which carries the forward metric and estimates memories' buses,
row 1's banks and the east stream, is the tallest. The last few edges short
of tracks lay at the bank rows' inner corners, where the channels turn into
the spine. They were cured by putting the columns' inner edges on the global
router's gcell lines, so that no gcell there is cut by a macro, and by taking
the router's reserve on Metal2 from 0.65 to 0.5 and on Metal3 from 0.5 to
0.3. The chosen layout reaches global route with no overflow and +0.731 ns
of functional setup. ``EDGE_CHANNEL`` asks for 20 um, and setting the
columns' inner edges on the gcell lines leaves edge channels of 18.7 um in
the west and 17.6 um in the east.

Bands
~~~~~

From south to north, with the columns at x = 28.80 um (west) and x = 1,648.80
um (east):

==========  ===========  ============================================  ===========
band        bottom (um)  contents                                      orientation
==========  ===========  ============================================  ===========
row M       11.34        channel LLRs, extrinsics, estimates, forward  MX, pins
                         metrics, flush with both edges                north
channel B   148.31       finger 2, the spine's logic, east stream      176.8 um
row 1       325.08       finger 2, banks 0 (west) and 1 (east)         R0
row 2       520.20       finger 1 bank 0 (west), finger 2 bank 2       MX
                         (east)
channel A1  711.54       finger 1, west stream                         131.4 um
row 3       842.94       finger 1, banks 1 (west) and 2 (east)         R0
row 4       1,038.06     finger 0, banks 0 (west) and 1 (east)         MX
channel A2  1,229.40     finger 0                                      106.4 um
row 5       1,335.78     finger 0 bank 2 (east); the north-west        R0
                         corner holds the register port
==========  ===========  ============================================  ===========

Rows 1 and 2, and rows 3 and 4, stand back to back one cell row apart. Each
finger's banks face one channel, but for finger 2's third bank, whose read
data reach finger 2 through channel A1 and the spine. Keep-outs are as in the
main block: 20 um on a macro's pin edge and 10 um on its others. The edge
channels are blocked for cells, and the mouths of the channels, 40 um into
the spine, are kept at half density.

During the first global placement each finger unit with its banks' registers
is held in its channel, and the register port with its reset synchronizers
in the north-west corner. The core reset synchronizer stays free, so that it
settles among the registers that it releases. An early trial held it in the
corner too, 3 mm from finger 2's banks, and their reset release missed by
0.68 ns.

Channels and tracks
~~~~~~~~~~~~~~~~~~~

The global route of the chosen layout (run compact_01), in wires over free
tracks:

=====================  ========  ========  ========  ========
band                   Metal2    Metal3    Metal4    Metal5
=====================  ========  ========  ========  ========
channel B              22%       28%       15%       42%
channel A1             31%       42%       17%       48%
channel A2             24%       27%       11%       38%
spine                  29%       17%       27%       12%
=====================  ========  ========  ========  ========

The edge channels carry the scan ports' wires and the bank write bus between
the east column's banks. The output unit stands at its east pins, as in the
main block: held in the spine, its 36 port wires ran along channel B and
overflowed its mouth.

A global route that overflows by up to 5 tracks (``ROUTE_OVERFLOW_LIMIT``)
goes on to the detailed router, and the route stage fails if the router
leaves any violation after its last iteration. The overflow and its gcells
are kept in the global route's congestion report. Edges one track over
capacity at the bank rows' inner corners routed clean in every trial that
reached the router (runs compact_02 and pins_01).

Pins
~~~~

The chip takes the compact block in place of the main block, with the same
neighbours, so every signal pin keeps release 1.3's edge and its order along
that edge: south to north on the west and east edges, west to east on the
north edge. Only the positions change. The order is generated from release
1.3's final DEF into ``flow/pin_order.tsv`` (``make pin-order``,
which first checks the DEF against its recorded sha256 and so runs only at a
commit whose flow builds that DEF, release 1.8's 7225232 the last), and the
pin script
places every signal pin from it. You check a final layout against it with
``make check-pin-order``, which also runs in ``make signoff`` on both
products and fails on a pin that is missing, extra, on another edge or out
of order.

Pins stand on release 1.3's layers and at its pitch: Metal3 on the west and
east edges and Metal2 on the north edge, 0.72 by 0.2 um, two routing tracks
apart (0.84 um on Metal3, 0.96 um on Metal2). Each group stands against one
end of its span, the end where the pin placer had put the group when it chose
the order itself, so that the logic keeps its place.

==========================  =====  ===============  ======  ==================
group                       edge   span (um)        pins    placed (um)
==========================  =====  ===============  ======  ==================
scan chains 0 to 6,         west   168.31-211.70    16      168.42-181.02
test_mode, scan_en
rst_n, clk                  west   221.70-251.70    2       250.74-251.58
west stream                 west   731.54-822.94    69      731.64-788.76
scan_in[7], scan_out[7]     west   1,467.12-        2       1,467.48 and
                                   1,517.12                 1,517.04
register port               north  38.80-278.80     77      205.44-278.40
east stream                 east   168.31-305.08    35      276.36-304.92
==========================  =====  ===============  ======  ==================

The scan and test ports lie at the bottom of channel B's west mouth, with
rst_n and clk above them, the west stream at channel A1's mouth, and the
reg_clk chain's ends at the north-west corner. The register port lies on the
north edge above the north-west corner, and the east stream at channel B's
east mouth. Within a group the pins follow release 1.3, so the west stream
runs from west_data[0] in name order, the east stream from east_data[0] up to
east_valid, and the register port's buses are interleaved.

With this order the global route leaves 2 tracks of overflow at the bank
rows' inner corners, one at row 1's east corner and one at the inner end of
row 3's west bank (run pins_01). Both gcell edges keep free tracks beneath
the router's reserve, and the detailed router left no violation.

Power grid
~~~~~~~~~~

The grid is the main block's: Metal1 rails, TopMetal1 and TopMetal2 straps
2.2 um wide at a pitch of 75.6 um, and Metal5 macro grids over every SRAM.
The block's supply pins are its TopMetal2 straps.

Clock tree
~~~~~~~~~~

clk enters at the west edge at channel B's mouth. Every channel opens onto
the spine, so the tree needs no trunk, and the builder reaches each column's
registers through the channels. The SRAM clock pins hang on their own branch
from a root beside the clock port. The register tree needs no delay cell in
front of it here. On the release 1.5 base the SRAM branch arrives 0.537 ns
ahead of the registers at the fast corner (0.529 to 0.552 ns over the
macros) and 1.285 ns at the slow corner, by the final stage's extraction.
That is a little under the 0.55 ns that the section Clock tree derives for
the macros' input hold, and the hold repair covers the rest: the worst
input hold into a macro is +0.19 ns at the fast corner.

The port registers' leaves follow a rule. A register that captures from an
input port must have its clock no more than 30 ps later than the mean arrival
of its clock at the slow corner, which is about 13 ps at the fast corner. The
input paths have little hold of their own, and release 1.2's worst hold path
came from such a register 68 ps late. After the tree, a script moves a late
register to an earlier leaf with a free slot, gives its leaf a stronger
buffer, or hangs a new leaf higher in its branch, keeping only a change that
pushes no other register later, and stops the flow if one stays late. A late
output register is left alone, because it only delays its output, which adds
to the output's hold and takes from a setup that the port budget times. The
project's own check, ``make check-port-clock``, holds the routed block to the
same rule with sign-off's parasitics, one corner per session. On this
floorplan the estimate after the tree does not hold the routed block. It
reads the Metal5 trunks slower and the weak branch buffers in front of
channel A1 and row M faster than the extraction does, so the west stream's
and east_ready's registers, at +22.1 ps by the estimate, arrived up to
75.7 ps after the mean in the routed base (run signoff_14). The compact flow
therefore applies the rule again after detailed routing and before fill. The
block is extracted as sign-off does and checked at both corners, a late
register is mended on that timing as after the tree, or by a stronger buffer
on its branch, without lowering the worst setup or hold slack, and only the
touched clock nets are routed again. You will see the flow stop if a
register is still late after three such rounds. On release 1.4's compact base
two rounds brought every port register within the limit, the latest +25.9 ps
at the slow corner, with the worst hold at the fast corner +0.064 ns (run
port_clock_02).

With release 1.3's pin order the east stream's registers stand at the east
edge, and after the tree they arrived up to 57.8 ps after the mean by the
extraction. The routed stage could not mend them without pushing their
neighbours out, and after two rounds 21 of 27 were still late, so that run
was stopped. The tree stage therefore aims
the port registers at the mean itself by its estimate (``PORT_TREE_LIMIT`` of
0 ps), which leaves the 30 ps of the rule for the estimate's error and lets
the tree's hold repair follow every move. It mends without stopping the
flow, and the routed stage holds the rule. On the release 1.5 base the tree
stage moved 105 registers, the latest at +7.3 ps by its estimate, and the
routed stage's first check passed at both corners, so it changed nothing.

Spare cells
~~~~~~~~~~~

The pool is planned from the change that is known. The finger-lock patch,
written against the synthesized netlist (``flow/compact/patch_trial.tsv``,
remade by ``make compact-patch-trial``), is mapped onto the first global
placement as a trial: each patch cell stands at the middle of the placed
pins of its nets and each new flop beside its clock peer. The trial's cells
are binned on a 50 um grid (``SPARE_PLAN_PITCH``), and each bin gets a
planned group of exactly its kinds, with an inv_2, a buf_2, a buf_4 and a
high tie for the change's mends, at the bin's middle or the nearest free
point. Since the estimator stands above its memory in the spine, the groups
stand all round its cells, and none lands on a macro or its keep-outs.

For a later change that is not known, the pool keeps the section Spare
cells' dense groups of 31 cells on a 70 um grid over the estimator and the
estimates read data (72 groups, all in the spine), grid groups of 14 cells
and a high tie on 300 by 160 um over the rest, and one spare flop for each 64
registers of a clock group. A change elsewhere finds the grid groups' kinds (inverters,
buffers, nand2, nor2, and2, a21oi, o21ai, a22oi, xnor2, mux2, nand4, delay
cells) within 98 um at the median and 189 um at 90% of the free core, and
within 317 um anywhere, once the finger-lock revision has taken its spares
(``scripts/spare_reach.py``, run eco_08). The other kinds (a21o, a221oi,
and3, and4, nand2b, nand3, nor2b, nor3, nor4, or2, or3) stand only by the
estimator, 400 um away at the median and up to 1.6 mm, so such a change is
synthesized without them (``ECO_DONT_USE``), as in the main block. A later
change is made as a revision of the finger-lock revision's routed database,
by the same stage with that database as its base, so the spares that the
finger-lock revision took are no longer free.

The finger-lock revision takes 239 dead cells of the replaced logic and 230
spares, 176 of them from the planned groups, the farthest 88 um from the
middle of its pins (median 21 um, 90% 39 um), and 60 spare buffers for its
mend (run eco_08). The ECO stage estimates the
changed nets with 1.1 of the wire capacitance (``ECO_ESTIMATE_CAP``), where
the main block's fit is 0.9, because on this base the estimate read the
worst path 0.18 ns kinder than the extraction, and mends paths under 0.65
ns with spare buffers (run compact_02).

What the derivative shares
~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative shares the RTL, the 144 MHz netlist, the constraints, the
bench, the power grid, the scan stitching and the ECO flow with the main
block. Its own are the outline, the macro, region and pin scripts, the
clock tree's scripts with the port leaf rule, the routed port leaf stage,
the spare pool's placement with its trial patch, the global router's reserve
and overflow limit, the ECO stage's estimate and mend settings, and its
sign-off configurations. The main
block's stages and outputs are built by the same make targets without
``PRODUCT`` and do not change.
