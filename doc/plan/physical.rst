Floorplan and placement
-----------------------

The block is one flat layout. Its 13 SRAM macros lie in four rows against the
south, middle and north of the core, and the logic fills the two channels
between them that their pins face. You build the stages with ``make
floorplan`` and ``make place``, draw the placed layout with ``make picture``
and hold it to the targets below with ``make check-floorplan``. Each stage
keeps its database, DEF, netlist and constraints in ``build/layout/STAGE/``,
and is redone only when the content of its inputs changes.

Outline
~~~~~~~

The core area is twice the area of the synthesized cells and the macros, and
its width is 1.6 times its height. The outline was frozen with the RTL, from
the synthesis of run synth_02: 0.576 mm2 of cells and 1.644 mm2 of macros give
4.440 mm2, or 2,665.2 um by 1,665.8 um. The flow rounds the height down to 440
rows of 3.78 um and the width down to 5,552 sites of 0.48 um, and adds a margin
of about 10 um for the pins on every side.

==========  ============  ============  ================
outline     width (um)    height (um)   area (um2)
==========  ============  ============  ================
die         2,685.425     1,685.890     4,527,331
core        2,664.96      1,663.20      4,432,361
==========  ============  ============  ================

The starting utilization is 50.1%. Later netlists keep this outline, and the
die area is held to it by a goal of the limits.

The macros set the rest.

==================================  ============  ============  =====
macro                               width (um)    height (um)   count
==================================  ============  ============  =====
RM_IHPSG13_1P_512x64_c2_bm_bist     784.48        191.34        9
RM_IHPSG13_1P_256x64_c2_bm_bist     784.48        118.78        2
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64        118.78        1
RM_IHPSG13_2P_256x16_c2_bm_bist     419.95        136.97        1
==================================  ============  ============  =====

Every signal pin of these macros lies on one edge, the south one as drawn, on
Metal2. Their supply pins VDD!, VDDARRAY! and VSS! run north to south on
Metal4, and their obstructions cover Metal1 to Metal4, so no wire of those
layers crosses a macro.

Bands
~~~~~

From south to north the core holds these bands.

=========  ===========  =====================================================  ===========
band       height (um)  contents                                               orientation
=========  ===========  =====================================================  ===========
row M      136.97       estimates, channel LLRs, extrinsics, forward metrics   MX, pins north
channel B  626.59       finger unit 2, estimator, combiner, transform,
                        demapper, decoder, re-encoder, sequencer, output
row F2     191.34       finger 2, banks 0 to 2 from west to east               R0, pins south
row F1     191.34       finger 1, banks 0 to 2                                 MX, pins north
channel A  321.84       finger units 0 and 1
row F0     191.34       finger 0, banks 0 to 2                                 R0, pins south
=========  ===========  =====================================================  ===========

The four macro rows and the gap between rows F2 and F1 take 714.77 um of the
height. Of the 948.43 um left,
channel A gets 34%, because it holds two finger units and faces the pins of
six banks, and channel B the rest, because it holds two thirds of the logic
and faces seven macros.

Row M is 2,405.55 um of macros. It spans the core, flush with both edges, with
three gaps of 78.8 um between the macros in which cells may be placed. The
bank rows are 3 x 784.48 um of macros with two gaps of 60 um, 2,473.44 um in
all, against the east edge. Rows F2 and F1 stand back to back, one cell row
(3.78 um) apart, because their facing edges carry Metal2 and n-well shapes
0.025 um inside the outline, which broke the kit's rules M2.b and NW.b1 where
the rows abutted (run route_02). The west
corridor that they leave is 168.0 um wide and runs from row M to the north
edge. It holds the input unit beside the west stream pins and the register
port in its north-west corner, and it carries the bank write bus to rows F0
and F1 and the clock, reset and scan enable trunks to channel A.

The gaps between the banks carry every other wire between channels A and B,
because no vertical layer crosses rows F1 and F2. These are the finger units'
lane products, correlations and weights and the estimator's window, slot and
decided symbol, 216 wires for fingers 0 and 1. After the layer adjustments of
global routing a micron of gap holds 2.5 vertical tracks (Metal2 at 35% and
Metal4 at 85% of 2.08 tracks), so the two 60 um gaps give 300 tracks, which
the 216 wires fill to 72%. Gaps of 30 um, as first planned, left the global
route 3,110 tracks short, and gaps of 50 um 714 (runs place_01 and place_03).

