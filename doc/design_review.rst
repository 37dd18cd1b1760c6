Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and who worked concrete cases through it. A
second reading of the plan added three cases on the register port's resets and
on the channel LLR memory's layout. A later reading, after the base revision
was built, took the decision rule of DR-14 and the plan of the finger-lock
revision, and added DR-15. The clock gating of release 1.1 changed the
architecture again, and one more reviewer, given only the requirements and
the plan, worked its cases through it (a gate that closes as its group's last
load lands, a core reset mid-frame, a register access that meets a closed
gate, scan shift and capture with gates closed, the finger-lock revision's
flops on gated leaves, and the SRAM branch behind a gate), which added DR-16
to DR-23. Release 1.2 changed the physical plan with a pool of spare cells
and a metal-only finger-lock revision, and one more reviewer, again given only
the requirements and the plan, worked seven cases through it (a new flop with
no free leaf in reach of a spare flop, a hold miss that only a resized cell
would mend, a disconnected cell left with floating inputs, spare groups in
the channels, a new flop stitched between a free-running and a gated flop,
unused spare flops in scan, and a kind that the patch needs and the pool
lacks), which added DR-24 to DR-36. Release 1.3 added a 144 MHz grade on the
same layout and planned the spare pool and the revision's mapping again, and
one more reviewer, given only the requirements and the plan, worked nine cases
through it (a path that meets at placement and fails once the tree is built
next to an SRAM, the add-compare-select loop at the slow corner with OCV after
routing, east_ready falling in the cycle a beat is offered and in the cycle
after, a clock gate whose enable comes from a flop on the far side of the
core, a patch cell whose nearest spare of its kind is beyond the plan's reach,
a hold path made worse by a setup upsize, the same layout at 115 MHz against
its power goal, the register-port synchronizers at 144 MHz, and the reset
release of each domain), which added DR-37 to DR-50. Release 1.4 laid the block out again in the
compact derivative's smaller slot, and one more reviewer, given only the
requirements and the plan, worked nine cases through it (the farthest chip
bank's word into the combiner, a channel where two macros' pin edges face
each other, the west stream once the corridor moves, a patch cell whose
nearest spare of its kind is beyond reach, the IR drop at the macro corner
farthest from the straps, a hold path made worse by a setup upsize, the skew
between a bank's registers and its finger's across a macro, east_ready once
the east side moves, and the spare pool in a band at its density limit),
which added DR-51 to DR-58. The IR drop and the hold case found no fault.
Release 1.5 moved the compact's estimates memory, planned its spare pool from
the finger-lock patch, ordered its pins as release 1.3's and applied the port
leaf rule on the routed block, and one more reviewer, given only the
requirements and the changed plan, worked five cases through it (a later
change elsewhere against the fitted pool, a hold path at the fast corner after
the port clock stage, the ordered pins at the bank rows' inner corners, a
gcell that overflowed at global route after the detailed route, and the
estimates memory's new place against the decoder's memories), which added
DR-59 to DR-70. Release 1.6 adds the extrinsic scale revision, and one more
reviewer, given the requirements, the plan and the change's description, worked
five cases through its RTL and its layouts while they were being built (a write
in the cycle in which a frame's decoding starts, the scan link of a new flop at
the fast corner, a patch cell in the compact decoder region, the revision's
nets where they cross the finger-lock revision's, and an unassigned address
with the CONTROL bits above the field), which added DR-71 to DR-77. The
reviewer read the layouts and timed them with the open timing tool, and ran no
flow or sign-off. Release 1.7 builds the change as an all-layer revision, and
one more reviewer, given the requirements, the plan and the revision's
description, worked five cases through it (a new cell in the decoder region
with fill removed beside it, a new flop on an existing clock leaf, the scan
chain that takes a new flop, the make targets after the split and the masks
against the shape-by-shape measure), which added DR-78 to DR-82. That
reviewer parsed the DEFs and GDS files and timed the layouts of commit
e167ead with the open timing tool, and ran no flow or sign-off. The
clock-leaf and scan cases found no fault: the other sinks of the four leaves
take their clock 2.4 to 6.5 ps later at the fast corner, their hold changes
by at most 7 ps, and the new scan links hold by 0.185 ns or more in shift
mode at the fast corner. Release 1.8 makes the flow safe to rerun with
``make -j``, after a stopped build and on another machine, and one more
reviewer, given the README, the Makefile, the make includes and the tools
guide, tried the block as a new user would in a clean clone of commit
576a605, by reading and with dry runs only: every target that the README
lists, alone and after ``make clean``, with ``-n`` and with ``-n -j2``, a stage
stopped part way, a change to one constraint file, one RTL file and one ECO
patch, and ``build`` as a folder and as a link. That review and the work on
the release added DR-83 to DR-95. Some rows stay open where their fix
column says so, and the README lists them. DR-96 and DR-97 are faults at the
ports of input_unit and register_port, which every revision and both products
share, found after release 1.8 by trials from the ports against the interface
guide. Release 1.9 mends both and lays out every revision again.
Every other finding below was fixed in the plan before its RTL was written, or
with the RTL or the flow where the row says so, and no requirement was eased.
The last column names the testbench run, unit test or flow run that covers the
finding. The testbench runs are described in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The weight of symbol n needs the correlation of symbol n + 1, which the
       estimator reader finished in the very cycle the combiner started symbol
       n. The loop through the estimates memory and the smoothing takes 10 to
       13 cycles, so every symbol of iterations 2 to 6 got a late weight or
       stalled. At four lanes the two readers also met on one bank.
     - serious
     - The estimator reader takes its symbol in a burst of 16 reads once the
       combiner reader has left that bank, which leaves about 14 cycles for
       the loop. The front pass schedule is fixed cycle by cycle. At four
       lanes the window stays at 32 cycles, so the stall is counted in the
       frame timing.
     - Testbench run workload and the case run's cases noisy and marginal
       (bit-exact output, where iterations 2 to 6 change the result), the front pass unit test
       (weights and correlations of every symbol), the assertions of one
       access a cycle on every chip bank, and the workload run's latency.
   * - DR-2
     - Code 2 needed the systematic LLR at word pi(k) and its parity LLR at
       word k in the same cycle, and the decision writes and the re-encoder's
       reads came on top, which is two or three accesses a step on a
       single-port macro.
     - serious
     - Code 1 writes Ls + e into field 1 of the two-port extrinsic memory, so
       code 2 reads only word k of the LLR memory. Decisions are written in the
       decision pass as one masked word a step.
     - Bit-exact output in every testbench run, the decoder's unit test, and
       the top's assertion of at most one access a cycle on each single-port
       macro.
   * - DR-3
     - With Ls = 60, La = 60 and Lp = 20 two branches differ by 140, which an
       8-bit modulo compare reads as -116, so the recursion kept the wrong
       survivor. 223 steps of eight 11-bit metrics did not fit the 256x64
       macro either.
     - serious
     - 12-bit recursions with modulo compare. Stored forward metrics are the
       distances below the step's best, limited to 8 bits, and the backward
       metrics are normalized the same way before the LLR sums.
     - The testbench case run's case clean (a converging frame with saturated LLRs and a
       priori values), the decoder's unit test cases clean_saturated and
       widest_spread, and the model's width assertions.
   * - DR-4
     - In iteration 1 of a frame, code 1 read the previous frame's final
       extrinsics, so the early decisions followed the previous frame's bits,
       and after reset it read unknown SRAM contents.
     - serious
     - The a priori input of code 1 is forced to zero in the first iteration.
     - The testbench case run's case opposite (back-to-back frames with complementary data)
       and the gate-level runs from random starts.
   * - DR-5
     - With the west side open after the last front pass, an east stall of
       more than about 6,800 cycles let the next frame's first decoder pass
       overwrite decisions that were still being sent.
     - serious
     - A frame's first front pass starts only after the previous frame's last
       output word is accepted, and the last decision pass stalls with the
       east side.
     - Testbench run east_stall (east_ready low for longer than a frame, every
       word checked) and the sequencer's unit test.
   * - DR-6
     - After a core reset alone the cleared acknowledge toggle matched the next
       request toggle, so reg_ack rose for an access the core never made, or
       the access ran twice. A register-port reset alone made the core run an
       access nobody issued.
     - serious
     - Each side takes the other's reset as a synchronized level, one stage
       ahead of the toggle, and clears its toggles synchronously while it is
       low. Core accesses stay pending across a core reset and are sent again.
       reg_ack of a core register rises only for the outstanding sending.
     - Testbench runs core_reset, port_reset and reset_window, and the
       register port's unit test with a synchronizer that resolves late at
       random.
   * - DR-7
     - With tie cells and mapping overhead the two-lane count lands above
       31,000 cells, and one lane comes nearer but gives about 49,500 cycles of
       latency and a 48,070-cycle interval.
     - serious
     - LANES is 2 or 4 only, and 4 only if it comes nearer 31,000 cells with the
       latency met. Otherwise the planned size is corrected to the count.
     - The first synthesis's cell counts (plan, section Size) and the
       workload run's latency and interval figures.
   * - DR-8
     - With clock leaves of eight sinks and the kit's fanout limit of eight on
       clocks, each of the finger-lock change's three flops would make a leaf of
       nine, or join a far leaf behind another unit's gate.
     - serious
     - Leaf clusters hold at most seven sinks, so every leaf keeps a free slot.
     - The clock tree report of sinks per leaf (run cts_02: 1,061 leaves,
       none over seven sinks), the ECO's report of each new flop's leaf, and
       the electrical and frozen checks of run eco_02, in which the six new
       flops joined leaves that then hold at most eight sinks.
   * - DR-9
     - scan_en held constant in both modes fails sign-off's check of an
       inserted enable, and the scan_en net went untimed with no hold repair.
     - serious
     - test_mode is held (0 in func, 1 in shift), and scan_en is 0 in func and
       a timed input in shift. test_mode bypasses the reset synchronizers and
       holds the SRAM enables low, and scan_en opens the clock gates.
     - Sign-off in shift mode (constrained, slack) and the scan shift
       simulation through every chain.
   * - DR-10
     - The macros' constant pins take about 2,400 tie cells, which the size
       estimate left out.
     - minor
     - Added to the size estimate.
     - The first synthesis's cell counts.
   * - DR-11
     - A register-port reset alone clears the port's request toggle and the
       core's synchronizer stages at unrelated times, and a core clock edge in
       between sees a pending request while the address and data may be
       clearing, so the running core can take a false or partial write.
     - serious
     - The core takes the port's reset as a level through two stages and the
       request through three, blocks accesses while the level is low and then
       clears its stages synchronously. The held address and data registers
       have no reset.
     - Register port unit test (port reset with both toggles at 1 while the
       core runs) and testbench run port_reset.
   * - DR-12
     - A core reset during a register access cleared both toggles, so a port
       that compares toggles acknowledged a write that never happened, and a
       port that waits for an edge hung. An access begun during a core reset
       failed the same way.
     - serious
     - The access stays pending in the reg_clk domain and is sent only while
       the synchronized core-ready flag is high, and again after any core
       reset. The flag rises 16 core cycles after the core reset ends, so the
       port cannot miss a short reset.
     - Register port unit test (core reset in mid-access, access during core
       reset, short pulses) and testbench runs core_reset and reset_window.
   * - DR-13
     - Each code's three tail steps send their own systematic and parity bits,
       so 672 coded bits do not fit 223 words of three fields, and code 2's
       tail bits had no place.
     - serious
     - The LLR memory holds 226 trellis words: 220 information words, code 1's
       tail in words 220 to 222 and code 2's tail with its own systematic bits
       in words 223 to 225. The decision pass writes 226 decision words.
     - Bit-exact output in every testbench run, the decoder's and re-encoder's
       unit tests, and the model's self-test of the coded bit order.
   * - DR-14
     - Found by the reference model after the plan was fixed. Decided coded
       bits formed by re-encoding the decided information bits through the
       recursive encoders differ from the sent ones for the rest of the block
       after one wrong bit. In a frame with residual errors most decided
       symbols were then wrong, and iterations 2 to 6 raised the frame error
       rate at 4.5 dB to 0.267, against 0.013 with the coarse weights kept.
     - serious
     - Every coded bit is decided from its own a posteriori LLR. The decoder
       forms the parity and tail decisions in its backward recursions and
       holds them for the decision pass. At 4.5 dB the frame error rate after
       six iterations is then 0.009 (4,000 frames, plan section Performance).
     - The model's error rate run, its self-tests, and bit-exact output of the
       testbench's workload run and of the case run's case noisy.
   * - DR-15
     - Finger-lock revision, iteration 2, finger 1: c(39) = c(40) = c(42) =
       c(43) = 20, and the finger loses lock on symbol 41 only, with a
       correlation of -127. As first planned, the lock bits were read with
       the estimate word of symbol n + 1, after c(n + 2) had been written and
       smoothed, so h(40) and h(42) became -17 instead of 20, and the unlocked
       finger was subtracted on its locked neighbours.
     - serious
     - The estimator reads the estimate word of symbol n + 2 in the free slot
       24, writes c(n + 2) in slot 27 with the held value of c(n + 1) for
       each unlocked finger, keeps the lock bits in the stored word and sends
       the weight in slot 31. The held value before symbol 0 is zero (plan
       section Finger-lock revision).
     - The finger-lock revision's lock-bit testbench run, with the cases
       lock_dr15, lock_edges, lock_finger, lock_symbol and lock_random,
       bit-exact against the model (run eco_02), the revision's front pass
       unit bench on the same cases' traces (``make eco-unit``, every weight
       with its slot, h(40) and h(42) among them), and the model's
       self-tests of the lock rule.

   * - DR-16
     - Finger-lock revision, window n of iteration 2: the revision writes the
       correlation one slot later and sends the weight two slots later
       (counter values 26 and 30 against 24 and 28). The plan gave the
       estimator symbol gate fixed slots 24, 25 and 28, so in the revision
       the weight registers would never load and every symbol would get the
       previous symbol's weight.
     - serious
     - The enable names the schedule's slots (TAKE_PREVIOUS, TAKE_MIDDLE,
       WEIGHT_SEND and the write flag), so the revision's patch, which moves
       those constants, moves the open slots with them. The plan section
       Clock gating gives both revisions' slots. Found after the gated RTL
       was written, where the enable already used the slot names.
     - The revision's lock-bit bench run (bit-exact against the model), its
       front pass unit bench (``make eco-unit``, every weight with its slot)
       and the revision's clock-gate monitor (``make eco-gate-monitor``, with
       the weight slot at 30).
   * - DR-17
     - The expected saving took the whole clock tree's 9.9 mW as leaf power
       below the gates (2.2 uW a closed flop), although the root, the
       trunks, the SRAM branch, reg_clk's tree and the gates' own trees keep
       running. With leaves at 60 to 75% of the tree the total falls to 10.2
       to 10.8 mW and the margin to the 37.0 mW goal to about 1 mW.
     - moderate
     - The plan's saving table now gives the measured power by group of the
       release run beside the estimate, and the estimate states its leaf
       share. The goal is judged on the measured figure only.
     - The power check of the release run and its breakdown by group and unit
       (``scripts/power_breakdown.py``, run signoff_06).
   * - DR-18
     - The plan's open shares disagreed with the frame schedule: the
       estimator symbol gate opens in 12 of 32 slots of a later iteration's
       window (20%, not 10%), the finger symbol gates in 7%, and the channel
       LLR memory is read in 29% of the cycles.
     - minor
     - The saving table gives the open shares that the clock-gate monitor
       counts on the workload run.
     - ``make gate-monitor``, which writes each gate's open share of the
       workload run.
   * - DR-19
     - The finger-lock revision registers the lock bits of the stored word
       (estimate_write_data bits 50 to 48), which the base holds at zero and
       which synthesis would drop, so the revision would add nine flops, not
       six.
     - none
     - No change. Synthesis keeps every register that is constant from
       reset, so those three bits exist in the base and the revision only
       gives them data. The ECO adds the six flops of estimate_middle and the
       estimates memory's read data, on leaves of their own gates.
     - The ECO's patch summary (new registers) and its edit log (the leaf of
       each new flop), run eco_03.
   * - DR-20
     - Scan shift can leave a read-data gate's access flag set. At the first
       capture edge the gate then passes the edge, and up to 64 read-data
       flops take the idle macro's output, which the tester does not know.
     - minor
     - The read-data gates are closed while test_mode is high (RTL changed).
     - The clock-gate monitor's read-data condition includes test_mode, and
       the bench run test_mode holds test_mode high with scan_en low.
   * - DR-21
     - The plan called some gates exact without saying which, and the
       read-data gates opened after every write although a write leaves the
       macro's output (A_REN is low).
     - minor
     - The gate table has a column for the gates whose registers keep the
       values that they would have without the gate. The read-data gates
       follow a read flag (read_issued) that takes the macro's read enable,
       so they open only after reads (RTL changed).
     - The monitor observes A_REN (and B_REN) at the macro pins, and every
       bench run stays bit-exact.
   * - DR-22
     - The plan counted 14 access flags where the 13 memory wrappers add 13.
     - minor
     - The plan gives 13 flops.
     - The synthesized netlist's flop count (7,224 against 7,211).
   * - DR-23
     - The physical plan still described release 1.0's tree (three clock
       gates, its leaf counts, arrivals and SRAM lead), so gating setup and
       hold and the SRAM lead could not be checked against it.
     - minor
     - The physical plan's clock tree section gives release 1.1's tree: the
       gate groups, their arrivals at both corners and the SRAM lead.
     - ``make cts`` report and the release run's clock record in both modes
       (run signoff_06).
   * - DR-24
     - A new flop finds no spare flop within reach of a leaf of its own gate
       with a free slot, and the plan said nothing of that outcome. The
       estimates memory's read-data gate has one spare flop of its own for its
       48 registers and three new flops.
     - minor
     - The stage stops with an error that names the register and its gate,
       and adds no clock cell. A spare flop of any group may serve, within
       250 um of the leaf driver; the stage reports each pair's distance.
     - The ECO's edit report of run eco_04 (the six pairs, 15 to 156 um)
       and the revision's clock and slack checks in run signoff_08.
   * - DR-25
     - A hold miss on a rewired net can only be mended by a cell in series or
       a detour, because no cell may be resized, and the plan named no mend,
       target or stop.
     - minor
     - The plan names the mends of a metal-only change (a spare delay cell or
       buffer in series, a detour on Metal2 to Metal4) and says that the flow
       has no automatic mend. The stage reports the worst paths through the
       changed nets, and sign-off judges them.
     - Run eco_04 needed no mend: hold +0.070 ns at the fast corner in the
       stage's report, and the revision's slack check in run signoff_08.
   * - DR-26
     - A dead cell of the replaced logic that is not reused loses the driver
       of an input when the dead cell that drove it is reused. A missed tie
       leaves a floating gate that LVS, equivalence and timing do not see.
     - minor
     - Such inputs go to the nearest tie cell with a free load within the
       spare reach, else the stage stops. After the edit the stage checks
       that no cell input lacks a driver, and the check first sees one that a
       tie was taken from.
     - The edit report of run eco_04 (94 inputs tied, the longest tie 79 um,
       no input without a driver, the check's probe found).
   * - DR-27
     - Dense groups next to row M stood in the pin edges' fan-out band, and
       the plan did not say whether the half-density blockages at the gap
       mouths count.
     - minor
     - Group points keep twice the macro halo (40 um) from every macro, and
       every placement blockage, partial ones too, keeps groups out.
     - The base's global route (no overflow), DRC, router and timing figures
       of run signoff_08 against release 1.1's run signoff_06.
   * - DR-28
     - The plan did not say where the splice cuts a chain with hold cells on
       its link, nor that the revision writes its own chain order.
     - minor
     - The flop before the new one drives its scan input, and the new flop's
       output takes over the old link with its hold cells. The ECO writes
       the revision's chain order, and its chains may be longer than the
       base's by the number of new flops in them.
     - The revision's scan shift simulation through all eight chains and its
       shift-mode hold check (run signoff_08).
   * - DR-29
     - A patch cell whose kind neither the dead cells nor the pool offer
       within reach stopped the revision, with no way on. The pool was fitted
       to one synthesis result.
     - serious
     - The stage's error names the kinds, and the way on is to bar them in
       the revision's synthesis (ECO_DONT_USE), so that every copied cell has
       spares of its function. The stage reports by kind the fewest free
       candidates left within reach of any patch cell.
     - Run eco_04e: with the kinds that the pool lacked barred, every cell
       mapped. Run eco_04 maps without barring.
   * - DR-30
     - Section Clock gating said the estimator symbol gate's enable does not
       change in the revision, and the finger-lock section said it is
       patched.
     - minor
     - Section Clock gating says that the enable's logic changes with the
       slot numbers and is patched like a register input.
     - The ECO's patch summary lists the gate among its 111 end points, and
       the revision's gating checks pass (run signoff_08).
   * - DR-31
     - The grid and the clock tree lie on layers that the revision changes,
       and the router may move neighbouring wires, so a moved clock wire or a
       removed via of a rail stack would pass every listed check.
     - minor
     - ``make eco-wiring`` proves the revision's supply wiring equal to the
       base's and lists the clock nets that the router moved without the
       change touching them. It is first seen to fail on a copy with one
       supply shape moved.
     - Run eco_04: supply wiring equal, no clock net moved.
   * - DR-32
     - The six spare flops keep their names, while the patched RTL names them
       as registers of the wrapper and the estimator.
     - minor
     - The equivalence check pairs registers by function, not by name, and
       the plan says so.
     - ``make eco-equiv`` and the sign-off command's equivalence check of the
       revision (run signoff_08).
   * - DR-33
     - The repair budget rested on release 1.1's 49 buffers, and the metal-only
       patch's timing was not given.
     - minor
     - The plan gives run eco_04's figures: no timing mend, five fanout
       splits by spare buffers, setup +0.753 ns in the stage's report.
     - The revision's slack and electrical checks (run signoff_08).
   * - DR-34
     - A new flop's scan enable and reset had no reach, and tie-high cells
       stand only in the dense groups.
     - minor
     - Scan enable and the reset's tie-high must lie within the spare reach,
       else the stage stops. A late fix outside the dense region may take an
       unused spare inverter, whose tied input makes its output a constant 1.
     - The edit report of run eco_04 (scan enable and tie-high distances).
   * - DR-35
     - Antenna cure by metal alone could clash with keeping nets off Metal5,
       and the pool holds no diode.
     - minor
     - The routing stage stops on any antenna or router violation. The pool
       holds no diode: a late fix that needs one needs a new base.
     - The route report of run eco_04 (no violation) and the revision's
       antenna check.
   * - DR-36
     - The sizing trials were said to run on the final base, but they used
       other pools.
     - minor
     - Each trial has a run id of its own with its pool, reach and result.
     - The run record eco_04.
   * - DR-37
     - A path into a macro (A_WEN, A_ADDR, A_DIN or A_REN) pays the SRAM
       branch's 1.394 ns lead and about 0.16 ns of clock OCV once the tree is
       built, about 1.55 ns in all. A request path at +1.2 ns in run place_04
       would not be among the paths listed within 1 ns and would end near
       -0.35 ns. The plan treated the read side as the macro class's only
       problem, and section Clock tree gave 4.75 ns of macro-input slack from
       no named run.
     - minor
     - Section Speed grade of the plan states that paths into the macros pay
       the lead after the tree and that sign-off times them at both grades
       (the worst is A_WEN of g_finger[2].g_bank[2]). The 4.75 ns figure in
       section Clock tree is replaced by a measured one. No placement
       constraint was added.
     - The sign-off slack check at both grades (run signoff_11).
   * - DR-38
     - The estimator reader reads one chip bank in 16 consecutive cycles, and
       the slow Liberty gives about 6.4 ns from A_CLK to A_DOUT (6.72 ns with
       the 5% derate) against the 6.944 ns cycle of the 144 MHz grade. The
       read paths pass because the branch lead delays the capture, but nothing
       showed that the macro itself can take an access every 6.944 ns at
       1.08 V and 125 C.
     - serious
     - The kit's SRAM datasheet (sections Introduction and Timing
       Characteristics) states a one-cycle access, 6.48 ns from clock to data
       out at 1.08 V and 125 C for the 512x64 macro, and no minimum cycle
       beyond the 0.4 ns minimum pulse width. The plan states that the
       144 MHz grade relies on that access with 0.46 ns to spare (0.14 ns with
       the derate) and lists the missing cycle limit under Not established.
       The limit itself stays open.
     - Sign-off slack on the read paths (run signoff_11). The macro's cycle
       limit is open, and the README lists it.
   * - DR-39
     - Section Clock tree said the skew is bounded to 0.15 ns so that timing
       spends none, but the slow corner measured 0.212, 0.220 and 0.200 ns
       (runs signoff_06, signoff_08 and signoff_10). At 144 MHz every register
       path carries up to about 0.05 ns that the plan did not count.
     - minor
     - The plan gives 0.15 ns as the bound of each call of the tree builder
       and the measured skew at sign-off (run signoff_11) as the block's
       figure. The claim that no skew is spent is removed.
     - The sign-off clock check and the clock table of the run record (run
       signoff_11).
   * - DR-40
     - The add-compare-select loop keeps 4.43 ns for its gates at 144 MHz
       (5.970 ns budget, +1.541 ns at sign-off), but the same stage also forms
       each pair's larger metric and the smaller one's distance, limited to
       255, from the new metrics. That output runs a 12-bit compare and a
       limit deeper than the loop and had no budget or slack at either grade.
       The decoder pass and the clock table named 8.695 ns only.
     - minor
     - The plan's budget table adds the pair output (state_metric to the pair
       registers), and the decoder pass and the plan's clock table give both
       grades.
     - Sign-off setup at both grades (run signoff_11).
   * - DR-41
     - The core reset's term reaches the read-data gate of
       g_finger[1].g_bank[2] from the corridor through the test-mode
       multiplexer and the reset tree, the gating class's worst path at
       +0.649 ns at 144 MHz, although the plan said that every enable comes
       through at most a few gates. In test mode the reset synchronizer is
       bypassed, so a capture cycle with rst_n low opens all 13 read-data
       gates, and their registers take the idle macros' unknown outputs into
       the chains.
     - minor
     - No RTL change in this release. The plan states that the read-data
       gates' enable keeps the core reset's term, because the gates are open
       during reset (section Clock gating), and names the reset tree where it
       said a few gates. The integration guide states that the tester holds
       rst_n and reg_rst_n high during capture as well as shift.
     - Sign-off gating checks at both grades and the four-state check on
       reset. The capture cycle with rst_n low is not simulated and is listed
       as open.
   * - DR-42
     - A patch cell on a worst path may find no cell of its kind within
       reach. The plan's way on, barring the kind in the revision's
       synthesis, left the revision 1.88 ns short at 144 MHz and 0.13 ns short
       at 115 MHz (run eco_05b), and no new base follows the masks. The
       mapping's step 1 took the nearest cell of the function with no reach,
       and a cell at 250 um instead of 60 um costs 0.6 to 1.1 ns against the
       stage's +0.322 ns. The pool held no xor2, which eco_04 used four times.
     - serious
     - Step 1 takes candidates within the spare reach of 250 um like the other
       steps, as the stage already did, and the plan now says so. The
       finger-lock section points to section Speed grade for release 1.3's
       mapping, which gives run eco_05's use by kind (no xor2). A kind that
       the pool lacks is still barred in the revision's synthesis, so an xor2
       maps to an xnor2 and an inverter, which every grid group holds. The
       cost of a barred kind at 144 MHz stays open.
     - The mapping report of run eco_05. Run eco_05b measured the cost of
       barring.
   * - DR-43
     - Run eco_05 gives +0.322 ns of setup at 144 MHz in the stage's report
       and no sign-off figure. Sign-off has read these paths 0.35 to 0.42 ns
       worse (runs eco_05d, eco_05e and eco_05h), which puts the revision near
       -0.03 to -0.10 ns, and run eco_05h failed at -0.014 ns. The plan named
       one revision sign-off level for two grades and still gave eco_04's
       figures on the release 1.2 base.
     - serious
     - The revision has a sign-off configuration for each grade
       (driftwood_demod_144_eco and driftwood_demod_eco). Release 1.3 signed
       off at 144 MHz with +0.0025 ns. The stage's report read the router's
       nominal extraction at both corners, while sign-off reads max RC
       (capacitance times 1.12) at the slow corner, which explained 0.16 to
       0.32 ns. The stage now extracts each corner as sign-off does, times
       the edit on the base's extraction with the touched nets estimated,
       and mends to 0.45 ns on that timing. The revision signs off at
       144 MHz with +0.300 ns and at 115 MHz with +2.051 ns (run eco_06).
     - Sign-off at both grades (runs signoff_11 and signoff_12). Run eco_06
       (stage and sign-off within 1.4 ps on 25 paths).
   * - DR-44
     - Clock leaves and tie cells keep a free slot for the change, but the
       scan_en tree is built with up to eight loads a buffer, the kit's fanout
       limit. If every scan_en buffer within 250 um of the chosen spare flop
       drives eight loads, the stage stops, and after the masks there is no
       remedy.
     - minor
     - None in this release. The plan states that the stage stops when no
       scan-enable net within reach has a free load, and that a full net
       would then need a spare buffer split by hand.
     - Run eco_05, in which every new flop found a free scan-enable load.
   * - DR-45
     - The frozen check's clock-tree exceptions named the six spare flops that
       eco_04 took on release 1.2's base (spare_f94, f33, f34, f83, f84 and
       f44). On release 1.3's base (run spares_03, 116 spare flops placed
       again) the stage picks its flops by distance again, so a different pick
       fails a correct new sink or passes a wrong one.
     - minor
     - The exceptions list the six spare flops that run eco_05 takes
       (spare_f32, f94, f34, f84, f83 and f35), and its run record gives their
       leaves.
     - The frozen check of both revision configurations (run signoff_11).
   * - DR-46
     - The stage speeds up nets for setup (a higher-drive spare on a cell with
       more than three loads, buffers of drive 2 or 4), which shortens hold
       paths at the fast corner, where the base keeps +0.062 ns. Its only hold
       mend is a delay cell on the failing D pin, and the likely pins
       (estimate_write_data, estimate_address) carry the revision's
       setup-critical paths. A new flop also loads a leaf up to 156 um from its
       driver and delays the clock of the leaf's other sinks, whose hold the
       stage does not report.
     - minor
     - The plan states that the stage reports hold only through changed nets,
       that sign-off times hold on every register at both corners, sinks of
       leaves that gained a flop included, and that a hold mend goes on the
       short path's own branch.
     - Sign-off hold at both grades (run signoff_11).
   * - DR-47
     - The 144 MHz layout draws 35.21 mW at 115 MHz against the 37.0 mW goal,
       1.79 mW (4.8%) to spare. Sign-off's activity comes from a zero-delay
       run, which leaves glitch power out, and glitching that added 43% to the
       4.19 mW of combinational power would use up the margin. The plan gave
       no power for the finger-lock revision.
     - minor
     - The revision's power at both grades is given (run signoff_11). Glitch
       power is not estimated and is listed under Not established.
     - The sign-off power check at both grades.
   * - DR-48
     - Without the pools the 144 MHz layout has 38,732 cells against release
       1.2's 39,537, and 751,200 against 753,889 um2 of cell area. Yet the plan
       said that its repair sizes up and buffers, and put +0.51 mW at 115 MHz,
       0.45 mW of it in the clock tree, on the faster build, which has 1,117
       leaves against 1,115.
     - minor
     - The plan's power text reconciles the counts with the release base (run
       signoff_11, which has the larger pool), and the measured breakdown
       replaces the earlier explanation.
     - The run record signoff_11.
   * - DR-49
     - At 144 MHz the two-stage synchronizers on clk (port level and core
       reset) resolve in 6.230 ns, 1.751 ns less than at 115 MHz, and the
       request toggle in 12.226 ns. With the plan's T0 of 1 ns and inputs
       toggling at 144 MHz they need tau below 152 ps and 298 ps. The kit
       gives no tau, so the 144 MHz grade has no stated MTBF.
     - minor
     - None, open. The kit gives no figure to close it with, so the plan lists
       tau under Not established and the README lists it as open.
     - Nothing (open).
   * - DR-50
     - The views of the 144 MHz layout were not built, and the slow models of
       earlier releases stated minimum clk periods of 7.091 ns (run
       signoff_05) and 6.961 ns (run signoff_06), both above 6.944 ns. The
       views check compared the fast model with the slow one only, so a model
       that forbids 144 MHz passed ``make views``.
     - minor
     - ``make views`` fails where any timing model's minimum clk period is
       above 6.944 ns, and the release run builds the views of both
       revisions.
     - ``make views`` in run signoff_11.
   * - DR-51
     - Farthest bank into its finger (compact). Finger 2's bank 2 stands in
       row 2 east and faces channel A1, while finger 2 is held in channel B.
       If its read-data registers followed the finger, the wire would come
       before the register on the SRAM read path, which has about 1.19 ns for
       wire and skew. With the registers at the pins, the next hop runs 1.28
       to 1.69 mm to finger 2's multiplexer in one cycle, and the plan gave
       no budget for it.
     - major
     - Every macro's read-data registers are held at its own pin edge during
       placement, whatever the region of its finger (731 registers in the
       compact base), as in the main block. The hop keeps a full cycle, and
       sign-off times it.
     - Sign-off timing of driftwood_demod_compact: worst setup +0.755 ns
       over all paths, these included (run signoff_14).
   * - DR-52
     - Channel A1 of the compact, where rows 2 and 3 face each other, has
       91.4 um of rows between its keep-outs and carries the west stream,
       the write bus and two banks' read data at its west mouth. Its global
       route closed only by lowering the router's reserve on Metal2 and
       Metal3, and no detailed route existed when the plan was read. The main
       block's floor of 100 um of rows per channel has no compact
       counterpart.
     - major
     - The compact base was routed in detail with no router violation, and
       its DRC passes at sign-off. The compact flow stops where a channel
       has less than 60 um of rows between its keep-outs. Each step of the
       arrangement has its own trial in run compact_01.
     - Route stage of the compact base (0 violations), drc of
       driftwood_demod_compact, run compact_01.
   * - DR-53
     - The west stream's pins stand at channel A1's west mouth, 825 um of
       bank column from the spine, and nothing holds the input unit's port
       registers beside them. The 64 bits have 2.71 ns after the budget,
       setup and derate, and would add their tracks to channel A1.
     - major
     - None in the floorplan. The placer keeps the capture registers within
       the budget, and the port leaf rule holds their clock within 30 ps of
       the mean.
     - Sign-off timing of driftwood_demod_compact (worst setup +0.755 ns,
       worst hold +0.059 ns on these inputs). ``make check-port-clock`` on the
       compact base fails at the slow corner, with the west registers up to
       75.7 ps after the mean, and passes at the fast (run signoff_14); open.
   * - DR-54
     - Finger-lock spares in the compact's dense region. The region spans the
       estimates memory and its keep-outs and held 42 dense groups, against
       64 in the main block, and the estimator stands against the west
       column's side, which the groups kept 40 um off. A patch cell there
       finds no spare of its kind within reach.
     - serious
     - Seen: the first ECO on release 1.4's compact base stopped with six
       patch cells (a22oi, inv, nor3, two of each) without a cell of their
       kind within 250 um, and with a reach of 400 um the revision missed
       144 MHz by 1.299 ns (run eco_07). Fixed in release 1.5: the estimates
       memory stands under the spine with the estimator above it, and the
       pool adds planned groups of the patch's kinds where a trial map of
       the patch puts its cells. The revision takes its farthest spare 144 um
       away.
     - Runs compact_02 and eco_08, sign-off of driftwood_demod_compact_eco.
   * - DR-55
     - The compact tree sets no target for a bank's read-data leaves against
       its finger's word leaves, whose branches part in the spine and run
       up to 1.3 mm apart, and OCV on the uncommon part can take 0.23 ns
       from the hop of DR-51.
     - major
     - None beyond the tree's skew bound. The hop keeps a full cycle and
       sign-off times it with OCV.
     - Sign-off timing and clocks of driftwood_demod_compact (run
       signoff_14).
   * - DR-56
     - east_ready once the east side moves. Held at the spine's east end of
       channel B, the output unit would stand 820 um from its pins, and
       east_ready's path, the main block's worst at +0.597 ns, would carry
       that wire.
     - serious
     - The output unit is not held: it stands at its pins as in the main
       block. A trial that held it in the spine overflowed the global route
       at channel B's mouth (run compact_01).
     - Sign-off timing of driftwood_demod_compact (run signoff_14).
   * - DR-57
     - The spare groups' points are not tested for the density of the rows
       that they land in, and a dense group adds 8.5 points of density to
       its 70 um cell. The compact's channels are narrow.
     - major
     - The pool stays as planned and is placed after the first global
       placement, under the placement density of 0.60. The larger pool of
       DR-54 showed the cost: two tracks of overflow. The compact base
       routes with its pool and no violation.
     - Run compact_01, route stage of the compact base.
   * - DR-58
     - The bank write bus between the east column's banks would need the
       20 um edge channel, which holds about 54 vertical tracks, against the
       bus's 82 bits.
     - minor
     - None: the global route carries the bus through the edge channel and
       the spine with no overflow. The plan names what the edge channels
       carry.
     - Global route of the compact base (0 overflow, run compact_01).
   * - DR-59
     - A later change elsewhere (compact). The planned groups are fitted to
       the finger-lock patch, and grid groups had no high tie, so a later
       change outside the spine that adds a flop (its reset pin) or a
       constant 1 found none within reach. The grid kinds stand within 98 um
       at the median and 317 um at worst, beyond the 250 um reach at a few
       points.
     - major
     - Every grid group of the compact pool now keeps a free high tie. The
       plan states the remaining pool's reach by kind once the finger-lock
       revision has taken its spares, and that a change needing a kind
       outside the grid's is synthesized without it (``ECO_DONT_USE``). The
       few points beyond 250 um stay: such a cell needs a wider reach.
     - ``scripts/spare_reach.py`` on the compact revision (run eco_08).
   * - DR-60
     - A later change is not shown to meet 144 MHz. Outside the spine a
       critical cell finds its kind 90 to 190 um away, where the speed grade
       asks for about 60 um, and a grid group holds one buf_2 and one buf_4
       for the mend.
     - major
     - None, open. No trial of a second patch (for example in the decoder)
       was run, so the compact block states no slack for one.
     - Nothing (open).
   * - DR-61
     - How a later change is made is not written: which database it starts
       from, whether the finger-lock revision is made again on top, and how
       it keeps off the planned groups.
     - major
     - The plan's section Compact derivative, Spare cells, says that a later
       change is a revision of the finger-lock revision's routed database,
       made by the same stage with that database as its base, so the spares
       that the finger-lock revision took are no longer free. No such
       revision was built.
     - Nothing run (the procedure is the ECO stage's, run eco_08).
   * - DR-62
     - Hold after the port clock stage. Moving a port register's leaf earlier
       takes hold from every path it launches, its scan link included, and
       an upsized branch buffer moves other registers too.
     - major
     - The tree stage now aims the port registers at the mean by its
       estimate (``PORT_TREE_LIMIT``), where hold repair still follows, so
       the routed stage, which has no hold repair, only checks and changed
       nothing on the release 1.5 base. Where it does mend, it keeps a change
       only if the worst setup and hold slack at the slow and fast corners
       do not fall, timed on the flow's constraints. Sign-off times both
       modes.
     - Sign-off hold in both modes at the fast corner of
       driftwood_demod_compact, ``make check-port-clock PRODUCT=compact``
       (run signoff_15).
   * - DR-63
     - A cell added or resized by the routed port stage must find room in a
       routed layout, and only the touched clock nets are routed again.
     - major
     - The stage legalizes only the changed cells, routes their nets, and
       reports router and antenna violations. On the release 1.5 base it
       changed no cell. Sign-off's routing, antenna and DRC checks judge the
       result.
     - Sign-off routing, antenna and drc of driftwood_demod_compact.
   * - DR-64
     - Pin groups stand against the keep-out edges at the channels' mouths,
       where the read-data registers and the macros' Metal3 pin escapes lie,
       and the plan counts no tracks at the mouths or in the edge channels.
     - major
     - None in the floorplan. The ordered layout routes with no router
       violation, and the global route's congestion by band and layer is
       recorded. A trial with the groups spread over their spans was not
       run.
     - Route stage (0 violations) and drc of driftwood_demod_compact (run
       signoff_15), congestion record of the release run.
   * - DR-65
     - The plan said edge channels of 20 um, which the gcell rounding makes
       18.7 and 17.6 um, and that every pin group stands against one end of
       its span, where the reg_clk chain's two pins stand at both ends.
     - minor
     - The plan gives the edge channels as built. The chain's two pins stand
       in release 1.3's order at the ends of their 50 um span, as the pin
       table shows.
     - Plan text; ``make check-pin-order PRODUCT=compact``.
   * - DR-66
     - The compact flow passes a few tracks of global route overflow to the
       detailed router, where the plan said in two places that the global
       route must end without overflow. Overflow elsewhere would pass
       unseen, and antennas at such a gcell are not judged by the router.
     - major
     - The plan states the rule once for each product: the main block stops
       on any overflow, the compact derivative passes up to 5 tracks in
       total, names the gcells in its congestion report, and its route stage
       fails on any router violation. Antennas and DRC are sign-off's.
     - Route stage of the compact base, sign-off antenna and drc (run
       signoff_15); trial A of run compact_02 (4 tracks, routed clean).
   * - DR-67
     - The decoder is split: the channel LLR and extrinsic memories stand
       under the west column and the forward metrics under the east column,
       about 1.6 mm apart, and the branch and backward stages join both.
     - major
     - None in the floorplan. Every read keeps a full cycle from its
       read-data register at the pin edge. On the final stage the decoder's
       worst setup is +1.069 ns at 144 MHz, against +0.944 ns with release
       1.4's row M, and sign-off times every decoder path with OCV.
     - ``make classes`` on the final stage of both (run compact_03), sign-off
       timing of driftwood_demod_compact (run signoff_15).
   * - DR-68
     - Channel B's mouths carry the decoder memories' buses on top of row
       1's banks, the estimates bus, the write bus and the east stream, and
       no wire count per mouth is given.
     - minor
     - None beyond the route: the ordered base's global route overflowed by
       2 tracks at the bank rows' inner corners and the detailed router
       cleared them.
     - Route stage and congestion record (run signoff_15).
   * - DR-69
     - The SRAM clock branch's lead over the registers has no margin: 0.550
       to 0.605 ns by the tree stage's estimate against the 0.55 ns that the
       macros' input hold needs, and the estimate reads weak branch buffers
       fast.
     - major
     - None in the tree. By the final stage's extraction the lead is 0.529
       to 0.552 ns, under the 0.55 ns, and the hold repair covers it (worst
       input hold into a macro +0.19 ns at the fast corner). Sign-off times
       the macros' input hold with extracted parasitics.
     - Sign-off hold of driftwood_demod_compact (run signoff_15).
   * - DR-70
     - The input unit's write path to the estimates memory, now under the
       spine, has no region, and the SRAM branch's lead comes off its setup.
     - minor
     - None: the placer puts the input unit. Its worst setup on the final
       stage is +1.727 ns at 144 MHz, against +1.261 ns with release 1.4's
       row M, and sign-off times the path.
     - ``make classes`` on the final stage (run compact_03), sign-off timing
       of driftwood_demod_compact (run signoff_15).
   * - DR-71
     - The ECO stage cut the compact scan chain 0 after
       ``access_read_data[6]`` to insert the new flop ``scale_setting[0]``.
       Repair had shared two inverters between that flop's scan link and
       the register read path, and the stage moved the topmost inverter's
       input onto the new flop, so ``reg_rdata[6]`` returned the scale bit
       (write CONTROL = 0x3, then read FRAME_COUNT while it is 0: 0x40).
       The stage's timing showed the symptom, a clk to reg_clk path at
       -4.184 ns, and did not stop.
     - critical
     - Fixed in the flow: the stage inserts a new flop only after a member
       whose link to its follower runs through cells that drive the link
       alone. The finger-lock revisions, rebuilt with the fix, are release
       1.5's byte for byte.
     - ``make eco-equiv REVISION=scale`` on both products, the sign-off
       equivalence of the scale configurations (run signoff_16), and the
       revision bench's scale run, which reads every other register after
       each write of the field (test plan), run eco_10.
   * - DR-72
     - The compact scale revision misses 144 MHz on the scaled extrinsic
       path, from the decoder's scale register and from E alike. The path
       has about 17 patch gates on spares up to 388 um from the middle of
       their pins, with a mend buffer between most of them, and once the
       revision is built no a21oi, xnor2 or nor2 spare is left within 300 um
       of the extrinsic registers. The finger-lock revision took none of
       them, so the shortage is the dense groups' one cell of each kind.
     - critical
     - Open. Three routed attempts (run eco_10) left -3.29, -3.21 and
       -5.71 ns at the stage, and the release build, the second attempt with
       the nearest-copy fix of run eco_09, leaves -3.08 ns. A patch that keeps the released 3 E adder and
       adds k E, with k of -1, 1 or 2, needs one adder in place of two and
       was not tried. The reach of 400 um against the base's 250 um is the
       revision's own setting (run eco_10).
     - Sign-off timing of driftwood_demod_compact_scale (run signoff_16),
       signoff/pending.
   * - DR-73
     - The main block's pool holds 2 spares of each grid kind within 250 um
       of the decoder's extrinsic registers and 13 within 1 mm, and the
       patch needs about 30 xnor2 and 30 a21oi. At a reach of 1,500 um the
       route failed with 4,812 violations, 135 of them against 82 of the
       finger-lock revision's changed nets. At 2,500 um with Metal5 the
       route is clean and setup misses by 16.7 ns at 144 MHz and 14.9 ns at
       115 MHz in the release build, whose far spares also break the slew
       limit on 42 pins and the capacitance limit on 3.
     - critical
     - Open: the main revision cannot be made from this pool with this
       patch. The scale setting's 2.8 mm wire meets 144 MHz, and the miss is
       the spread of the adders' cells. The smaller patch of DR-72, or dense
       groups by the decoder in a new base, remain.
     - Sign-off timing of driftwood_demod_scale and
       driftwood_demod_144_scale (run signoff_16), signoff/pending, run
       eco_09.
   * - DR-74
     - The interface guide, the plan and the model did not yet describe the
       field while the RTL had it, and no port shows the edge at which a
       frame takes the value: a write in the cycle in which a frame's
       decoding starts applies to that frame, and one in the cycle in which
       its first decoder pass starts applies from the next frame.
     - major
     - Fixed in the documents and the model: the interface guide gives the
       rule by the frame's last west beat, the plan gives E's reachable
       range of -382 to 382 beside the decoder table's widths, and the model
       takes the value as the decoder does.
     - The revision bench's scale run and cases scale_write and
       scale_values, the decoder unit bench's scale_edge cases,
       ``make check-generated``.
   * - DR-75
     - The check of DR-71 runs only where the chosen member has a follower.
       Compact chain 0 ends on ``access_read_data[14]``, on the scale
       setting's clock gate, through an inverter shared with the
       ``reg_rdata[14]`` read path, so a new flop placed nearer to it would
       repeat DR-71 on bit 14.
     - major
     - Fixed in the flow: the check covers the link to the scan-out buffer
       too. Release 1.6's new flops took other members before the fix as
       after it.
     - ``make eco-equiv REVISION=scale`` (run signoff_16).
   * - DR-76
     - Every CONTROL write now sets the scale. Software of release 1.5 that
       stops and restarts intake by writing 0x0 and 0x1 sets the scale back
       to 3/4, and software that writes all ones gets a scale of 1.
     - minor
     - The interface guide says that a write sets both fields, so that you
       change one by reading CONTROL and writing it back.
     - The revision bench's register case (read-back of every value).
   * - DR-77
     - No equivalence, scan shift, four-state or view check had run on
       either scale revision when it was reviewed.
     - minor
     - ``make signoff`` runs them on both products' scale revisions. All
       pass but the views check, whose timing models show the setup miss of
       DR-72 and DR-73.
     - Product checks of run signoff_16.
   * - DR-78
     - The all-layer revision's legalization put back only the fill cells that
       no new cell overlapped, and left 70 gaps of 0.48 to 3.36 um beside the
       new cells on the main block and 67 on the compact one. A gap of two
       sites leaves 0.48 um between NWell shapes, under the 0.62 um of rule
       NW.b (main row y = 362.88 um, x = 2,128.32 to 2,129.28 um). The kit's
       extra rules found 12 such notches on the compact revision.
     - major
     - Fixed in the flow: the stage fills the free sites after legalization
       (commit 2d47603), 95 new fill cells on the main block and 104 on the
       compact one.
     - Sign-off's DRC with the extra rules on both all-layer revisions (runs
       eco_12 and signoff_17).
   * - DR-79
     - Every synthesis stage hashes all of ``constraints/*.sdc``, so a comment
       in the scale revision's synthesis-only SDC makes the base and the
       released revisions synthesize again. The stage runs of the all-layer
       revision were made with the finger-lock revision held as built.
     - minor
     - Fixed in release 1.8: each synthesis key holds the SDC that the
       synthesis reads and the files that it sources
       (``scripts/sdc_files.py``), and the ECO stage's key those that its
       timing report reads. The six DEFs are unchanged.
     - Run build_01, section Stage keys: a comment in the scale SDC reruns
       the scale synthesis alone, and one in the common constraints reruns
       the base synthesis.
   * - DR-80
     - The integration guide said that the new cells all stand beside the
       decoder. On the main block six logic cells and the two scale_setting
       flops stand by the sequencer in the west corridor, where every leaf
       of the status registers' clock gate lies (``scale_cell_183`` at
       189.12, 1054.62 um).
     - minor
     - The guide and run eco_11 say where the cells stand, and why the two
       flops stand 537 to 576 um from their loads.
     - Run eco_11, new flop table.
   * - DR-81
     - In the all-layer mode the edit report prints no count in its lines
       "at least free candidates left within reach", and calls new fanout
       buffers spare buffers.
     - minor
     - Fixed in release 1.8: each kind's line gives its cells on dead cells
       or spares, its new cells and the free candidates left within 20 um,
       and each split names its buffer as a new cell or a spare. Runs eco_11
       and eco_12 agree with the report.
     - Run build_01, section Edit report.
   * - DR-82
     - A dry run of ``make eco PRODUCT=compact`` in a clean clone stops at
       ``build/compact/layout/place/scan_chains.txt``, which the place stage
       writes without a rule of its own, so a parallel build can race.
     - minor
     - Fixed in release 1.8: every file that a stage writes and a later rule
       reads is an output of the stage's grouped rule, and the scale
       revisions read the finger-lock revision's files as outputs of the one
       make call that builds it, before any base file is checked.
     - Run build_02 (the dry run fails before the fix and passes after it),
       run build_01 (``make -j2 layouts`` from a clean clone).
   * - DR-83
     - ``make -n signoff`` and ``make -n scale-metal-only`` ran the sign-off
       command on every configuration, because each recipe was one shell
       line that also called make, and make runs such a line under ``-n``.
       In a clean clone the nine runs failed at once. In a built tree they
       would have run for an hour and rewritten ``build/signoff``.
     - major
     - Fixed in release 1.8: the sign-off command stands on recipe lines of
       its own, and the failed own checks are kept in a file between lines.
     - Run build_02, section Dry runs.
   * - DR-84
     - The flow's own make took the build's ``-j``, and its step targets do
       not order one another, so under ``make -j2`` a stage's steps (for
       instance the floorplan's synthesis read, floorplan and power grid)
       could run side by side. A small makefile of the same form ran its two
       goals at the same second under ``-j2``.
     - major
     - Fixed in release 1.8: the flow's make runs with ``-j1``, which also
       prints make's note that it resets the job server.
     - Run build_01 (two products side by side, the six DEFs unchanged).
   * - DR-85
     - A stage that was stopped outright could leave its output behind. The
       finger-lock ECO stage copied its GDS before its timing report, and
       after a stop in that report make took the stage as up to date, with
       one line of six in the report and no logs. The place stage exported
       its database before its reports, the ECO copy wrote its design
       description before applying the patches, and the views were copied
       in place.
     - major
     - Fixed in release 1.8: each stage removes its outputs first and writes
       its main output last under a temporary name, and ``.DELETE_ON_ERROR``
       removes the outputs of a recipe that fails or that make stops. The
       synthesis tool writes its netlist whole or not at all, and last.
     - Run build_02: before the fix on the finger-lock ECO stage, after it
       with a compact build stopped twice and run again.
   * - DR-86
     - Every stage key was written to one temporary name (``.new``), so two
       make calls that check the same key side by side, as both products do
       for the shared synthesis and ECO copies, could remove each other's
       file. An input that could not be read left a key without it.
     - minor
     - Fixed in release 1.8: a key is written under a name of its own
       process, and an unreadable input stops the recipe.
     - Run build_01.
   * - DR-87
     - The revisions' copy is made from the committed RTL and the base from
       the work tree, so with an uncommitted logic change the base has it,
       the revision's netlist does not, and the patch undoes it without a
       check failing.
     - major
     - Fixed in release 1.8: the copy stops where ``rtl``, ``tb`` or a design
       description differ from the commit.
     - A comment added to ``rtl/combiner.sv`` stops ``make eco-tree`` (run
       build_02, section Checks seen to fail).
   * - DR-88
     - ``make scan-sim`` and ``make x-check`` found the final netlist by a
       wildcard, so they checked a stale one as it stood and left out a
       missing one.
     - major
     - Fixed in release 1.8: both depend on the netlists that they read.
     - Product checks of run signoff_18.
   * - DR-89
     - The patch key inherited the ECO stage's constraint files from the
       target that needed it, so ``make eco-trial`` and ``make eco`` in turn
       changed the key each time and reran the patch.
     - minor
     - Fixed in release 1.8: the patch key names no constraint file.
     - Run build_01, section Stage keys.
   * - DR-90
     - A change to a constraint file that only the ECO stage's timing report
       reads reruns both ECO stages in full, edit and route included. A
       comment in the common constraints reruns every layout stage, because
       the synthesis writes it into the layout constraints.
     - minor
     - Open: the report is part of the stage, and a rerun gives the same
       layout in 2 to 3 minutes a revision.
     - Run build_01, section Stage keys.
   * - DR-91
     - ``check-pin-order``, ``scale-masks`` and ``scale-pictures`` read
       layouts without depending on them. ``check-port-clock``, ``classes``,
       ``record`` and ``drc-extra`` read what is built, and
       ``check-port-clock`` takes sign-off's parasitics from any earlier
       sign-off run of the configuration.
     - minor
     - Fixed in release 1.8 for the first three, which bring their layouts up
       to date. The others read the built layout and sign-off output by
       design, and the README says so. ``make signoff`` runs the port clock
       check right after the sign-off runs that it reads.
     - Dry runs of run build_02.
   * - DR-92
     - ``make check-place`` copied the placed database into the flow's shared
       results folder, which the clock tree stage reads, so
       ``make -j2 check-place cts`` could overwrite it while it was read.
     - minor
     - Fixed in release 1.8: the check works in a folder of its own.
     - ``make check-place`` in CI.
   * - DR-93
     - ``make -n route-port-leaves`` ran the port leaf rounds, which read the
       flow's makefile and wrote logs into the route stage's folder, because
       the loop called make on the same line.
     - minor
     - Fixed in release 1.8: the loop calls the check through a variable, so
       a dry run prints it. A dry run of ``make signoff`` still creates an
       empty ``build/signoff``.
     - Dry runs of run build_02.
   * - DR-94
     - The layout constraints source the sign-off command's SDC helper, which
       the synthesis key held but no layout key did.
     - minor
     - Fixed in release 1.8: the floorplan key holds the files that the
       layout constraints source.
     - Run build_01.
   * - DR-95
     - The README did not list ``make layouts``, ``make release-1.7-def`` or
       ``make clean``, and did not say that the scale masks and pictures need
       ``$PYTHON_EXE`` with the klayout module.
     - minor
     - Fixed in release 1.8's README.
     - None.
   * - DR-96
     - With CONTROL.enable at 0, a beat that ends a frame leaves west_ready
       open for one more cycle. A correct first beat transferred in that cycle
       started no frame and counted no error, although every transferred beat
       that the block cannot take is an error (interface guide, section West
       stream).
     - minor
     - Fixed in release 1.9: a first beat that cannot start a frame, because
       the input was shut when it was offered, counts one beat order error.
       Every layout was built again.
     - input_unit_tb (``make control-units``), which fails on the unit before
       the mend; run ports_01.
   * - DR-97
     - After a core reset took reg_ack back, a master that lowered reg_req
       once the port had sent the access again left the port noting the
       access as withdrawn. A second core reset then cleared the sending, and
       the port took the next request for the old access: it held every
       access, ID and SCRATCH included, until the core was ready, and then
       carried out the dropped write again.
     - serious
     - Fixed in release 1.9: the port goes idle when a core reset clears the
       sending of a withdrawn access, so the access is not sent again. Every
       layout was built again.
     - register_port_tb (``make control-units``), which fails on the unit
       before the mend in all 12 rounds; run ports_01.

Reading of DR-14
----------------

The decision rule of DR-14 changed the architecture after the first review,
so it was read again by a reviewer with no part in it, against the
requirements, the plan, the model and the RTL. Nothing was run for that
reading, and it found no fault. It checked the map of the 452 held decision
bits against the coded-bit order (code 2's parity in word k, its tail in words
223 to 225), the iteration and code that every decision comes from, that every
held bit is rewritten in every pass, the order of the decision writes against
the estimator's reads, that the decision pass adds no second access to a
single-port macro, the pass lengths of 922 and 231 cycles with the frame
figures, and the widths of C, P and X + E.
