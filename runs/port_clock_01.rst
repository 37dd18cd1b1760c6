port_clock_01: a clock rule for the port registers
==================================================

The port budgets count from the mean clock arrival over all registers of a
clock, and the outside device holds its data 0.0 ns past that edge. A port
register whose clock arrives later than the mean therefore loses the
difference from its input hold, and an output register loses it from its
output setup. In release 1.2 the register of west_data[50] took its clock
68 ps after the budgets' reference at the fast corner, and the path became
the worst hold of the block at +0.080 ns (run signoff_08). The tree of
release 1.3 made the case go away (run signoff_11), but no step of the flow
keeps a port register's leaf early. This run adds that rule, a fix for the
tree after it is built, and a check on the routed block.

Rule
----

A port register is a flop whose D input is fed from an input port through
combinational cells alone, or which drives an output port through
combinational cells alone. The ports are west_*, east_* (clk) and reg_*
(reg_clk), without reg_clk and reg_rst_n. Scan inputs, scan outputs and
scan_en are not ports of the rule, and only the D pin counts as a data input.
The arrival is the mean of the early and late rising edge, with propagated
clocks, as the port budgets count it. The clock's mean is taken over its
flops, without macros, clock gates and the spare flops.

Every port register must take its clock no more than 30 ps after the mean of
its clock. The limit is reasoned as follows.

