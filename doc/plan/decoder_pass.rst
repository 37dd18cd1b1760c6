Decoder pass
------------

The decoder pass runs siso_decoder over code 1 and then over code 2. Each
code is a half pass of one forward recursion of 223 steps, which writes the
forward distances to the forward metric memory, and one backward recursion of
223 steps, which reads them back, writes the extrinsics and decides the parity
and tail bits. The decoder advances one trellis step a cycle in both
directions. Everything that the recursion does not need to close its loop lies
in pipeline stages before and after it.

The pass starts on decoder_start. Code 1 runs in the next 460 cycles and code
2 in the 461 cycles after them, and decoder_done is high in cycle 922, counted
from the cycle of decoder_start. The pass length does not depend on the data.

==========================  ==================  ==================
part                        cycles              half-pass counter
==========================  ==================  ==================
decoder_start               0
code 1                      1 to 460            0 to 459
code 2                      461 to 921          0 to 460
decoder_done                922
==========================  ==================  ==================

Half-pass schedule
~~~~~~~~~~~~~~~~~~

A counter numbers the cycles of each half pass from 0. Forward step k is
issued in cycle k and backward step k in cycle 447 - k, so a stage that lies d
cycles behind the issue works on forward step c - d and backward step
447 + d - c in cycle c. Nothing is issued in cycles 223 and 224. Without these
two cycles the backward recursion would read the forward distances of steps
221 and 222 before they are written. All selects and addresses of the stages
are decoded from the counter one cycle ahead and held in registers, so the
request bundles come straight from flops.

=====  ===============  ===========================================================
d      stage            work
=====  ===============  ===========================================================
0      issue            step, LLR and extrinsic addresses into the request registers
1, 2   memory           macro access, read data registered at the pins
3      branch           X, Lp, X + Lp and X - Lp, and the negations of the last
                        two, from the read data
4      ACS              one trellis step, and the better state of each pair
5      normalization    the four pair maxima against each other, and the distance
                        of each pair below the best
6      normalization    distances below the best, to the metric write (forward) or
                        the backward distance register (backward)
