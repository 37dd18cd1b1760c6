route_01: overflow in the eastern gap, first route to GDS
=========================================================

This was the first route of the block, on the tree of cts_01 (netlist of
synth_01, placement place_03b). The log excerpts are in
``tools/logs/route_01.log``.

Overflow
--------

With the floorplan's layer adjustments alone (Metal2 cut by 65%), the first
global route overflowed by 83 tracks. The repairs' incremental routes left 1
track at the corridor's mouth beside row F2, and a new route of the repaired
design gave 241 tracks, 225 of them on Metal2, all in the eastern gap between
banks 1 and 2::

    Metal2          248500         62680           25.22%             0 /  2 / 225

The nets there were the lane products and correlations of fingers 0 and 1 and
their repair buffers. The router ends once every edge over its adjusted
capacity still has free tracks, so more rounds do not clear it. The gaps hold
no cell and no pin, so they need no reserve of Metal2 for pin access. Metal2 is
now cut by 30% over the blocked band of rows F2 and F1 and by 65% elsewhere.
A first cut at the gaps alone moved the overflow to the mouths of the band,
where its edges crossed the boundary of the regions.

=================================  ==============  ==============
global route                       first route     after repair
=================================  ==============  ==============
Metal2 cut by 65% everywhere       83 tracks       1 track
Metal2 cut by 30% over the band    0               0
=================================  ==============  ==============

Detailed route and finish
-------------------------

Detailed routing went from 339 violations to none in five rounds. The antenna
check then found 189 nets, which got 201 bridges and 3 diodes, and a further
route left no violation. The whole route took under 10 s, and the stages from
the tree to the GDS 72 s.

=========  ======  ========  ===========  ===========  ========  ===
stage      cells   WNS (ns)  hold slow    hold fast    overflow  DRC
=========  ======  ========  ===========  ===========  ========  ===
cts        36,789  +1.141    +0.310       +0.100
grt        36,964  +1.446    +0.250       +0.100       0
final      36,969  +1.413    +0.270       +0.090                 0
=========  ======  ========  ===========  ===========  ========  ===

The final figures use the stage's own extraction with one set of wire values.
Sign-off, run on an earlier build of the same flow with the crosstalk repair
off, passed slack, electrical, clocks, placement, macros, grid, routing and
antenna, with setup +1.977 ns at the slow corner and hold +0.096 ns at the
fast. DRC, LVS and IR drop were not run. The netlist of this run was already
behind the RTL, so the block was routed again as route_02.
