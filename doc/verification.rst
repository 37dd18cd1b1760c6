driftwood-demod test plan
=========================

The testbench driftwood_demod_tb holds one instance of driftwood_demod, named
dut, and works on its ports alone. It sends frames from the reference model's
test cases into the west stream, checks every east word bit for bit against the
model's expected words, drives the register port as a four-phase master, and
checks the port rules of the interface guide in every run. It is written from
the interface guide and the plan, not from the RTL.

The sign-off bench consists of the first two files below. ``tb/bench.f`` also
lists the clock-gate monitor, which binds a check into the design and so may
not be part of the sign-off bench. ``make gate-monitor`` runs every bench run
with it (section Clock-gate monitor).

======================  ==========================================================
file                    contents
======================  ==========================================================
driftwood_demod_tb.sv   clocks, resets, stream source and sink, register master,
                        reference view of the core, the tests
tb_port_checker.sv      handshake, reset and handshake-order rules on every port
clock_gate_monitor.sv   one check bound to each of the 38 clock gates
======================  ==========================================================

Running the bench
-----------------

You run the bench from the project root. Sign-off builds it in Verilator, once,
and runs the binary for each test::

    verilator --binary --timing -Wno-fatal --top-module driftwood_demod_tb -o bench \
        -f tb/kit_models.f -f rtl/rtl.f -f tb/bench.f
    obj_dir/bench +test=registers +period_ns=8.695

The bench also runs in the team's simulator, with the same three file lists and
plusargs. Its command is given in ``tools/README.rst``.

==============  =============================================================
plusarg         meaning
==============  =============================================================
+test=NAME      the run, one of the names in the table of runs below
+case=NAMES     for +test=case, the cases to play, separated by commas
+expected=FILE  for +test=case, the file of east words in each case folder,
                expected.hex by default
+seed=N         seed of the bench's own random generator, 1 by default
+period_ns=P    clk period in ns, 8.695 by default
==============  =============================================================

A run passes when its last line is ``BENCH PASS``. The first failed check prints
``BENCH FAIL`` with the time, the clk cycle and the reason, raises ``$error`` and
ends the run, so both simulators exit with 1. Every run also prints its
progress (resets, frames taken and decoded, errors, register results) with the
time and the clk cycle.

The sign-off configuration lists these runs::

    +test=workload
    +test=backpressure +seed=1
    +test=backpressure +seed=2
    +test=east_stall
    +test=case +case=opposite,clean,noisy,marginal,dominant
    +test=core_reset
    +test=port_reset
    +test=reset_window
    +test=registers
    +test=protocol
    +test=test_mode
    +test=case +case=lock_random

Sign-off allows twelve runs. The first eleven are the base revision's own, and
the last plays a lock-bit case against the base revision's words, which ignore
the lock bits.

Test cases
----------

The bench reads the model's cases from ``tests/cases/NAME/beats.hex`` and
``expected.hex`` (or the file that +expected names) with ``$readmemh``. A beat
line holds 17 hex digits, with the first flag in bit 66 and the kind in bits 65
to 64, and an expected line holds one 32-bit east word, seven a frame. Before a
test starts, the bench checks that the files hold whole frames of 4,704 beats,
seven words a frame, the beat order of the interface guide, and zeros in bits
31 to 28 of every seventh word. A missing or short file fails the run.

============  ======  ====================================================
case          frames  use
============  ======  ====================================================
workload      4       moderate SNR, used by every run but the ones below
opposite      2       the second frame carries the complement of the first
clean         1       very high SNR, saturated LLRs
noisy         1       low SNR, bit errors after the first iteration only
marginal      2       lower SNR, with errors left in, so that a change of
                      any LLR in any iteration shows in the words, also in
                      the test_mode run
dominant      3       one finger carries 80% of the power, a different one in
                      each frame, so that a fault in one finger unit's
                      combiner reader shows in the words
lock_random   3       random lock bits, expected.hex for the base revision
                      and expected_lock.hex for the finger-lock revision
============  ======  ====================================================

The other lock-bit cases (lock_dr15, lock_edges, lock_finger, lock_symbol)
belong to the finger-lock revision's bench.
The scale cases (scale_values, scale_clean, scale_limits, scale_write) belong
to the extrinsic scale revision's bench.

The case run
~~~~~~~~~~~~

``+test=case`` plays each case that +case names, in turn. For each case it
resets both domains, sends every frame back to back at full rate with
east_ready held high, and compares every east word with the case's expected
file, so the checks of every run (the latency limit among them) apply. The
first word that differs fails the run with the case, the frame and the word::

    BENCH FAIL at 526981.9 ns, cycle 60600: case marginal frame 1 word 3 is de0536f2, expected de0536e2

A +case that is missing or holds an empty name fails the run, and so does a
case whose files are missing.

Clocks, resets and stimulus
---------------------------

clk runs at +period_ns and reg_clk at 20 ns, started 3.1 ns late so that the
edges of the two clocks do not line up. Both resets start high and fall at 1 ns.
A falling edge alone does not clear every random start state, because a reset
synchronizer can start at 0, so that its output never falls. The block opens
its pass clocks during core reset for that reason, and the clean case passed
from 40 random starts in each simulator, when it was a run of its own.
rst_n is released after 8 clk cycles and reg_rst_n after 3 further reg_clk
cycles. test_mode, scan_en and scan_in are held at 0 in every run but test_mode.

The bench drives every input on a falling edge of its clock and samples on the
rising edge. In Verilator a value that a task assigns on a rising edge reaches
the design's flops on that same edge, which would shift every handshake by a
cycle.

Checks in every run
-------------------

The checks below run throughout every test. A domain's checks start once its
reset has been seen low at a clock edge, so that no output is judged before the
reset has acted.

=========================================  ===============================================================
rule                                       check
=========================================  ===============================================================
valid held until transfer                  an offered east word (and west beat) stays valid with the same
                                           data and east_last until it is transferred, unless rst_n falls
east words                                 each word equals the next expected word of the oldest taken
                                           frame, east_last is high on word 6 only, and a word with no
                                           taken frame fails
frames taken                               a frame is taken when its 4,704 beats are transferred in order,
                                           and a frame cut short by an error or by rst_n is never expected
core outputs in reset                      west_ready and east_valid are low at every clk edge while rst_n
                                           is low, and 10 ps after rst_n falls
core ready delay                           west_ready stays low for the first 15 clk edges after rst_n is
                                           released
register port in reset                     reg_ack is low while reg_rst_n is low and 10 ps after it falls,
                                           and low for a core access while rst_n is low and 10 ps after
                                           rst_n falls
four-phase order                           reg_ack rises only after reg_req was high, and falls only after
                                           reg_req fell (a core reset may drop a core acknowledge)
known values                               west_ready, east_valid, reg_ack, offered east words and read
                                           data carry no unknown bits after reset
write acknowledge                          reg_rdata is 0 in every reg_clk cycle in which reg_ack is high
                                           for a write
latency limit                              every frame sent at full rate with east_ready high ends at most
                                           40,000 cycles after its first beat (all runs but backpressure,
                                           east_stall and test_mode)
watchdog                                   every run has a clk cycle limit, and every wait has a time-out
=========================================  ===============================================================

The bench keeps its own view of ERROR_COUNT, STATUS.west_error and FRAME_COUNT
from the beats and words it sees, and compares register reads with it.

Runs
----