The flow stops when the corridor would be narrower than 150 um, or channel A
lower than its two keep-outs and 100 um of rows. With these macros only the
corridor can bind, once the synthesized cells take less than 0.51 mm2, and
the floorplan must then be redesigned.

Keep-outs
~~~~~~~~~

Placement blockages keep cells 20 um from the pin edge of every macro and 10
um from its other edges. Each bank row is blocked whole, gaps included, so
that the gaps stay free for wires. The keep-outs leave room for the 348
signal pins of a bank to fan out on Metal2 and Metal3 before they meet cells.

The mouths of the gaps are kept at half density. Beyond each gap's end, in
channels A and B, a partial blockage 40 um deep and 40 um wider than the gap on
either side lets the placer fill only half the rows, because the banks' read
data turn there from the gaps into the channels and need horizontal tracks
(run signoff_03).

Pins
~~~~

The signal pins sit on Metal2 on the north edge and on Metal3 on the west and
east edges, each 0.72 um by 0.2 um. Every signal pin stands where release 1.3
placed it, because the chip holds the block's pins where that release's
abstract puts them. The pin script places each pin at its position in release
1.3's final DEF, from ``flow/pin_order.tsv``, which ``make pin-order`` wrote
from that DEF (section Compact derivative, Pins), and stops on a port that the
table lacks. ``make
check-pin-order`` checks the final layout's edges and order against the table,
in ``make signoff`` too. The interfaces stand in these places:

==========================================================  =====  ======================
ports                                                       edge   place
==========================================================  =====  ======================
clk, rst_n                                                  west   middle of channel B
scan_in[6:0], scan_out[6:0], scan_en, test_mode             west   lower half of channel B
west_valid, west_ready, west_data, west_kind, west_first    west   beside rows F2 and F1
scan_in[7], scan_out[7]                                     west   north-west corner
reg_* (reg_clk and reg_rst_n too)                           north  above the corridor
east_valid, east_ready, east_data, east_last                east   channel B
==========================================================  =====  ======================

Power grid
~~~~~~~~~~

The cells' rails are 0.44 um wide on Metal1. TopMetal1 straps 2.2 um wide run
north to south, and TopMetal2 straps 2.2 um wide east to west, each net
repeating every 75.6 um over the whole core, macros included. The TopMetal2
straps are the block's supply pins. Via stacks join the rails to TopMetal1.
Over each SRAM a macro grid of Metal5 straps, 2 um wide and repeating every
20 um, runs east to west across the macro's Metal4 supply pins and meets
TopMetal1 above. Metal5 carries no strap over the channels, where it is left
to signals. The static drop is judged at sign-off and has not been measured
yet.

Placement
~~~~~~~~~

The scan flops are swapped in after the floorplan, before the grid is built.
Global placement then runs twice.

- The first pass holds fingers 0 and 1 and their banks' registers in channel
  A, and the input unit, the register port and the reset synchronizers in the
  corridor, together with every cell of logic that serves only them. Without
  these regions the placer, which starts every cell in the middle of the core
  and so inside rows F1 and F2, splits the finger units across the rows.
- The regions are then removed. Each register that takes an SRAM's read data
  is held just outside the pin edge of its macro, in two staggered rows, so
  that the slow read path stays short and the long wire to the finger's bank
  multiplexer comes after the register.
- The second pass starts from those places, is timing driven and buffers and
  sizes for timing. The macro rows keep each unit in its channel.

The target density is 0.60 against an average of 0.27 over the free rows, so
each unit stays compact beside its macros.

Clock tree
~~~~~~~~~~

You build the tree with ``make cts``, which reads the placed database and
writes ``build/layout/cts/``. Its ``report.log`` gives the sinks of every leaf,
the clock arrival of each group of sinks at both corners, the paths into and
out of the SRAMs and the timing after repair.