7      backward 1       16 sums a(s) + b(s'), with the forward distances read back
8      backward 2       best sum of each class of input and parity bit
9      backward 3       best with the branch metric for each input and each parity
10     backward 4       E, and the parity and tail decisions into the held registers
11     backward 5       e = sat((3 E) >>> 2, 8)
12     backward 6       field value into the write request
=====  ===============  ===========================================================

The table below gives the cycle in which each access is at the macro pins.
Steps 220 to 222 are the tail steps, which read and write no extrinsic.

=================  ======  ==================  ==================  ==========================================
memory             access  forward, cycle      backward, cycle     word
=================  ======  ==================  ==================  ==========================================
channel LLRs       read    k + 1, 1 to 223     448 - k, 226 to     code 1: k; code 2: k, or k + 3 in the tail
                                               448
extrinsic, port A  read    k + 1, 1 to 220     448 - k, 229 to     code 1: k, field 2, not in iteration 1;
                                               448                 code 2: pi(k), field 1
forward metrics    write   k + 7, 7 to 229                         k, all 223 steps
forward metrics    read                        452 - k, 230 to     k, all 223 steps
                                               452
extrinsic, port B  write                       460 - k, 241 to     code 1: k, mask 0x00FF;
                                               460                 code 2: pi(k), mask 0xFF00
=================  ======  ==================  ==================  ==========================================

Code 1 writes its last extrinsic word (k = 0) in cycle 460, which is the
first cycle of code 2, and code 2 reads pi(0) = 0 through port A one cycle
later. This is why the two half passes cannot overlap. In cycle c of the
backward recursion port A reads step 448 - c while port B writes step
460 - c, so the two ports never meet on one address.

Branch metrics and widths
~~~~~~~~~~~~~~~~~~~~~~~~~

In the branch stage X is Ls + La for code 1 (La forced to zero in the first
iteration), field 1 of the extrinsic word for code 2, and the tail bit LLR in
the tail steps. The four branch metrics of a step are X + Lp, X, Lp and 0.

==========================  ======  ====================
value                       bits    range
==========================  ======  ====================
X, code 1                   9       -254 to 254
X, code 2, and Lp           8       -127 to 127
X + Lp, X - Lp              10      -381 to 381
state metric                12      modulo 4096
distance                    8       0 to 255
a(s) + b(s')                10      -510 to 0
best with branch metric     11      -764 to 254
E                           12      -764 to 764
P, X + E                    12      sign only
(3 E) >>> 2                 14      -573 to 573
e and field 1               8       -127 to 127
==========================  ======  ====================

The ranges are those that the operands' widths allow. E itself reaches only
-382 to 382, as the extrinsic scale revision's section derives.

Add-compare-select loop
~~~~~~~~~~~~~~~~~~~~~~~

The eight states form four butterflies. Butterfly m joins states 2m and 2m + 1
to states m and m + 4. The branches from 2m to m and from 2m + 1 to m + 4
carry the metric straight of the table, and the other two carry crossed. The
same two metrics serve the backward recursion, because the branches of a
butterfly are symmetric.

=========  ==========  ==========
butterfly  straight    crossed
=========  ==========  ==========
0          X + Lp      0
1          Lp          X
2          X           Lp
3          0           X + Lp
=========  ==========  ==========

For metrics M0 and M1 of the two input states the outputs are
max(M0 + straight, M1 + crossed) and max(M0 + crossed, M1 + straight). The
compare takes the sign bit of M0 - M1 + (straight - crossed) or
M0 - M1 - (straight - crossed), in 12 bits, and the branch stage supplies the
difference with either sign, so the compare runs beside the four sums and not
after them. The select then picks one of two sums. The four sums are kept
apart in synthesis, so that no adder is shared behind the select.

The backward recursion keeps state 4 (r mod 2) + r div 2 in register r. Both
directions then read registers 2m and 2m + 1, and only the write of the
result is switched between them. The loop is therefore one register, one
carry-save level, a carry tree of four levels to the sign bit, the select with
its fan-out of 12, the direction multiplexer and the load gate. The RTL writes
the carry tree out gate by gate, because synthesis builds a plain 12-bit
compare as a ripple chain, with which the loop missed the 115 MHz clock by
0.5 ns.

The loop must close in one core period less the 0.26 ns setup uncertainty,
with cell and wire delays derated by 5%, at the slow corner (1.08 V, 125 C).
Section Speed grade gives the loop's budget and its slack at both grades. The
recursion runs in every cycle, also outside a recursion, and a load of the
start metrics (0 for state 0 and -512 for the others) in the cycle before the
first step replaces whatever it left.

The modulo compare is exact while two metrics lie less than 2048 apart. The
spread of one step is at most 3 x 381 = 1,143, and the widest spread in the
unit test cases is 766.

Normalization and backward stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The normalization keeps no copy of the metrics. In the ACS stage each pair of
states 2i and 2i + 1 passes on its larger metric and the distance of the
smaller one below it, limited to 255. The next stage compares the four pair
maxima with each other at once, in twelve differences with carry trees. A pair
leads when no other pair lies above it, and the distance of a pair below the
best is its difference to a leading pair, limited to 255. Pairs that tie for
the lead give the same distances, so their terms are merged by OR. The last
stage adds the two distances of each state, limited to 255, which equals the
limited exact distance. In the backward recursion the distances go to a
register in the order of the ACS registers, and the backward stages take them
from there.

The backward stages sort the 16 branches of a step into four classes by their
input u and parity bit p, with four branches each. Within a class the branch
metric is the same, so the stages take the best a(s) + b(s') of each class
first and add the branch metric after. With B(u, p) the best of a class,

- E = max(B(0, 0) + Lp, B(0, 1)) - max(B(1, 0) + Lp, B(1, 1)),
- P = max(B(0, 0) + X, B(1, 0)) + Lp - max(B(0, 1) + X, B(1, 1)).

Code 1 writes sat(Ls + e, 8) into field 1, with Ls delayed nine cycles from
the branch stage, and code 2 writes e into field 2. The parity bit of every
step is decided 1 where P is negative, and the tail bit of steps 220 to 222 is
decided 1 where X + E is negative.

Held decisions
~~~~~~~~~~~~~~

The decoder holds the parity and tail decisions of both codes in registers
until the decision pass has written them, 452 bits in all. The backward
recursion of a code shifts its parity decisions in from step 222 down to step
0, which leaves the decision of step k in bit k. The registers keep their
values while the decoder clock is stopped, and the decision pass reads them
through a port of its own with one trellis word index a cycle.

======================  =========  ====  ==============================================
port                    direction  bits  function
======================  =========  ====  ==============================================
decision_index          in         8     trellis word w, from symbol_encoder
held_decisions          out        3     decisions of fields 2, 1 and 0 of word w, read
                                         without a register, and 0 for w above 225
======================  =========  ====  ==============================================

=============  ===================  ===================  ===================
word w         field 2              field 1              field 0
=============  ===================  ===================  ===================
0 to 219       code 2 parity        code 1 parity        0
220 to 222     0                    code 1 parity        code 1 tail bit
223 to 225     code 2 parity of     0                    code 2 tail bit
               step w - 3
=============  ===================  ===================  ===================

Turbo interleaver
~~~~~~~~~~~~~~~~~

turbo_interleaver gives pi(k) from a register, one step a cycle in either
direction. It holds the base 129 k mod 220, the phase k mod 4 and the address.
A step adds 129, or 91 going backwards, to the base modulo 220, and the new
address is the old base plus the step and the offset of the new phase, also
modulo 220, so that each is one add and one conditional subtract. A start
loads step 0 (base 0, phase 0, address 0) or step 219 (base 91, phase 3,
address 183) and fixes the direction. The decoder uses one interleaver for
the reads of code 2 and one for its writes.

Verification
~~~~~~~~~~~~

The unit bench siso_decoder_tb holds the decoder and its three memories
behind their wrappers. You run it in the simulator with the kit models
(tb/kit_models.f) and the file list tb/unit/siso_decoder_tb.f from the
repository root. The simulator's command line is kept under tools/. The
bench reads its case list and vectors from tests/cases/unit/decoder, which
``python3 tests/cases/unit/decoder/make_vectors.py`` writes from the
reference model.

The bench loads the LLR and extrinsic memories through bench requests merged
by OR, as at the top, runs a pass for each case and checks every forward
metric write, every extrinsic write address and mask, the interleaved read
addresses of code 2, the final extrinsic memory, the held decisions of all
226 words and the zeros above them, and the pass length of 922 cycles. It
asserts in every cycle that no single-port memory and no port of the extrinsic
memory has two requests,
that the two extrinsic ports never meet on one address, that every request
bundle is known and zero while its enable is low, and that the decoder
touches no memory outside its pass.

=====================  ==============================================================
decoder cases          contents
=====================  ==============================================================
clean_saturated        codeword with Ls, Lp and La at +-127, all agreeing
clean_first            the same in the first iteration, over opposite stale extrinsics
conflicting_apriori    the same codeword with La at +-127 against the channel
random_saturated       random signs at +-127 in every field
widest_spread          the saturated pattern of the widest metric spread in a search
all_positive, ...      every field at +127, at -127, or at 0
random_0 to random_3   uniform random fields, two of them in the first iteration
chain_1 to chain_4     a noisy codeword over four passes on the extrinsics left
                       by the pass before
frame_clean            a channel frame at 40 dB, iteration 2 of the model
frame_noisy            a channel frame at 4.6 dB, iteration 4 of the model
=====================  ==============================================================

Decision pass
-------------

The decision pass runs symbol_encoder once an iteration. In iterations 1 to 5
it writes the decided value of every coded bit into bits 26 to 24 of each
trellis word of the LLR memory, with the write mask 0x0700_0000, and leaves
the LLR fields of the word as they are. In iteration 6 it writes no decisions
and sends the decided information bits east instead.

Step k is issued in cycle k + 1 after encoder_start. For k below 220 it reads
extrinsic word k through port A, at the pins in cycle k + 2. The read data
arrives in cycle k + 4, together with the held decisions of word k, and the
information bit is decided 1 where field 1 + field 2, in 9 bits, is
negative. The decision write of word k is at the pins in cycle k + 5, with the
decided information bit in field 0 of words 0 to 219 and the held decisions
in the other fields. The tail words 220 to 225 read nothing. Port B of the
extrinsic memory is not used. Without stalls encoder_done is high in cycle
231.

Output words
~~~~~~~~~~~~

In the last iteration the pass runs steps 0 to 219 only. It packs the decided
information bits, bit 32i + b into bit b of word i, and offers each word on
word_valid once its last bit is decided. Word i is offered from cycle 32i + 36
and word 6, which holds bits 192 to 219 and four zeros, from cycle 224 with
word_last high. encoder_done is high in the cycle after word 6 is taken, in
cycle 225 at the earliest.

No step is issued in a cycle in which word_valid is high and word_ready is
low, and every such cycle delays the rest of the pass by one cycle. Words
complete at least 28 steps apart, and only three steps are between issue and
decision, so a word never finds the previous one still waiting.

Verification
~~~~~~~~~~~~

The unit bench symbol_encoder_tb holds the decision pass with the extrinsic
and LLR memories, and you run it the same way with
tb/unit/symbol_encoder_tb.f. The bench answers decision_index with the held
decisions of the case. It checks every read address, every decision write,
the LLR words after the pass, the output words and their handshake, and that
encoder_done follows the last write or the last word. word_ready is high in a
random 70% of the cycles, which the plusarg +ready_percent changes. Two cases
also hold word 1 back for most of the pass and word 6 for 40 cycles.

=====================  ==============================================================
decision pass cases    contents
=====================  ==============================================================
noisy_inner            extrinsics and held decisions that frame_noisy leaves
noisy_last             the same in the last iteration
clean_last             those of frame_clean in the last iteration, with long stalls
random_inner           random fields and random held decisions
random_last            random fields in the last iteration
threshold_inner        sums of 0, -1, +-1 and +-254 at the decision threshold and the
                       ends of the range
threshold_last         the same in the last iteration
all_ones               every information bit decided 1, with long stalls
=====================  ==============================================================
