Speed grade
-----------

The block has two speed grades. One layout is built with the core clock at
144 MHz, and that layout is signed off at 144 MHz and at 115 MHz, so both
grades ship the same GDS. The two grades' functional constraints differ only in
the period of clk. The port budgets are set in nanoseconds, so at 144 MHz the
ports leave a smaller part of the cycle to the logic inside the block.

==================================  ==================  ==================
target                              115 MHz grade       144 MHz grade
==================================  ==================  ==================
clk period                          8.695 ns            6.944 ns
clk uncertainty, setup and hold     0.26 and 0.05 ns    0.26 and 0.05 ns
reg_clk and scan shift periods      20 and 40 ns        20 and 40 ns
west, east and register port        3.5, 4.3 and 9 ns   3.5, 4.3 and 9 ns
frame latency                       40,000 cycles       40,000 cycles
frame interval                      47,916 cycles       48,000 cycles
channels per 20 ms                  48                  60
workload power, typical corner      37.0 mW             46.3 mW
==================================  ==================  ==================

The power limit of the 144 MHz grade is the 115 MHz grade's energy per cycle,
37.0 mW times 144/115.

Run signoff_10 signed off the 144 MHz base of commit b6069a7 at both grades.
Every check passed or was not applicable at both grades, except the record
check, because runs/signoff.csv still holds the figures of release 1.2 and no
row for the 144 MHz grade.

=======================================  =================  =================
figure, run signoff_10                   at 115 MHz         at 144 MHz
=======================================  =================  =================
setup, functional mode, slow corner      +2.348 ns          +0.597 ns
hold, functional mode, fast corner       +0.062 ns          +0.062 ns
recovery, slow corner                    +2.925 ns          +1.174 ns
setup, scan shift, slow corner           +24.889 ns         +24.889 ns
workload power, typical corner           35.21 mW           43.98 mW
static IR drop, VDD and VSS              0.103 and 0.059%   0.129 and 0.073%
frame latency and interval, cycles       30,902 and 29,756  30,902 and 29,756
=======================================  =================  =================

The worst setup path at both grades runs from east_ready into
u_output.east_data[9] (section Ports).

The release base differs from that of run signoff_10 by its spare pool
(section Spare cells), which moved the placement and the tree. In the release
run signoff_11 the base has +0.493 ns of setup at 144 MHz and +2.244 ns at
115 MHz, +0.072 ns of hold, and draws 43.48 and 34.80 mW. Its worst setup path
runs from a chip bank's request register into the macro's enable, because its
SRAM branch leads the registers by 1.701 ns at the slow corner (1.394 ns in
run signoff_10). The run record signoff_11 gives the figures against release
1.2 at both grades. Release 1.9's base, built again from the mended input
unit and register port, has +0.521 ns of setup at 144 MHz and +2.272 ns at
115 MHz, +0.082 ns of hold, and draws 43.81 and 35.07 mW (run signoff_19).
Its worst setup path runs from the core reset synchronizer into a bank's
write clock gate.

Paths at placement
~~~~~~~~~~~~~~~~~~

``make classes`` times a layout stage in the functional mode at the grade of
the layout, and puts the worst path of each endpoint into the first class of
the table that fits it. With ``CLASS_LIMIT=1.0`` it also lists the endpoints
that pass by less than 1 ns. Run place_04 is the placement of the 144 MHz
base, timed with ideal clocks and wires estimated from the placement, before
the clock tree and the repair that follows it.

==================  ===========================================  =======  =======  ===========  ===========
class               path                                         within   below    worst,       worst,
                                                                 1 ns     0        place_04     signoff_10
==================  ===========================================  =======  =======  ===========  ===========
clock-gate enable   ends at the enable of a clock gate           0        0        over +1 ns   +0.649 ns
reset release       ends at a reset pin, or starts at a reset    13       0        +0.874 ns    +1.174 ns
                    synchronizer
macro access        starts or ends at an SRAM macro              725      576      -0.449 ns    +0.677 ns
port budget         starts or ends at a port                     34       0        +0.545 ns    +0.597 ns
wire length         wires take over 30% of the delay, or one     35       0        +0.337 ns    +0.769 ns
                    hop is over 250 um