clk enters on the west edge at the middle of channel B. The tree builder works
from the port with leaves of at most seven sinks, so that every leaf keeps one
free slot under the kit's fanout limit of eight for the flops of the
finger-lock revision (design review DR-8). The builder's skew bound is set to
0.15 ns for each tree that it builds, and it copies no clock gate. The skew
that sign-off measures over all the clk registers is larger (table below). The
three pass clock gates (sg13g2_slgcp_1) stand in channel B beside the
sequencer. Before the tree is built, each of the 35 group gates of section
Clock gating (and the re-encoder's pass gate, which has 170 sinks) is moved to
the centre of the registers it drives, and the builder gives each gated net
its own tree of leaves of at most seven sinks. The finger units' group gates
sit below front_clk.

Before the tree is built, a trunk buffer (sg13g2_buf_16) is placed at the west
end of channel A, inside the corridor, for each clock net that reaches
registers or group gates in channel A from outside it. These are the free
clock and front_clk. Their sinks in channel A, the gates of the banks of rows
F0 and F1 and of finger units 0 and 1 among them, hang on the trunks, which
the builder keeps in place and balances like clock gates. The tree therefore
reaches channel A through the corridor, and no clock wire crosses the gaps
between the banks, which the data wires need.

The table gives the clock arrival of each branch in release 1.1 (run
signoff_06, ``make record``, each corner in a session of its own with
sign-off's parasitics). The arrivals are the mean of early and late, as the
port budgets count them. Scan shift gives the same arrivals.

======================================  =====  ====================  ====================
branch                                  sinks  slow mean, skew (ns)  fast mean, skew (ns)
======================================  =====  ====================  ====================
clk, all registers                      7,101  2.485, 0.212          1.081, 0.105
free clock                                306  2.437 to 2.485        1.061 to 1.093
front_clk, without its group gates      2,707  2.486 to 2.497        1.058 to 1.105
decoder_clk                             1,491  2.449, 0.074          1.088, 0.031
encoder_clk                               170  2.464, 0.042          1.074, 0.024
bank write data gates                     576  2.492 to 2.518        1.078 to 1.108
macro read data gates                     731  2.439 to 2.521        1.058 to 1.104
input, spare and status gates             292  2.414 to 2.506        1.049 to 1.098
estimator symbol gate                     294  2.522, 0.025          1.078, 0.017
finger word and symbol gates              534  2.536 to 2.554        1.086 to 1.125
SRAM clock pins                            14  0.983, 0.067          0.458, 0.110
reg_clk                                   123  0.337, 0.012          0.154, 0.012
======================================  =====  ====================  ====================

The gated registers arrive up to 0.07 ns after the free ones at the slow
corner, through their gate and its subtree. The 7,224 flops and 38 gates sit
on 1,198 leaves, none with more than seven sinks, and the SRAM branch leads
the registers by 1.50 ns at the slow corner and 0.62 ns at the fast one.
Release 1.0's tree (run signoff_03) had 1,176 leaves, a skew of 0.145 ns at
the slow corner and a lead of 1.44 and 0.59 ns. Release 1.2's tree (run
signoff_08), built on the placement with the spare pool, has 1,115 leaves, none
over seven sinks, a mean arrival of 2.428 ns and a skew of 0.220 ns at the
slow corner, and a lead of 1.45 and 0.61 ns. The spare flops' clock pins are
tied, so they are no sinks.

SRAM branch
^^^^^^^^^^^

The 13 SRAMs have 14 clock pins, because the extrinsic memory has two ports.
They are taken off the clock before the tree is built and get a branch of
their own. Its root is a buffer beside the clock port, and its own trunk in
the corridor serves the six banks that face channel A. The builder makes the
trunk's side first and then balances the root's side with it.

The branch arrives ahead of the register leaves, so that the macros' input
hold is met with few delay cells. That hold is up to 0.97 ns on data, address
and enables and 1.22 ns on the bit masks at the slow corner, and up to 0.48 ns
at the fast corner. The branch alone leads by 0.66 ns at the slow corner but
only 0.26 ns at the fast, because its long wires speed up less from corner to
corner than the cells of the deeper register tree. At the fast corner that
lead leaves hundreds of macro inputs short of hold. The register tree
therefore starts behind one delay cell at the port. The flow tries no cell,
sg13g2_buf_1 and the kit's three delay cells in turn and keeps the first that
puts the branch at least 0.55 ns ahead at the fast corner (``SRAM_CLOCK_OFFSET``
in ``flow/cts.mk``). With the present netlist that is sg13g2_dlygate4sd3_1.

=======================  ======================  ======================
routed and extracted     slow corner             fast corner
=======================  ======================  ======================
lead of the SRAM branch  1.39 ns                 0.59 ns
macro input hold         up to 0.97 (1.22) ns    up to 0.48 ns
=======================  ======================  ======================

The lead adds its full amount to the read paths, which bind at the slow
corner, and takes the same from the macro input paths. The setup and hold
slack of the macro paths at each grade is given in section Speed grade. At the
fast corner the lead covers the input hold of all but seven of the 3,398 macro
inputs, which get a hold cell each. Hold repair aims 0.1 ns past zero
(``HOLD_SLACK_MARGIN``). Of its 237 cells, 160 delay scan paths and 70 other
paths between registers.

reg_clk has a tree of its own for the 122 register-port flops in the
north-west corner of the corridor, with 18 leaves and 0.39 ns of latency at
the slow corner. A clock that the builder leaves without a tree, which it may
do for ten sinks or fewer, gets a buffer after the tree.

After the tree the flow sets ``clock_tree_built``, reads the constraints again
so that the port budgets take their reference pins from the tree, repairs
setup and hold at both corners and legalizes the placement.

Scan
~~~~

Every flop is replaced by its scan twin of the same drive: sg13g2_dfrbp_1,
sg13g2_dfrbp_2, sg13g2_dfrbpq_1 and sg13g2_dfrbpq_2 by sg13g2_sdfrbp_1,
sg13g2_sdfrbp_2, sg13g2_sdfrbpq_1 and sg13g2_sdfrbpq_2. The chains are
stitched after the second global placement. The clk flops are ordered along
a snake over strips 35 um high, west to east and back from the south edge up,
and cut into seven chains of equal length (943 or 944 flops). Each chain
crosses rows F1 and F2 at most once. The 122 reg_clk flops form chain 7. Each
synchronizer's second stage follows its first in the chain, so that no chain
ends on a first stage and no first stage drives another flop. The chains
take their ports in the order of the pins on the west edge, each scan input
through a buffer and each scan output from the last flop through a buffer.
The order is written to ``build/layout/place/scan_chains.txt``.

scan_en reaches the scan enables of every flop and the test enables of the
38 clock gates through a tree of buffers with at most eight loads each.
It is built after timing repair, which would else string its buffers into
chains.

Routing
~~~~~~~

You route with ``make route`` and finish with ``make gds``, or build every
stage from the netlist with ``make layout``. Each stage keeps its database,
DEF, netlist and constraints in ``build/layout/STAGE/`` (``grt``, ``route``
and ``final``), and is redone only when the content of its inputs changes.

Signals use Metal2 to Metal5, with Metal1 for pin access. Global routing cuts
the capacity of Metal2 by 65%, of Metal3 by 50% and of the layers above by
15%, to leave Metal2 and Metal3 to the pins of the cells. Over the blocked band
of rows F2 and F1, where no cell can stand, Metal2 is cut by 30% alone. The
gaps between the banks carry the data wires between the channels, and with
the full cut there the global route overflowed in the eastern gap and at the
mouths of the band (run route_01). The band's own share lifts a gap's capacity
from 2.5 to 3.2 vertical tracks a micron.

The global route must end without overflow (the compact derivative passes a
few tracks to the detailed router, section Compact derivative), and its
timing on global route
wires must lie within 0.05 ns of being met in the functional mode at the slow
corner and for hold at both corners (``ROUTE_SLACK_FLOOR``). The flow stops
before detailed routing otherwise. Global routing repairs slew, capacitance,
setup and hold, and then antennas with diodes. Detailed routing repairs the
remaining antenna violations with bridges and diodes and reroutes, up to three
times.

The rows are then filled with sg13g2_fill_1, _2, _4 and _8 alone, because
the decap cells break rule M1.b. No metal fill is added. The final stage writes
``build/layout/final/driftwood_demod.def`` from the routed database before
extraction, the netlist without fill cells and the constraints beside it, and
streams ``driftwood_demod.gds`` with the kit's cell and SRAM layouts. It then
extracts the wires and reports timing in ``report.log``. You can draw the
result with ``make doc/layout_final.png``.

Checks
~~~~~~

``make check-floorplan`` reads the placed DEF, the synthesized netlist and the
flow's settings, and fails unless all of these hold.

==============  =========================================================================
check           rule
==============  =========================================================================
outline         width 1.6 times the height, to 0.02
utilization     synthesized cells and macros fill 50% of the core, to 1.5 points
placed          every cell placed, every macro fixed
supplies        every supply pin of every cell and macro on VDD or VSS
macro rows      13 macros in rows M, F2, F1, F0 with the banks of each finger in order,
                orientations as in the table of bands, gaps and corridor as above
pin edges       the 40 um beyond every macro's pin edge lie in the core and clear of macros
keep-outs       blockages close every halo, and no cell lies inside one
pin sides       every signal pin on its interface's edge, reg_* above the corridor,
                all on Metal2 to Metal5
layers          signals on Metal2 to Metal5, grid straps only on Metal1, TopMetal1
                (north to south), TopMetal2 (east to west) and Metal5 over the macros,
                supply pins on TopMetal2
scan chains     eight chains from scan_in[i] to scan_out[i], seven balanced on clk and
                one on reg_clk, none ending on a synchronizer's first stage, every scan
                flop in one chain and on scan_en
==============  =========================================================================

With ``--self-test`` the check also damages copies of the DEF (a bank turned,
west_valid moved to the east edge, a keep-out removed, a chain cut) and fails
unless each copy fails its own check.

Hand-off views
~~~~~~~~~~~~~~

The block goes to chip integration as a hard block, in two revisions. You
build their views with ``make views``, which reads the base's final stage in
``build/layout/final/`` and writes ``build/views/base/``, and then, where the
ECO has been built, reads ``build/eco/layout/final/`` and writes
``build/views/eco/`` by the same rules. It writes nothing into the layout's
folders, and it stops with a message when a final database is missing. Every
run of the layout tool or of a checker keeps its log in the revision's
``work`` folder.

=================================================  ======================================================
file                                               how it is made
=================================================  ======================================================
``driftwood_demod.gds``                            the final stage's GDS, copied unchanged
``driftwood_demod.lef``                            abstract of the routed database, with every port as
                                                   a pin on its own layer and boxes, the die blocked on
                                                   Metal1 to TopMetal1, and VDD and VSS as pins on their
                                                   TopMetal2 straps
``driftwood_demod_slow_1p08V_125C.lib``            timing model of the routed database with the
``driftwood_demod_typ_1p20V_25C.lib``              extracted parasitics, one session for each corner
``driftwood_demod_fast_1p32V_m40C.lib``            with only that corner's libraries loaded
``driftwood_demod.v``                              netlist of the routed database without fill cells
``driftwood_demod.spef``                           the final stage's extraction, copied unchanged
``driftwood_demod_144.func.sdc``                   the constraints of each grade's functional mode
``driftwood_demod.func.sdc``                       (144 and 115 MHz) and of scan shift, read on the
``driftwood_demod.shift.sdc``                      routed database with the tree built, written out
                                                   with every port budget resolved to its reference
                                                   register
=================================================  ======================================================

The timing models are written from the final stage's constraints, which are
the 144 MHz grade's, with the ``set_driving_cell`` lines taken out, because the
model would otherwise count the port's driving cell into every arc. In those
constraints test_mode is 0 and scan_en is free, so the models hold the
functional arcs and the scan shift arcs. They carry the block's 5% on-chip
variation, so the top must not derate the block's instance again. The model leaves out the exceptions that name
``-through`` or ``-to`` points. All but one lie between registers inside the
block. The other is the layout's false path from scan_en to reg_clk, so the
models hold scan_en arcs against reg_clk as well, which scan shift needs. Each
corner has a session of its own, because with several corners loaded the fast
model gets the slow corner's minimum period.

The flow extracts one nominal RC corner, so the one parasitics file serves all
three timing corners. Sign-off extracts its own at the RC corners it needs.
The written constraints hold no comments, so the reason for each exception
stays in ``constraints/``.

The abstract leaves TopMetal2 free. Its only shapes in the block are the
supply straps, and these are the pins, so the top can lay its own straps onto
them. The netlist keeps the four antenna diodes (sg13g2_antennanp), which the
final stage's netlist leaves out, because the parasitics name their pins.

Each run of ``make views`` checks the views against the routed block and
prints the result. It fails unless all of these hold.

=============  ================================================================================
view           rule
=============  ================================================================================
abstract       reads in OpenROAD with the kit's technology LEF alone, is the size of the die,
               has a pin for every port of the final DEF with its direction, use, layers and
               boxes, VDD and VSS on TopMetal2 alone, obstructions on every routing layer but
               TopMetal2, and every TopMetal2 shape of the block inside a supply pin
models         each reads in OpenSTA and has every port of the netlist with its direction,
               states a minimum clk period of at most 6.944 ns (the 144 MHz grade's period),
               and the fast model's clk to east_valid time (at 20 fF) and minimum clk period
               are at most 75% of the slow model's
netlist        links with the kit's slow libraries, takes the parasitics with every name found
               and every loaded driver annotated
constraints    the three constraint files read on the netlist with every name found
GDS            equals the final stage's
=============  ================================================================================

With the base revision's layout of the release run (signoff_05) the checks
read these figures.

=====================  ===============  =============  ===============
figure                 slow_1p08V_125C  typ_1p20V_25C  fast_1p32V_m40C
=====================  ===============  =============  ===============
clk to east_valid      2.855 ns         1.827 ns       1.245 ns
minimum clk period     7.091 ns         4.516 ns       3.066 ns
=====================  ===============  =============  ===============