The cycle counts and times below are those of the bench-only sign-off run on
the working tree of 2026-12-21 (Verilator on the RTL, one run at a time, on a
machine shared with other jobs), at a frame latency of 30,902 cycles. The
backpressure row gives each of its two runs, and the total counts both. Sign-off
adds up 4.7 s of simulation for that run. The build takes under half a minute
on four threads and is not included.

==========================  ==============================================================  ================  =========  ======
run                         what it checks                                                  finding           cycles     time
==========================  ==============================================================  ================  =========  ======
workload                    four frames back to back at full rate with east_ready high,     DR-1, DR-7        120,500    0.6 s
                            every word, the latency and interval limits, FRAME_COUNT,
                            ERROR_COUNT and LAST_LATENCY, and both figures
backpressure (seeds 1, 2)   two frames with random gaps on west_valid (35 % of cycles,                        66,400     0.3 s
                            also in mid-symbol), east_ready random with bursts low of 20
                            to 320 cycles, and random register accesses throughout
east_stall                  east_ready low until 32,000 cycles after the first word is      DR-5              89,300     0.3 s
                            offered, the second frame taken during the stall, then every
                            word of both frames
case (four cases)           opposite, clean, noisy and marginal in turn, each after a       DR-1, DR-3, DR-4  183,500    0.6 s
                            reset of both domains: two back-to-back frames of opposite
                            data, one converging frame with saturated LLRs, one low-SNR
                            frame bit-exact after six iterations, two frames whose
                            decisions change in every iteration
core_reset                  see below                                                       DR-6              44,100     0.3 s
port_reset                  see below                                                       DR-6              60,900     0.4 s
registers                   see below                                                                         97,000     0.7 s
protocol                    see below                                                                         99,400     0.4 s
test_mode                   see below                                                                         125,400    0.7 s
case (lock_random)          three frames with random lock bits, against the base                              90,600     0.5 s
                            revision's words
total                                                                                                         1,043,500  5.0 s
==========================  ==============================================================  ================  =========  ======

The workload run prints two figures. ``FIGURE frame_latency_cycles`` is the
worst frame's count of clk cycles from its first beat transferred to its last
word transferred. ``FIGURE frame_interval_cycles`` is the largest count between
the first beats of two successive frames. The run fails if either is above its
limit (40,000 and 47,916 cycles).

core_reset
~~~~~~~~~~

The run writes SCRATCH and makes one beat order error. While the first frame is
being received, it starts a read of ERROR_COUNT and asserts rst_n alone two
reg_clk cycles later, before the crossing can answer. The read must complete
after the reset with 0, the value after reset, and SCRATCH must keep its value.
It then lets a frame be taken, acknowledges a FRAME_COUNT read and asserts
rst_n while reg_ack is still high, which must drop reg_ack at once. During that
reset it reads ID and writes SCRATCH. It releases rst_n together with a CONTROL
read, which must return 1, checks every core register for its reset value, and
decodes the next frame bit-exact with FRAME_COUNT at 1 and LAST_LATENCY
matching.

Last, it writes 0 to CONTROL and asserts rst_n while reg_ack of the write is
high, and holds reg_req high through the reset. reg_ack must be low 10 ps after
rst_n falls and rise again after the reset ends, because the port carries the
write out a second time. CONTROL must then read 0, not its reset value, and
west_ready must stay low for 200 cycles until CONTROL.enable is set again.

port_reset
~~~~~~~~~~

Two frames run back to back. During the first frame's decoding the run starts
a write of 0 to CONTROL and asserts reg_rst_n alone before the acknowledge. It
releases reg_rst_n together with a write of 1 to CONTROL, which must complete.
CONTROL must then read 1, so the abandoned write never took effect after the
later one, and SCRATCH must read 0. It then abandons a SCRATCH write the same
way and releases reg_rst_n together with a SCRATCH read, which must return 0.
Both frames must decode bit-exact, and the latency of the first frame must lie
within 4 cycles of the second's.

registers
~~~~~~~~~

The run reads ID, writes it without effect, and writes and reads SCRATCH with
five patterns. It reads 0 from an unassigned local and an unassigned core
address after writing them, reads every core register's reset value, and writes
the read-only counters without effect. One beat order error must set
STATUS.west_error and ERROR_COUNT, a write of 0 to the bit must leave it set,
and a write of 1 must clear it. With CONTROL.enable at 0 before any frame,
west_ready must stay low for 1,000 cycles while a frame is offered. Once
CONTROL.enable is set, the frame is taken, random register accesses meet the
running core for 8,000 cycles, and STATUS.busy must read 1. CONTROL.enable is
cleared again while the second frame decodes. That frame must complete, and
west_ready must then stay low for 3,000 cycles with the third frame offered,
with STATUS.busy at 0. The third frame is taken after CONTROL.enable is set.
FRAME_COUNT and LAST_LATENCY are checked after each frame, LAST_LATENCY within
4 cycles of the bench's own measurement.

protocol
~~~~~~~~

The run sends each beat order error of the interface guide and reads
ERROR_COUNT and STATUS after each: a chip beat with no frame in progress,
west_first on a chip beat, finger 2 where finger 1 is expected, an estimate beat
in mid-symbol, and a chip beat where the next estimate is expected. It then
sends 2,000 beats of a frame and restarts it with west_first, which must count
one error, and the restarted frame must decode bit-exact. Finally it sends
65,539 erroneous beats, and ERROR_COUNT must read 65,535.

test_mode
~~~~~~~~~

The plan's section Clocks, resets and modes gives test_mode two effects: it
bypasses the reset synchronizers, and it holds every SRAM enable low. The run
checks both at the ports, in three parts. It changes test_mode only on a
falling edge of clk, and takes scan_en high only while both resets are low,
because in the final netlist scan_en selects the scan path of every flop, and
a shift with the resets high would scramble the state that the run goes on to
check.

1. Reset release. The run asserts both resets and releases rst_n, counting clk
   edges until west_ready rises, then releases reg_rst_n together with an ID
   read, counting reg_clk edges until reg_ack rises. It does this with
   test_mode low, then with test_mode high, and again with test_mode high after
   1,000 cycles of shift (scan_en high, random scan_in) with both resets low.
   With test_mode high both counts must be exactly two edges shorter (19
   against 21 clk edges, 4 against 6 reg_clk edges), because each
   synchronizer releases on the second edge of its clock. CONTROL and SCRATCH
   must then answer with test_mode high.
2. Extrinsic memory. The run sends workload frame 0 and raises test_mode when
   west_ready rises again, which the interface guide ties to the end of the
   last front pass, so the last decoder pass has just begun. It lowers
   test_mode when the first east word is offered. In between no memory is
   written or read. The extrinsics of the fifth iteration therefore stay in
   the memory, and words 2 to 6 must equal the expected words, because the
   model decides this frame without error from the fifth iteration on. Word 0
   is decided in the last decision pass from reads that test_mode held off,
   so it comes from the one read word that the macro holds, and it must be
   all zeros or all ones. Word 1 holds the boundary and is not judged.
3. Chip banks and estimates. The run stalls the east side under marginal
   frame 0 until its decision pass waits, raises test_mode, and sends marginal
   frame 1, which is taken but not stored. It lowers test_mode once the frame
   is taken, and releases the east side. Frame 0 must complete bit-exact, and
   frame 1 must decode to frame 0's words, from frame 0's chips and estimates.
   A last frame 1 in functional mode must decode bit-exact.