logic depth         any other path                               13       0        +0.603 ns    +0.711 ns
==================  ===========================================  =======  =======  ===========  ===========

The last column gives the worst path of the class at sign-off, at 144 MHz and
the slow corner. At 115 MHz each of these paths has 1.751 ns more. The
finger-lock revision's paths through spare cells are a class of their own,
which the subsection Finger-lock revision at 144 MHz below treats.

Macro access
  All 576 failing endpoints are read-data registers of the nine chip banks,
  the worst g_finger[1].g_bank[0].u_chip_bank.u_sram.read_data[63] at
  -0.449 ns. The kit's slow Liberty gives the 512x64 macro about 6.4 ns from
  A_CLK to A_DOUT at light load, which with setup, uncertainty and the 5%
  derate is more than the cycle. With ideal clocks these paths get no credit
  for the SRAM branch of the clock tree. The fix is that branch (section Clock
  tree), which reaches the macros 1.39 ns ahead of the registers at the slow
  corner in the final layout, so the read paths pass once the tree is built.
  At sign-off they keep +0.786 ns. The lead is taken from the paths into the
  macros, whose worst is A_WEN of g_finger[2].g_bank[2] at +0.677 ns. The
  read paths of the four smaller macros pass at placement by 0.91 ns or more.

Wire length
  The decoder's branch registers take the channel LLR memory's read data from
  row M, 745 um away in one hop (branch_sum_negated[9] at +0.337 ns), and the
  combiner takes finger 0's lane products from channel A through the gaps
  between the banks, 463 um away. The timing-driven placement and the repair
  after the tree buffer these wires. At sign-off the combiner keeps +0.769 ns
  and the branch registers +1.094 ns.

Port budget
  east_ready feeds 33 of these endpoints, at +0.658 ns, and scan_out[1]
  (+0.545 ns) is driven from the last flop of its chain in channel A, 1,610 um
  from the west pin in one hop. Section Ports treats east_ready. The repair
  buffers the scan output's wire, and the scan outputs keep +1.317 ns at
  sign-off.

Logic depth
  The class holds eight u_decoder paths from pair_best to pair_distance, four
  in the demapper and one in finger 0's weighting multiplier. Each is one deep
  operation in a stage, a four-way compare of 12-bit metrics with carry trees,
  a difference with its saturation, or an 8 by 8 product. The RTL already
  keeps one such operation to a registered step, and sizing does the rest.
  The decoder paths are the first normalization stage after the
  add-compare-select loop, not the loop (section Add-compare-select budget).
  At sign-off the worst is g_finger[2].u_finger.product_i[1][15] at
  +0.711 ns, the demapper keeps +0.770 ns and pair_distance +1.097 ns.

Reset release
  The core reset synchronizer releases on a clk edge, so the release must
  reach every reset pin within one cycle, through a buffer tree that spans
  the core. At placement the worst are u_encoder.packed_bits and the east
  port registers. The repair buffers the tree, and at sign-off the worst
  recovery is +1.174 ns, after the test-mode multiplexer and 21 buffers. The
  same release also enters the enable of every clock gate, where it comes
  closer (next class).

Clock-gate enable
  No enable path is within 1 ns at placement, because ideal clocks give a
  gate the same clock arrival as its registers. Once the tree is built, the
  gate's clock leads its registers by the depth of its own subtree, and the
  gating check counts that lead against the enable. At sign-off the worst is
  +0.649 ns, the core reset's term into the read-data gate of
  g_finger[1].g_bank[2], and the worst enable from a register is +1.524 ns
  (u_sequencer.output_owed into the sequencer status gate). The group gates
  stand at the centre of their registers (section Clock gating), which keeps
  their subtrees shallow. The reset term is the first of these paths to bind
  at a faster clock, and it can then be taken from an early branch of the
  reset tree.

Add-compare-select budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder still advances one trellis step a cycle, and its recursion is not
pipelined (section Decoder pass). One cycle of the loop holds, from register
to register:

- the eight 12-bit state registers state_metric, read by four butterflies as
  registers 2m and 2m + 1,
- in each butterfly two compares, each one carry-save level of metric_0, the
  inverted metric_1 and a registered branch offset, then a prefix tree of four
  levels to the carry into bit 11 and the sign bit,
