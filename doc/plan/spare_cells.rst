Spare cells
-----------

The lock flag may be approved only after the base's masks are made, so the
finger-lock revision must be a change of the metal and via masks on the base's
cells as they stand (section Finger-lock revision). Release 1.1's ECO added 275
cells and removed 121, which would need new base masks. From release 1.2 the
base layout therefore holds a pool of spare cells, which serves that change and
late fixes elsewhere in the block. Release 1.3 plans the pool again for the
144 MHz grade (section Speed grade), with dense groups on a finer grid and of
other kinds. The history below is release 1.2's, and the sections Groups,
Counts and Cost give the pool of release 1.3.

Every cell of the pool, tie cells included, is named spare_*. The pool is added
after global placement and the scan stitching, before detailed placement and
the clock tree, and ``make place`` lists it in
``build/layout/place/spares.tsv`` by name, cell and group. A group is named
spare_d, spare_g or spare_f after its type (dense, grid or flop), followed by
its number.

Sizing
~~~~~~

The pool is sized from the finger-lock change's cells by kind. In release 1.1
(run eco_03) the patch had 475 cells. Dead cells of the replaced logic,
rewired in place, served 249 of them, and 226 were new: 214 gates, 6 tie-high
cells and 6 flops. Repair then added 49 buffers in 44 nets, for two fanout
limits and otherwise for the slew and capacitance of long nets and the
router's guard against coupling. All 275 new cells stood at x 280 to 760 um
and y 155 to 735 um, beside the estimator and the estimates memory. The dense
groups cover that area.

The dense groups and the spare reach of the change (section Finger-lock
revision) were set by trial runs of the change on earlier pools, which the run
record eco_04 gives.

=======  ==================================================  ========================================
run      pool and reach                                      patch cells without a spare
=======  ==================================================  ========================================
eco_04a  first pool: 25 dense groups of 23 spares on a       79
         130 um grid, reach 150 um
eco_04b  first pool, reach 400 um                            2 (an a221oi and a nand4)
eco_04c  second pool: 36 dense groups of 28 spares on a      12, six of them nand2
         115 um grid, two nand2 each, reach 200 um
eco_04d  third pool: 29 spares in each dense group, three    none
         nand2 each, reach 250 um
=======  ==================================================  ========================================

In run eco_04c the change's nand2 cells stood within x 647 to 722 um and y 591
to 718 um, so the later pools have three nand2 cells in every dense group.

The final pool is that of run spares_01. In run eco_04, 250 of the 463 patch
cells took dead cells of the replaced logic and 213 took spares. Every one of
these spares comes from a dense group, and the farthest stands 185.1 um from
the middle of the pins that it connects. The table sets the spares used by the
change, by function, against the 36 dense groups of run spares_01. The buffers
include the five that split nets over the fanout limit. The last column is the
fewest free cells of the kind, dead cells and spares alike, that the stage's
report of run eco_04 finds left within the spare reach of any cell that the
patch took. It is counted before the fanout splits, which took five of the
free buffers.

============  ==============  ==================  ===========  ==================
kind          used, eco_04    dense, spares_01    share        fewest free left
============  ==============  ==================  ===========  ==================
inv           65              252                 26%          23
a221oi        32              108                 30%          5
a22oi         29              108                 27%          7
nor3          19              72                  26%          4
nand2         18              108                 17%          4
buf           17              72                  24%          13
o21ai         7               72                  10%          12
xnor2         7               36                  19%          5
or2           6               36                  17%          3
nand3         5               36                  14%          4
and3          4               36                  11%          5
xor2          4               36                  11%          9
a21oi         3               36                  8%           8
nand4         1               36                  3%           7
and2          1               36                  3%           10
nor2          0               36                  0%           18
dlygate4sd3   0               36                  0%
tie-high      6               36                  17%
flop          6               0                   flop groups
============  ==============  ==================  ===========  ==================

No kind takes more than a third of the dense pool. The a221oi cells come
closest, with 32 of 108. The tie-high row counts loads, because the reset pins
of the six new flops take a free load on the tie-high cells of six dense
groups. The six flops are spare flops of the flop groups (section Finger-lock
revision). Of the 116 spare flops, 18 stand in the dense region in run
spares_01.