reset_window
~~~~~~~~~~~~

For each delay from 0 to 20 reg_clk cycles, the run acknowledges a CONTROL
read, asserts rst_n while reg_ack is high, holds reg_req through the reset,
lowers it that many cycles after rst_n rises (sooner if reg_ack rises again),
and then reads ID, which must return 0x4457_0100. The port checker fails any
reg_ack that rises while reg_req is low.

Finger-lock revision
--------------------

The finger-lock revision's bench is this bench with the revision's test patch
(``eco/bench.patch``), which make applies to a copy of the tree with the RTL
patch. It changes only the last run, which plays the five lock-bit cases
against the revision's words::

    +test=case +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex

Every other run keeps its cases, whose lock bits are all set, so it expects the
same words on both revisions. The workload run prints the revision's own
latency and interval figures. The model writes both expected files of each
lock case, and its own tests check the lock rule at the level of the weights,
DR-15's numbers among them.

============  ======  ==================================================  ==============
case          frames  lock bits clear                                     words differ
                                                                          from the base
============  ======  ==================================================  ==============
lock_dr15     1       finger 1 on symbol 41, with c(39) = c(40) = c(42)   yes
                      = c(43) = 20 and a correlation of -127 on 41 in
                      iteration 2 (DR-15)
lock_edges    1       symbol 0 on fingers 0 and 1, symbol 95 on fingers   yes
                      1 and 2
lock_finger   1       finger 0 on every symbol                            yes
lock_symbol   1       all three fingers on symbol 57                      yes
lock_random   3       15% of the bits, changing from symbol to symbol,    frames 0 and 2
                      frames back to back at full rate
============  ======  ==================================================  ==============

The lock_dr15 frame is chosen so that its words also differ from those of a
revision that smooths the unlocked correlation into its neighbours and zeroes
only the unlocked symbol's own weight. The run was seen to fail on two bad
designs, each a copy outside the repository:

- the base RTL, which ignores the lock bits::

    BENCH FAIL at 269023.8 ns, cycle 30936: case lock_edges frame 0 word 6 is 0ddbe1cf, expected 0dcbe1cf

- the revision's RTL with the hold taken out of the stored word, which is the
  schedule of DR-15's failing case::

    BENCH FAIL at 267945.5 ns, cycle 30812: case lock_dr15 frame 0 word 2 is ad4df7a1, expected 2dcdf3a5

The front pass unit bench also runs on the revision (``make eco-unit``). The
test patch ``eco/front_pass_tb.patch`` moves its weight slot from 29 to 31 and
its free slot of the estimates memory from 24 to 25, and the bench then plays
iterations 1 and 2 of the first frame of lock_dr15, lock_edges, lock_finger and
lock_symbol from the model's traces of the revision. It checks every weight
with its slot, every correlation, the stored estimates read back between the
passes, with the held values, and the lane products, 73,561 checks a case, and
all four pass. On the copy with the hold taken out it fails at DR-15's symbols::

    front_pass_tb: weight of symbol 40 is fcfdefef09e8, expected fcfd141409e8
    front_pass_tb: weight of symbol 42 is f6fbefef06f0, expected f6fb141406f0

Finger 1's fields read efef (-17 twice) where the revision gives 1414 (20
twice). CI and ``make signoff`` run this bench.

Extrinsic scale revision
------------------------

The extrinsic scale revision's bench is this bench with the finger-lock
revision's test patch and then ``eco/scale/bench.patch``, which make applies
to a copy of the tree with both RTL patches. The bench still drives only the
ports, so it can run on the revision's netlists too. The patch changes two
runs:

- The registers run writes 0xFFFF_FFF8 and 0xFFFF_FFF9 to CONTROL where it
  wrote 0xFFFF_FFFE and 0xFFFF_FFFF, so bits 2 to 1 stay 0 and its frames
  decode at the released scale.
- The last run becomes the scale run, so the bench keeps twelve runs::

    +test=scale +case=lock_dr15,lock_edges,lock_finger,lock_symbol,lock_random +expected=expected_lock.hex

The scale run does these steps in turn, after one reset of both domains, and
stops at the first difference:

==================================  ===================================================================
step                                what it checks
==================================  ===================================================================
field                               CONTROL reads 1 after reset (field 0). Each value is written with
                                    enable 0 and with bits 31 to 3 set, and reads back with bits 31
                                    to 3 at 0. After each write ID, SCRATCH, STATUS and the three
                                    counts read their idle values, which a read path shared with
                                    the new flops would break (DR-71).
unassigned addresses                with the field at 2, writes of 0xFFFF_FFFF to 0x18, 0x30, 0x50 and
                                    0x90 (the unassigned addresses one bit away from CONTROL) and 0x15
                                    read back 0 and leave CONTROL at 5
whole frames                        scale_values, scale_clean and scale_limits, one frame at a time,
                                    each after a write of its value and a read-back, every word
                                    against expected_scale.hex
writes in mid-frame                 scale_write frames 0 to 2 back to back, frame 1's value written
                                    first. Frame 0's value is written 100 cycles after frame 0 is
                                    taken, during its first front pass, and the run fails unless it
                                    is acknowledged within 3,016 cycles. Frame 1's value is written
                                    8,000 cycles later, and the run fails unless frame 1 is then
                                    still untaken. east_ready is then held low on frame 1's first
                                    word until frame 2 is taken, and frame 2's value is written while
                                    frame 2 waits loaded.
finger-lock cases at 0              the field is written 3 and then 0, and the five lock-bit cases are
                                    played without a reset against expected_lock.hex
==================================  ===================================================================

The scale run takes 678,143 cycles for 22 frames. All twelve runs pass on the
revision's RTL in the team's simulator on one thread, the scale run in 12 s,
and in Verilator, built as sign-off builds it, in 12.8 s together, 4.8 s of
them for the scale run. Sign-off's lock, design and bench checks pass on the
revision at both grades, in the configurations driftwood_demod_144_scale and
driftwood_demod_scale (16 of 16 bench items each, 22 s and 19 s), and every
run also passes with the clock-gate monitor (``make eco-gate-monitor
REVISION=scale``, 38 gates, no mismatch).

Scale cases
~~~~~~~~~~~

Each scale case holds ``scale.hex``, the value of each frame, and
``expected_scale.hex``, the revision's words at those values. Its
``expected.hex`` gives the words at value 0. The model counts, for each
frame and scale, the extrinsic steps whose e saturates at +127 and at -127 and
those whose E is -382, the most negative E that the decoder can produce (plan,
section Extrinsic scale revision), and writes the counts to ``info.txt``. It
stops unless each case serves its purpose:

============  ======  =========  ===========  =============================================================
case          frames  Eb/N0, dB  values       purpose
============  ======  =========  ===========  =============================================================
scale_values  4       3.0        0, 1, 2, 3   each frame's words differ at every other value
scale_clean   4       40.0       3, 2, 1, 0   e saturates at both ends and E reaches -382 in every frame
scale_limits  4       6.0        1, 3, 0, 2   e saturates at both ends in every frame, and its words change
                                              when e wraps to 8 bits past either end
scale_write   3       3.0        2, 1, 3      each frame's words differ at every other value, so a value
                                              taken early or late shows
============  ======  =========  ===========  =============================================================