- beside the compares, four 12-bit adders of a state metric and a registered
  branch metric in each butterfly, kept apart so that no adder sits behind the
  select,
- a 12-bit two-way select for each new state, driven by its compare with a
  fan-out of 12,
- the direction multiplexer between the forward and backward order of the
  registers,
- the load gate that puts in the start metrics on acs_load.

That is 8 compares, 16 adders and 8 selects around 96 flops. The branch stage
before the loop registers X + Lp, X - Lp and their negations, so the loop only
adds.

==============================================  ===========  ===========
loop budget                                     115 MHz      144 MHz
==============================================  ===========  ===========
period                                          8.695 ns     6.944 ns
setup uncertainty                               0.26 ns      0.26 ns
clock to Q, sg13g2_sdfrbpq_1                    0.372 ns     0.372 ns
setup, sg13g2_sdfrbpq_1                         0.342 ns     0.342 ns
left for the loop's gates and wires             7.721 ns     5.970 ns
loop slack at sign-off, slow corner             +3.292 ns    +1.541 ns
==============================================  ===========  ===========

The flop's figures come from the kit's slow Liberty (1.08 V, 125 C) at 0.1 ns
clock and data slew and 10 fF on Q, the larger of rise and fall. Sign-off also
derates cells and wires by 5%. The worst loop path at sign-off runs from
state_metric[6][2] to state_metric[3][7] (run signoff_10), so the loop's gates
and wires take about 4.4 ns at the slow corner, derated.

No endpoint of the loop is among the paths within 1 ns of run place_04. The
u_decoder paths that place_04 puts under logic depth run from pair_best to
pair_distance. They form the first normalization stage, which follows the
loop and has a cycle of its own.

Ports
~~~~~

east_ready arrives 4.3 ns after the mean clock arrival at the registers, which
leaves 6.944 - 4.3 - 0.26 = 2.384 ns inside the block at 144 MHz (4.135 ns at
115 MHz), and the capture register's setup comes out of that. It is the one
stream input that feeds logic before a flop. In the output unit it forms
head_free, which is high while the port is empty or its word is taken.
head_free then:

- selects between holding, the spare word and the incoming word for
  east_valid, east_data and east_last (34 registers),
- clears spare_valid,
- and, with east_valid and east_last, sets last_word_sent.

The worst path passes the input buffer and five gates in 1.17 ns and ends at
east_data[9] with +0.597 ns at 144 MHz (run signoff_10), the block's worst
setup path.

The spare register behind the port lets word_ready (the inverse of
spare_valid) come from a flop, so the decision pass never sees east_ready. The
table follows the registers when east_ready falls in the cycle in which word A
is first offered and stays low in the cycle after, while the decision pass
offers words B and C back to back. Each row gives the state during the cycle
and what the edge at its end does.

=====  ==========  ======  ======  =======  ==========  ============================================
cycle  east_ready  port    spare   offered  word_ready  edge at the end of the cycle
=====  ==========  ======  ======  =======  ==========  ============================================
t      0           A       empty   B        1           A holds, B goes into the spare
t + 1  0           A       B       C        0           A and B hold, C is not taken
t + 2  1           A       B       C        0           A is transferred, B moves to the port and
                                                        the spare empties
t + 3  1           B       empty   C        1           B is transferred, C goes straight to the
                                                        port
t + 4  1           C       empty                        C is transferred
=====  ==========  ======  ======  =======  ==========  ============================================

The same holds for any pattern. A word is taken only while the spare is
empty, into the port registers when head_free is high and into the spare
otherwise. The port registers load only when head_free is high, that is when
they are empty or their word is transferred at that edge, and the spare
empties into them at the first such edge. The spare therefore holds a word
only while the port holds one too, no word is written over before it leaves,
and a word leaves the port only at the edge that transfers it. No word is lost
or sent twice. The unit bench output_unit_tb checks this under random and
stalled east_ready (section Sequencing and control).

