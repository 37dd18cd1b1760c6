port_clock_02: the port leaf rule on the routed compact base
=============================================================

Release run signoff_14 found the routed compact base against the port leaf
rule (run port_clock_01) at the slow corner. With sign-off's parasitics, 102
of the 250 port register rows were more than 30 ps after their clock's mean:
the west stream's registers up to +75.7 ps and east_ready's up to +59.8 ps.
The fast corner passed. The tree stage's port leaf script had read the same
registers at +22.1 ps at worst, so it changed nothing. This run finds where
the two timings part, and adds a stage that applies the rule again on the
routed block with the extraction that sign-off reads.

Cause
-----

The tree stage was run again in a work folder up to the point where
``flow/port_leaves.tcl`` times the tree, and there every flop's clock arrival
at the slow corner was written out. It gave the base's own figures (clk mean
2.294 ns, latest port register +22.1 ps), with 4 threads. The same arrivals
were then written on the base's cts, grt and final databases with the
placement estimate, and on the final database with sign-off's slow SPEF of run
signoff_14. Lateness is the arrival less the clock's mean. The columns split
the change from the tree stage's figure to sign-off's: the cells that repair,
detailed placement and the hold cells changed after the tree (the estimate on
the final database less that at the tree), the register's own clock path (its
arrival with the extraction less that with the estimate, both on the final
database), and the mean (the estimate's mean less the extraction's).

=====================================  =========  =========  ==========  =======  =========
register (input port, slow corner)     tree       cells      own path    mean     sign-off
                                       estimate   after      wire                 (ps)
=====================================  =========  =========  ==========  =======  =========
u_input.beat_data[30]                  +22.1      -1.1       +21.7       +33.0    +75.7
u_input.beat_data[21]                  +22.1      -1.1       +21.7       +33.0    +75.6
u_input.beat_data[31]                  +21.9      -1.1       +21.8       +33.0    +75.6
u_input.beat_data[47]                  +21.8      -1.1       +21.8       +33.0    +75.5
u_input.beat_data[27]                  +21.7      -1.0       +21.7       +33.0    +75.3
u_input.beat_data[25]                  +21.4      -1.1       +21.4       +33.0    +74.7
u_input.beat_kind[0]                   +21.0      -1.2       +16.0       +33.0    +68.8
u_input.beat_kind[1]                   +21.1      -1.2       +15.9       +33.0    +68.7
u_input.beat_data[45]                  +18.8      -1.1       +14.0       +33.0    +64.8
u_input.beat_data[22]                  +19.8      -0.9       +12.9       +33.0    +64.8
u_output.east_data[17] (east_ready)    +9.6       +0.8       +16.4       +33.0    +59.8
=====================================  =========  =========  ==========  =======  =========

Over all 183 port registers the cells changed after the tree move lateness by
-1.5 to +1.5 ps, and nothing after the cts stage moves it by more than
0.5 ps. The mean counts the same 7,101 clk flops and 123 reg_clk flops in the
tree stage and in the check (macros, clock gates and the spare flops, whose
clock pins are tied, are left out of both), so the reference does not change
its members. The whole difference is the wire model. The extraction puts the
clk mean 33.0 ps earlier than the estimate (2.263 against 2.296 ns) and the
reg_clk mean 3.7 ps earlier, while the far port registers' own paths come out
up to 21.8 ps later. On the path of u_input.beat_data[30] the Metal5 trunk
clknet_1_0_0_clk (431 um on Metal5) reads 49.3 ps of wire by the estimate and
38.3 ps by the extraction, but the sg13g2_buf_2 that drives clknet_6_9_0_clk
takes 216.3 ps by the estimate and 238.5 ps by the extraction. On the path
of u_output.east_data[17] the sg13g2_buf_2 of clknet_11_2__f_clk goes from
172.5 to 191.4 ps and the leaf from 206.0 to 218.2 ps. The trunks, which
every register shares, read slower by the estimate and the weak branch
buffers in front of channel A1 and row M read faster, so the far registers
lose on both counts. The router's own SPEF agrees with neither (+50.3 ps for
beat_data[30]).

Three estimates were tried against the extraction on the final database, to
see whether the tree stage could be made to agree within 10 ps:

- ``set_wire_rc -clock`` at 3.03 ohm/um and 0.1275 fF/um, the routed average
  of the 1,705 clock nets (189,685 um) in sign-off's slow SPEF: no arrival
  moved, because the estimate prices clock nets by the layers on which they
  will be routed, not by the clock wire value.
