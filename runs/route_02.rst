route_02: route of the final netlist and sign-off checks
========================================================

This run routed the trees of cts_02 and cts_02b to GDS with the flow of
route_01. Run route_02b, on the RTL of ff2f471, is the layout in
``build/layout/final``. Its global route ended without overflow, and repair
at global route inserted 182 buffers for slew and load and 110 hold buffers.
Detailed routing went from 349 violations to none, and the antenna check then
found 168 nets, which got 185 bridges and 3 diodes. The stages from the tree
to the GDS took 66 s on 8 threads, and the whole chain from the RTL under
2 minutes.

==========  ======  ============  ========  =========  =========  ========  ===
stage       cells   area (um2)    WNS (ns)  hold slow  hold fast  overflow  DRC
==========  ======  ============  ========  =========  =========  ========  ===
cts_02b     38,951  2,396,299     +2.201    +0.230     +0.100
grt         39,244  2,398,295     +2.312    +0.240     +0.100     0
final       39,247  2,398,311     +2.330    +0.230     +0.080               0
route_02    39,610  2,401,399     +1.876    +0.220     +0.080     0         0
==========  ======  ============  ========  =========  =========  ========  ===

The final rows use the flow's extraction with one set of wire values. The last
row is the earlier build on the uncommitted RTL. The sign-off command, run on
``build/layout/final`` with ``--only slack,electrical,clocks``, passed all
three on both builds. For route_02b::

    setup/func/slow_1p08V_125C      2.3169 ns, east_ready to u_output.east_data[9]
    recovery/func/slow_1p08V_125C   2.7755 ns, u_core_reset_sync.second_stage to a chip bank request register
    hold/func/fast_1p32V_m40C       0.072216 ns, scan_in[3] to u_estimator.estimate_previous[24] SCD

======================  ==========  ==========  ==========  ==========
figure                  slow        typical     fast        route_02
======================  ==========  ==========  ==========  ==========
setup slack (ns)        +2.317      +2.988      +3.386      +1.789
hold slack (ns)         +0.255      +0.138      +0.072      +0.079
mean clk arrival (ns)   2.353       1.511       1.032       2.404
======================  ==========  ==========  ==========  ==========

The last column gives route_02's worst setup and hold over the corners and its
slow-corner arrival. In route_02b the clock skew read 0.151 ns, the worst port
register lay 0.062 ns from the mean (limit 0.5 ns), and the clock pins' slew
at the typical corner was 66 ps at most. The hold slack at the fast corner is
28 ps under the flow's margin of 0.1 ns, on one set of wire values in the flow
against min RC at sign-off, and its worst path is a scan input.

The layout checks (``--only placement,macros,grid,routing,antenna``) passed
on both builds, with no router marker, open, short or antenna violation, on
2.72 m of signal wire and 0.754 mm2 of cells in route_02b. The command noted
that its router check skips some enclosure rules of the LEF and holds the
clock nets with a non-default rule to the LEF's own spacing. ``make equiv``
proved the routed netlist of each build equal to its RTL.

DRC
---

A DRC run of sign-off on route_02's GDS was stopped after 38 minutes, when the
RTL moved on. Its front-end, well and back-end decks and four of the six parts
of the extra rules had finished. They found two rules broken, both along the
line where rows F2 and F1 abut back to back (y = 966.24 um), and nothing else::

    M2.b    3,867 markers, Metal2 shapes of the two banks 0.05 um apart at y = 966.215 and 966.265
    NW.b1     774 markers, the n-wells of the two banks across the same line

These are the banks' own shapes, so routing cannot mend them. The rows need a
gap between them, which is a change of the floorplan. LVS, IR drop, power and
the function checks were not run.