The west inputs have 3.5 ns, which leaves 3.184 ns inside at 144 MHz. Each
west input goes straight into a flop of the input unit, and west_ready comes
from a flop, so there is no logic at the boundary in either direction. The
input unit registers west_valid and west_ready side by side and decides on a
transfer one cycle later from both, and beat_data takes west_data at every
edge, so each edge at which both are high gives exactly one beat.

============================================  ==============  ==============
port path, slow corner, run signoff_10        115 MHz         144 MHz
============================================  ==============  ==============
east_ready into u_output.east_data[9]         +2.348 ns       +0.597 ns
east_data[21] out                             +3.282 ns       +1.531 ns
west_data[43] into u_input.beat_data[43]      +3.542 ns       +1.791 ns
west_ready out                                +4.287 ns       +2.536 ns
============================================  ==============  ==============

Clock tree and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as section Clock tree describes, with the same targets at
the 144 MHz grade. The SRAM branch's lead comes from the final stage's report
of the layout, because sign-off does not report it. The other figures are
sign-off's, in the functional mode.

==========================================  =====================  ===============  ===============
figure                                      target                 release 1.2,     run
                                                                   signoff_08       signoff_10
==========================================  =====================  ===============  ===============
skew at the registers, slow corner          built to 0.15 ns       0.220 ns         0.200 ns
mean arrival at the registers, slow, fast   none                   2.428, 1.072 ns  2.282, 1.003 ns
SRAM branch ahead, slow, fast               0.55 ns at fast        1.445, 0.614 ns  1.394, 0.583 ns
port registers from the mean, both modes    0.5 ns clk, 0.6 ns     0.137 ns         0.101 ns
                                            reg_clk
clock pin slew, typical corner              at most 150 ps         not listed       52.9 ps
leaves                                      at most seven sinks    1,115            1,117
==========================================  =====================  ===============  ===============

Sign-off holds each register on a port path within the larger of 3% of the
period and 500 ps of the mean arrival, which is the rule for a block with
macros. That is 0.5 ns for clk at both grades and 0.6 ns for reg_clk. In the
functional mode the worst port registers lie 0.073 ns from the mean on clk and
0.007 ns on reg_clk.

Each clock gate is a sg13g2_slgcp_1, whose enable setup at the slow corner is
0.196 ns at 0.1 ns slews. The enable registers sit on leaves of the tree, while
the gate's clock pin is higher up. The gate of front_clk, which feeds the
trunk to channel A, takes its clock near the root, about 1.6 ns ahead of the
registers at the slow corner (run signoff_10). The other gates sit lower, the
group gates at the centre of their registers. The gating check counts that
lead against the enable, which is why the enables come closer after the tree
than at placement (section Paths at placement).

Hold
~~~~

Hold does not depend on the period, so the two grades show the same hold. The
setup repair for 144 MHz sizes up and buffers the late paths, which also
speeds up the short paths that share their cells. The flow therefore repairs
hold after setup, at both corners, 0.1 ns past zero (``HOLD_SLACK_MARGIN``).
The final layout holds 295 hold cells: 70 on register inputs, 192 on scan
inputs and 33 at ports.

==================================================================  ==========
worst hold at the fast corner, run signoff_10                       slack
==================================================================  ==========
scan input, u_transform line[128] into u_decoder.held_parity_1      +0.062 ns
register port, reg_req into u_register_port.request_seen            +0.123 ns
between registers, u_transform line[104] into line[119], stage 1    +0.124 ns
west port, west_data[46] into u_input.beat_data[46]                 +0.131 ns
macro input, A_DIN[36] of g_finger[1].g_bank[2]                     +0.173 ns
==================================================================  ==========

Release 1.2's worst hold was +0.080 ns, west_data[50] into
u_input.beat_data[50] (run signoff_08). The flow's own extraction puts the
worst hold of this layout at +0.080 ns, so sign-off's parasitics take another
18 ps from the repair's margin on the scan paths. The SRAM branch keeps
0.583 ns ahead at the fast corner, above the 0.55 ns that the macros' input
hold needs.

Power
~~~~~

The workload takes the same energy at both grades, 36.80 uJ at 144 MHz and
36.89 uJ at 115 MHz (run signoff_10), so on one layout the power scales with
the clock. The second column is release 1.2's base, built for 115 MHz. The
difference to the third is what building for 144 MHz adds, measured at
115 MHz.