The model also checks that the scale cases together reach E = -382 at every
value. Its counts from ``info.txt``, out of 2,640 steps a frame:

============  =====  =========  =========  ==========
case          value  e at +127  e at -127  E at -382
============  =====  =========  =========  ==========
scale_clean   0      1,188      1,452      1,452
scale_clean   1      1,140      1,500      1,500
scale_clean   2      1,224      1,416      1,416
scale_clean   3      1,308      1,332      1,332
scale_limits  0      1,157      1,239      10
scale_limits  1      1,065      1,337      10
scale_limits  2      1,232      1,209      0
scale_limits  3      1,359      1,091      10
============  =====  =========  =========  ==========

At 3 dB, in scale_values and scale_write, e never saturates. Those cases show
the value that each frame takes, and scale_clean and scale_limits show the
limits.

Decoder unit bench
~~~~~~~~~~~~~~~~~~

``make scale-unit`` runs the decoder unit bench with
``eco/scale/siso_decoder_tb.patch`` on the revision's copy. The decoder takes
its scale as a first iteration starts, so the patch drives the decoder's
scale_setting input with bits 5 to 4 of the case's flags in a first iteration,
and with their complement in a later pass, which must keep the scale that it
took before. The patch also reads the case list that +cases names. The target
runs the 18 released cases at value 0 and then the 15 cases of
``siso_scale_cases.txt``. The first 12 are, for each value, a saturated
codeword at full LLRs and uniform random LLRs, both first iterations, and then
a model frame at 4.6 dB after three iterations as a later pass. Every
extrinsic word, forward metric word and held decision is compared. The vector
generator stops unless the random and noisy cases give other extrinsics at
every other value and the three cases of each value saturate e at both ends
and reach E = -382. Each value has 1,320 steps, of which 427 to 450 saturate
at each end and 220 reach -382.

The list ends with three scale_edge cases, which show the edge at which the
decoder takes the value. Each changes scale_setting from 1 to 2 on a rising
edge, as the sequencer's register does, on the load edge (the edge that
samples decoder_start with first_iteration), one edge before it or one edge
after it. The frame must take 1 when the change is on the load edge or after
it, because a change on the load edge comes after the decoder samples the
setting, and 2 when the change is one edge before. Each case runs the random
case of that value as the first iteration and then the noisy case as a later
pass with the setting at the other value. The bench compares the words with
those of the value taken and checks that they are not those of the other
value. The two values give different expected words in all 220 words of the
first iteration and in 11 of the later pass, and the bench checks this from
the case files before each pass. Each case takes a value other than the one
that the case before left in the decoder.

=============================  ===========  ===========  ===================================
case                           change       value taken  later pass
=============================  ===========  ===========  ===================================
``scale_edge same 1 2``        load edge    1            setting 2, keeps 1
``scale_edge before 1 2``      edge before  2            setting 1, keeps 2
``scale_edge after 1 2``       edge after   1            setting 2, keeps 1
=============================  ===========  ===========  ===================================

Both lists pass, the 18 released cases with 432,751 checks and the 15 scale
cases with 440,755.

Control group unit benches
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make control-units`` runs the benches of the plan's section Sequencing,
Unit benches, in the simulator: input_unit_tb, output_unit_tb, sequencer_tb,
and register_port_tb with sync_2ff and with the synchronizer that takes a
changed input one cycle late at random. A bench passes when the simulator
exits 0 and the bench prints its PASS line. CI and ``make signoff`` run the
target. No revision's patches touch these units, so the benches hold for
every revision.

Two tests in them come from faults at the ports (design review DR-96 and
DR-97):

- input_unit_tb sends the first 500 beats of a frame, clears CONTROL.enable,
  and sends a first beat of each kind, then a whole correct frame. The late close lets
  that frame's first beat through. The bench expects 2 frames started, 1
  loaded and 3 errors: the abandon, the first beat that cannot start a frame,
  and the next chip beat, which stood offered when the input opened again.
  The bench's beat order model counts a first beat that cannot start a frame
  as an error, and is compared with the unit cycle by cycle.
- register_port_tb, in 12 rounds, writes CONTROL.enable 0 and holds reg_req
  through a core reset of two clk cycles. Once the port has sent the access
  again to the ready core, it lowers reg_req, and one or two reg_clk cycles
  later it holds rst_n low for about 5,000 clk cycles with a read of SCRATCH
  or ID raised as rst_n falls. The read must be answered within eight reg_clk
  cycles while the core is in reset, no core write may be carried out after
  that reset fell, and CONTROL must read its reset value 1 afterwards. On the
  mended RTL each read is answered in 7 reg_clk cycles (run ports_01).

Model tests and netlist runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model's tests check e against the fraction of each value for every
12-bit E, the first E that saturates at each end for each value, that value 0
gives the released function, and that a batch of frames at their own values
equals the frames decoded one at a time. They find -382 as the most negative
E by a search of the branch equations over the distance and Lp ranges, and
reach it with a noiseless codeword in the SISO at every value. With value 3
set to 7 eighths and the bound to -383, three of these tests fail, and so do
the reproductions of the four scale cases. With values 0 and 1 swapped, the
test of the released function fails.

The scale run and the registers run also pass on the revision's netlist,
synthesized with the base's script, in the team's simulator without delays
(28 s and 4 s), from the simulator's own start state. Sign-off's gate runs,
from random starts and from all ones, have not run on the revision.

How the scale checks were seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input, each time with the scale run alone.
The bad designs are copies of the revision's RTL outside the repository. The
old value of frame 2 is a copy of the case whose expected_scale.hex holds
frame 2's words at value 1, which a design that kept the value of the frame
before would send.

======================================  ====================================================================================
bad input                               first failure
======================================  ====================================================================================
finger-lock RTL (no field)              ``CONTROL (address 10) reads 00000000, expected 00000002``
CONTROL decoded from bits 4 and 3 to 0  ``CONTROL after an unassigned write (address 10) reads 00000007, expected 00000005``
FRAME_COUNT bit 6 from the scale        ``FRAME_COUNT with the scale at 1 (address 12) reads 00000040, expected 00000000``
values 1 and 2 swapped                  ``case scale_values frame 1 word 0 is 3e343f22, expected 0c1c3722``
E subtracted for values 1 and 3         ``case scale_values frame 2 word 0 is 78b376c0, expected 6abfedf8``
value taken as decoding starts          ``case scale_write frame 0 word 0 is bb7c894d, expected 5f1d090d``
value taken when the frame is loaded    ``case scale_write frame 0 word 0 is bb7c894d, expected 5f1d090d``
value taken in every cycle              ``case scale_write frame 0 word 0 is 7abfad6d, expected 5f1d090d``
value taken in every decoder pass       ``case scale_write frame 0 word 0 is ffbf2f6d, expected 5f1d090d``
frame 2 expected at the old value       ``case scale_write frame 2 word 0 is 02f0207b, expected 95b85539``
e wraps below -127                      ``case scale_limits frame 0 word 0 is adcf5618, expected 9dfd5618``
e wraps above +127                      ``case scale_limits frame 0 word 0 is 9dfd5658, expected 9dfd5618``
lock cases against expected.hex         ``case lock_dr15 frame 0 word 1 is ea4977cb, expected f24977cb``
======================================  ====================================================================================

