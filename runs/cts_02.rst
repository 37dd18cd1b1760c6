cts_02: clock tree of the final netlist
=======================================

This is the clock tree of the block as ``make layout`` now builds it from
synthesis on. It was built twice. Run cts_02 used the working tree of 84feb2f
with uncommitted edits in eight files of ``rtl/``. Run cts_02b used the RTL of
ff2f471, which committed those edits with resets on every control register
and on the chip bank requests. Its netlist (sha256 b3ec9d184097) has 31,167
cells and 7,210 flops, and its placement 37,695 cells with +1.326 ns of
functional slack. It is the layout in ``build/layout``.

The tree is built as in cts_01. In cts_02b the trunks in the corridor took 833
free-clock and 931 front_clk sinks of channel A, and the builder made 1,267
buffers for clk, with the registers between 1.668 and 1.746 ns before the
delay cell. The SRAM branch led by 0.658 ns at the slow corner and 0.264 ns
at the fast on its own, so the flow tried the delay cells in turn::

    with sg13g2_buf_1 before the register tree, 0.864 ns ahead at the slow corner and 0.350 at the fast
    with sg13g2_dlygate4sd2_1 before the register tree, 1.051 ns ahead at the slow corner and 0.432 at the fast
    with sg13g2_dlygate4sd3_1 before the register tree, 1.353 ns ahead at the slow corner and 0.564 at the fast

and kept sg13g2_dlygate4sd3_1, as in cts_02. On the netlist of synth_02, in a
copy of the repository, sg13g2_dlygate4sd2_1 had just reached 0.550 ns.

=====================  ======  =========  =========  ==========
sinks per leaf         1 to 4  5          6          7
=====================  ======  =========  =========  ==========
leaves, cts_02         63      179        132        759
leaves, cts_02b        16      22         83         940
=====================  ======  =========  =========  ==========

No leaf drives more than seven sinks. In cts_02b repair after the tree
rebuffered the late paths (1,044 buffers in, about as many out) and inserted
127 hold buffers.

==========  ======  ============  ========  =========  =========
run         cells   area (um2)    WNS (ns)  hold slow  hold fast
==========  ======  ============  ========  =========  =========
placement   37,695  2,375,021     +1.191    -0.669
cts_02      39,267  2,397,478     +1.094    +0.150     +0.100
cts_02b     38,951  2,396,299     +2.201    +0.230     +0.100
==========  ======  ============  ========  =========  =========

The slacks are on placement wires, with scan_en free as in the flow's
constraints. The placement row is the one that cts_02b started from, made by
``make`` in the repository from the netlist of ff2f471. The report is
``build/layout/cts/report.log``.