The patch also holds 12 cells of kinds that the pool lacks (a21o, nand2b,
nand3b, nor2b and nor4), and in run eco_04 dead cells of the replaced logic
took all of them.

The revision runs no repair, so the pool keeps no share for one. A timing miss
would be mended by hand (section Finger-lock revision), and after run eco_04
the dense groups still hold 55 free buffers and 36 free delay cells, with the
grid groups' buffers and delay cells beyond.

Other common late fixes are served by the grid groups (inverters, NAND, NOR,
AOI and OAI gates, XNOR, multiplexers, buffers and delay cells) and by the
spare flops of the flop groups.

Groups
~~~~~~

There are three types of group.

====================  =====  ====  ====
cell                  dense  grid  flop
====================  =====  ====  ====
sg13g2_inv_1          2      2
sg13g2_inv_2          2
sg13g2_buf_2          2      1
sg13g2_buf_4          2      1
sg13g2_dlygate4sd3_1  1      1
sg13g2_a221oi_1       2
sg13g2_a22oi_1        2      1
sg13g2_a21oi_1        1      1
sg13g2_a21o_1         1
sg13g2_o21ai_1        1      1
sg13g2_nand2_1        1      1
sg13g2_nand2_2        1
sg13g2_nand2b_1       1
sg13g2_nand3_1        1
sg13g2_nand4_1        1      1
sg13g2_nor2_1                1
sg13g2_nor2_2         1
sg13g2_nor2b_1        1
sg13g2_nor3_1         1
sg13g2_nor4_1         1
sg13g2_and2_1         1      1
sg13g2_and3_1         1
sg13g2_and4_1         1
sg13g2_or2_1          1
sg13g2_or3_1          1
sg13g2_xnor2_1        1      1
sg13g2_mux2_1                1
sg13g2_sdfrbpq_1                   1
spare cells           31     14    1
sg13g2_tielo          11     5     1
sg13g2_tiehi          1
cells of a group      43     19    2
====================  =====  ====  ====

The dense group of release 1.2 held seven inverters, two buffers, three each
of a221oi, a22oi and nand2, two each of nor3 and o21ai, and one each of xor2,
nor2 and the kinds above. The group of release 1.3 holds every kind that the
revision's synthesis uses at 6.944 ns, a cell of drive 2 for the inverting
kinds that drive the most loads, and the four buffers of the setup mend
(section Speed grade). The tie-low count of a group follows its input pins.

The spare flop is sg13g2_sdfrbpq_1, the kit's scan flop with reset, as every
flop of the block is.

- Dense groups stand on a grid of about 70 um over the dense region (115 um
  in release 1.2). The
  region is the box from the 10th to the 90th percentile, in x and in y, of
  the places of the registers named u_estimator.* and
  u_estimates.read_data*, grown by 40 um on every side. It is found by query
  from the placed registers. The region is split evenly into the fewest cells
  of at most 70 um a side, with a group at the centre of each. In run
  spares_03 the region spans x 306 to 817 um and y 121 to 734 um, which gives
  8 by 9 cells of about 64 by 68 um, and 64 of its 72 points are used.
- Grid groups stand on a grid of about 300 by 160 um over the whole core.
  The core's width is split evenly into as many columns as 300 um fits into
  it whole, and its height into as many rows as 160 um fits, which gives 8 by
  10 cells of 333 by 166 um, with a group at the centre of each. Points inside
  the dense region are skipped. In run spares_03, 36 of the 80 points are
  used.
- Flop groups stand among the registers of each clock net as it stands before
  the tree is built: the clk and reg_clk port nets and the output of each
  clock gate. A net of n registers gets n / 64 spare flops, rounded to the
  nearest whole number and at least one. Its registers are taken in rows 200
  um high from south to north, and from west to east within a row, and the
  spares stand beside registers evenly spaced along that order. Every gated
  group therefore has spare flops among its registers, and so near its
  leaves. In run spares_03 the 40 clock nets get 116 spare flops, five of them
  among the 294 registers of the estimator symbol gate and one among the 48 of
  the estimates memory's read-data gate.

