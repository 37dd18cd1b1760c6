place_01: first placement and unit regions
==========================================

This was the first run of the layout flow through placement on the whole
block, before the netlist of synth_01 existed. The netlist came from the same
synthesis script, run on a copy of the working tree of 2026-12-21 at 13:24 UTC
(30,365 cells, 6,706 flops, sha256 2ee9648aa739). The floorplan had the
planned 30 um gaps between the banks.

First run
---------

The worst setup path ran from scan_en to the scan enable of a bank's read
register, through 35 buffers in series that the resizer had strung on the
6,706-pin net::

    3.500    3.500 ^ input external delay
    0.337    3.979 ^ input8475/X (sg13g2_buf_1)
    ...
    0.370    9.405 ^ fanout14169/X (sg13g2_buf_2)
                     9.411   data arrival time
                    -1.349   slack (VIOLATED)

The global route overflowed by 5,368 tracks, 5,241 of them on vertical edges
inside rows F1 and F2, where only the two gaps and the corridor can carry a
vertical wire. The placer had started every cell in the middle of the core,
which lies in those rows, and pushed the finger units out to both sides:
finger 1's registers spread from y = 469 um to 1,383 um, so three buses of
64 read bits each crossed the bank rows.

Fixes
-----

- The stitch step builds the scan enable tree itself, a buffer for every eight
  loads, level by level (839, 105, 14 and 2 buffers).
- The first global placement holds fingers 0 and 1, with their banks'
  registers and every cell of logic that serves only them, in channel A, and
  the input unit and register port in the corridor. A second, incremental
  and timing-driven placement then runs without the regions. Without it the
  placer could not buffer the crossing wires while the regions kept its
  buffers out, and the combiner's inputs missed by 1.05 ns.
- The gaps were widened to 50 um.

=======================================  =========  ==========  =========  ========
run                                      WNS (ns)   TNS (ns)    hold (ns)  overflow
=======================================  =========  ==========  =========  ========
first run                                -1.349     -292.955    -0.644     5,368
scan enable tree and regions             -0.249     -1.104      -0.668     3,612
incremental pass without regions         +0.459     0           -0.651     3,110
gaps of 50 um                            +0.334     0           -0.652     0
=======================================  =========  ==========  =========  ========

Setup is timed at the slow corner and hold at the fast one, with ideal clocks
and placement parasitics. Hold fails only at the SRAM inputs, which the clock
tree's SRAM branch is planned to mend. No detailed route or DRC was run.
