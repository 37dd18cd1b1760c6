Front pass
----------

The front pass is paced by one timer in the channel estimator. The timer
divides the pass into windows of WINDOW cycles, 32 at two and four lanes and
64 at one lane. In window n the combiner reader of every finger unit takes
symbol n, and the estimator reader takes symbol n + 2, whose correlation
gives the weight of symbol n + 1. The three finger units follow the same
broadcast, so they run in lockstep and their lane outputs are aligned.

Every signal between the channel estimator and the finger units leaves a
register and enters a register, because finger units 0 and 1 sit in channel A
and the estimator in channel B. The cycle lost at each end is part of the
schedule below.

Front timer
~~~~~~~~~~~

The timer starts on front_start. It opens with a lead-in of 16 cycles, in
which the estimator gathers the decided symbol for the first burst. It then
runs the 98 windows -2 to 95 and stays in a drain state until the next
front_start.

==========  ============  ==================  ============  ======================
phase       front_window  front_slot          front_active  length in cycles
==========  ============  ==================  ============  ======================
lead-in     -3            0 to 15             0             16
windows     -2 to 95      0 to WINDOW - 1     1             98 x WINDOW
drain       96            0 to WINDOW - 1     0             until the next start
==========  ============  ==================  ============  ======================

After reset the timer is in the drain state. The slot keeps counting in the
drain, so the demapper can keep to its own slots while it writes the last
symbols. front_active falls 1 + 16 + 98 x WINDOW cycles after the cycle of
front_start, which is 3,153 cycles at two lanes.

Slots are counted at the estimator's timer register. A memory access is in
slot k when its request is at the macro pins in the cycle in which front_slot
is k, and its read data reaches the unit in slot k + 2. The finger units see
each slot one cycle late. A bank read that a finger unit decodes in its own
slot j is registered in the finger unit and again in the chip bank, so it
reaches the macro in slot j + 3.

Window schedule
~~~~~~~~~~~~~~~

The table gives window n at two lanes in iterations 2 to 6. Bank n mod 3 is
the combiner reader's bank. Symbol n + 2 lies in bank (n + 2) mod 3, which is
the bank that held symbol n - 1, so the estimator reader's burst of 16 reads
starts two cycles after the combiner reader's last read of that bank.

========  ============================  ==========================  ============================
slot      chip banks                    estimates memory            LLR memory and other events
========  ============================  ==========================  ============================
1         combiner reader, beat 15 of                               decision read, bit 0 of
          symbol n - 1                                              symbol n + 3
2 to 7                                                              decision reads, bits 1 to 6
3 to 18   estimator reader, beats 0
          to 15 of symbol n + 2, one
          a cycle
3 to 31   combiner reader, beats 0 to
          14 of symbol n, in odd slots
8 to 31                                                             demapper writes
11                                                                  decided symbol of n + 3
                                                                    sent to the finger units
22                                      read c(n)
23                                      read c(n + 1)               correlations of n + 2
                                                                    complete in the finger units
24                                      free                        correlations registered in
                                                                    the estimator
25                                      write c(n + 2) at
                                        address 128 + n + 2
26                                      read c(n + 2)
29                                                                  weight of n + 1 sent
30                                                                  weight of n + 1 held in the
                                                                    finger units
========  ============================  ==========================  ============================

Slot 24 of the estimates memory is kept free in every window of every
iteration. The finger-lock revision reads the estimate word of symbol n + 2
there, lock bits included, and moves the write of c(n + 2) and the weight by
two slots (section Finger-lock revision). In iteration 1 the only access of the estimator is a read of
the estimate word of symbol n + 1 in slot 26, whose fields are sent as the
weight in slot 29. The input unit never writes the chip banks or the estimates
memory during a front pass, because the west side opens only after the last
front pass.

