cts_01: clock tree structure and the SRAM lead
==============================================

These runs built the first clock trees on the placed database of place_03b
(the netlist of synth_01, 35,599 cells) with the layout scripts of the working
tree. They decided the structure of the tree that ``make cts`` now builds.
The log excerpts are in ``tools/logs/cts_01.log``.

Trunks
------

Left to itself, the tree builder put the SRAM clock pins into the register
tree and spent 0.89 ns of skew on timing. A dozen of its nets ran between
channels B and A through the gaps between the banks, which the data wires
fill. A trunk buffer for the free clock and one for front_clk now stand in the
corridor at the west end of channel A and take the channel's sinks. The
builder first moved them into channel A and copied five gates of the clock
network. Marked to be kept, the trunks stay in place, and the builder
balances the branches behind them like those behind the clock gates. With the
skew bounded to 0.15 ns and no copies of gates, the registers lay between
1.774 and 1.838 ns, and no clock wire crosses the band of rows F2 and F1
outside the corridor.

SRAM lead
---------

The SRAM clock pins were then given a branch of their own. On its own it leads
the registers by 0.72 ns at the slow corner but only 0.27 ns at the fast, and
at a hold margin of 0.1 ns 774 of the 3,398 macro inputs missed hold at the
fast corner. A buffer before the branch's root, which brought the lead to the
planned 0.6 ns (0.52 ns, the nearest), made it worse, and hold repair inserted
1,902 buffers::

    A_DIN[20] of finger 1, bank 1    -0.375 ns before repair

Since the fast corner binds, the register tree now starts behind a delay cell
at the port, and the flow picks the least cell that gives a lead of 0.55 ns at
the fast corner.

===================================  ===========  ==========  ===========  ===========  ============
SRAM branch                          lead, slow   lead, fast  missed slow  missed fast  hold buffers
===================================  ===========  ==========  ===========  ===========  ============
alone                                0.723 ns     0.273 ns    633          774
buffer before its root               0.521 ns     0.189 ns    770          851          1,902
sg13g2_dlygate4sd1_1 before tree     1.057 ns     0.411 ns    0            426
sg13g2_dlygate4sd2_1 before tree     1.137 ns     0.449 ns    0            228
sg13g2_dlygate4sd3_1 before tree     1.443 ns     0.582 ns    0            0            188
===================================  ===========  ==========  ===========  ===========  ============

The missed counts are macro inputs under the 0.1 ns margin on placement
wires, before repair. The 188 hold buffers of the last row all went to paths
between registers, most of them scan paths. Setup after repair was +1.832 ns.

Crosstalk repair
----------------

The place and route tool also buffers nets that switching neighbours could
flip. With that repair on, as it is by default, the tree and repair stages
made 36,789 and 36,964 cells, against 36,729 and 37,216 with it off, and the
tool found four such nets. It does not flood this design, so it is left on.

Each of the flow's stops was seen to fail once on a bad input: a global route
of three rounds (10 tracks of overflow), a slack floor of 5 ns and a leaf
limit of five sinks each stopped the report with an error. No detailed route
or sign-off check belongs to this run.