==================================  ===============  ===============  ===============
power, workload, typical corner     release 1.2 at   run signoff_10   run signoff_10
                                    115 MHz          at 115 MHz       at 144 MHz
==================================  ===============  ===============  ===============
sequential                          19.47 mW         19.50 mW         24.34 mW
clock tree and gates                6.80 mW          7.25 mW          9.04 mW
SRAM macros                         4.28 mW          4.28 mW          5.36 mW
combinational                       4.15 mW          4.19 mW          5.24 mW
total                               34.70 mW         35.21 mW         43.98 mW
limit                               37.0 mW          37.0 mW          46.3 mW
==================================  ===============  ===============  ===============

Building for 144 MHz adds 0.51 mW at 115 MHz, or about 0.64 mW at 144 MHz,
0.45 mW of it in the clock tree. The layout has 42,400 placed cells and
792,713 um2 of cell area, against 42,016 cells and 782,449 um2 in release
1.2. Both grades keep about 5% below their limits, 1.79 mW at 115 MHz and
2.32 mW at 144 MHz. Sign-off's activity comes from a run without cell delays,
so glitch power is left out at both grades. The static drop on VDD rises with
the power to 1.55 mV (0.129%) at 144 MHz, which leaves 2.871% of the supply to
the chip's grid.

Synchronizers
~~~~~~~~~~~~~

The resolution time of a stage is the period less the flop's clock to Q and
setup (0.372 and 0.342 ns, as in the loop budget) and less any gate between
the stages. Between the second and third stage of the request toggle stands a
sg13g2_nor2b_1 (0.234 ns), which clears the third stage, and in the
acknowledge toggle a sg13g2_and2_1 (0.192 ns). A synchronizer of three stages
has two such hops, and their times add. The last column is sign-off's setup
slack from the first stage to the second, which also takes off the
uncertainty and the derate.

==========================  =======  ======  =================  ===========  =============  ============
synchronizer                clock    stages  per hop, 144 MHz   total,       total,         first hop,
                                                                144 MHz      115 MHz        signoff_10
==========================  =======  ======  =================  ===========  =============  ============
request toggle              clk      3       6.230, 5.996 ns    12.226 ns    15.728 ns      +5.987 ns
port level                  clk      2       6.230 ns           6.230 ns     7.981 ns       +5.997 ns
core reset                  clk      2       6.230 ns           6.230 ns     7.981 ns       +5.988 ns
acknowledge toggle          reg_clk  3       19.286, 19.094 ns  38.380 ns    38.380 ns      +19.053 ns
core ready                  reg_clk  2       19.286 ns          19.286 ns    19.286 ns      +19.019 ns
port reset                  reg_clk  2       19.286 ns          19.286 ns    19.286 ns      +19.044 ns
core reset on reg_clk       reg_clk  2       19.286 ns          19.286 ns    19.286 ns      +19.050 ns
==========================  =======  ======  =================  ===========  =============  ============

The synchronizers on reg_clk do not change with the grade. The two-stage ones
on clk lose 1.751 ns of their 7.981 ns at 144 MHz.

The MTBF of a synchronizer is e^(t_r / tau) / (T0 f_clk f_data). The kit's
Liberty gives no metastability figure, neither tau nor T0 nor any attribute of
that kind, so no MTBF can be stated from the kit. As an assumption and not the
kit's figure, take T0 = 1 ns and let every input change at 144 MHz, faster than
any of them changes in operation. An MTBF of 1,000 years then needs tau below 152 ps for the
two-stage synchronizers on clk at 144 MHz (196 ps at 115 MHz), below 298 ps
for the request toggle and below 483 ps on reg_clk. Whether the kit's flops
meet this stays open until the kit or a characterization gives tau and T0.

Rules tied to the core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are the rules of the plan and the interface guide that count core
cycles against time. All of them hold at 144 MHz.

