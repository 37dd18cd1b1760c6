driftwood-demod plan
====================

driftwood_demod is a coherent 128-ary biorthogonal Walsh demodulator with an
iterative turbo decoder. It sits on the reverse-link channel card of a
satellite gateway, between the finger front end on its west side and the frame
processor on its east side, and it serves its user channels one frame at a
time. It is one flat hard block in IHP SG13G2 with 13 SRAM macros. One layout
serves two speed grades, with the core clock at 144 MHz for 60 channels or at
115 MHz for 48 channels (section Speed grade). This plan is the specification
of the block. The ports and registers are specified in the interface guide,
and the review findings are kept in the design review table.

The block is laid out flat, with no hardened partition, so there is one
sign-off level, named driftwood_demod after the top module. A flat layout of
this size takes minutes, and a partition would add abstracts, port budgets and
a second sign-off level without shortening any path. For the same reason there
is no flat-timing script across a hierarchy: the sign-off timing is already
flat. The level has four sign-off configurations. The base is signed off as
driftwood_demod_144 at 144 MHz and as driftwood_demod at 115 MHz, and the
finger-lock revision as driftwood_demod_144_eco and driftwood_demod_eco, each
with the limits of its grade. The compact derivative (section Compact
derivative) adds driftwood_demod_compact and driftwood_demod_compact_eco, at
144 MHz with the limits of its smaller slot.

Frame
-----

A frame carries 220 information bits. They are turbo encoded into 672 coded
bits, interleaved, and sent as 96 biorthogonal symbols of 7 bits each. The
front end delivers every symbol as received by three Rake fingers. A symbol is
64 Walsh chips, and every chip is an 8-bit I and an 8-bit Q sample in two's
complement.

The west stream carries 64-bit beats. A chip beat carries four chips of one
finger, and an estimate beat carries the coarse channel estimate of one symbol
for all three fingers. Each symbol starts with its estimate beat, followed by
16 chip beats of finger 0, 16 of finger 1 and 16 of finger 2, so a frame is
96 x 49 = 4,704 beats. The beat formats and the side-band signals are given in
the interface guide.

The receiver decides the 220 bits after six iterations and sends them east in
seven 32-bit words, least significant bit first, the last word padded with
zeros.

Code
----

Constituent code
~~~~~~~~~~~~~~~~

Both constituent codes are the same 8-state recursive systematic code, with
feedback polynomial 1 + D^2 + D^3 and parity polynomial 1 + D + D^3 (13 and 15
in octal). The encoder state is three bits s1, s2 and s3, s1 the newest, and
the state number is 4 s1 + 2 s2 + s3. For an input bit u the encoder forms

- the feedback bit a = u xor s2 xor s3,
- the parity bit p = a xor s1 xor s3,
- the next state (s1, s2, s3) = (a, s1, s2).

Both encoders start in state 0. After the 220 information bits each encoder is
terminated by three tail steps, in which the input is u = s2 xor s3, so that
a = 0 and the state returns to 0. A tail step sends its own systematic bit u
and its parity bit p.

Turbo interleaver
~~~~~~~~~~~~~~~~~

Encoder 2 takes the information bits in the order u(pi(0)), u(pi(1)), ...,
u(pi(219)), where

    pi(k) = (129 k + Q(k mod 4)) mod 220,   Q = (0, 148, 200, 92).

This is an almost regular permutation. The address is computed one a cycle in
either direction with no table: a base register steps by +129 or -129 modulo
220, and the offset for k mod 4 is added modulo 220. Its spread (the least
value of abs(pi(i) - pi(j)) + abs(i - j) over pairs with abs(i - j) < 24) is 20.

Coded bits and the trellis word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coded bits are arranged in 226 trellis words. Word w holds up to three
fields, numbered 0 to 2.

===========  ===============================  ============  ============  ============
words        meaning                          field 0       field 1       field 2
===========  ===============================  ============  ============  ============
0 to 219     information step k = w           u(k)          p1(k)         p2(k)
220 to 222   code 1 tail step t = w - 220     tail bit u    tail parity   unused
223 to 225   code 2 tail step t = w - 223     tail bit u    unused        tail parity
===========  ===============================  ============  ============  ============