- ``set_layer_rc`` at those values for Metal2 to Metal5: the clk mean moved
  317 ps later, the east registers to -52 ps and the west ones to +24 ps,
  against +60 and +76 ps.
- ``estimate_parasitics -global_routing`` on the grt database: the west
  registers at +29.0 ps and the east ones at +48.1 ps, against +75.7 and
  +59.8 ps.

The error has opposite signs on the trunks and on the weak branch buffers,
and a wire value fitted to this base would not carry to the next one, so the
rule is applied again after detailed routing instead.

Fix
---

In the compact flow, the route stage now runs ``route-port-leaves`` between
detailed routing and fill. Each round writes the routed database as DEF,
extracts it with ``flow/eco_extract.tcl`` at the factors of
``ECO_RC_CORNERS`` (slow 1.12, fast 0.88), and runs ``make check-port-clock``
on that database and extraction. When the check passes, fill and the final
stage follow. Otherwise ``flow/port_leaves_routed.tcl`` sources
``flow/port_leaves.tcl`` with the extraction of both corners read in. Nets
whose pins the script changes are estimated from placement until the next
round, a resized cell keeps its nets' extraction, and only the resized or
new cells are legalized, every other cell being held in place. The script
aims at 25 ps (``PORT_ROUTE_LIMIT``), keeps a change only if the worst setup
and hold slack stay at least at their values at the start of the round
(``PORT_CLOCK_SLACK_GUARD``),
and routes only the clock nets that it touched. The flow stops after the
fourth check if a port register is still late. The port leaf script gained
one choice, between a stronger leaf buffer and a new leaf: a stronger buffer
on a net of the register's branch, the lowest first. The tree stage's
results do not change (same database, mean 2.294 ns, +22.1 ps). The main
block's build sources neither script, and its route stage runs the same
command with the same inputs as before.

The first check on the rebuilt base, with the stage's own extraction, gave
every port register's arrival equal to that with sign-off's SPEF of run
signoff_14 (250 rows, largest difference 0.0 ps, 102 late). The rounds::

    port clock: FAIL build/compact/layout/route/port_clock/round_1/slow.tsv, 250 registers by port, 102 late
    Port leaves: clk mean 2.263 ns before and 2.261 after, port registers at most +75.7 ps after it before and +24.9 after
    Routed port leaves: 19 clock nets routed again, 0 router and 0 antenna violations
    Routed port leaves: 8 cells resized, 1 added and 1 removed
    port clock: FAIL build/compact/layout/route/port_clock/round_2/slow.tsv, 250 registers by port, 6 late
    Port leaves: clk mean 2.261 ns before and 2.261 after, port registers at most +40.2 ps after it before and +25.4 after
    Routed port leaves: 3 clock nets routed again, 0 router and 0 antenna violations
    port clock: PASS build/compact/layout/route/port_clock/round_3/slow.tsv, 250 registers by port, 0 late
    port clock: PASS build/compact/layout/route/port_clock/round_3/fast.tsv, 250 registers by port, 0 late
    route-port-leaves: every port register within the rule after round 3

With ``PORT_ROUTE_ROUNDS=1`` on a copy of the detailed route in
``build/port_clock/stoptest``, the stage stopped the flow after the first
check, as it must::

    port clock: FAIL build/port_clock/stoptest/route/port_clock/round_1/slow.tsv, 250 registers by port, 102 late
    route-port-leaves: port registers still late after round 1, see build/port_clock/stoptest/route/port_clock/check_1.log

Round 1 resized the leaf buffers of clknet_leaf_33, 43, 47 and 50 and the
branch buffers of clknet_7_1__f, 9_6__f, 10_4__f and 11_2__f (sg13g2_buf_2
to sg13g2_buf_4, the others one or two sizes up), moved 16 registers to
earlier leaves, hung one new leaf (port_leaf_0, on clknet_9_6__f_clk) and
removed the buffer of clknet_leaf_51_clk, which had lost all its sinks, so
the cell count is unchanged. Round 2 moved two more registers and took
port_leaf_0 up to sg13g2_buf_8. Legalization moved the resized cells by
30.1 um at most in round 1 and 4.8 um in round 2. The trials that the slack
guard turned down include sg13g2_buf_8 on clknet_6_9_0_clk, which would have
taken the worst hold slack from 0.057 to 0.054 ns.

Trial
-----

