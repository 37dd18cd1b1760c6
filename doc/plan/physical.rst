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
its width is 1.6 times its height. With the first full synthesis (0.537 mm2
of cells and 1.644 mm2 of macros) that is 4.36 mm2, or 2,642 um by 1,651 um.
The flow rounds the height to whole rows of 3.78 um, which gives a core of
2,641.9 um by 1,648.1 um at 50.1% utilization, inside a die with a margin of
10 um for the pins. The outline follows the netlist: a new synthesis moves
every size below with it.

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
channel B  619.6        finger unit 2, estimator, combiner, transform,
                        demapper, decoder, re-encoder, sequencer, output
row F2     191.34       finger 2, banks 0 to 2 from west to east               R0, pins south
row F1     191.34       finger 1, banks 0 to 2                                 MX, pins north
channel A  317.5        finger units 0 and 1
row F0     191.34       finger 0, banks 0 to 2                                 R0, pins south
=========  ===========  =====================================================  ===========

The four macro rows take 710.99 um of the height. Of the 937.1 um left,
channel A gets 34%, because it holds two finger units and faces the pins of
six banks, and channel B the rest, because it holds two thirds of the logic
and faces seven macros.

Row M is 2,405.55 um of macros. It spans the core, flush with both edges, with
three gaps of 78.8 um between the macros in which cells may be placed. The
bank rows are 3 x 784.48 um of macros with two gaps of 60 um, 2,473.44 um in
all, against the east edge. Rows F2 and F1 abut back to back. The west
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

Pins
~~~~

The signal pins sit on Metal2 on the north edge and on Metal3 on the west and
east edges.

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

clk enters on the west edge at the middle of channel B. Its trunk reaches
channel A through the west corridor. Leaves hold at most seven sinks, so that
every leaf keeps one free slot under the kit's fanout limit of eight for the
three flops of the finger-lock revision (design review DR-8). The 6,728 flops
need at least 962 leaves.

The 13 SRAM clock pins hang on a branch of their own that arrives 0.6 ns
ahead of the register leaves. At the slow corner the macros' input hold is up
to 0.97 ns on data, address and enables and 1.22 ns on the bit masks of the
LLR and extrinsic memories, while the earliest data arrives 0.31 ns after the
edge. The offset covers all but 0.1 to 0.4 ns of that, which a delay cell or
two on the worst pins provides. It adds 0.6 ns to the read paths, which have
1.3 ns of slack at placement, and takes 0.6 ns from the macro input paths,
which have more than 5 ns. At the fast corner the input hold is 0.48 ns at
most, which the offset covers alone.

reg_clk has a small tree of its own in the north-west corner for the 122
register-port flops.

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

scan_en reaches the 6,728 scan enables and the three clock gates through a
tree of buffers with at most eight loads each (842, 106, 14 and 2 buffers).
It is built after timing repair, which would else string its buffers into
chains.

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