p1(k) is encoder 1's parity for input u(k), and p2(k) is encoder 2's parity for
its input u(pi(k)). The coded bit index j numbers the fields in this order:
j = 3w + f for w below 220, then 660 + 2t for code 1's tail bit and 661 + 2t
for its parity, then 666 + 2t for code 2's tail bit and 667 + 2t for its
parity. So j runs over exactly 0 to 671.

Channel interleaver and symbol map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit b (0 to 6) of symbol s (0 to 95) has the stream position q = 7s + b. The
coded bit sent there is

    j = 7 (q mod 96) + (q div 96).

This writes the coded bits into a 96 x 7 array by rows and reads it by
columns, so the three bits of a trellis step go to symbols about 14 apart.

Bits 0 to 5 of a symbol give the Walsh index m = b0 + 2 b1 + ... + 32 b5, and
bit 6 gives the sign, + for 0 and - for 1. Chip c (0 to 63) of the symbol is

    x(c) = (1 - 2 b6) W(m, c),   W(m, c) = (-1)^popcount(m and c).

Receiver arithmetic
-------------------

Every operation below is on integers in two's complement. ">>> n" is an
arithmetic shift right, which rounds toward minus infinity, and sat(x, n)
limits x to the symmetric range -(2^(n-1) - 1) to 2^(n-1) - 1. The reference
model computes exactly these values, so the RTL must match it bit for bit.

=====================  ========  ============================================
constant               value     use
=====================  ========  ============================================
COMBINE_SHIFT          5         combiner sum to transform input
ESTIMATE_SHIFT         3         correlation to stored estimate
LLR_SHIFT              5         demapper difference to channel LLR
ITERATIONS             6         iterations a frame
=====================  ========  ============================================

Weights
~~~~~~~

In the first iteration, the weight of finger f for symbol n is the coarse
estimate (hI, hQ) of that finger in symbol n's estimate beat, as sent.

In iterations 2 to 6, the decided symbol of the previous iteration is used.
For symbol n, its Walsh index m(n) and sign sg(n) come from the decision bits
of the trellis words that the channel interleaver maps to the symbol. The
correlation of finger f is

    C(n) = sg(n) sum over c of W(m(n), c) y(c)

separately for I and Q, with y the finger's chips, in 15 bits. The stored
estimate is c(n) = sat(C(n) >>> ESTIMATE_SHIFT, 8). The weight is smoothed over
three symbols,

    h(n) = (c(n-1) + 2 c(n) + c(n+1)) >>> 2,

for I and Q separately, with c(-1) = c(0) and c(96) = c(95) at the frame's
edges. h(n) always lies in -127 to 127.

Combiner
~~~~~~~~

For chip c of symbol n, the combiner forms the real part of the conjugate
weight times the chip, summed over the fingers:

    z(c) = sat((sum over f of hI_f yI_f(c) + hQ_f yQ_f(c)) >>> COMBINE_SHIFT, 12).

The sum before the shift fits 18 bits.

Transform and demapper
~~~~~~~~~~~~~~~~~~~~~~

The 64-point fast Hadamard transform gives R(m) = sum over c of W(m, c) z(c)
for m = 0 to 63, in 18 bits, with no scaling. The 128 metrics are +R(m) for
sign bit 0 and -R(m) for sign bit 1. The max-log LLR of a bit is the best
metric with the bit at 0 minus the best with the bit at 1, so that a positive
LLR favours 0:

- for index bit i (0 to 5), L(i) = max abs(R(m)) over m with bit i of m clear,
  minus max abs(R(m)) over m with bit i set,
- for the sign bit, L(6) = max R(m) + min R(m).

The channel LLR of bit b is sat(L(b) >>> LLR_SHIFT, 8). The demapper writes it
into the field of the trellis word that the channel interleaver maps to the
bit.

Decoder
~~~~~~~

The decoder is a max-log-MAP SISO that runs code 1 and then code 2 in each
iteration. For a trellis step with the combined systematic input X and parity
LLR Lp, the branch from state s with input u and parity p has the metric

    g(s, u) = (u = 0 ? X : 0) + (p = 0 ? Lp : 0).

