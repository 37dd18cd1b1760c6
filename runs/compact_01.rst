compact_01: arrangements of the compact derivative
==================================================

The compact derivative puts release 1.3's 144 MHz netlist (run signoff_11's
synthesis, 31,377 cells) into a die of 2,461.265 by 1,538.470 um, 3,786,590
um2 at 1.6:1. Three chip banks side by side leave only 87 um of the core's
width, so the macros were arranged again (plan section Compact derivative).
Each trial below was built with ``make layout PRODUCT=compact`` into a layout
folder of its own and judged at placement and at global route, where the flow
stops on any overflow. Placement slack is the functional mode by the
placement estimate with ideal clocks, in which every chip bank's read fails
by about 0.43 ns until the SRAM branch's lead is built, as in the main block.

Two arrangements
----------------

.. image:: compact_01/placed_spine.png
   :width: 340

.. image:: compact_01/placed_west.png
   :width: 340

Left, the spine: bank columns beside the west and east edges, the logic
between them, three channels running from the columns into the spine, and
row M along the south edge. Right, the west strip: both bank columns against
the east edge and the logic in an 852 um strip along the west edge. Both
pictures are of the placed DEF, drawn with ``flow/picture.tcl``.

==========================================  ================  ================
at 6.944 ns                                 spine             west strip
==========================================  ================  ================
placement, functional setup (first)         -0.682 ns         -1.222 ns
placement, functional setup (regions set)   -0.426 ns         -0.425 ns
global route, functional setup              +0.518 ns         -0.861 ns
global route overflow                       128 tracks,       13,215 tracks,
                                            126 edges         6,714 edges
==========================================  ================  ================

The first placements failed on two classes beyond the macro reads (``make
classes``). In the spine the core reset synchronizer had been held with the
register port in the north-west corner, so finger 2's banks in the
south-east got their reset release 0.68 ns late. It was left free, and the
class went. In the west strip the decoder spread over the crowded strip and
missed by 1.22 ns of wire.

At global route the west strip overflowed on Metal3 in channels B and A1 over
their whole length, because every bank's wires run west along the channels to
the strip and the east column's pass over the west column's. The channel
bands' use of their free tracks, from ``make record-congestion`` on the
global route (full tables in compact_01/congestion_west_grt.txt and
congestion_spine_grt.txt, the latter for the chosen layout below)::

    west strip          Metal2        Metal3        Metal4        Metal5
    channel B        33% (399)    55% (1585)     19% (113)     45% (441)
    channel A1       37% (322)    61% (1699)      20% (93)    50% (1208)

    spine, chosen       Metal2        Metal3        Metal4        Metal5
    channel B         22% (63)      28% (52)      15% (12)      42% (60)
    channel A1        31% (65)      42% (36)      17% (12)      48% (76)

The figures in brackets are gcells with no free track left. The spine was
chosen: its channels carry one column's wires each, its longest way from a
bank to the logic is 784 um against 1,569 um, and it had 1% of the west
strip's overflow.

Closing the spine's global route
--------------------------------

=========  ================================================  =========  ===============
trial      change                                            setup at   overflow
                                                             global     (tracks,
                                                             route      edges)
=========  ================================================  =========  ===============
spine      as above                                          +0.518     128, 126
spine2     20 um edge channel beside the west column, and    +0.677     268, 150
           channel mouths at half density
spine3     the same beside the east column                   +0.699     164, 114
spine4     channel B 175 um, A1 130 um, A2 106 um            +0.498     14, 14
spine5     mouths 60 um wide at 30% (reverted)               +0.556     21, 19
spine6     router's Metal3 reserve 0.5 to 0.4                +0.565     4, 4
spine7     Metal3 reserve 0.3                                +0.494     3, 2
spine8     Metal2 reserve 0.65 to 0.55                       +0.482     0, 0
=========  ================================================  =========  ===============

The first overflow ran along the west edge, in the 10 um between the west
column and the die's edge: the scan ports' buffers and the ends of the chains
cut from the snake had no other way north past the column. spine2's edge
channel cured it, and the overflow moved to the east edge, where the 82-bit
bank write bus joined the east column's four banks. spine3's second edge
channel cured that. What was left lay at channel B's mouths, where the
forward metric and estimates memories' buses and row 1's read data turn into
the spine, so channel B was made the tallest. The last few edges sat at the
bank rows' inner corners, where only the router's reserve for pin access
could give tracks.

spine8 was routed and signed off once (sign-off output compact_try1): every
check passed but the record, with +0.311 ns of setup and +0.073 ns of hold.

The port leaf rule
------------------

The compact tree then got the port leaf rule (plan section Compact
derivative, run port_clock_01). On spine8's placement it stopped the clock
tree stage: 27 output-stream registers at the east edge, which capture
east_ready through its head logic, arrived up to 46 ps after the mean at the
slow corner, 2.4 mm from the clock port, and no leaf change held them within
30 ps. Holding the output unit in the spine beside channel B met the rule,
but its 36 port wires then ran along channel B and gave 2 and 3 tracks of
overflow at the same corners. The rule's mend was allowed to move another
port register later within the limit, which it had refused before, and the
columns' inner edges were put on the global router's gcell lines, 7.2 um
apart, because the gcells that a macro edge cut kept only part of their
tracks. With the output unit back at its pins, the rule held with +22.1 ps
at worst and no mend, and one edge overflowed, which a Metal2 reserve of 0.5
cured.

========================================  =========  ===============  ================
trial                                     setup at   overflow         latest input
                                          global                      port register
                                          route
========================================  =========  ===============  ================
spine8 with the rule                      stopped    -                +46 ps
output unit at channel B's east end       +0.670     2, 2             +8.8 ps
output unit clear of the mouth            +0.557     3, 3             +27.9 ps
columns on gcell lines                    +0.750     1, 1             +22.1 ps
the same, unaligned                       stopped    -                12 over 30 ps
columns on gcell lines, Metal2 0.5        +0.731     0, 0             +22.1 ps
========================================  =========  ===============  ================

"Stopped" is the clock tree stage, which the rule stops. The last line is the compact base. Its routed and filled layout has 43,390
cells, no router violation, and +0.754 ns of functional setup and +0.050 ns
of hold at the fast corner by the final stage's own extraction. The SRAM
branch leads the registers by 1.406 ns at the slow corner and 0.590 ns at the
fast, with no delay cell before the register tree.

Pin order
---------

The pin placer keeps every pin on its edge and each group in its span, but
orders the pins within a group, and the east edge's groups, as it likes:
clk and rst_n swap, the east stream runs from east_valid up to east_data[0]
where the main block's runs the other way, and the register port's pins are
grouped by bus where the main block's are mixed. A trial placed every signal
pin in release 1.3's order along its edge, read from that block's final DEF,
at even spacing within the same spans. The order then matched on all three
edges, but the global route overflowed by 2 to 3 tracks at the bank rows'
inner corners in every variant tried: the router's Metal2 reserve at 0.5 and
0.45 and Metal3 at 0.3 and 0.25 (3 tracks each), the rows' channel edges also
on gcell lines (12 tracks), and the mouths blocked over the channels' full
height (5 tracks). No such layout was routed, so the compact base keeps the
placer's order, and the item is open. These trials ran from settings of the
working tree that were not kept.

Not judged here: the reserves of 0.5 and 0.3 were chosen at global route,
and only the detailed route of the chosen layout shows that pin access kept
enough of Metal2 and Metal3 (it left no violation). The trials after spine8
were not signed off.
