driftwood-demod test plan
=========================

The testbench driftwood_demod_tb holds one instance of driftwood_demod, named
dut, and works on its ports alone. It sends frames from the reference model's
test cases into the west stream, checks every east word bit for bit against the
model's expected words, drives the register port as a four-phase master, and
checks the port rules of the interface guide in every run. It is written from
the interface guide and the plan, not from the RTL.

The bench consists of two files, listed in ``tb/bench.f``:

======================  ==========================================================
file                    contents
======================  ==========================================================
driftwood_demod_tb.sv   clocks, resets, stream source and sink, register master,
                        reference view of the core, the tests
tb_port_checker.sv      handshake, reset and handshake-order rules on every port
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
    +test=opposite
    +test=clean
    +test=noisy
    +test=marginal
    +test=core_reset
    +test=port_reset
    +test=registers
    +test=protocol

Test cases
----------

The bench reads the model's cases from ``tests/cases/NAME/beats.hex`` and
``expected.hex`` with ``$readmemh``. A beat line holds 17 hex digits, with the
first flag in bit 66 and the kind in bits 65 to 64, and an expected line holds
one 32-bit east word, seven a frame. Before a test starts, the bench checks that
the files hold whole frames of 4,704 beats, seven words a frame, the beat order
of the interface guide, and zeros in bits 31 to 28 of every seventh word. A
missing or short file fails the run.

============  ======  ====================================================
case          frames  use
============  ======  ====================================================
workload      4       moderate SNR, used by every run but the four below
opposite      2       the second frame carries the complement of the first
clean         1       very high SNR, saturated LLRs
noisy         1       low SNR, bit errors after the first iteration only
marginal      2       lower SNR, with errors left in, so that a change of
                      any LLR in any iteration shows in the words
============  ======  ====================================================

Clocks, resets and stimulus
---------------------------

clk runs at +period_ns and reg_clk at 20 ns, started 3.1 ns late so that the
edges of the two clocks do not line up. Both resets start high and fall at 1 ns.
A falling edge alone does not clear every random start state, because a reset
synchronizer can start at 0, so that its output never falls. The block opens
its pass clocks during core reset for that reason, and the clean run passes
from 40 random starts in each simulator.
rst_n is released after 8 clk cycles and reg_rst_n after 3 further reg_clk
cycles. test_mode, scan_en and scan_in are held at 0.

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
latency limit                              every frame sent at full rate with east_ready high ends at most
                                           40,000 cycles after its first beat (all runs but backpressure
                                           and east_stall)
watchdog                                   every run has a clk cycle limit, and every wait has a time-out
=========================================  ===============================================================

The bench keeps its own view of ERROR_COUNT, STATUS.west_error and FRAME_COUNT
from the beats and words it sees, and compares register reads with it.

Runs
----

The cycle counts and times below were measured in Verilator on the RTL, one
run at a time, at a frame latency of 30,902 cycles. The backpressure row gives
each of its two runs, and the total counts both. The build takes about a minute
and is not included.

==========================  ==============================================================  ==========  =======  ======
run                         what it checks                                                  finding     cycles   time
==========================  ==============================================================  ==========  =======  ======
workload                    four frames back to back at full rate with east_ready high,     DR-1, DR-7  120,500  0.7 s
                            every word, the latency and interval limits, FRAME_COUNT,
                            ERROR_COUNT and LAST_LATENCY, and both figures
backpressure (seeds 1, 2)   two frames with random gaps on west_valid (35 % of cycles,                  66,400   0.4 s
                            also in mid-symbol), east_ready random with bursts low of 20
                            to 320 cycles, and random register accesses throughout
east_stall                  east_ready low until 32,000 cycles after the first word is      DR-5        89,300   0.5 s
                            offered, the second frame taken during the stall, then every
                            word of both frames