The forward metrics A and backward metrics B are 12 bits wide and wrap modulo
4096. Two metrics are compared by the sign bit of their 12-bit difference,
which is exact while they lie less than 2048 apart. Every metric spread in a
step stays below 3 x 381 = 1,143. The recursions start at A(0, 0) = 0 and
A(0, s) = -512 for the other states, and end at B(N, 0) = 0 and B(N, s) = -512.

    A(k+1, s') = max over the two branches s -> s' of A(k, s) + g
    B(k, s) = max over the two branches s -> s' of B(k+1, s') + g

Before A(k) is stored, each state is replaced by its distance below the step's
best state, limited to 255, so that the eight distances fit one 64-bit word,
state s in bits 8s + 7 to 8s. The backward metrics are normalized the same way
before they are used. With a(s) and b(s) the negated distances, in -255 to 0,
the extrinsic LLR of step k is

    E = max over branches with u = 0 of (a(s) + (p = 0 ? Lp : 0) + b(s'))
      - max over branches with u = 1 of the same,

which needs 12 bits, and the value passed on is e = sat((3 E) >>> 2, 8). E
lies in -382 to 382. In the extrinsic scale revision, CONTROL.extrinsic_scale
selects 3/4, 5/8, 7/8 or all of E for each frame, and 3/4 is its reset value
(section Extrinsic scale revision).

.. list-table::
   :header-rows: 1

   * - code
     - steps
     - X
     - Lp
     - result written
   * - code 1
     - k = 0 to 219
     - Ls(k) + La(k)
     - p1 LLR of word k
     - field 1 of extrinsic word k: sat(Ls(k) + e, 8)
   * - code 1 tail
     - k = 220 to 222
     - tail bit LLR of word k
     - tail parity LLR of word k
     - nothing
   * - code 2
     - k = 0 to 219
     - field 1 of extrinsic word pi(k)
     - p2 LLR of word k
     - field 2 of extrinsic word pi(k): e
   * - code 2 tail
     - k = 220 to 222
     - tail bit LLR of word k + 3
     - tail parity LLR of word k + 3
     - nothing

Ls(k) is the systematic LLR in field 0 of trellis word k, and La(k) is field 2
of extrinsic word k, which code 2 wrote in the previous iteration. In the first
iteration La is zero, because the extrinsic memory then holds the previous
frame's values, or unknown values after reset. N is 223 for both codes.

Decisions
~~~~~~~~~

The estimator needs a decided value of every coded bit. Each is decided from
its own a posteriori LLR, so that one wrong information bit cannot spoil the
rest of the frame, as re-encoding the decided information bits through the
recursive encoders would.

- An information bit k is decided from the total LLR, field 1 plus field 2 of
  extrinsic word k, in 9 bits. The decision is 1 where it is negative.
- A parity bit of code 1 or code 2 at step k is decided in that code's
  backward recursion from

      P = max over branches with p = 0 of (a(s) + g(s, u) + b(s'))
        - max over branches with p = 1 of the same,

  with the full branch metric g and the normalized metrics a and b of the
  extrinsic. P needs 11 bits. The decision is 1 where P is negative.
- A tail bit is decided in its code's backward recursion, 1 where X + E is
  negative.

A tie decides 0. The parity and tail decisions are held in the decoder until
the decision pass writes them into the decision bits of the trellis words, and
the next iteration's estimator reads them there. After the last iteration the
220 decided information bits are the frame's output.

Memories
--------

======================  ==================================  =====  =================================================
memory                  macro                               count  contents
======================  ==================================  =====  =================================================
chip banks              RM_IHPSG13_1P_512x64_c2_bm_bist     9      three banks a finger, one frame of chip beats
estimates               RM_IHPSG13_1P_256x64_c2_bm_bist     1      estimate beats, and this iteration's correlations
forward metrics         RM_IHPSG13_1P_256x64_c2_bm_bist     1      eight 8-bit distances for each of 223 steps
channel LLRs            RM_IHPSG13_1P_256x32_c2_bm_bist     1      one trellis word a step, LLRs and decisions
extrinsics              RM_IHPSG13_2P_256x16_c2_bm_bist     1      two 8-bit fields a bit, both ports read and write
======================  ==================================  =====  =================================================

Each macro sits behind its wrapper (sram_512x64, sram_256x64, sram_256x32,
sram_2p_256x16). The wrapper registers the read data at the macro's pins with
no logic in front, so a read presented in cycle t returns data in cycle t + 2.
The bit masks of the chip banks, estimates and forward metrics are tied high,
A_DLY and B_DLY are tied high, and the BIST inputs are tied inactive. A macro's
enable is low in every cycle that it is not accessed, and test_mode holds every
enable low.

Chip beat b (0 to 15) of symbol s of finger f is stored in bank s mod 3 of that
finger, at address 16 (s div 3) + b. The estimate beat of symbol s is stored at
address s of the estimates memory, lock bits included, and the correlations of
symbol s at address 128 + s, finger f's I in bits 16f + 7 to 16f and its Q in
bits 16f + 15 to 16f + 8.

The channel LLR memory holds trellis word w at address w.

=========  ======================================
bits       contents
=========  ======================================
7:0        field 0 LLR
15:8       field 1 LLR
23:16      field 2 LLR
24         field 0 decision
25         field 1 decision
26         field 2 decision
31:27      zero
=========  ======================================

The extrinsic memory holds information bit k at address k, field 1 in bits 7
to 0 and field 2 in bits 15 to 8. The forward metric memory holds step k at
address k.

Single-port macros see at most one access a cycle. The units that share a
macro use it in turns, and assertions in the top and in every chip bank check
this in simulation.

Units
-----

LANES is the number of chips combined a cycle. It sizes the finger units, the
combiner and the transform's input, and nothing else. It is 2. The accepted
values are 1, 2 and 4. Three lanes divide neither the 64-chip symbol nor the
4-chip beat.

===================  ==================  ==========================================================
unit                 module              function
===================  ==================  ==========================================================
input                input_unit          west stream, beat order check, chip bank and estimate writes
chip banks           chip_bank (x9)      bank port shared by the input writes and two readers
finger               finger_unit (x3)    two bank readers, correlator, weighting multipliers
estimator            channel_estimator   front-pass timing, correlation store, smoothing, weights
combiner             combiner            sums the three weighted fingers in each lane
transform            hadamard_transform  64-point fast Hadamard transform, LANES samples a cycle
demapper             demapper            max-log LLRs of 7 bits, channel deinterleaving, LLR writes
decoder              siso_decoder        max-log-MAP, one trellis step a cycle, both codes in turn
decision pass        symbol_encoder      decision writes, output words                   
sequencer            frame_sequencer     frame and iteration control, core registers, counters
register port        register_port       reg_clk side of the register port and its crossing
output               output_unit         east stream
===================  ==================  ==========================================================

Clock gates, synchronizers and reset synchronizers sit behind the wrappers
clock_gate, sync_2ff and reset_sync.

Passes
~~~~~~

Each iteration has three passes, run one after the other by the frame
sequencer. A pass starts on a one-cycle start pulse and ends with a one-cycle
done pulse, and a unit is idle, with every memory request low, whenever its
pass is not running. The clock of each pass's units is gated off outside the
pass, and it also runs while the core is in reset, so that those units reset
even when the reset synchronizer starts at 0 and its output never falls.

- The front pass reads every chip twice. The estimator reader of each finger
  correlates symbol n + 2 with the decided symbol of the previous iteration,
  and the channel estimator stores the correlation, reads back those of
  symbols n - 1 to n + 1 and sends the weight of symbol n to the finger units.
  The combiner reader weights symbol n, the combiner sums the fingers, the
  transform forms the 64 correlations, and the demapper writes seven channel
  LLRs a symbol.
- The decoder pass runs the SISO over code 1 and then code 2, each as a
  forward recursion that stores the forward metrics and a backward recursion
  that produces the extrinsics.
- The decision pass writes one masked decision word a trellis word, 226 in
  all, from the total LLR of extrinsic word k (read through port A) and the
  parity and tail decisions that the decoder holds. In the last iteration no
  decision words are needed, and it sends the decided information bits east
  instead, stalling when the east side does.

The schedules of the passes are given cycle by cycle in the sections below.

RTL freeze
----------

The RTL is frozen at commit ff2f471. From there on an RTL change needs a
reason from a report, a review finding or a failing test, and it is recorded
in the run records. The outline is frozen with it, as the physical section
Outline derives it.

.. include:: plan/front_pass.rst
.. include:: plan/transform_pass.rst
.. include:: plan/decoder_pass.rst
.. include:: plan/sequencing.rst
.. include:: plan/finger_lock.rst
.. include:: plan/extrinsic_scale.rst

Frame timing
------------

The table gives the planned cycle counts and those measured in the
testbench's workload run at two lanes.

==============================================  ===========  ==========
step                                            planned      measured
==============================================  ===========  ==========
frame input, one beat a cycle                   4,704        4,704
front pass, 98 windows of 32 cycles and fill    3,170        3,211
decoder pass, 2 x (223 + 223) and fill          950          922
decision pass, 226 steps and fill               230          231
one iteration                                   4,350        4,364
first input beat to last output beat            31,050       30,902
interval between frames at full rate            30,000       29,756
==============================================  ===========  ==========

The limit is 40,000 cycles from a frame's first input beat to its last output
beat, with the east side ready. Between frames the limit is 48,000 cycles
for 60 channels in 20 ms at 144 MHz, and 47,916 cycles for 48 channels in
20 ms at 115 MHz. At one lane the front pass doubles and a frame takes about
49,500 cycles, so one lane misses both limits at either grade.

Frames do not overlap in the chip banks, which hold one frame. The west side
opens for the next frame once the last iteration's front pass has ended, so
the next frame's input overlaps the last decoder pass, the last decision
pass and the output. A frame's first front pass starts only after the previous
frame's last output beat has been accepted, so a long stall on the east side
cannot let a new frame overwrite decisions that are still being sent. The
interval between frames is then about 29,700 cycles at full rate.

Clocks, resets and modes
------------------------

=========  =======  ====================  ====================  ===========  ==========================
clock      port     functional, 144 MHz   functional, 115 MHz   scan shift   domain
=========  =======  ====================  ====================  ===========  ==========================
clk        clk      6.944 ns (144 MHz)    8.695 ns (115 MHz)    40 ns        everything but the port
reg_clk    reg_clk  20 ns (50 MHz)        20 ns (50 MHz)        40 ns        register port
=========  =======  ====================  ====================  ===========  ==========================

The two clocks are asynchronous. rst_n resets the core and reg_rst_n the
register port. Both are asynchronous active-low resets, released through a
reset synchronizer in their own domain.

A register access crosses into the core by a request toggle and an acknowledge
toggle. The address, direction and write data are held stable in reg_clk
registers, which have no reset, while the request is outstanding. The
crossing follows four rules, which keep the toggles in step when either
domain is reset alone.

- The core takes the register port's reset as a level through a two-stage
  synchronizer, and the request toggle through three stages, one more than
  that level. While the level shows the port in reset, the core starts no
  access and clears its request stages and its acknowledge toggle
  synchronously.
- The core raises its ready flag 16 cycles after its reset synchronizer
  releases, and the port takes that flag through two stages and the
  acknowledge toggle through three. 16 core cycles are longer than three
  reg_clk cycles, so the port never misses a core reset.
- While the synchronized ready flag is low, the port clears its request toggle
  and its acknowledge stages synchronously and keeps a pending core access
  pending. It sends the access when the flag is high, and again after any core
  reset that came before the acknowledge.
- reg_ack rises for a core register only on the acknowledge of the sending
  that is outstanding. The port also takes rst_n through a reset synchronizer
  of its own on reg_clk, which makes it ignore an acknowledge of any sending
  made before the core reset and takes reg_ack back as the interface guide's
  section Resets gives it. The ready flag alone would arrive two reg_clk edges
  too late for that.

test_mode is 0 in the functional mode and 1 in scan shift. It bypasses both
reset synchronizers, so that the reset pins control the flops during scan, and
it holds every SRAM enable low. scan_en is 0 in the functional mode. In scan
shift it selects the scan path and opens every clock gate. There are eight
scan chains. Seven hold the clk flops, balanced in length, and one holds the
reg_clk flops, so no chain crosses a domain.

.. include:: plan/clock_gating.rst

.. include:: plan/performance.rst
.. include:: plan/size.rst
.. include:: plan/physical.rst
.. include:: plan/spare_cells.rst
.. include:: plan/speed_grade.rst
.. include:: plan/compact.rst