The copy that takes the value as decoding starts is the revision as first
written, before the decoder took the scale itself. Before scale_limits was
added, a copy in which e wraps below -127 passed every scale case and failed
only in lock_dr15, at value 0. The decoder unit bench fails on the copies in
which e wraps below and above the limit in both lists (4,314 and 2,041
failures below, 3,955 and 2,189 above), on the copy that takes the value in
every pass in both lists (3,705 and 74 failures), and on the copy that
subtracts E for values 1 and 3 in the scale list alone (902 failures).
``make scale-unit`` also fails when the simulator cannot run.

The scale_edge cases were run once on each of four more bad copies, of the
decoder or of the bench, with the failures in each list and a line of the
edge case that shows the fault:

=============================================  ========  ==========  =========================================================================
bad input                                      released  scale list  edge case line
=============================================  ========  ==========  =========================================================================
register loads one edge late                   0         476         ``scale_edge_same_1_2: 0 extrinsic words differ from those of scale 2``
register loads the setting of the edge before  5,427     476         ``scale_edge_before_1_2: 0 extrinsic words differ from those of scale 1``
scale taken from scale_setting directly        3,705     1,053       ``scale_edge_after_1_2: 0 extrinsic words differ from those of scale 2``
bench expects the new value on the load edge   0         476         ``scale_edge_same_1_2: 220 extrinsic words differ``
=============================================  ========  ==========  =========================================================================

The copy that loads one edge late passes every other case, so only the change
on the load edge shows it. The copy that loads the setting of the edge before
also fails the released list, whose first iterations follow a later pass at
another setting. The copy that takes scale_setting directly fails the noisy
cases, the same case, the after case and the later pass of the before case.

Checks of the metal-only revision
---------------------------------

From release 1.2 the finger-lock revision is a metal-only change on the base's
spare cells (plan section Spare cells). Besides the bench runs above, these
checks cover what the change could break:

========================================  ================================================
check                                     what it proves
========================================  ================================================
``make eco-equiv``                        the revision's final netlist equals its patched
                                          RTL, registers paired by function, so the spare
                                          flops' names do not matter
``make eco-scan-sim``                     a pattern shifts through all eight chains in the
                                          order that the ECO wrote, new flops included
``make eco-x-check``                      no control output is unknown after reset
``make eco-wiring``                       the supply wiring equals the base's, and the
                                          clock nets that the router moved are listed; it
                                          first fails on a copy with a supply shape moved
undriven-input check of ``make eco``      no cell input lacks a driver after the edit; it
                                          first fails with one tie taken off a spare
sign-off's frozen check                   the same cells in the same places, fill too,
                                          and the top metal and clock tree unchanged
========================================  ================================================

Checks of the all-layer scale revision
--------------------------------------

From release 1.7 the extrinsic scale revision is an all-layer change of the
finger-lock revision (``REVISION=scale_all_layer``). ``make signoff`` runs
``make eco-equiv``, ``make eco-scan-sim``, ``make eco-x-check``, ``make
eco-wiring`` and ``make views-eco`` on it for both products, as above. Its
new cells change what the checks must cover:

========================================  ================================================
check                                     what it proves
========================================  ================================================
placement check of ``make eco``           no start cell moves, is resized or is removed
                                          but fill; the edit stops otherwise
sign-off's frozen check                   no start cell moved or removed, the ports, pins,
                                          pin order, outline, clock tree and the grid's
                                          top layers unchanged, and only the ten listed
                                          flops added to clock leaves
sign-off's goals                          at most 300 cells added, none removed, at most
                                          2% of the base's cells moved
sign-off's DRC with the kit's extra       the new cells and the fill around them; the
rules                                     rules first found 12 NWell notches (NW.b) in a
                                          build without the fill in the gaps (run eco_12)
``make scale-masks``                      the layers that change, shape by shape, against
                                          the released base; it first finds one box added
                                          to a copy of the base
========================================  ================================================

The sign-off configurations driftwood_demod_144_scale_all_layer and
driftwood_demod_compact_scale_all_layer run the kit's extra DRC rules, and
driftwood_demod_scale_all_layer, which signs the same layout at 115 MHz,
leaves them to the first. CI runs the revision's sign-off bench and gate
monitor on this copy of the tree.

Review findings
---------------

========  ===============================================================================
finding   coverage
========  ===============================================================================
DR-1      the case run's noisy and marginal cases compare the final words, which
          iterations 2 to 6 change, and workload measures the latency
DR-3      the case run's clean case compares a converging frame with saturated LLRs
DR-4      the case run's opposite case sends back-to-back frames of opposite data, and
          every run's first frame decodes from random memory contents in gate-level
          simulation
DR-5      east_stall holds east_ready low for longer than a frame
DR-6      core_reset and port_reset, each reset alone, in mid-frame and during an access,
          with an access in the first cycle after the reset ends
DR-7      workload prints the latency and interval figures
DR-11     port_reset resets the register port alone while the core runs
DR-12     core_reset and reset_window, a core reset during an access, with reg_req held
          or lowered at every point after the reset
DR-15     the finger-lock revision's lock-bit run, case lock_dr15
========  ===============================================================================

The rules of at most one access a cycle on each single-port macro and chip bank
(DR-1, DR-2) are asserted inside the RTL, in the top and in chip_bank, and so
is the rule that every memory request is all zero while its enable is low,
because the top combines the users' requests by OR. Those assertions fail any
bench run in which they fire, but the bench itself sees only the ports.

How the bench reads the interface guide
---------------------------------------

Where the interface guide leaves room, the bench takes the reading below.

.. list-table::
   :header-rows: 1

   * - text
     - reading
   * - reg_ack of a core register "falls at once, with no edge of reg_clk" as
       rst_n falls
     - reg_ack is low 10 ps after rst_n falls
   * - write acknowledge, "reg_rdata is 0 while reg_ack is high"
     - checked in every reg_clk cycle in which reg_ack is high and reg_write is 1
   * - test_mode "bypasses both reset synchronizers" (plan)
     - west_ready rises two clk edges, and a local access begun with the release
       of reg_rst_n is acknowledged two reg_clk edges, sooner than with test_mode
       low
   * - test_mode "holds every SRAM enable low" (plan)
     - no beat taken is stored, no pass writes a memory, and a read returns the
       word that the macro last read
   * - "ready 16 core cycles after its reset synchronizer releases"
     - west_ready is low at the first 15 clk edges after rst_n is released
   * - west_first high on a chip beat in mid-frame
     - one error, as for a chip beat with west_first high at any time (the bench
       never sends this beat)
   * - STATUS.busy, "a frame is taken"
     - read only when no frame is partly received
   * - an access abandoned by reg_rst_n
     - it never takes effect after a later access
   * - "Register accesses never stall or change the streams"
     - a frame with port resets and register accesses has the same latency,
       within 4 cycles, as an undisturbed one
   * - LAST_LATENCY
     - within 4 cycles of the bench's count, because the guide does not fix the
       counted edges

Not checked
-----------

The bench does not check a write of 1 to STATUS.west_error in the same core
cycle as a new error, because the crossing gives the bench no control of that
cycle. It does not wrap FRAME_COUNT, which would take 65,536 frames. The lock
bits of the estimate beat belong to the finger-lock revision, and the scan ports
have their own shift simulation.

The test_mode run leaves three things unchecked.

