pins_01: the compact derivative with release 1.3's pin order
=============================================================

The compact base of run compact_01 left the order of the pins within each
group to the pin placer, so it kept release 1.3's edges but not its order:
``make check-pin-order`` fails on that base's final DEF with three faults,
one on each edge::

    pin order: west edge, pin 2 of 89: scan_out[5] stands where the reference has scan_out[3]
    pin order: east edge, pin 1 of 35: east_valid stands where the reference has east_data[0]
    pin order: north edge, pin 1 of 77: reg_write stands where the reference has reg_wdata[20]

The pin script now places every signal pin from release 1.3's order, which
``scripts/pin_order.py`` read from that release's final DEF (sha256
b6dee44a...38cfb, as runs/signoff_11/final_def.sha256 records), on Metal3 at
the west and east edges and Metal2 at the north edge, two tracks apart, each
group against the end of its span where the pin placer had put it (plan
section Compact derivative, Pins). ``make layout PRODUCT=compact
LAYOUT_THREADS=4`` then built the layout from the 144 MHz netlist in about
75 seconds. A rebuild from placement gave the same final DEF byte for byte
(sha256 43da2270...4851). The trial stands on release 1.4's arrangement and
pool, with the estimates memory at the south-west. At commit 84d8edf it is
built with ``make layout PRODUCT=compact LAYOUT_THREADS=4
ROW_M_ORDER="estimates llrs extrinsics metrics" SPARE_PLAN=`` in a layout
folder of its own.

Global route
------------

The first build stopped before detailed routing, as the flow then did on any
overflow::

    grt overflow: 2 tracks on 2 gcell edges
    [ERROR FLW-0941] The global route overflows: detailed routing is not started

The congestion reports name these gcells, both at the bank rows' inner
corners. Both exceed the adjusted capacity by one track and keep free tracks
beneath the router's reserve.

=======================  =========================  ==========  ===================================
gcell (um)               where                      usage over  nets through it
                                                    capacity
=======================  =========================  ==========  ===================================
x 1,641.6-1,648.8,       channel B at row 1's east  24 over 23  finger 2 bank 1's address and write
y 302.4-309.6,           corner, at the east        horizontal  data, bank 2's read data, the
                         column's inner edge                    forward metrics' buses
x 777.6-784.8,           channel A1 at row 3's      6 over 5    four nets, among them a clock leaf
y 835.2-842.4            west bank, 29 um from the  vertical
                         column's inner edge
=======================  =========================  ==========  ===================================

The first full route of this layout overflowed by 4 tracks on 4 edges,
including two at row 1's east corner and one at row 1's west corner, and the
routes after repair by 3 and then 2. The compact base's own first route had
overflowed by one track at the same gcell column of row 1's east corner
(y 309.6-316.8) and reached 0 only after repair, so that corner has no spare
track in either layout, and the new order moves the placement just enough to
take it over by one. The pin pitch and layers are release 1.3's, and every
group stands within one track of where the placer had put it in the compact
base, but for the scan and test ports, which the placer had split in two near
the bottom of their span and which now stand together at that bottom. None
of them is near the overflowing gcells.

Detailed route and fix
----------------------

The flow now starts detailed routing with up to ``ROUTE_OVERFLOW_LIMIT``
tracks of overflow, 5 for the compact derivative (the main block's flow
still stops on any overflow), and the route stage stops on any
violation that the router leaves, so the allowance can ship only with a
clean route. The detailed router ended with none:

=========  ===============
iteration  violations
=========  ===============
0          417
1          19
2          10
3          5
4          5, and 6 when run again
5          0
antennas   0 after 10 diodes
=========  ===============

``build/compact/layout/route/drc.rpt`` is empty, and no violation stayed at
the inner corners, so the pins, their layer, the channel mouths and the
router's reserve were left as they were.

Results
-------

=====================================  ================  ================
compact, 144 MHz                       compact_01 base   pins_01
=====================================  ================  ================
signal pins in release 1.3's order     no (3 faults)     yes
global route overflow                  0                 2 tracks, 2 edges
detailed router violations             0                 0
cells                                  43,390            43,077
wire length (um)                       2,938,540         2,926,066
functional setup, final stage          +0.754 ns         +0.568 ns
hold, slow and fast, final stage       +0.180, +0.050    +0.100, +0.020
setup, sign-off slack check            +0.755 ns         +0.512 ns
hold, sign-off slack check             +0.059 ns         +0.031 ns
port clock check, slow corner          fail, +75.7 ps    fail, +90.0 ps
=====================================  ================  ================

The compact_01 column's sign-off figures are run signoff_14's. The pins_01
sign-off figures come from ``signoff run
signoff/driftwood_demod_compact.toml --only slack,electrical`` (output
pins_01), in which both groups passed, and the port clock check from ``make
check-port-clock PRODUCT=compact`` on that output's parasitics. The layout
groups passed too, in a run of their own (output pins_01_layout, 12 minutes)::

    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 59 s
    PASS  grid         7 of 7 items passed, 63 s
    PASS  macros       19 of 19 items passed, 121 s
    PASS  routing      6 of 6 items passed, 532 s
    PASS  lvs          13 of 13 items passed, 717 s
    PASS  drc          3 of 3 items passed, 722 s
    figures: die_area_um2=3.7866e+06 core_area_um2=3.6997e+06 cell_area_um2=7.9087e+05 wire_length_um=2.9261e+06

A third run (output pins_01_rest) passed structure, equiv, crossings,
parasitics, corners, clocks, power (43.74 mW against the base's 44.04), gatesim,
ir (1.17 mV, 0.098%) and rtl. Its goals check failed only because the run
left out the bench and placement groups whose figures the goals read. The
early run on the placed DEF, as CI makes it (output pins_01_early), passed
its lock, constrained, exceptions and sdc checks, and ``make check-place
PRODUCT=compact`` passed.

The worst setup path is now east_ready into the output stream's registers
(+0.568 ns at the final stage). Their clock arrives 0.17 ns before the
virtual clock that launches east_ready, and the port leaf rule bounds only
lateness. The tree stage's port leaf mend found 18
of the west stream's registers late and mended them, where on the base it
had found none, and the worst hold, +0.020 ns at the fast corner by the final
stage's extraction, is on the west inputs. At sign-off's slow corner the west
stream's registers still arrive up to 90.0 ps after the mean (26 registers
late) and the east_ready registers are within the rule at +29.6 ps. The
fast corner passes.

The pin order check passed on this layout's final DEF and on release 1.3's
final DEF (``make check-pin-order PRODUCT=main`` with ``LAYOUT_DIR`` set to
release 1.3's layout folder), and its self-test failed, as it must, on the
small case with two pins swapped, with clk and rst_n swapped, with a pin
moved to another edge, missing or extra, on a DEF without pins, on a missing
reference, and on each DEF under test with its reference's two southmost west
pins swapped.

Not run
-------

No whole sign-off run was made on this layout. Of the compact
configuration's checks, lock, design, bench, coverage, mutants, size, frozen,
rebuilt, levels, faults and record were not run on it; the record check
would fail until runs/signoff.csv holds this layout's figures, since setup
moved from +0.755 to +0.512 ns. Nothing built on the compact base was
rebuilt: the compact revision (``make eco PRODUCT=compact``), its sign-off
and the compact views. ``make signoff`` was not run. The port clock check's
slow corner miss stayed open on this trial, as on the base. Release 1.5's
base, with this pin order, closes both (runs compact_03 and signoff_15).