opposite                    two back-to-back frames of opposite data                        DR-4        60,900   0.4 s
clean                       one converging frame with saturated LLRs                        DR-3        31,100   0.2 s
noisy                       one low-SNR frame, bit-exact after six iterations               DR-1        31,100   0.2 s
marginal                    two frames whose decisions change in every iteration            DR-1        60,900   0.3 s
core_reset                  see below                                                       DR-6        43,800   0.3 s
port_reset                  see below                                                       DR-6        60,900   0.4 s
registers                   see below                                                                   97,000   0.5 s
protocol                    see below                                                                   99,400   0.6 s
total                                                                                                   827,700  5.1 s
==========================  ==============================================================  ==========  =======  ======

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

Review findings
---------------

========  ===============================================================================
finding   coverage
========  ===============================================================================
DR-1      noisy and marginal compare the final words, which iterations 2 to 6 change,
          and workload measures the latency
DR-3      clean compares a converging frame with saturated LLRs
DR-4      opposite sends back-to-back frames of opposite data, and every run's first
          frame decodes from random memory contents in gate-level simulation
DR-5      east_stall holds east_ready low for longer than a frame
DR-6      core_reset and port_reset, each reset alone, in mid-frame and during an access,
          with an access in the first cycle after the reset ends
DR-7      workload prints the latency and interval figures
========  ===============================================================================

The rules of at most one access a cycle on each single-port macro and chip bank
(DR-1, DR-2) are asserted inside the RTL, in the top and in chip_bank, and so
is the rule that every memory request is all zero while its enable is low,
because the top combines the users' requests by OR. Those assertions fail any
bench run in which they fire, but the bench itself sees only the ports.

How the bench reads the interface guide
---------------------------------------

Where the interface guide leaves room, the bench takes the reading below.

================================================  =============================================================
text                                              reading
================================================  =============================================================
rst_n low, "reg_ack of core accesses go low at    reg_ack of a core access is low 10 ps after rst_n falls
once"
"ready 16 core cycles after its reset             west_ready is low at the first 15 clk edges after rst_n is
synchronizer releases"                            released
west_first high on a chip beat in mid-frame       one error, as for a chip beat with west_first high at any
                                                  time (the bench never sends this beat)
STATUS.busy, "a frame is taken"                   read only when no frame is partly received
an access abandoned by reg_rst_n                  it never takes effect after a later access
"Register accesses never stall or change the      a frame with port resets and register accesses has the same
streams"                                          latency, within 4 cycles, as an undisturbed one
LAST_LATENCY                                      within 4 cycles of the bench's count, because the guide does
                                                  not fix the counted edges
================================================  =============================================================

Not checked
-----------

The bench does not check a write of 1 to STATUS.west_error in the same core
cycle as a new error, because the crossing gives the bench no control of that
cycle. It does not wrap FRAME_COUNT, which would take 65,536 frames. The lock
bits of the estimate beat belong to the finger-lock revision, and the scan ports
have their own shift simulation.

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
synthesized, run signoff_02  32,316      0         pass
final, run signoff_02        32,316      0         pass
===========================  ==========  ========  ======

With ``--self-test`` the script also
runs a copy of the RTL in which output_unit has lost the reset of east_valid.
east_valid is then unknown at every clk cycle in reset, and the run fails with
11 unknowns.

Mutants and coverage
--------------------

The sign-off command draws its mutants from the RTL and runs all twelve bench
runs on each. In run signoff_02 the bench caught 27 of 30 mutants over all
modules and 19 of 20 in control logic, against bars of 26 and 14, and a second
draw (``--seed 2``) caught 27 of 30 and 20 of 20. The runs reach 99.5% of the
RTL's lines and 99.2% of its branches.

The survivors are these. A mutant that sends the register port to its idle
state, in place of its core state, after a core reset took an acknowledge
back resends the access two cycles later, which no port shows. An inverted
test enable on a pass clock gate keeps the clock running in operation, which
costs power only. The SRAM wrappers' test-mode hold and the reset
synchronizers' test-mode bypass act only with test_mode at 1, which no bench
run sets, and the read data of a write acknowledge, which the interface guide
leaves open, is not checked.
