pins_02: the main block's pins after the mends of the input unit and the register port
=======================================================================================

The main block's pin script gave each interface a span of its edge and left
the order within it to the pin placer. Release 1.3's netlist and every later
main base had the same pins, because the base layout was the same. A clean
clone of commit aba61b1, which mends input_unit and register_port, built the
six layouts with ``make -j2 layouts`` in about 9 minutes, and the main base
failed the pin order check::

    pin order: west edge, pin 11 of 89: scan_en stands where the reference has test_mode
    pin order: north edge, pin 1 of 77: reg_addr[5] stands where the reference has reg_wdata[20]
    pin order: FAIL build/layout/final/driftwood_demod.def, 2 faults

The compact base passed, since its pin script already places every pin from
release 1.3's order.

The chip holds the block's pins where release 1.3's abstract puts them, so
from commit 9efddd5 the main pin script places every signal pin at its
position in release 1.3's final DEF, from the table that ``make pin-order``
wrote from that DEF, on Metal3 at the west and east edges and Metal2 at the
north edge, 0.72 um by 0.2 um (plan, section Floorplan and placement, Pins). The
table moved from ``flow/compact`` to ``flow`` unchanged.

A clean clone of 9efddd5 built the six layouts with ``make -j2 layouts`` in
7 minutes 29 seconds. The main base passes the pin order check. Its 201
signal pins were compared with those of release 1.3's base, built by ``make
place`` at release 1.8's commit 7225232 in a clone of its own: every pin has
the same layer, shape, position and orientation. The three compact DEFs are
the same, by sha256, as those of the build of aba61b1, whose compact pins the
change does not move. A sign-off run of that build was stopped after the main
finger-lock revision failed (run eco_13).