===========================================================  ===================  ===================  =====
rule                                                         115 MHz              144 MHz              holds
===========================================================  ===================  ===================  =====
16 core cycles of core_ready low are longer than three       139.1 ns against     111.1 ns against     yes
reg_clk cycles, and than the four reg_clk edges that the     60 and 80 ns         60 and 80 ns
port needs to see the flag fall
the core sees the port level within three clk cycles, and    26.1 ns against      20.8 ns against      yes
the port writes a new access no sooner than four reg_clk     60 ns                60 ns
edges after reg_rst_n rises
a path that crosses between the clocks settles within one    bound 8.695 ns,      bound 6.944 ns,      yes
core period, well inside its two or three destination        slack +4.122 ns      slack +2.371 ns
cycles
the held access settles within that bound, and the core      26.1 ns against      20.8 ns against      yes
reads it at least three core cycles after the request        8.695 ns             6.944 ns
toggle changes
in scan shift the 16 cycles outlast the port's four edges    640 ns against       640 ns against       yes
                                                             160 ns               160 ns
the demapper makes at most one 18-bit compare in a           slack +2.521 ns      slack +0.770 ns      yes
registered step (section Combiner, transform and demapper)
===========================================================  ===================  ===================  =====

The slack of the crossings is that of their worst path, the held access into
u_sequencer.access_read_data, and the demapper's is that of its worst path,
both at the slow corner (run signoff_10). The 16 cycles keep 31 ns over the
four edges at 144 MHz, against 59 ns at 115 MHz. The cycle
counts of the register port, the passes and the windows do not depend on the
period, and a core register access takes no more reg_clk cycles at 144 MHz
than at 115 MHz, because only its core part is shorter.

Finger-lock revision at 144 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision stays a change of the metal and via masks (section Finger-lock
revision), and its logic is again made of dead cells of the replaced logic and
of spare cells. Its synthesis now runs at 6.944 ns, which maps the patch onto
kinds that release 1.2's pool did not hold (a21o, nand2b, nor2b, nor4 and
or3). With release 1.2's pool on the 144 MHz base, 11 patch cells found no
cell of their kind within reach (run eco_05a). Barring those kinds in the
revision's synthesis mapped every cell but left the revision 1.88 ns short at
144 MHz and 0.13 ns short even at 115 MHz (run eco_05b).

The revision's worst paths run from the estimator's window and held registers
into estimate_write_data and estimate_address, through six to eight cells of
the base and eight to ten patch cells. Placed where their pins want them, the
patch cells leave these paths 2.0 ns of slack by the placement estimate, but
each patch cell is a cell of the lowest drive, and a long wire behind it costs
about 0.3 ns per 100 um at the slow corner, twice that where it ends on a
register's data pin, whose setup grows with the slew. Sign-off's extraction
reads the slow corner at max RC, 1.12 times the rules' nominal
capacitance, and the stage now does the same (run eco_06). Eight patch
cells in a row can therefore stand on average no more than about 60 um from
the middle of their pins, and a cell on such a path needs a spare of its kind
within that distance. On a square grid the nearest group lies at most one
pitch away, so the dense groups stand 70 um apart, against 115 um in release
1.2, and cells off the worst paths may still take spares up to the reach of
250 um.

The pool is therefore planned again in the base (section Spare cells). The
dense region is the same, but the groups stand on the 70 um grid, and each
holds one cell of every kind that the revision's synthesis uses at 6.944 ns,
two inverters, a NAND2 and a NOR2 of drive 2 for the nets with most loads, and
four buffers, two of drive 2 and two of drive 4. The buffers replace the
second o21ai and the xor2 of the earlier dense group, which the change did not
take, so that the group keeps 31 cells. A trial that added two more buffers
to the group instead moved the base's placement enough to leave one track of
overflow in the global route (run eco_05f).

The stage maps the patch in three steps.

1. Every patch cell on a path with less than 3 ns of slack by the placement
   estimate, with the unmapped cells at the middle of their pins, takes the
   free dead cell or spare of its function nearest to the middle of its pins.
   The worst paths go first, 16 cells at a time, and the timing is estimated
   again after each 16, so that each cell takes the place that its mapped
   neighbours leave it. A cell that drives more than three loads counts a
   spare of higher drive 20 um nearer.
2. The rest take dead cells within 200 um, the nearest pairs first, then
   spares within 250 um, the cell with the fewest candidates first, then dead
   cells within 250 um, as in release 1.2.