A finger unit switches to the new weight when the first chips of a symbol
enter its multipliers, so the weight of n + 1 is first used in slot 6 of
window n + 1. The finger takes the decided symbol of n + 3 into a second
register when it starts the burst of window n + 1.

Correlation-to-weight loop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the last read of the estimator reader's burst to the
multipliers that use the new weight. Slots are those of window n at two
lanes, and slot 38 is slot 6 of window n + 1.

=====================================================  ======  ============
step                                                   slot    cycles
=====================================================  ======  ============
last burst read of symbol n + 2 at the bank            18
last word registered in the finger unit                21      3
four chips added with their Walsh signs                22      1
correlation complete (correlation_valid)               23      1
correlation registered in the estimator                24      1
c(n + 2) written                                       25      1
c(n + 2) read back                                     26      1
read data at the estimator                             28      2
smoothed weight registered (weight_valid)              29      1
weight registered in the finger units                  30      1
first chips of symbol n + 1 multiplied                 38
slack                                                          8
=====================================================  ======  ============

The correlation is complete 15 cycles before its weight is needed, and the
loop through the corridor, the estimates memory and the smoothing takes 7 of
them. The estimator sends every weight before the next window starts, and
the finger units could take it up to slot 37. The smoothing window therefore
stays in the estimates memory, and the finger units need no registers for it.

Edges of the frame
~~~~~~~~~~~~~~~~~~

The windows at both ends of the frame do part of the work. The edge rule
c(-1) = c(0) and c(96) = c(95) is met by reading c(0) twice in window -1 and
c(95) twice in window 94.

=======  ==============  ==========  ===================  ===========  ==========
window   decision reads  burst       estimates memory     weight sent  combiner
                                                                       reader
=======  ==============  ==========  ===================  ===========  ==========
lead-in  symbol 0
-2       symbol 1        symbol 0    write c(0)
-1       symbol 2        symbol 1    read c(0) twice,     h(0)
                                     write and read c(1)
0 to 92  symbol n + 3    symbol n    as scheduled         h(n + 1)     symbol n
                         + 2
93                       symbol 95   as scheduled         h(94)        symbol 93
94                                   read c(94), c(95)    h(95)        symbol 94
                                     and c(95)
95                                                                     symbol 95
=======  ==============  ==========  ===================  ===========  ==========

The last lane products of symbol 95 leave the finger units in slot 8 of the
drain, 3,161 cycles after front_start at two lanes. The transform and the
demapper then finish the symbol, and the demapper ends the pass with
front_done. In iteration 1 the
lead-in and window -2 have no memory accesses, and no burst runs.

Decision reads
~~~~~~~~~~~~~~

The seven reads of window n take the bits of symbol n + 3 at stream
positions q = 7 (n + 3) to 7 (n + 3) + 6, so one walk over q = 0 to 671 serves
the whole pass. The estimator keeps q as a row q mod 96 and a column q div 96,
and the coded bit j = 7 (q mod 96) + q div 96 as a trellis word and field,
j = 3 w + f. A step of the row adds 7 to j, which is 2 words and 1 field with
a carry from field 2. A new column restarts j at the column number, which is
kept as a word and field of its own. Words 220 to 225 hold two coded bits
each, so the 12 values of j from 660 go through a small case table to their
tail word and field. The read data is registered as decision bit 24 + f of
the word, bit 0 first, and the finished symbol is sent in slot 11.

Lane counts
~~~~~~~~~~~

LANES changes the combiner reader and the lane multipliers only. The burst,
the estimator's slots and the decision reads are the same at every lane
count, so the loop budget above holds for all of them.

=====  ======  ===================================  ===========  ==============  ================
LANES  WINDOW  combiner reader at the bank          weight used  loop slack      timer cycles
=====  ======  ===================================  ===========  ==============  ================
1      64      every fourth slot, 3 to 63           slot 70      40 cycles       6,289
2      32      every other slot, 3 to 33            slot 38      8 cycles        3,153
4      32      every slot, 3 to 18                  slot 38      8 cycles        3,153
=====  ======  ===================================  ===========  ==============  ================

