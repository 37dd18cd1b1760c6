Sequencing and control
----------------------

The frame sequencer runs every frame through six iterations of three passes
and decides when the west side may take the next frame. It also holds the core
registers and the core side of the register crossing. The input unit and the
output unit sit between the sequencer and the two streams, and the register
port serves the north side on reg_clk.

Passes
~~~~~~

A pass starts with a one-cycle start pulse from the sequencer and ends with a
one-cycle done pulse from its last unit. The sequencer registers the done
pulse, so the next pass starts in the cycle after it. iteration,
first_iteration and last_iteration change only in the cycle of front_start and
stay stable until the next one.

=============  ======================================  ============  ===============================
pass           started by                              ended by      cycles at LANES = 2
=============  ======================================  ============  ===============================
front          front_start                             front_done    about 3,170
decoder        decoder_start, in the cycle after       decoder_done  about 950
               front_done
re-encoding    encoder_start, in the cycle after       encoder_done  about 230, plus any east stall
               decoder_done                                          in the last iteration
=============  ======================================  ============  ===============================

After encoder_done the next iteration's front pass starts, or, after the sixth
iteration, the sequencer goes idle. A frame's first front pass starts in the
fourth cycle after the edge that transfers its last beat, provided that the
previous frame's last word has been transferred. An iteration therefore costs
the sum of its three passes and no idle cycles.

Pass clocks
~~~~~~~~~~~

Each pass's units run on a clock gated by a clock_gate wrapper. Its enable is
the pass's phase flag, a register in the sequencer. The flag is high from the
cycle of the start pulse through the cycle of the done pulse and one cycle
more, so the units see the edge that takes the start pulse and the edge that
clears their done register. scan_en opens all three gates.

================  ==============  ==================================================================
clock             phase flag      units
================  ==============  ==================================================================
front_clk         front_phase     finger units, channel estimator, combiner, transform, demapper
decoder_clk       decoder_phase   SISO decoder
encoder_clk       encoder_phase   re-encoder
================  ==============  ==================================================================

The chip banks, the memory wrappers, the input and output units, the
sequencer and the register port run on the free clock.

When the west side opens
~~~~~~~~~~~~~~~~~~~~~~~~

The chip banks hold one frame. They are free after reset and again once the
current frame's last front pass has ended. The sequencer sends input_open to
the input unit while the core is ready, CONTROL.enable is 1 and the banks are
free. west_ready rises in the third cycle after the cycle of the last front
pass's done pulse. The next frame then loads while the last decoder and re-encoding passes
run.

A frame's first front pass waits until the previous frame's last word has been
transferred on the east side, not only taken by the output unit. A long east
stall therefore holds the loaded frame back, and its decoder pass cannot
overwrite decisions that are still being sent.

The west ports are registered at the boundary with no logic in front of the
flops, and west_ready comes straight from a flop. The input unit therefore
learns of a transfer one cycle after it. While the next beat may be the
frame's last, west_ready is offered only every other cycle, so the last beat
is never followed by an open cycle. With the source sending without gaps a
frame still loads at one beat a cycle, except for one closed cycle after a
first beat that meets a write of CONTROL.enable 0, or that abandons a frame in
its last-beat slot. The frame is then taken in 4,705 cycles. The unit then
stays closed until it has seen input_open low, which keeps it from reopening
on the sequencer's stale input_open.

The beat order checks of the interface guide act on each beat one cycle after
its transfer, and their writes and pulses leave the unit one cycle later. Note
that a first beat which abandons a frame while the input is shut, or any other
erroneous beat that ends a frame then, is followed by one more transferred
beat, because west_ready closes a cycle late, unless it came where the frame's
last beat was due, since that slot is never followed by an open cycle. That
beat counts as a beat order error, whatever its kind: a first beat that cannot
start a frame, because the input was shut when it was offered, is an error.

================  ===================================================================
pulse             meaning
================  ===================================================================
frame_started     a first beat started a frame, two cycles after its transfer
frame_loaded      the last beat of a complete frame is at the bank's pins
beat_error        one beat order error, counted by ERROR_COUNT
last_word_sent    the frame's last word was transferred, one cycle after the transfer
================  ===================================================================

Core registers
~~~~~~~~~~~~~~