A point is used only if it lies at least 15 um inside the core, at least twice
the macro halo (40 um) from every macro, and outside every placement
blockage, the partial ones at half density included. The doubled halo keeps
the groups out of the band where the wiring of the macros' pin edges fans
out. All cells of a group are placed at its point and legalized with the rest
of the cells by the detailed placer, so the groups stand in channels A and B
and in the corridor like other logic.

Connections
~~~~~~~~~~~

Every input of a spare gate is tied to a sg13g2_tielo of its own group, with
at most seven loads on each tie cell. The kit's Liberty limits fanout to
eight, so each tie cell keeps one free load for the change, which ties there
the inputs of the cells that it disconnects. The outputs of the spare gates
stay open. Each dense group also has one sg13g2_tiehi with no load, for the
change's constants.

Every pin of a spare flop (D, SCD, SCE, CLK and RESET_B) is tied low, so the
flop is held in reset with Q at 0. Its clock pin is on no clock net, so the
tree builder finds no sink in it. It is in no scan chain, because the chains
are stitched before the spares are added, and it is not on scan_en. The clock
scripts and reports skip every register clock pin that no clock reaches,
which leaves out the spare flops, because their clock pins are tied. A spare
flop that the change uses has its clock pin on a leaf, so it is counted like
any other register. The floorplan check leaves the spare flops out of its
rules for chains and scan enable.

Every spare and tie cell is set dont_touch, so the placement and timing repairs
neither size nor remove it.

Counts
~~~~~~

The base of release 1.3 (run spares_03) holds 216 groups with 2,604 spare
cells and 1,064 tie cells, 3,668 cells in all. Release 1.2's base held 185
groups with 1,730 spare cells and 749 tie cells.

====================  =====  ====  ====  =====
cell                  dense  grid  flop  total
====================  =====  ====  ====  =====
groups                64     36    116   216
sg13g2_inv_1          128    72          200
sg13g2_inv_2          128                128
sg13g2_buf_2          128    36          164
sg13g2_buf_4          128    36          164
sg13g2_dlygate4sd3_1  64     36          100
sg13g2_a221oi_1       128                128
sg13g2_a22oi_1        128    36          164
sg13g2_a21oi_1        64     36          100
sg13g2_a21o_1         64                 64
sg13g2_o21ai_1        64     36          100
sg13g2_nand2_1        64     36          100
sg13g2_nand2_2        64                 64
sg13g2_nand2b_1       64                 64
sg13g2_nand3_1        64                 64
sg13g2_nand4_1        64     36          100
sg13g2_nor2_1                36          36
sg13g2_nor2_2         64                 64
sg13g2_nor2b_1        64                 64
sg13g2_nor3_1         64                 64
sg13g2_nor4_1         64                 64
sg13g2_and2_1         64     36          100
sg13g2_and3_1         64                 64
sg13g2_and4_1         64                 64
sg13g2_or2_1          64                 64
sg13g2_or3_1          64                 64
sg13g2_xnor2_1        64     36          100
sg13g2_mux2_1                36          36
sg13g2_sdfrbpq_1                   116   116
spare cells           1,984  504   116   2,604
sg13g2_tielo          704    180   116   1,000
sg13g2_tiehi          64                 64
all cells             2,752  684   232   3,668
====================  =====  ====  ====  =====

Cost
~~~~

The area below is computed from the cell sizes in the kit's LEF for the cells
of run spares_03.

==============  =====  ==========
group type      cells  area (um2)
==============  =====  ==========
dense           2,752  26,708
grid            684    6,597
flop            232    8,208
total           3,668  41,513
==============  =====  ==========

The pool takes 41,513 um2, 0.94% of the core's 4,432,361 um2 (release 1.2:
28,560 um2, 0.64%). The spares draw no dynamic power, because every input is
constant, and only leakage, which sign-off's power check gives as under 1 uW
in every release.
