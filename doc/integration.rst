driftwood-demod integration guide
=================================

driftwood_demod reaches the chip as one hard block in IHP SG13G2. It sits
between the finger front end on its west side and the frame processor on its
east side, and the register port leaves it on the north edge. This guide tells
you how to place it, feed it, clock it and time it. Every figure names the run
that produced it. Unless a figure says otherwise it comes from run signoff_11,
which built both revisions of release 1.3 from a clean checkout of commit
d48cb69 and gave ``SIGNOFF PASS`` on each at both grades. Releases 1.1 and 1.2 have the same outline,
pins, supply straps and port budgets as release 1.0 (run signoff_05). Release
1.2 (run signoff_08) adds spare cells inside the block and builds the
finger-lock revision as a metal-only change, which changes none of these.
Release 1.3 adds a 144 MHz speed grade. One layout is built for 144 MHz and
signed off at 144 MHz and at 115 MHz, so both grades take the same views (the
plan's section Speed grade).

Placing the block
-----------------

The abstract (``driftwood_demod.lef``) is a block of 2,685.425 um by
1,685.890 um. Place it unrotated, so that its west edge faces the front end.
The core lies about 10 um inside the outline on every side, and the pins sit on
the outline itself.

Every signal pin is a single rectangle on the edge named below. Positions are
in um from the lower-left corner of the block, along the edge.

===================================================  =====  =========  ======================
ports                                                edge   layer      position (um)
===================================================  =====  =========  ======================
scan_in[6:0], scan_out[6:0], scan_en, test_mode      west   Metal3     y 168.4 to 436.4
rst_n, clk                                           west   Metal3     y 447.3, 475.9
west_data[63:0]                                      west   Metal3     y 775.7 to 828.7
west_first, west_kind[1:0], west_ready, west_valid   west   Metal3     y 829.5 to 832.9
scan_in[7], scan_out[7]                              west   Metal3     y 1,614.9, 1,664.5
reg_clk, reg_rst_n, reg_req, reg_write, reg_addr,    north  Metal2     x 20.6 to 109.0
reg_wdata, reg_ack, reg_rdata
east_data[31:0], east_valid, east_ready, east_last   east   Metal3     y 168.4 to 197.0
VDD, VSS                                             face   TopMetal2  22 straps each
===================================================  =====  =========  ======================

The positions were read from the final DEF of run signoff_05 and are the same
in run signoff_06, whose floorplan, pin and grid scripts are unchanged. ``make
views`` checks that the abstract has the same pins with the same shapes. The
functions of the ports are given in the interface guide.

Supply
------

VDD and VSS are 22 straps each on TopMetal2, 2.2 um wide, running east to west
from x = 10.08 um to x = 2,675.04 um. They alternate every 37.8 um, with the
lowest VSS strap at y = 23.84 um to 26.04 um and the lowest VDD strap at
y = 61.64 um to 63.84 um. Lay your own TopMetal2 straps onto every one of them.
The supply is 1.2 V, and the timing corners use 1.08 V and 1.32 V.

The specification allows a static IR drop of 3% on each rail, and that limit is
shared between the block and the chip, because the drops add. Sign-off
measures the block's own drop on each rail at the workload's power (typical
corner) with every strap fed as an ideal supply. The drop grows with the
power, so it is larger at 144 MHz.

=========  ======================  ======================
grade      VDD                     VSS
=========  ======================  ======================
144 MHz    1.44 mV (0.120%)        0.97 mV (0.081%)
115 MHz    1.15 mV (0.096%)        0.77 mV (0.064%)
=========  ======================  ======================

These are the base revision's in run signoff_11. The finger-lock revision's are
the same to 0.001 mV.

Your grid must therefore hold its own drop to the block's TopMetal2 straps
within 3% of the supply less the block's drop at your grade, on each rail. If
you feed only some of the straps, the block's share grows, because its figure
assumes all of them.

Routing over the block
----------------------

The block's signals use Metal2 to Metal5. Its grid uses Metal1 rails, Metal5
straps over the SRAMs, TopMetal1 straps running north to south and the
TopMetal2 supply straps. No layer above the block is free. The abstract blocks
Metal1 to TopMetal1 over the whole outline and leaves TopMetal2 open but for
the supply pins. You can therefore route over the block only on TopMetal2,
east to west, in the 35.6 um between neighbouring straps, which holds eight
tracks at the layer's pitch of 4.0 um.

Clocks and resets
-----------------

The block comes in two speed grades. They differ in the period of clk and in
the limit on the frame interval.

==============================  ==================================  ==================================
figure                          144 MHz grade                       115 MHz grade
==============================  ==================================  ==================================
clk, functional                 6.944 ns (144 MHz)                  8.695 ns (115 MHz)
reg_clk, functional             20 ns (50 MHz)                      20 ns (50 MHz)
clk and reg_clk, scan shift     40 ns (25 MHz)                      40 ns (25 MHz)
frame latency, at most          40,000 cycles                       40,000 cycles
frame interval, at most         48,000 cycles (60 channels in       47,916 cycles (48 channels in
                                20 ms)                              20 ms)
functional constraints          ``driftwood_demod_144.func.sdc``    ``driftwood_demod.func.sdc``
scan shift constraints          ``driftwood_demod.shift.sdc``       ``driftwood_demod.shift.sdc``
==============================  ==================================  ==================================

The two clocks are asynchronous. The block's constraints give the outside of
every port path a budget, counted from the mean clock arrival at the block's
own registers. Your neighbours' registers should therefore see their clock at
that arrival, or the difference comes out of the budget. The budgets are set
in nanoseconds and are the same at both grades, so at 144 MHz they leave less
of the cycle to the logic inside the block.

================================================  =======  ==========  ==========  ==========
ports                                             clock    144 MHz     115 MHz     scan shift
================================================  =======  ==========  ==========  ==========
west_valid, west_data, west_kind, west_first      clk      3.5 ns      3.5 ns      10 ns
west_ready                                        clk      3.5 ns      3.5 ns      10 ns
east_ready                                        clk      4.3 ns      4.3 ns      10 ns
east_valid, east_data, east_last                  clk      4.3 ns      4.3 ns      10 ns
reg_req, reg_write, reg_addr, reg_wdata           reg_clk  9 ns        9 ns        10 ns
reg_ack, reg_rdata                                reg_clk  9 ns        9 ns        10 ns
scan_in[6:0], scan_out[6:0], scan_en, test_mode   clk      3.5 ns      3.5 ns      10 ns
scan_in[7], scan_out[7]                           reg_clk  3.5 ns      3.5 ns      10 ns
================================================  =======  ==========  ==========  ==========

The hold budget of every port is 0 ns. The inputs are timed with the drive of
sg13g2_buf_4, and the outputs with a load of 10 fF, or 20 fF on the east
stream.

The arrivals below were measured with ``make record`` on the output of run
signoff_11 (release 1.3), one corner at a time with sign-off's parasitics and
5% OCV, in both modes, which give the same figures at both grades. They are
the mean of early and late, and the skew is the spread over the sinks. The run
record signoff_11 gives them by branch, the gated groups among them, and sets
them against release 1.2.

==============================  =====  ======================  ======================
sinks                           count  slow, mean and skew     fast, mean and skew
==============================  =====  ======================  ======================
clk registers                   7,101  2.573 ns, 0.307 ns      1.129 ns, 0.188 ns
clk SRAM clock pins                14  0.872 ns, 0.078 ns      0.435 ns, 0.090 ns
reg_clk registers                 123  0.441 ns, 0.038 ns      0.187 ns, 0.021 ns
==============================  =====  ======================  ======================

rst_n resets the core and reg_rst_n the register port. Both are asynchronous
and active low, and each is released through a reset synchronizer in its own
domain. At power-up, proceed as follows.

1. Hold test_mode and scan_en at 0. They stay at 0 in operation.
2. Start clk and reg_clk with rst_n and reg_rst_n held low. The clocks must
   run during the reset, because the block opens all its clock gates during
   a core reset so that the registers behind them are reset.
3. Release rst_n after at least 8 clk cycles and 3 further reg_clk cycles,
   and reg_rst_n after it. This is the sequence that the testbench runs.
4. The register port first samples reg_req on the third reg_clk edge after
   reg_rst_n rises. The core is ready 16 clk cycles after its reset
   synchronizer releases, and west_ready then rises, because CONTROL.enable
   resets to 1. A core register access made earlier waits and is
   acknowledged once the core is ready.

A reset of one domain alone leaves the other running, so either reset can also
be asserted and released on its own later. What each reset does at the ports
is given in the interface guide's section Resets.

For scan shift, set test_mode to 1, which bypasses both reset synchronizers,
and scan_en to 1. Chain 7 (scan_in[7] to scan_out[7]) is clocked by reg_clk,
chains 0 to 6 by clk. With test_mode at 1 the reset pins reach the flops
directly, so the tester must hold rst_n and reg_rst_n high during scan capture
as well as during shift.

Views
-----

``make views`` writes each revision's views into a folder of its own, the base
revision's into ``build/views/base/`` and the finger-lock revision's into
``build/views/eco/``, and checks them against the routed block. Both folders
hold the same files.

=========================================  ====================================================
file                                       use
=========================================  ====================================================
``driftwood_demod.lef``                    placement and routing of the chip
``driftwood_demod.gds``                    the chip's GDS merge and its DRC, LVS and density
``driftwood_demod_slow_1p08V_125C.lib``    setup in both modes at the slow corner
``driftwood_demod_fast_1p32V_m40C.lib``    hold in both modes at the fast corner
``driftwood_demod_typ_1p20V_25C.lib``      power and typical timing
``driftwood_demod.v``                      flat timing of the chip and gate-level simulation
``driftwood_demod.spef``                   parasitics of that netlist
``driftwood_demod_144.func.sdc``           the block's own constraints in the functional mode
                                           at 144 MHz
``driftwood_demod.func.sdc``               the block's own constraints in the functional mode
                                           at 115 MHz
``driftwood_demod.shift.sdc``              the block's own constraints in scan shift, at both
                                           grades
=========================================  ====================================================

Use the slow model for setup and the fast one for hold. Each was written in a
session of its own corner, so the fast model holds fast figures. The models
are written from the 144 MHz grade's constraints and serve both grades, and
``make views`` fails if any model's minimum clk period is above 6.944 ns. They
already carry the block's 5% on-chip variation, so do not derate the block's
instance again. They hold the functional arcs and the scan shift arcs, so the
same model serves both modes. The one parasitics file is the layout flow's
nominal extraction and serves every corner. For flat timing at the
chip's sign-off, extract the block's wires afresh at each RC corner, as the
block's own sign-off did.

With the main block's views of release 1.9's run signoff_19, the checks of
``make views`` read the models' minimum clk period as 6.344 ns (slow), 3.999
ns (typical) and 2.733 ns (fast) for the base, 6.474, 4.117 and 2.809 ns for
the finger-lock revision and 6.499, 4.130 and 2.818 ns for the scale
revision, all below the 144 MHz grade's 6.944 ns. The compact derivative's
read 6.454, 3.993 and 2.696 ns for its base and 6.457, 3.988 and 2.696 ns for
both of its revisions. The main base's worst setup slack in that run is
+0.521 ns at 144 MHz and +2.272 ns at 115 MHz at the slow corner (the
finger-lock revision's +0.318 and +2.069 ns), and its worst hold slack
+0.082 ns at the fast corner.
The clock gates are inside the block: its models time every gated register
and gate from the clk pin, and need nothing from you but the reset rule above
and scan_en at 0 in operation.

Fill and density
----------------

The block is not filled. Its rows hold filler cells only, and its GDS carries
no metal fill and no fill keep-out shapes. You fill the chip, the block's area
included, and the density rules then run on the chip's merged GDS. That run
needs the block's full GDS, not its abstract, because the density windows over
the block see its own wires and SRAMs. The kit's density rules were not run on
the block alone (runs signoff_05 and signoff_06), so its own density is
unchecked.

Fill inside the block is not in its parasitics or timing models. If your fill
step places shapes over the block, time the block flat with that fill
extracted. If you would rather keep fill out of it, draw the kit's fill
keep-out layers over its outline in the chip and give the density run those
shapes too. The windows over the block then rest on its own density, which is
unchecked.

Revisions
---------

The three revisions share the outline, the pins, the supply straps, the
macros and the clock tree's cells, and their views carry the same cell name.

=======================================  ======================================  ==============================================
revision                                 views                                   state
=======================================  ======================================  ==============================================
driftwood_demod                          ``build/views/base``                    release 1.3, signed off at both grades, ignores
                                                                                 the lock bits
driftwood_demod_eco                      ``build/views/eco``                     release 1.3, signed off at both grades, the
                                                                                 finger-lock revision as a metal-only change of
                                                                                 the base, uses the lock bits
driftwood_demod (extrinsic scale         ``build/views/scale_all_layer``         release 1.7, signed off at both grades, the
revision)                                                                        finger-lock revision with
                                                                                 CONTROL.extrinsic_scale, an all-layer change
=======================================  ======================================  ==============================================

Take the base revision until the front end's owner approves the lock flag.
Because the outline, pins and straps are the same, you can then swap the
folder without touching the chip's floorplan, grid or pin routing. With every
lock bit set, the base and finger-lock revisions give the same output, and
the scale revision gives the finger-lock revision's output while
CONTROL.extrinsic_scale holds its reset value. ``make views-eco`` stops with a
message while the revision's layout does not exist.

The main block serves the 60-channel card at 144 MHz and the 48-channel card
at 115 MHz, and the compact derivative serves the 60-channel card's next
chip. Each card takes the newest revision that its software and front end
are ready for:

==============================  ================================  ===========================================
card                            block                             revisions signed off for it
==============================  ================================  ===========================================
60-channel card, 144 MHz        main block, ``build/views``       base, finger-lock, extrinsic scale
48-channel card, 115 MHz        main block, ``build/views``       base, finger-lock, extrinsic scale
60-channel card's next chip     compact, ``build/views/compact``  base, finger-lock, extrinsic scale
==============================  ================================  ===========================================

From release 1.2 the finger-lock revision keeps every cell of the base where
it stands, fill included, so the base's masks below Metal1 serve it
unchanged. An order of the revision names these masks as changed, and every
other mask as the base's:

==============================  ===================================================
masks of the revision           changed
==============================  ===================================================
Metal1, Metal2, Metal3,         yes: the change's wiring on the base's dead and
Metal4, Metal5                  spare cells
Via1, Via2, Via3, Via4          yes
TopVia1, TopMetal1, TopVia2,    no: the grid's upper straps, as the base
TopMetal2
Cont, GatPoly, Activ, wells,    no: the same cells in the same places
implants and every other
layer below Metal1
==============================  ===================================================

Metal5 and Via4 change on 123 signal nets, most of them nets that lost a pin
and were routed anew below Metal5. The supply wiring on every layer is that of
the base (run record eco_05).

Extrinsic scale revision
~~~~~~~~~~~~~~~~~~~~~~~~

The extrinsic scale revision is built on the finger-lock revision and adds one
register field, CONTROL.extrinsic_scale in bits 2 to 1. It selects the
fraction of the decoder's extrinsic output that each frame passes on (3/4,
5/8, 7/8 or all of it), and the interface guide, section Extrinsic scale,
gives when a written value takes effect. Its reset value of 0 gives the
finger-lock revision's output bit for bit, so your software needs no change
until it writes the field. In the base and finger-lock revisions the two bits
read as 0 and ignore writes.

From release 1.7 the revision is an all-layer change of the routed
finger-lock revision on both products (``REVISION=scale_all_layer``). Its
about 200 new cells stand where fill stood, most of them beside the decoder
and a few by the sequencer, and no cell of the base moves. The outline, pins, straps, macros and the clock tree's
cells stay, and its four new flops join existing clock leaves. ``make
views-eco REVISION=scale_all_layer`` writes its views to
``build/views/scale_all_layer`` (main block) and
``build/views/compact/scale_all_layer``. It is signed off at both grades on
the main block and at 144 MHz on the compact one (runs eco_11, eco_12 and
signoff_17).

Because the new cells change the base layers, an order of the scale revision
names every mask below TopVia1 as changed. Measured shape by shape against
each product's released base, the flattened GDS files differ on these layers
(``make scale-masks``, with ``scripts/gds_layers.py``), the same on both
products:

==============================  ===================================================
masks of the scale revision     changed
==============================  ===================================================
Activ, GatPoly, Cont, pSD,      yes: the new cells
NWell
Metal1, with its pin shapes      yes: the new cells and the changed wiring
Metal2 to Metal5, Via1 to Via4  yes: the changed wiring
TopVia1, TopMetal1, TopVia2,    no: the base's
TopMetal2
every other layer               no
==============================  ===================================================

The supply wiring on every layer is that of the base (``make eco-wiring``).

Release 1.6 built the same change as a metal-only revision on the spare
cells. It missed timing on both products and is not delivered. ``make
scale-metal-only`` still builds, checks and signs it, in ``build/scale`` and
``build/views/scale``. Do not use those views.

Compact derivative
------------------

The compact derivative (release 1.4, laid out again in release 1.5) is the same block for the smaller slot
of the 60-channel card's next chip, at 144 MHz only. Its views are built with
``make views PRODUCT=compact`` into ``build/views/compact/base`` and
``build/views/compact/eco``, and carry the same cell name, ports and port
budgets as the main block's. The figures below come from the compact base's
sign-off in the release run signoff_15 of release 1.5. Both compact revisions
are signed off at 144 MHz, so you can take either.

.. image:: layout_compact_final.png
   :width: 420
   :alt: compact block, bank columns at the west and east edges, logic between them, row M along the south edge

The abstract is a block of 2,461.265 um by 1,538.470 um (3,786,582 um2, 1.6:1).
Place it unrotated, with its west edge towards the front end and its east
edge towards the frame processor across the channel. The core lies about
10 um inside the outline on every side.

===================================================  =====  =========  ======================
ports                                                edge   layer      position (um)
===================================================  =====  =========  ======================
scan_in[6:0], scan_out[6:0], test_mode, scan_en      west   Metal3     y 168.4 to 181.0
rst_n, clk                                           west   Metal3     y 250.7, 251.6
west_data[63:0]                                      west   Metal3     y 731.6 to 784.6
west_first, west_kind[1:0], west_ready, west_valid   west   Metal3     y 785.4 to 788.8
scan_in[7], scan_out[7]                              west   Metal3     y 1,467.5, 1,517.0
reg_wdata, reg_addr, reg_write, reg_clk, reg_req,    north  Metal2     x 205.4 to 278.4
reg_ack, reg_rdata, reg_rst_n
east_data[31:0], east_last, east_ready, east_valid   east   Metal3     y 276.4 to 304.9
VDD, VSS                                             face   TopMetal2  20 straps each
===================================================  =====  =========  ======================

Every signal pin stands on the same edge as the main block's and in the same
order along it, south to north on the west and east edges and west to east
on the north edge, two tracks apart as in the main block (run pins_01). Only
the positions differ, so read them from the abstract, not from the main
block's table.

VDD and VSS are 20 straps each on TopMetal2, 2.2 um wide, running east to west
from x = 10.08 um to x = 2,450.88 um, every 37.8 um in turn, with the lowest
VSS strap at y = 23.84 um to 26.04 um and the lowest VDD strap at y = 61.64 um
to 63.84 um. The block's own static drop at 144 MHz is 1.82 mV (0.152%) on VDD
and 1.19 mV (0.100%) on VSS, with every strap fed.

clk runs at 144 MHz (6.944 ns) and reg_clk at 50 MHz. The port budgets are
the 144 MHz grade's: 3.5 ns for the west stream, 4.3 ns for the east stream
and 9.0 ns for the register port, counted from the mean clock arrival at the
block's registers, which is 2.271 ns at the slow corner, 1.444 ns at the
typical and 0.967 ns at the fast. The port registers' clocks spread over
0.104 ns at the slow corner, and every input port register takes its clock
no more than 30 ps after that mean (``make check-port-clock``).

The compact revision is a metal-only change of the compact base, like the
main block's. Its changed nets were routed on Metal2 to Metal4. Metal1
changes where the router reaches the cells' pins, and Metal5 and Via4 where a
removed dead net or the one changed net with Metal5 wire in the base had wire
(``scripts/eco_masks.py`` on the two DEFs, run eco_08), so an order of the
compact revision names these masks as changed and every other mask as the
compact base's:

==============================  ===================================================
masks of the compact revision   changed
==============================  ===================================================
Metal1 to Metal5                yes: the change's wiring on the base's dead and
                                spare cells, and the dead nets' wires removed
Via1 to Via4                    yes
TopVia1, TopMetal1, TopVia2,    no: the compact base's
TopMetal2
Cont, GatPoly, Activ, wells,    no: the same cells in the same places
implants and every other
layer below Metal1
==============================  ===================================================
