compact_03: the ordered compact base and its port leaves
=========================================================

This run puts the three compact changes of release 1.5 together: the
estimates memory under the spine with the planned spare pool (run
compact_02), release 1.3's pin order (run pins_01) and the port leaf rule
applied again on the routed block (run port_clock_02). Each layout was built
with ``make layout PRODUCT=compact`` at 8 threads.

First build: the rule at the tree and after routing
---------------------------------------------------

At commit 3ee249c the tree stage mended port registers later than 30 ps by
its estimate and found none. After detailed routing the block was extracted
as sign-off reads it, and 27 port registers were late at the slow corner,
the east stream's output registers, which east_ready gates, up to 57.8 ps
after the clock's mean::

    port clock: FAIL .../round_1/slow.tsv, 250 registers by port, 27 late
    port clock: FAIL .../round_2/slow.tsv, 250 registers by port, 21 late
    clk  in east_ready  36  +57.8 ps  u_output.east_data[13]

With the pins in release 1.3's order the east stream stands at the east
edge by channel B, 2.4 mm from the clock port. The registers share a few
leaves, and the routed stage could not move one of them without pushing its
neighbours beyond 30 ps or lowering the worst setup (for example ``branch
clknet_9_5__f_clk driven by sg13g2_buf_16 now, because
u_output.spare_valid then arrives +33.4 ps after the mean``). The run was
stopped in its second round.

Fix: aim the tree at the mean
-----------------------------

The estimate's error on the far leaves is known (up to 35 ps, run
port_clock_02), so the tree stage now mends the port registers to 0 ps by
its estimate (``PORT_TREE_LIMIT``), where its hold repair still follows, and
leaves the 30 ps rule to the routed stage. At commit d7935c1, which also
gives every grid spare group a high tie:

==========================================  ==========================  ==========================
figure                                      tree aimed at +30 ps        tree aimed at 0 ps
==========================================  ==========================  ==========================
port registers moved by the tree            0                           105
latest port register, tree estimate         +23.9 ps                    +7.3 ps
routed stage, first check, slow corner      27 late                     0 late
routed stage, rounds                        stopped in round 2          none needed
global route overflow                       0                           2 tracks on 2 edges
router violations, last iteration           0                           0
setup and hold fast, final stage            +0.635 ns, +0.060 ns (grt)  +0.525 ns, +0.080 ns
==========================================  ==========================  ==========================

The global route of the second layout overflowed by one track on each of two
gcell edges: (1,641.6, 316.8) to (1,648.8, 324.0) um, at the east column's
inner corner where row 1 meets channel B, and (806.4, 828.0) to (813.6,
835.2) um, at the west column's inner corner where row 3 meets channel A1.
Both are within the limit of 5 tracks, and the detailed router cleared them:
402, 32, 19, 15 and 13 violations in its first five iterations, then 0.

Sign-off of this base (output t_compact) passed every check but the record,
with setup +0.466 ns and hold +0.077 ns, and ``make check-port-clock
PRODUCT=compact`` on its parasitics passed at both corners: the latest input
port registers at +10.4 ps (west_data) at the slow corner.

The estimates memory's move puts the decoder's channel LLR and extrinsic
memories under the west column. ``make classes PRODUCT=compact
CLASS_STAGE=final CLASS_LIMIT=2.5`` on this base and on trial A of run
compact_02 (release 1.4's row M, same pool plan) gives each unit's worst
setup at 144 MHz on the router's extraction:

=====================  ======================  ======================
unit                   row M of release 1.4    row M of release 1.5
=====================  ======================  ======================
u_output (east_ready)  +0.586 ns               +0.525 ns
u_decoder              +0.944 ns               +1.069 ns
u_input                +1.261 ns               +1.727 ns
u_estimator            +1.613 ns               +1.806 ns
u_estimates            +1.946 ns               +2.008 ns
=====================  ======================  ======================

At placement both fail only the chip banks' reads (-0.425 and -0.427 ns),
which the SRAM branch's lead takes up after the tree, and at global route
neither has a path under +0.2 ns. The decoder keeps a full cycle on every
read from its registers at the pin edges and gains 0.125 ns. Only the east
stream, whose pins moved with the order, loses.

Not run: the first build's sign-off, since it stopped in the flow.
