Combiner, transform and demapper
--------------------------------

The combiner, the fast Hadamard transform and the demapper turn the finger
units' lane products into channel LLR writes, one symbol a window. Each of the
three takes new input in every cycle and never holds back its source, so they
have no handshake between them. They run on front_clk, and the demapper ends
the front pass with front_done.

Combiner
~~~~~~~~

In every lane the combiner adds the three fingers' 17-bit lane products,
shifts the sum right by COMBINE_SHIFT and saturates it to 12 bits, in one
cycle between registers. The sum is formed in 19 bits, one more than a sum of
legal products needs, so that no 17-bit input can wrap. combined_valid and
combined_first follow finger 0's lane_valid and lane_first by one cycle. The
finger units run in lockstep, and an assertion checks that the three fingers'
lane_valid and lane_first agree in every cycle.

Transform
~~~~~~~~~

The transform splits the six bits of the chip index between the lanes and
time. Chip LANES i + l arrives in lane l of the symbol's i-th cycle, so the
low log2(LANES) bits select the lane. Their butterflies are formed across the
lanes, one register step for each lane bit. The remaining bits are taken by a
streaming radix-2 pipeline with one stage a bit, highest bit first. The stage
for a bit that pairs samples D cycles apart holds D samples a lane in a delay
line. While the first D samples of a block pass, it stores them and sends on
what the line held. When the next D arrive, it sends their sums with the
stored samples and stores the differences, which leave in the D cycles after.
Every stage ends in a register, and the delay lines shift in every cycle.

Each stage counts the cycles of the block, and the top bit of the count
selects the second half. The select is decoded one cycle ahead into its own
registers, one for the sums and one for the differences of every lane, so
that the adders start from a register with a small load. The top bit of the
count equals that of the position in the symbol only while symbols arrive
unbroken, which the assertion below checks.

=====  ==========  ==============  ================  ====================
step   chip bit    delay (cycles)  width (bits)      registers, 2 lanes
=====  ==========  ==============  ================  ====================
cross  0           none            13                26
1      5           16              14                2 x (16 + 1) x 14
2      4           8               15                2 x (8 + 1) x 15
3      3           4               16                2 x (4 + 1) x 16
4      2           2               17                2 x (2 + 1) x 17
5      1           1               18                2 x (1 + 1) x 18
=====  ==========  ==============  ================  ====================

The table is for two lanes. At four lanes the cross step takes bits 0 and 1
in two register steps, and the delays are 8, 4, 2 and 1. At one lane there is no cross step and the
delays run from 32 down to 1.

The transform does not scale. Each step adds one bit, and the largest
magnitude that 12-bit inputs can give is 64 x 2047 = 131,008, which fits the
18 bits of R.

The pairing is fixed by the delays, so the cycles of one symbol must be
consecutive. An assertion checks that combined_valid stays high for
64 / LANES cycles from combined_first. Gaps between symbols are allowed, and
the last symbol of a pass leaves without further input because the lines keep
shifting.

R leaves in natural order. Lane l of the i-th output cycle carries R(m) for
m = LANES i + l, with m in its lane of transform_index. transform_first and
transform_last mark the first and the last of the 64 / LANES cycles. R(0)
leaves 37 cycles after z(0) enters at two lanes, 21 at four lanes and 69 at
one lane.

Demapper
~~~~~~~~

The demapper works in registered steps, each with at most one 18-bit compare,
because two compares in a row do not fit the clock at the slow corner.

1. It takes the magnitude of every lane's R in 18 unsigned bits, which also
   holds 131,072, and registers R beside it.
2. It reduces the lanes of the cycle to their largest magnitude, their
   largest R and their smallest R. For each index bit that selects the lane,
   it also keeps the largest magnitude among the lanes with either bit value.
   This takes one step at two lanes and two at four lanes, where the first
   step joins the lanes in pairs. At one lane there is nothing to reduce and
   the step is left out.
3. It keeps twelve running maxima of the magnitude, one for each index bit and
   bit value, and the running maximum and minimum of R. Each maximum restarts
   on the first cycle of a symbol.
4. After the last cycle it forms the seven differences L(b) in 19 bits,
   shifts them right by LLR_SHIFT and saturates them to 8 bits, into a buffer
   of 56 bits.

For an index bit that selects the lane, a maximum takes the largest magnitude
among the lanes with its bit value. For an index bit that comes from the
cycle, the cycle's largest magnitude goes to the maximum of the bit's value
and zero to the other. Zero leaves a maximum of magnitudes unchanged. Because
the bit values are read from transform_index, the order of the cycles within
a symbol does not matter, but the first and last cycles must be marked.

The buffer is emptied by one masked write a cycle, bits 0 to 6 of the symbol
in turn. A write is issued only if the LLR memory slot of the cycle in which
it reaches the macro is 8 or higher. The demapper cannot see that slot ahead,
so it takes front_slot + 1 and relies on front_slot stepping by one within a
window. The lead-in at the start of a pass breaks that rule once,
but no LLRs are waiting then.

Symbols are written in order and their bits in turn, so the stream position
q = 7 n + b of the channel interleaver grows by one a write. The demapper walks
the coded bit index j = 7 (q mod 96) + q div 96 with no table.

=================  =======  =====================================================
register           width    contents
=================  =======  =====================================================
symbol             7        symbol n, cleared by front_start
bit_count          3        bit b of the symbol being written
row                7        q mod 96
column             3        q div 96
step_word          8        j div 3
step_field         2        j mod 3
column_word        2        (q div 96) div 3, the start of the column
column_field       2        (q div 96) mod 3
=================  =======  =====================================================