- The test-mode hold of the channel LLR and forward metric memories. Their
  contents reach the ports only through a later pass that writes the
  extrinsics or the decisions. Showing a write that test_mode held off would
  need test_mode to fall at a boundary between two passes that no port marks,
  such as the end of a decision pass before the next front pass. A copy of the
  RTL without the hold on either memory passes the test_mode run.
- A shift with both resets high, as a tester shifts. In the RTL, scan_en only
  opens the clock gates, while in the final netlist it scrambles every flop, so
  no port result is the same in both. The scan shift simulation covers the
  chains.
- The register port's own rst_n synchronizer when test_mode only stops its
  bypass. It releases two reg_clk edges later than the bypass would, but no
  core access can be sent before the core-ready flag has passed the port's
  two stages, 16 core cycles after the core's release. A copy of the RTL with
  that synchronizer's test_mode tied low passes the run. Tied so that it holds
  the port in reset, it fails (CONTROL is never acknowledged).

The sign-off bench has no monitor of the clock gates, because it may not reach
inside dut. The clock-gate monitor below checks them outside sign-off. A pass
clock that runs while its pass is idle changes no port. The decoder
holds its parity and tail decisions, and the re-encoder its counters and
output word, under enables that only the running pass raises, and the
registers that run freely, such as the decoder's metrics and pipeline, are
reloaded before the next pass uses them. The cost is power only. In release
1.0 a copy of the RTL with the test enable of its three pass clock gates
inverted, so that every pass clock ran in operation, passed every run, and its
logs of the workload, registers and test_mode runs matched the RTL's line for
line. The clock-gate monitor fails such a copy: with the decoder's pass gate's
test enable inverted, the workload run stops at the first edge after reset
(``u_decoder_clock_gate open at the edge at 143.5 ns, where it must be
closed``, 98,303 mismatches).

Register port after a core reset
--------------------------------

The run reset_window found a fault in the register port of the frozen RTL. A
core access whose acknowledge rst_n took back is sent again once the core is
ready, while the master holds reg_req. If reg_req fell after that second
sending but before its acknowledge, the port stayed in its core state with
the access it held. The acknowledge then completed the master's next request,
local or core, with the first access's result, and that request was never
carried out. If reg_req fell in the cycle of the acknowledge, the port raised
reg_ack once after reg_req fell. On the frozen RTL the run fails at its first
such point::

    BENCH FAIL at 14333.1 ns, cycle 1648: ID reads 00000001 after reg_req fell 9 reg_clk cycles after rst_n rose

A copy of the run that only prints its failures found the stale result at
delays of 9 to 12 reg_clk cycles and at 14, where reg_ack also rose once after
reg_req fell. The port now notes a request that falls while a core access is
outstanding and drops that access's acknowledge, and it raises a core
acknowledge only while reg_req itself is high, so the interface guide's rule
holds with no restriction on the master. The run passes on the changed RTL at
every delay and is in the sign-off list. A first version of the change, which
looked only at the registered request, still failed at a delay of 14 with
``reg_ack rose with no request``. The change and its reason are recorded in
the run records (run bench_01).

Clock-gate monitor
------------------

A clock gate that opens in more cycles than it must changes power but no port,
so the port-level bench cannot see it. ``tb/clock_gate_monitor.sv`` binds a
check to each of the 38 gates: the three pass gates and the 35 group gates of
the plan section Clock gating. Each check takes the gate's open condition from
the plan, computed from the unit's own signals or, for the read-data gates,
from the macros' read enables (A_REN, B_REN) at their pins. It samples the
condition after the falling edge of the free clock and checks just after the
rising edge that the gate passed the edge exactly when the condition held, in
every cycle in which scan_en is low. The gates fed by front_clk are checked at
edges of their own input clock. Every check counts its gate's open cycles
against the free clock's, and the monitor fails unless all 38 gates were
checked with no mismatch.

You run it with ``make gate-monitor``. It runs all twelve runs of the bench
list in the simulator with the monitor (about 45 seconds), requires BENCH
PASS and the monitor's summary with no mismatch from each, and writes the
workload run's open share of every gate to ``build/gate_monitor/shares.tsv``.
``make eco-gate-monitor`` does the same on the finger-lock revision, whose
monitor takes the revision's weight slot from ``eco/gate_monitor.patch``. Both
run in CI and in ``make signoff``.

A copy of the RTL with one bank's write gate tied open fails at the first edge
after reset::

    ERROR: tb/clock_gate_monitor.sv:129: clock_gate_monitor: g_finger[0].g_bank[0].u_chip_bank.u_write_clock_gate open at the edge at 143.5 ns, where it must be closed

Copies with one enable term dropped fail as well: the input write gate without
the bank write enables (closed at 41,214.7 ns where it must be open), the
extrinsic memory's gate without port B, the spare word's gate without the
reset term, and a finger's symbol gate without weight_valid. The first version
of the read-data gates, which opened after writes too, failed the monitor
written from the corrected plan in every bank (2,048 mismatches each in the
workload run) before the RTL followed the plan (design review DR-21).

Generated test files
--------------------

Every case in ``tests/cases`` and every unit vector under ``tests/cases/unit``
is written by a generator beside it or by the reference model. ``make
check-generated`` (``scripts/check_generated.py``) runs each generator into a
scratch folder and compares every file byte for byte with the committed one,
in about 25 seconds in CI. It fails on a file that differs, that is missing
on either side or that no generator writes, and on a generator that fails. The
transform's frame vectors had been written before the model's decision rule
changed (design review DR-14), so their generator no longer reproduced them;
they are now its output, and the transform, combiner and demapper unit benches
pass on them at one, two and four lanes. The workload's locked beats and
expected words are reproduced exactly.

Scan shift and control outputs after reset
------------------------------------------

Two short simulations cover what sign-off leaves to the project: the scan
chains, and the values of the control outputs after reset in four states. Both
run in the simulator with the kit's cell and SRAM models (``tb/kit_models.f``),
take their simulator commands ``SIMULATE`` and ``SIMULATE_NETLIST`` from the
tools' make include, print their progress, and fail on a damaged copy of their
input before they pass. Each finishes in a few seconds.

Scan shift
~~~~~~~~~~

You run ``make scan-sim``. It calls ``scripts/scan_shift.py`` on the placed
netlist, and on the final netlist once layout has written it, with the chain
order from ``build/layout/place/scan_chains.txt``. The script first checks that
every flop of the chain file is a scan flop of the netlist. The bench
scan_shift_tb then holds test_mode and scan_en at 1 and both resets high, runs
clk and reg_clk in phase at 40 ns, and shifts a random pattern into all eight
chains at once, for the length of the longest chain plus 64 edges. Each
pattern starts with 0011, so that both transitions come early.

Every flop starts unknown. A scan output must therefore stay unknown until
exactly its chain's length in shift edges, and then give the pattern bit for
bit. A chain that is one flop short shows a known bit one edge early, and one
that is too long is still unknown at its length.

======  ========  =====  ==========================  ======
chain   clock     flops  first bit out after edges   result
======  ========  =====  ==========================  ======
0, 1    clk       943    943                         pass
2 to 6  clk       944    944                         pass
7       reg_clk   122    122                         pass
======  ========  =====  ==========================  ======

These results are for the placed netlist of run place_03b. With
``--self-test`` the script also damages two copies of the first netlist and
requires each to fail on the damaged chain. In the first, the scan input of the
middle flop of chain 3 is left open, and chain 3 gives unknown bits from edge
944 on. In the second, the middle flop of chain 7 is bypassed, and chain 7
shows a known bit after 121 edges.