- Lateness at the fast corner, where the input hold binds, is about 0.44 of
  that at the slow corner (mean insertion 1.076 against 2.447 ns on release
  1.3's routed block). The limit of 30 ps at the slow corner is therefore
  about 13 ps at the fast corner, a fifth of release 1.2's 68 ps.
- Hold repair aims at +0.1 ns (``HOLD_SLACK_MARGIN``), and sign-off's
  extraction has taken up to 20 ps of that (+0.080 ns in run signoff_08,
  18 ps in run signoff_10).
  With 13 ps of lateness on top, a port path that repair brought to +0.1 ns
  keeps about +0.067 ns.
- The west inputs have little hold of their own. On release 1.3,
  west_data[50] meets hold at +0.139 ns at the fast corner only through a
  hold cell of 0.121 ns, so every picosecond of lateness must be bought with
  delay cells sized on the flow's estimate.
- The output ports keep at least +1.567 ns of setup at the slow corner
  (east_data[16]), so the input hold binds.
- The tree meets the limit with ease where it is built well: release 1.3's
  reg_clk registers spread over 40 ps in all, and its clk port registers all
  arrive before the mean.

The check applies the same 30 ps at both corners, and the slow corner binds.
Sign-off's own bar on port registers is wider and holds both ways.

Fix after the tree
------------------

``flow/port_leaves.tcl`` is meant to be sourced from a hook after the tree is
built. It uses no file of this project. It finds the port registers by
walking the netlist from each port, times every flop at the slow corner with
the flow's estimate and takes each register later than the limit, latest
first. For each, it tries in turn:

#. a move of its clock pin to one of the three earliest leaves of the same
   clock gate (or the free clock) within 60 um that drive fewer than seven
   sinks, so that the slot kept for ECO flops stays free,
#. a stronger buffer of the same kind on its own leaf,
#. a leaf buffer of its own, of the kind that drives most leaves, on the
   lowest net of its branch that drives fewer than eight loads from within
   60 um.

A change is kept only if the register ends within the limit, no other port
register ends beyond it unless it was there before, and no other flop
arrives more than 10 ps later. The late registers are taken again while a
pass mends any, because a new leaf can take the next register. A leaf buffer
left with no sinks is removed. The placement is then legalized and the
arrivals are reported before and after. The script stops with an error if
any port register is still late. The settings are taken from the environment
(``PORT_CLOCK_LIMIT``, ``PORT_LEAF_REACH``, ``PORT_CLOCK_PORTS``,
``PORT_CLOCK_SKIP``, ``PORT_CLOCK_CORNER``, ``CLOCK_LEAF_SINKS``), with this
block's values as defaults. The main build does not source it.

It was run on a copy of release 1.3's tree (``build/layout/cts``) in
``build/port_clock``, and on two copies in which the leaf of
u_input.beat_data[50] was made weak to reproduce release 1.2's case. Each
run took a few seconds.

=======================================  ==========  ===========  ============  ===================================
database                                 late regs   latest       latest after  changes kept
=======================================  ==========  ===========  ============  ===================================
release 1.3 tree                         8           +31.1 ps     +19.4 ps      two leaf drivers to sg13g2_buf_8
leaf of beat_data[50] to sg13g2_buf_1    15          +55.8 ps     +19.4 ps      the same, and that leaf to buf_2
leaf of beat_data[50] to a delay cell    14          +163.1 ps    +19.4 ps      the same two, a new leaf for seven
=======================================  ==========  ===========  ============  ===================================

Release 1.3's own tree is over the limit by up to 1.1 ps at the flow's
estimate: six east outputs and spare_valid on clknet_leaf_49_clk, and
west_ready on clknet_leaf_28_clk, both leaves of sg13g2_buf_4 with seven
sinks. On the routed and extracted block the same registers arrive 10 to
25 ps before the mean (below), so the estimate after the tree and the
extraction differ by tens of picoseconds here. In the third case the
delay-cell leaf had no early leaf with a free slot within reach, and a
stronger cell of its kind does not exist. The first hang on its branch
(clknet_8_0__f_clk) took u_input.beat_data[55], and the other six joined it
on the second pass::

    Port leaves: u_input.beat_data[55]$_DFF_P_ mended, moved to new leaf port_leaf_0 on clknet_8_0__f_clk, -43.3 ps after the mean
    Port leaves: u_input.beat_data[50]$_DFF_P_ mended, moved to leaf port_leaf_0_net, -37.8 ps after the mean
    Port leaves: clk mean 2.605 ns before and 2.605 after, port registers at most +163.1 ps after it before and +19.4 after

Trials that the script turned down show why the last test is needed. A leaf
buffer hung on clknet_8_5_0_clk, driven by sg13g2_buf_1, delayed the other
east registers below it by up to 70 ps. In every database written, no leaf
drives more than seven sinks, no clock buffer drives nothing, placement is
legal and no fanout, slew or capacitance limit is broken. A second run on
the mended copy of release 1.3 found no late register.

Check on the routed block
-------------------------

``flow/report_port_clock.tcl`` loads the final database with its SPEF (or
sign-off's parasitics of the corner, where they exist) and the functional
constraints, one corner per session. It writes each clock's spread and each
port register with its arrival. ``scripts/check_port_clock.py`` reads those
tables and fails when a port register is more than 30 ps after its clock's
mean. It also fails on a missing table, a line that it cannot read or a
table cut short. Its self-test plays release 1.2's case and must see it
fail::

    port clock: u_input.beat_data[50]$_DFF_P_ (in west_data, clk) arrives 68.0 ps after the mean at the fast corner, over the 30 ps limit
    port clock: FAIL /tmp/tmptcg_zh1v/late.tsv, 4 registers by port, 1 late
    port clock: self-test, one port register 68 ps late: fails, as it must
    port clock: FAIL /tmp/tmptcg_zh1v/missing.tsv is missing
    port clock: FAIL /tmp/tmptcg_zh1v/cut_short.tsv is cut short before its end line
    port clock: FAIL /tmp/tmptcg_zh1v/garbled.tsv:5: '1.14O0' is not a number
    port clock: self-test PASS

A copy of the slow table with u_input.beat_data[50] set 67.5 ps late
failed too, and a missing final database stopped the report with an error.

Result on release 1.3
---------------------

Release 1.3 passes at both corners. Lateness is the latest arrival of the
group less the clock's mean, and the margin is the limit less the lateness.

======================  =====  =============  ============  =============  ============
port group              regs   slow, latest   slow margin   fast, latest   fast margin
======================  =====  =============  ============  =============  ============
clk in west_data        64     -32.2 ps       62.2 ps       -18.3 ps       48.3 ps
clk in west_first       1      -36.7 ps       66.7 ps       -20.3 ps       50.3 ps
clk in west_kind        2      -36.7 ps       66.7 ps       -20.3 ps       50.3 ps
clk in west_valid       1      -32.1 ps       62.1 ps       -18.3 ps       48.3 ps
clk in east_ready       36     -24.7 ps       54.7 ps       -6.6 ps        36.6 ps
clk out east_data       32     -24.7 ps       54.7 ps       -6.6 ps        36.6 ps
clk out east_last       1      -32.5 ps       62.5 ps       -9.9 ps        39.9 ps
clk out east_valid      1      -32.5 ps       62.5 ps       -9.9 ps        39.9 ps
clk out west_ready      1      -9.5 ps        39.5 ps       -8.6 ps        38.6 ps
reg_clk in reg_addr     8      +9.5 ps        20.5 ps       +4.8 ps        25.2 ps
reg_clk in reg_req      36     +10.3 ps       19.7 ps       +5.3 ps        24.7 ps
reg_clk in reg_wdata    32     +10.3 ps       19.7 ps       +5.3 ps        24.7 ps
reg_clk in reg_write    1      +9.0 ps        21.0 ps       +4.5 ps        25.5 ps
reg_clk out reg_ack     2      +6.3 ps        23.7 ps       +3.7 ps        26.3 ps
reg_clk out reg_rdata   32     +10.3 ps       19.7 ps       +5.3 ps        24.7 ps
======================  =====  =============  ============  =============  ============

The clk registers spread from 2.336 to 2.604 ns (mean 2.447) at the slow
corner and from 1.027 to 1.143 ns (mean 1.076) at the fast corner. The
reg_clk registers spread from 0.400 to 0.439 ns (mean 0.429) and from 0.174
to 0.190 ns (mean 0.185). The 183 port registers stand in 250 rows, because
a register can serve more than one port (east_ready and east_data both reach
u_output.east_data, reg_req and reg_rdata both reach
u_register_port.reg_rdata). The tightest margin is 19.7 ps, on reg_clk, at
the slow corner.

Commands
--------

The check ran through the project's Makefile with a second makefile that
holds the ``check-port-clock`` target, so that the Makefile was unchanged::

    make -f Makefile -f check-port-clock.mk check-port-clock \
      PORT_CLOCK_LAYOUT=build/layout PORT_CLOCK_DIR=build/port_clock/release_1_3

The fix ran through the flow's ``run`` target, as the Makefile runs its
layout scripts (``$(ORFS) $(LAYOUT_TOOL_VARS) run``, with
``WORK_HOME=build/port_clock/work`` and ``NUM_CORES=4``). The cts database
and constraints were copied into that work area's results as
``leaves.odb`` and ``leaves.sdc``, and ``RUN_SCRIPT`` named this driver::

    source $::env(SCRIPTS_DIR)/load.tcl
    load_design $::env(LEAVES_ODB) leaves.sdc
    source flow/port_leaves.tcl
    write_db $::env(LEAVES_OUT)

The weak leaves were made by a driver that loads ``leaves.odb``, swaps the
master of the leaf buffer of u_input.beat_data[50] (clkbuf_leaf_21_clk,
sg13g2_buf_4) for sg13g2_buf_1 or sg13g2_dlygate4sd1_1 with ``swapMaster``
and writes the copy.

Not checked
-----------

- Sign-off's parasitics of this layout (``build/signoff/driftwood_demod_144``)
  were not present, so both corners used the flow's own SPEF of
  ``build/layout/final``. The fast corner is thus timed with the same
  parasitics as the slow one, not with minimum RC.
- The mended databases were not repaired, routed or signed off, and their
  setup and hold after the change are not known. The moves stay within one
  clock gate's tree, so the function is unchanged, but no equivalence check
  was run on them.
- The script ran in the place and route tool only. It keeps to OpenROAD's
  commands, but the open OpenROAD cannot read this tool's databases, so it
  was not run there.