Within a column j grows by 7, which adds 2 to step_word and 1 to step_field,
with a carry from the field into the word. At the end of a column j becomes
the next column's number, which column_word and column_field track by
counting up by one. Words below 220 take step_word and step_field as they are.
For j of 660 and above, u = j - 660 = 3 (step_word - 220) + step_field gives
word 220 + u div 2. Its field is u mod 2 for u below 6, and 2 (u mod 2) for
the tail of code 2.

============================  =====================================================
request                       value while enabled
============================  =====================================================
llr_demapper_enable           1
llr_demapper_write            1
llr_demapper_address          trellis word
llr_demapper_write_data       LLR in bits 8f + 7 to 8f of field f, zero elsewhere
llr_demapper_write_mask       ones in bits 8f + 7 to 8f, zero elsewhere
============================  =====================================================

Every field of the request comes from a register and is zero in any cycle
without a write. front_done is a one-cycle pulse in the cycle after the
request of q = 671, the last bit of symbol 95, and the request is zero from
that cycle on.

Latency and slot use
~~~~~~~~~~~~~~~~~~~~

The table counts cycles from the first lane product of a symbol. The unit
benches check the latency of R(0) and of every write against it.

=====================================  =======  =======  =======
event                                  1 lane   2 lanes  4 lanes
=====================================  =======  =======  =======
first z leaves the combiner            1        1        1
R(0) leaves the transform              70       38       22
R(63) leaves the transform             133      69       37
the seven LLRs are in the buffer       136      73       42
first write at the macro               137      74       43
seventh write at the macro             143      80       49
front_done, after symbol 95            144      81       50
=====================================  =======  =======  =======

The seventh write comes up to 8 cycles later when the writes must wait out
slots 0 to 7.

The first lane product of symbol n comes in slot 9 of window n at every lane
count, so its writes take slots 18 to 24 of window n + 2 at one lane, slots
19 to 25 of window n + 2 at two lanes and slots 20 to 26 of window n + 1 at
four lanes. front_done comes 3,211 cycles after front_start at two lanes.

The buffer holds one symbol. The seven writes of a symbol need at most
15 cycles, and the next symbol's LLRs come one window later, at least
32 cycles. An assertion checks that no symbol's LLRs arrive while writes of
the one before are waiting, and another that no write is presented in slots 0
to 7.

Widths
~~~~~~

=================================  ======  ==================================
quantity                           bits    range
=================================  ======  ==================================
lane product                       17      as the finger units send it
combiner sum                       19      three 17-bit products
z                                  12      -2047 to 2047
transform steps                    13-18   one bit more a step
R                                  18      -131,008 to 131,008 from the combiner
magnitude and maxima               18      0 to 131,072 unsigned
L(b)                               19      -262,144 to 262,142
channel LLR                        8       -127 to 127
=================================  ======  ==================================

Size and timing
~~~~~~~~~~~~~~~

Each unit was synthesized alone with the settings of the block's synthesis
(every register kept, the same cells barred), at the slow corner, with the
core clock, its 260 ps setup uncertainty and a 5% derate. Inputs were given
1 ns after the clock and outputs were required 1 ns before it. The first slack
is the synthesis estimate after layout. The second times the netlist as it
stands, with ideal clocks and wires estimated from fan-out, which is how the
block's synthesis reports its paths. Synthesis gives spare time back as area,
so neither figure shows how fast a unit can be built.

==================  =====  ======  ==========  =============  ========  =======
unit                lanes  cells   registers   planned cells  estimate  netlist
==================  =====  ======  ==========  =============  ========  =======
combiner            2      297     26          600            0.33 ns   -0.30 ns
hadamard_transform  2      3,262   1,221       4,000          1.69 ns   1.16 ns
demapper            2      3,089   557         2,500          1.97 ns   1.50 ns
combiner            4      593     50                         0.40 ns   -0.34 ns
hadamard_transform  4      4,983   1,409                      1.87 ns   1.51 ns
demapper            4      3,954   814                        1.75 ns   1.34 ns
==================  =====  ======  ==========  =============  ========  =======

The transform's registers take three quarters of its area, and 920 of them
are the delay lines at two lanes. Its worst path runs from a select register
through the 18-bit sum of the last stage. The demapper's worst path runs from
the running maxima through a difference and its saturation into the buffer,
and the compare of a lane maximum with a running maximum keeps 2.5 ns. The
combiner's worst path starts at its inputs, so its netlist slack depends on
the 1 ns given to them. In the block they come from the product registers of
the finger units, 0.4 ns after the clock.

Unit benches
~~~~~~~~~~~~

The benches in tb/unit/ check every value bit for bit against vectors that
tests/cases/unit/transform/generate.py writes from the reference model. You
can run each of them at LANES 1, 2 or 4 through its LANES parameter, in the
simulator or in Verilator, and each ends with a PASS line or an error.

=======================  ============================================================
bench                    checks
=======================  ============================================================
combiner_tb              z of every chip, with idle cycles inside and between symbols
hadamard_transform_tb    R(m), index and marks of every output, symbols back to back
                         and with random gaps, the latency of R(0)
demapper_tb              every write, its slot and mask, the idle request and
                         front_done, with shifted and reordered transform cycles
demapper_chain_tb        the three units together in the front timing, z, R, every
                         write and its slot, the latency to the writes and to
                         front_done
=======================  ============================================================

The vectors come in three cases of 96 symbols.

=========  ================================================================
case       contents
=========  ================================================================
frame      one frame of model chips at Eb/N0 4 dB with its second iteration's
           weights
extreme    full-scale products that saturate z, R at 131,008 and -131,008,
           equal maxima, and chip sums at the edges of the shift and the
           saturation
peaks      R at 131,071 and -131,072, equal magnitudes of opposite sign, and
           differences at the edges of the LLR saturation (demapper only)
=========  ================================================================