The bench does not capture (scan_en low with test_mode high), and it does not
measure fault coverage. A clock tree does not upset the zero-delay simulation:
a copy of the netlist with four buffers ahead of every other flop of chain 7
shifted without a lost bit.

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

You run ``make x-check``. It calls ``scripts/control_x_check.py``, which runs
the bench control_x_tb on the RTL, on the synthesized netlist and on the final
netlist once it exists. Every flop without a reset and every word of the 13
memories starts unknown. The bench

1. asserts both resets at 1 ns and releases rst_n after 8 clk cycles and
   reg_rst_n 3 reg_clk cycles later,
2. reads ID, writes SCRATCH and reads CONTROL and STATUS,
3. sends one frame of the ``clean`` case and takes its seven words with
   east_ready drawn at random in every cycle, then reads FRAME_COUNT,
4. asserts rst_n alone for 8 cycles after 1,000 beats of the next frame, and
   reads CONTROL,
5. asserts reg_rst_n alone for 3 cycles, and reads STATUS.

west_ready, east_valid and east_last are checked in the middle of every clk
cycle from 1 ns after rst_n first falls, and reg_ack in the middle of every
reg_clk cycle from 1 ns after reg_rst_n first falls. Any unknown bit fails the
run. Data outputs are not judged here, because the main bench compares them.

===========================  ==========  ========  ======
design                       clk cycles  unknowns  result
===========================  ==========  ========  ======
RTL                          32,316      0         pass
synthesized, run signoff_05  32,316      0         pass
final, run signoff_05        32,316      0         pass
===========================  ==========  ========  ======

With ``--self-test`` the script also
runs a copy of the RTL in which output_unit has lost the reset of east_valid.
east_valid is then unknown at every clk cycle in reset, and the run fails with
11 unknowns.

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL and runs all the bench
runs on each. The bars are 26 of 30 over all modules and 14 of 20 in control
logic, and 90% of lines and branches. In release 1.3 each revision was
checked at both grades with the default draw, in its whole sign-off run
(signoff_11), and at both grades with ``--seed 2``, in runs of ``--only
design,bench,coverage,mutants`` on the RTL of commit 4263427. The bench's
clock follows each configuration's period. Each revision of release 1.1 was
checked with the default draw, in its whole sign-off run (signoff_06), and
with ``--seed 2``, in a run of ``--only design,bench,coverage,mutants`` on
the RTL of commit 3a0fcd3. The finger-lock revision's draws take their
mutants from its patched RTL, the estimator's lock logic among them. The
rows of release 1.0 are kept below them.

===========  ============  ===================  ===========  ==============  ======  ========
revision     draw          run                  all modules  control logic   lines   branches
===========  ============  ===================  ===========  ==============  ======  ========
base 1.3     default       signoff_11, 144 MHz  29 of 30     20 of 20        99.7%   99.4%
base 1.3     default       signoff_11, 115 MHz  29 of 30     20 of 20        99.7%   99.4%
base 1.3     ``--seed 2``  bench-only, 144 MHz  28 of 30     20 of 20        99.7%   99.4%
base 1.3     ``--seed 2``  bench-only, 115 MHz  28 of 30     20 of 20        99.7%   99.4%
ECO 1.3      default       signoff_11, 144 MHz  29 of 30     20 of 20        99.7%   99.5%
ECO 1.3      default       signoff_11, 115 MHz  29 of 30     20 of 20        99.7%   99.5%
ECO 1.3      ``--seed 2``  bench-only, 144 MHz  28 of 30     20 of 20        99.7%   99.5%
ECO 1.3      ``--seed 2``  bench-only, 115 MHz  28 of 30     20 of 20        99.7%   99.5%
base 1.1     default       signoff_06           29 of 30     20 of 20        99.7%   99.4%
base 1.1     ``--seed 2``  bench-only, 3a0fcd3  28 of 30     20 of 20        99.7%   99.4%
ECO 1.1      default       signoff_06           29 of 30     20 of 20        99.7%   99.5%
ECO 1.1      ``--seed 2``  bench-only, 3a0fcd3  28 of 30     20 of 20        99.7%   99.5%
base 1.0     default       signoff_03           28 of 30     20 of 20        99.7%   99.6%
base 1.0     ``--seed 2``  bench-only, beac0b5  28 of 30     20 of 20        99.7%   99.6%
ECO 1.0      default       eco_02               28 of 30     20 of 20        99.7%   99.6%
ECO 1.0      ``--seed 2``  bench-only, beac0b5  28 of 30     20 of 20        99.7%   99.6%
===========  ============  ===================  ===========  ==============  ======  ========

Release 1.9 mends input_unit and register_port, so its draws come from
other RTL. In its run signoff_19 every one of the nine configurations, with
the default draw, catches 29 of 30 and 20 of 20, with 99.7% of lines and
99.4% (bases) or 99.5% (revisions) of branches. Its one survivor is the
register port's done-state mutant answered below, now at line 168; the
argument below holds on the mended port, whose withdrawn flag is clear
in its idle and lookup states as in its core state entered from the done
state. The ``--seed 2`` draw was not run on release 1.9's RTL.

Release 1.3 leaves the survivors of release 1.1 at both grades, on the same
RTL. In release 1.1 both revisions leave the same survivors: the register port's
idle state in place of its core state (default draw), and with ``--seed 2``
the channel LLR memory's read-data gate enable stuck at 1 and a row bit of
finger 2's combiner reader. The gate mutant keeps the gate open in every
cycle, which costs power and changes no port and no register value, because
the macro's output changes only after a read. The sign-off bench cannot see
it, because it may not reach inside the design. The clock-gate monitor
fails it at the first edge after reset (``u_llrs.u_read_clock_gate open at the
edge at 143.5 ns, where it must be closed``, 85,631 mismatches in the workload
run), as it fails the control draw's bank write gate with its reset term
stuck at 1, which the sign-off command set aside. Release 1.0's survivors
are answered below.

Run signoff_02 had caught 27 of 30 and 19 of 20 with the default draw, and 27
of 30 and 20 of 20 with ``--seed 2``. The mutants that survived there are now
answered as follows.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - answer
   * - extrinsic memory, ``~test_mode`` stuck at 0 in port A's enable
     - both
     - caught by test_mode (word 0 not one held bit)
   * - extrinsic memory, the same in port B's enable
     - both
     - caught by test_mode (word 2 wrong)
   * - core reset synchronizer, reset_n_in stuck at 0 in its test-mode bypass
     - seed 2
     - caught by test_mode (west_ready never rises)
   * - register port, a constant bit of a local write acknowledge's read data
       inverted
     - seed 2
     - caught by core_reset (write acknowledge check)
   * - register port, its done state sends the port to idle in place of its
       core state after a core reset (line 157)
     - default
     - survives, equivalent at the ports (below)
   * - decoder clock gate, test enable inverted
     - default
     - survives, power only (below)
   * - re-encoder clock gate, test enable inverted
     - seed 2
     - survives, power only (below)