At one lane the front pass takes 3,136 more cycles in every iteration, so a
frame takes about 31,050 + 6 x 3,136 = 49,900 cycles and misses the latency
of 40,000 cycles.

At four lanes both readers of every finger read in slots 3 to 18, which is six
bank reads a cycle from six different banks, and the combiner reader idles in
the other 16 slots. A 16-cycle window cannot hold the 16-read burst and the
loop, so the window stays at 32 cycles. The stall is 16 cycles a window,
1,568 cycles a pass and 9,408 cycles a frame. The combiner reader and the
transform take the last symbol in half the cycles (the reader ends in slot 18
against 33), so every front pass is 31 cycles shorter than at two lanes. A
frame takes 30,716 cycles from first beat to last word (30,902 at two lanes),
and the interval at full rate is 29,570 cycles (29,756), in the workload run of
the block's bench at each lane count (run lanes_01).

Verification
~~~~~~~~~~~~

The unit bench front_pass_tb holds the channel estimator, three finger units,
nine chip banks and the estimates and LLR memories behind their wrappers. You
run it in the simulator from the repository root, with the kit models
(tb/kit_models.f), its file list (tb/unit/front_pass_tb.f) and LANES set to
1, 2 or 4. The simulator's command line is kept under tools/. The bench loads a frame through the write ports as the
input unit does, puts the decision bits under random LLR fields, and runs
four front passes, in the order iteration 1, later iteration, iteration 1,
later iteration. Between the two kinds of pass it reads back c(0) to c(95)
from the estimates memory. It then resets the units in window 40 of a later
pass, checks that every request and pulse is low during the reset, and starts
a later pass in the first cycle after the reset ends.

It checks every weight against the vectors, with the window and slot in
which it is sent, every correlation of every finger with its slot, and all
18,432 lane products of a pass against the chips and the expected weights.
The products of symbols 0, 1, 2, 48, 94 and 95 are also compared with the
vectors. It checks at most one access a cycle on every chip bank, the
estimates memory and the LLR memory, decision reads only in slots 0 to 7, no
estimator access in slot 24, and idle request bundles. chip_bank asserts its
own rule of one request a cycle.

The vectors in tests/cases/unit/front are written by make_vectors.py in that
folder, which calls the reference model. They hold full-scale and clipped
chips, coarse estimates of -128, decision bits in unused fields, and a symbol
whose correlations reach 8,192 and -8,128. Plusargs select another case
(+beats, +frame, +decisions, +first and +later, and +lane_vectors=0 where a
case has no lane vectors), for example a frame and two iterations from the
trace of a model case. The decision bits of iteration k are those that the
trace gives for iteration k - 1. A vector file that can't be opened fails the
run.

==========================================  =====  ================  ======
run                                         LANES  checks            result
==========================================  =====  ================  ======
unit vectors                                1      130,880           pass
unit vectors                                2      79,328            pass
unit vectors                                4      79,328            pass
clean, frame 0, iterations 1 and 2          2      73,561            pass
noisy, frame 0, iterations 1 and 2          2      73,561            pass
noisy, frame 0, iterations 1 and 6          2      73,561            pass
opposite, frame 1, iterations 1 and 3       2      73,561            pass
workload, frame 0, iterations 1 and 2       2      73,561            pass
workload, frame 3, iterations 1 and 5       2      73,561            pass
==========================================  =====  ================  ======

Every run passes in both simulators that the project uses.

Each of these faults makes the bench fail: a corrupted weight vector, a
finger unit whose estimator reader uses the combiner reader's bank, an
estimator that takes its decision bits one cycle early, one that sends its
weights in slot 32, and one whose timer leaves reset in window 0. The weights
sent in slot 32 still give correct lane products, as the loop budget
predicts, and only the slot check catches them.