3. The setup mend. While a path has less than 0.45 ns of slack on the base's
   extraction at max RC, with the changed nets estimated, the changed net on
   it with the longest stage delay, among nets of 40 um or more driven by a mapped cell of drive 1, gets the
   free spare buffer of drive 2 or 4 that lies on its way from the driver to
   the loads with the least detour, at most 40 um, and the buffer then drives
   the net's loads.

Each step was judged on its own run, against the same base.

=========  ===============================================  ==================  ==================
run        pool and mapping                                 setup, 144 MHz,     setup, 144 MHz,
                                                            the stage's report  sign-off
=========  ===============================================  ==================  ==================
eco_05b    release 1.2's pool, kinds barred                 -1.877 ns
eco_05c    70 um pool, release 1.2's mapping                -0.778 ns
eco_05d    timing order, ranked once                        -0.036 ns           -0.455 ns
eco_05e    ranked again after each 16, buffers near the     +0.221 ns           -0.171 ns
           driver
eco_05h    buffers on the way to the loads                  +0.337 ns           -0.014 ns
eco_05     four buffers in each dense group                 +0.322 ns           +0.0025 ns
eco_06     timed as sign-off times them, mend to 0.45 ns    +0.300 ns           +0.300 ns
=========  ===============================================  ==================  ==================

Release 1.3's run signoff_11 signed the revision off at 144 MHz with
+0.0025 ns of setup and at 115 MHz with +1.754 ns. Its stage had read the
router's nominal extraction at both corners, 0.16 to 0.32 ns kinder than
sign-off. With the stage timing as sign-off does, the same base's revision
signs off with +0.300 ns at 144 MHz and +2.051 ns at 115 MHz, with no cell
added, removed or moved (run eco_06). Five stages found no free buffer within
40 um of detour, so a later change to the same paths still needs spares
nearer to them. Two changes that did not help were left out: a larger buffer distance with a
stronger preference for drive 2 (run eco_05g, +0.104 ns against eco_05e's
+0.221 ns), and a cell's target set midway between its input drivers and its
loads (run eco_05g2, -0.219 ns).

Hold is not mended by the stage. The changed nets' hold paths are reported at
the fast corner, and a miss there would be mended by hand with the dense
group's delay cell (sg13g2_dlygate4sd3_1), put in front of the failing input
as the setup mend puts a buffer. A spare cell is never resized or moved, so a
path that still fails after the mend needs a spare nearer to it, which is the
pool's pitch.

Frame latency and interval
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frame latency and interval are counted in cycles and do not change with
the clock. Run signoff_10's bench measured 30,902 cycles from a frame's first
input beat to its last output beat and 29,756 cycles between frames at full
rate, at both grades.

==========================================  ===========  ============  ============
figure                                      cycles       at 144 MHz    at 115 MHz
==========================================  ===========  ============  ============
frame latency, measured                     30,902       214.6 us      268.7 us
frame latency, limit                        40,000       277.8 us      347.8 us
interval between frames, measured           29,756       206.6 us      258.7 us
interval between frames, limit, 144 MHz     48,000       333.3 us
interval between frames, limit, 115 MHz     47,916                     416.6 us
==========================================  ===========  ============  ============

The latency keeps 9,098 cycles below its limit at both grades, and the
interval 18,244 cycles at 144 MHz and 18,160 cycles at 115 MHz.

Not established
~~~~~~~~~~~~~~~

- The flops' tau and T0, so the MTBF above rests on an assumption.
- The SRAM branch's lead with sign-off's parasitics. The figure above is the
  layout's own extraction.
- The SRAM macros' own cycle limit. The kit's datasheet of the 512x64 macro
  gives a one-cycle access with 6.48 ns from clock to data out at the slow
  corner (1.08 V, 125 C), and its Liberty a minimum pulse width on A_CLK
  (0.4 ns), but neither gives a minimum cycle time, so the 144 MHz grade rests on that access time and the timed read
  paths.
- Glitch power, which a run without cell delays leaves out.

The hand-off views of the release layout state a minimum clk period of
6.220 ns (base) and 6.622 ns (revision) at the slow corner (run signoff_11),
and ``make views`` fails where a model states more than 6.944 ns.