STATUS.busy is 1 while a frame is loading, waits in the banks, is decoded, or
has words that have not been transferred. A beat order error in the same cycle
as a write of 1 to STATUS.west_error leaves the bit set.

LAST_LATENCY is the number of the edge that transfers a frame's last word
less that of the edge that transfers its first beat. The sequencer takes it as the
difference of a free-running 16-bit cycle counter and the frame's start stamp,
so it wraps above 65,535 cycles, which only a long east stall can reach. The
stamp of a frame that is loading is kept apart from the stamp of the frame that
is being decoded, because the two overlap.

East side
~~~~~~~~~

east_valid, east_data and east_last come straight from flops. A spare register
behind them takes a word while the port is stalled, so word_ready to the
re-encoder is the inverse of a flop, and the output unit passes one word a
cycle while east_ready is high. east_ready is the one stream input that feeds
logic before a flop. It selects the next value of the output and spare
registers, because the block must know of a transfer in the cycle it happens.

Register crossing
~~~~~~~~~~~~~~~~~

The register port takes reg_req into a flop and captures reg_write, reg_addr
and reg_wdata into registers without reset when a new request arrives. It
answers ID and SCRATCH itself. For a core register it toggles request_toggle,
and the sequencer carries out the access when the toggle has passed its
synchronizer, then toggles acknowledge_toggle. The read data register in the
core has no reset and holds its value until the next access.

===================  ========  ========  ======================  ==========================================
signal               from      to        stages at receiver      reset and clear
===================  ========  ========  ======================  ==========================================
request_toggle       port      core      3                       port reset; the core clears its third
                                                                 stage while the port level is low or the
                                                                 core is not ready
port level           port      core      2                       the port's synchronized reset
access_write,        port      core      none, held stable       no reset
address, write data
acknowledge_toggle   core      port      3                       core reset; cleared with the core's third
                                                                 stage; the port clears its third stage
                                                                 while the ready flag is low
core_ready           core      port      2                       core reset
access_read_data     core      port      none, stable from the   no reset
                                         acknowledge on
rst_n                pin       port      reset synchronizer      clears the port's core acknowledge
===================  ========  ========  ======================  ==========================================

reg_ack of a local register rises on the second reg_clk edge after the edge
that first samples reg_req high. A core register takes 9 to 11 reg_clk cycles
in the unit bench. After a port reset the port first samples reg_req on the third reg_clk edge
after reg_rst_n rises, one edge after its reset synchronizer releases, and leaves its idle state
on the fourth. With test_mode at 1 both come two edges sooner.

Why the crossing is safe
~~~~~~~~~~~~~~~~~~~~~~~~

A port reset drives request_toggle and the port level low at the same instant.
The level reaches the core through two stages and the toggle through three, so
even when one synchronizer resolves a cycle late the level is never behind the
toggle. While the level is low the core starts no access and holds its third
stage and acknowledge toggle at 0, which matches the port's reset toggle. An
access that was under way has reached the third stage before the level or has
not, so it runs once or not at all. Its address and data stay put, because the
port writes them only for a new request, four reg_clk edges after reg_rst_n
rises at the earliest, while the core sees the level within three clk cycles.

A core reset drives core_ready and acknowledge_toggle low at the same instant.
The port sees the flag through two stages and the toggle through three, so it
clears its request toggle and its acknowledge stage before a changed toggle
can look like an acknowledge. The pending access stays pending and is sent
again once the flag is high. The core holds the flag low for 16 cycles after
its reset synchronizer releases. That is 139.1 ns at 115 MHz and 111.1 ns at
144 MHz, and the port needs at most four reg_clk edges (80 ns) to see the flag
fall and clear its toggle, so the toggles are back in step before the core
takes another access. In scan shift the 16 cycles last 640 ns against
160 ns.

The ready flag reaches the port two reg_clk edges late, and an acknowledge that
the core sent just before its reset could complete in that window with a
result that the reset has erased. The port therefore also takes rst_n through
its own reset synchronizer on reg_clk. While it is low the core acknowledge
register is cleared, and any acknowledge of a request sent before the reset
is ignored. The access is then sent again after the reset, and only that
result is acknowledged. If the acknowledge was withdrawn before reg_req fell,
the port runs the access again. If reg_req has already fallen, the port goes
idle. If reg_req falls while the access is sent again, the port notes it and
drops that sending's acknowledge, and it raises a core acknowledge only while
reg_req is high, so the result never answers the master's next access. If a
later core reset clears that sending before its acknowledge, the port goes
idle and does not send the access again. What
reg_ack does at the port is given once, in the interface guide's section
Resets.