The trial stands on release 1.4's compact base (commit 5109f82), with the
port leaf stage of commit b650fd3 and its script changes added.
``make layout PRODUCT=compact LAYOUT_THREADS=4`` rebuilt the compact base
from the tree stage (same tree, same grt database) in 3 minutes, then
``signoff run signoff/driftwood_demod_compact.toml --only slack --out
build/signoff/pc_trial`` timed it (72 s) and ``make check-port-clock
PRODUCT=compact PORT_CLOCK_SIGNOFF=build/signoff/pc_trial`` passed at both
corners. Sign-off's electrical and clocks checks passed on the same layout
(``--only electrical,clocks --out build/signoff/pc_trial_elec``). Two more
``make layout`` runs from the tree stage, the last with the stage as
committed, gave the same final DEF byte for byte (sha256 4d3e232a...), so the
flow repeats at 4 threads.

=========================================  ===================  ===================
figure                                     signoff_14           pc_trial
=========================================  ===================  ===================
latest input port register, slow           +75.7 ps (west)      +25.9 ps (west)
east_ready, slow                           +59.8 ps             +20.7 ps
reg_clk inputs, slow                       +3.4 ps              +3.4 ps
latest input port register, fast           +14.6 ps (west)      +3.2 ps (reg_clk)
west stream, fast                          +14.6 ps             -2.6 ps
late port register rows, slow and fast     102 and 0            0 and 0
setup, slow corner (sign-off slack)        +0.755 ns            +0.720 ns
hold, fast corner (sign-off slack)         +0.059 ns            +0.064 ns
clk mean, slow and fast                    2.263 and 0.959 ns   2.261 and 0.958 ns
placed cells                               43,377               43,377 (one leaf
                                                                buffer in, one out)
=========================================  ===================  ===================

The worst ten input port registers of signoff_14, before and after, with
sign-off's parasitics of each run:

==========================  ============  ===========  ============  ===========
register                    slow before   slow after   fast before   fast after
==========================  ============  ===========  ============  ===========
u_input.beat_data[30]       +75.7 ps      +18.8 ps     +1.5 ps       -15.7 ps
u_input.beat_data[21]       +75.6 ps      +19.2 ps     +1.5 ps       -14.1 ps
u_input.beat_data[31]       +75.5 ps      +20.4 ps     +1.4 ps       -13.1 ps
u_input.beat_data[47]       +75.5 ps      +20.3 ps     +1.4 ps       -13.3 ps
u_input.beat_data[27]       +75.3 ps      +19.4 ps     +1.2 ps       -13.9 ps
u_input.beat_data[25]       +74.7 ps      +15.2 ps     +0.6 ps       -17.5 ps
u_input.beat_kind[0]        +68.8 ps      +21.6 ps     +0.5 ps       -13.4 ps
u_input.beat_kind[1]        +68.7 ps      +21.4 ps     +0.3 ps       -13.6 ps
u_input.beat_data[45]       +64.8 ps      +23.7 ps     +0.4 ps       -10.7 ps
u_input.beat_data[22]       +64.7 ps      +21.4 ps     +0.5 ps       -13.4 ps
==========================  ============  ===========  ============  ===========

The latest west register after the stage is u_input.beat_data[39] at
+25.9 ps. The output register of west_ready arrives +40.4 ps after the mean
at the slow corner, which the rule leaves free, and adds to that output's
hold.

Commands
--------

The arrivals of the cause ran through the flow's ``run`` target, as the
Makefile runs its layout scripts, with ``NUM_CORES=4`` and a driver in
``build/port_clock/diag`` that is not kept in the repository. It reads a
stage's database and constraints with both corners' libraries, sets
propagated clocks, then either estimates from placement or reads a SPEF, and
writes each flop's clock arrival at the slow corner and each clock net's
driver, load arrivals and routed length by layer. The tree stage's copy ran
the stage's own hooks, with ``repair_timing_helper`` replaced by that dump.
``make check-port-clock PRODUCT=compact
PORT_CLOCK_SIGNOFF=/var/cache/driftwood/rel14build/signoff/driftwood_demod_compact``
gave the figures before.

Not run
-------

- The trial ran sign-off's slack, electrical and clocks checks alone.
  Routing, antenna, DRC, LVS and the other checks were not run on the
  rebuilt base, and neither were its views, the compact ECO revision on it,
  nor the record.
  The stage found no router or antenna violation on the rerouted clock nets,
  and the route stage none left.
- ``make release-1.3-def`` was not run here. The main block's stage inputs
  and its route command are unchanged, and no file that its build reads was
  edited but the Makefile.
- The trial used 4 threads against the release's 8.
- The equivalence checker was not run on the rebuilt netlist. The stage only
  resizes buffers of the clock tree and moves clock pins within the free
  clock's tree.