The register-port mutant changes nothing at any port or register. After a
core reset has taken back an acknowledge while reg_req is high, the port goes
through its idle and lookup states to its core state, two reg_clk cycles later
than the RTL, and captures the same address and data, which the master holds
stable. Either way it then waits in its core state until the core-ready flag
returns, which takes at least 16 core cycles after the core's reset
synchronizer releases plus two port stages, so the access is sent on the same
edge. A sending that the RTL makes in the first edge of the reset, before the
flag has fallen at the port, is cleared when the flag falls, and the core
ignores it while it is not ready. A scratch bench compared reg_ack, reg_rdata,
west_ready and east_valid of the RTL and of a copy with this change over 1,200
core resets with random lengths (some shorter than a reg_clk cycle) and
phases, reg_req lowered before, during or after each reset, and test_mode at 0
and 1. The traces were identical, and the copy also passes the repeated write
of the core_reset run. The scratch comparison was run before the change of
run bench_01. That change does not alter the argument, because the port notes a fallen request
only in its core state, which the RTL and the mutant enter with the same
request, and a request that falls during the two extra cycles sends both to
idle.

The clock-gate mutants keep a pass clock running while its pass is idle. The
section Not checked gives why no port shows this.

The finger-unit mutant of ``--seed 2`` clears bit 0 of finger 2's combiner
row on the path that holds the row while the window number is negative. The
sign-off report names the line of the bank test, but the mutated netlist puts
the change on the multiplexer of ``if (!window[7])``. The row is cleared
while the front pass is not active and advances only in windows 0 to 95, so it
is 0 in windows -2 and -1 and the mutant changes nothing. A copy of the RTL in
which finger 2's row really loses bit 0 at every advance fails the case run
on the case dominant (frame 2, word 0 is 2ed4ae99, expected 8cc683df), which
was added for this mutant. The proof of the sign-off command did not decide
the mutant within its time.

A run that passes on the RTL must also pass on the netlists, which is why the
test_mode run shifts only with both resets low. A gate-level sign-off run
(``--only gatesim``) on the same working tree passed all eleven runs on the
synthesized and on the final netlist, from three random starts and from all
ones. In the final netlist scan_en selects the scan path of 7,210 flops.

How the new checks were seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check below was run against a bad input and failed with the line shown.
The bad RTL was a copy outside the repository with one change.

=====================================  ==========================================  ====================================================
check                                  bad input                                   failure
=====================================  ==========================================  ====================================================
case run, word compare                 marginal with one bit of frame 1 word 3     case marginal frame 1 word 3 is de0536f2, expected
                                       flipped, in a copy of expected.hex that     de0536e2
                                       +expected named
case run, case names                   no +case; ``clean,,noisy``;                 +test=case needs +case=NAME; empty case name in
                                       ``clean,nonexistent``                       +case=clean,,noisy; tests/cases/nonexistent/beats.hex
                                                                                   holds 0 beats, not whole frames of 4704
write acknowledge                      a local write acknowledged with read data   reg_rdata is 00000200 while a write to 00 is
                                       0x200 (as mutant 7 of ``--seed 2``)         acknowledged (registers run)
write acknowledge                      a core write acknowledged with the core's   reg_rdata is 00000002 while a write to 11 is
                                       read data                                   acknowledged (registers run)
reg_ack falls with rst_n               the core acknowledge cleared on a reg_clk   reg_ack of a FRAME_COUNT read still high as rst_n
                                       edge, not by its reset                      falls (core_reset run)
repeated write after a core reset      the done state kept after a core reset      reg_ack not 1 for address 10 in 400 reg_clk cycles
                                       took the acknowledge back                   (core_reset run)
core synchronizer bypass               its test_mode tied low                      west_ready 21 clk edges after rst_n with test_mode
                                                                                   high, 21 without
core synchronizer bypass               its input held low with test_mode high      west_ready not high 200 cycles after rst_n was
                                                                                   released
port synchronizer bypass               its test_mode tied low                      reg_ack 6 reg_clk edges after reg_rst_n with
                                                                                   test_mode high, 6 without
port synchronizer bypass               its input held low with test_mode high      ID read begun at the release of reg_rst_n not
                                                                                   acknowledged in 50 cycles
port's rst_n synchronizer bypass       its input held low with test_mode high      reg_ack not 1 for address 10 in 400 reg_clk cycles
extrinsic hold, port A                 port A's enable without test_mode           word 0 decided in test mode is 17abede6, not one
                                                                                   held bit
extrinsic hold, port B                 port B's enable without test_mode           case workload frame 0 word 2 is 00000000, expected
                                                                                   7b64d31b
chip bank hold                         all nine banks, or only finger 2 bank 1,    case marginal frame 0 word 0 is 670caacc (all),
                                       or only finger 0 bank 2, without test_mode  bece8dae (finger 2 bank 1), bafd0dae (finger 0
                                                                                   bank 2), expected bfce8dae
estimates hold                         the estimates memory without test_mode      case marginal frame 0 word 0 is 77babeae, expected
                                                                                   bfce8dae
reset_window                           the frozen RTL                              ID reads 00000001 after reg_req fell 9 reg_clk
                                                                                   cycles after rst_n rose
clock-gate monitor                     one bank write gate tied open               g_finger[0].g_bank[0].u_chip_bank.u_write_clock_gate
                                                                                   open at the edge at 143.5 ns, where it must be
                                                                                   closed
clock-gate monitor                     the LLR memory's read-data gate enable      u_llrs.u_read_clock_gate open at the edge at 143.5
                                       stuck at 1 (mutant 17 of --seed 2)          ns, where it must be closed
clock-gate monitor                     the input write gate without the bank       u_input.u_write_clock_gate closed at the edge at
                                       write enables                               41214.7 ns, where it must be open
generated test files                   one byte of frame_writes.hex changed        differs: tests/cases/unit/transform/frame_writes.hex
port clock check                       a table with u_input.beat_data[50] 68 ps    u_input.beat_data[50] arrives 68.0 ps after the mean
                                       after its clock's mean (its self-test)      at the fast corner, over the 30 ps limit
ECO timing agreement                   its self-test's slack moved by 0.1 ns, and  five paths apart against run ecot_02, whose layout
                                       sign-off's report of a replaced layout      had been replaced (run eco_06)
stage key, constraint files            ``constraints/none.sdc``; the self-test's   sdc-files: constraints/none.sdc is missing
                                       missing, unfollowed and looping sources
stage key, inputs                      ``make synth SYNTH_FILES=rtl/none.f``       synth: a stage input could not be read
ECO copy against the commit            a comment appended to ``rtl/combiner.sv``   eco-tree: the files above differ from the commit
                                       and not committed                           that the revision is copied from; commit them first
input unit, late-close first beat      input_unit.sv before the mend of DR-96      first beat of kind 2 abandons while shut, first beat
                                                                                   behind it: 2 started, 1 loaded, 2 errors; expected
                                                                                   2, 1, 3 (all four kinds)
register port, dropped access and a    register_port.sv before the mend of DR-97   local read of 01 answered after 2176 reg_clk cycles,
second core reset                                                                  once the core reset had ended, limit 8; CONTROL read
                                                                                   00000000 after the core reset (all 12 rounds)
``make control-units``                 both units before their mends               control-units: input_unit_tb FAIL, register_port_tb
                                                                                   FAIL and register_port_random_tb FAIL; exit 2
=====================================  ==========================================  ====================================================

The same test_mode run passed on copies without the hold of the channel LLR
or forward metric memory, and without the bypass of the register port's own
rst_n synchronizer (test_mode tied low there), as the section Not checked
explains. The copy with every pass clock gate's test enable inverted passed
every run.