Answer times
~~~~~~~~~~~~

The bounds that the interface guide gives at the register port hold when any
synchronizer on the path resolves a cycle late, as register_sync_random.sv
models. Count reg_clk edges from the edge S on which the port toggles
request_toggle:

- The core toggles acknowledge_toggle on its fourth clk edge after S, or its
  fifth when its request synchronizer is late. That is within 43.5 ns, less
  than three reg_clk periods, at 115 MHz, and within 34.7 ns, less than two,
  at 144 MHz. The port's first acknowledge stage takes the toggle on the next
  reg_clk edge, or one later, its second and third stages on the two edges
  after, and the port takes the answer on the edge after them: by S + 7 at
  115 MHz and S + 6 at 144 MHz. The master sees reg_ack one edge later.
- A core access: the port samples reg_req on the first edge after it rises,
  leaves idle on the second, enters its core state on the third and sends on
  the fourth. The master sees reg_ack at most 4 + 7 + 1 = 12 edges after
  reg_req rises, 11 at 144 MHz.
- An access after a dropped core access: the master lowers reg_req on S at the
  earliest and raises the next request after S + 1. The port takes the dropped
  sending's answer by S + 7 and goes idle on that edge, leaves idle on the next
  and answers a local access on the one after. The master sees reg_ack by
  S + 10, nine edges after the request, eight at 144 MHz. If rst_n falls just
  before the edge on which that answer would be taken, the ready flag's
  synchronizer shows it low one edge later, or two. The port clears awaiting on
  the next edge and goes idle on the one after, and the master sees the local
  answer at most seven edges after that edge: 13 edges after the request, 12 at
  144 MHz.
- An access made during a core reset or within 40 clk cycles after it: the
  core's reset synchronizer releases on the second clk edge after rst_n rises,
  or the third, and core_ready rises 16 edges later, on the 19th at the latest.
  The port's ready synchronizer shows the flag high on the second reg_clk edge
  after it rises, or the third, and the port sends a waiting access on the next
  edge, at most four reg_clk periods after the rise. If that sending is a
  dropped access's, the next access is sent three edges after its answer is
  taken, and the master sees reg_ack 7 + 3 + 7 + 1 = 18 edges after the
  sending at 115 MHz and 16 at 144 MHz. That is at most 440 ns and 400 ns
  after core_ready rises. The 40th clk edge comes 21 clk periods after the
  19th, 182.6 ns and 145.8 ns, so reg_ack is seen at most 257.4 ns and
  254.2 ns, 12.9 and 12.7 reg_clk periods, after the 40th clk edge. An access
  with no dropped access ahead of it is seen at most 12 reg_clk periods after
  the later of its request and the rise of core_ready, both before that edge.

Unit benches
~~~~~~~~~~~~

The benches in tb/unit check the control group on its own and run in both the
simulator and Verilator. ``make control-units`` runs them in the simulator, in
CI and in ``make signoff``. The register bench can replace sync_2ff with
register_sync_random.sv, which takes a changed input one cycle late at random,
as a metastable first stage would.

======================  ===========================================================================
bench                   checks
======================  ===========================================================================
input_unit_tb           bank and estimate writes cycle by cycle against a model of the beat order
                        rules, every error case, the closed port after a loaded frame, full rate,
                        CONTROL.enable cleared in mid-frame, a first beat of each kind abandoning
                        a frame while the input is shut with a correct first beat behind it, core
                        reset in mid-frame
output_unit_tb          every word in order under random and stalled east_ready, stable words
                        while stalled, full rate, last_word_sent, reset in mid-stream
sequencer_tb            pass order, phase flags cycle by cycle with real clock gates, iteration
                        flags, when the west side opens, the wait for the last word under an east
                        stall longer than a frame, core registers, LAST_LATENCY, core reset
register_port_tb        port and core side together: a port reset with both toggles at 1, a core
                        reset during core writes and reads, accesses begun in reset and in the
                        first cycle after each reset, short reset pulses, a drifting clock phase,
                        a core write dropped after a core reset and a second core reset with a
                        local read
======================  ===========================================================================
